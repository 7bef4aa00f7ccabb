class Record:
    FIELDS = (("valid", 0, 1), ("exponent", 1, 3), ("misses", 4, 4), ("t_last", 8, 16),
              ("range", 24, 24), ("rate", 48, 20), ("start", 68, 16), ("peak", 84, 16),
              ("floor", 100, 16), ("hits", 116, 12))

    def __init__(self, **values):
        for name, _, _ in self.FIELDS:
            setattr(self, name, 0)
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def copy(self):
        return Record(**{name: getattr(self, name) for name, _, _ in self.FIELDS})

    def pack(self):
        bits = 0
        for name, low, width in self.FIELDS:
            bits |= (getattr(self, name) & ((1 << width) - 1)) << low
        return bits

    @classmethod
    def unpack(cls, bits):
        record = cls()
        for name, low, width in cls.FIELDS:
            value = (bits >> low) & ((1 << width) - 1)
            if name == "rate" and value >= 1 << 19:
                value -= 1 << 20
            setattr(record, name, value)
        return record

    def words(self):
        bits = self.pack()
        return [(bits >> (16 * i)) & 0xFFFF for i in range(8)]

    def __repr__(self):
        return "Record(" + ", ".join("%s=%d" % (name, getattr(self, name)) for name, _, _ in self.FIELDS) + ")"
