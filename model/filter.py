DWELL_EXP_MIN = 2
DWELL_EXP_MAX = 6
RANGE_MAX = (1 << 24) - 1
RATE_MIN = -(1 << 19)
RATE_MAX = (1 << 19) - 1


def clamp_u24(value):
    return max(0, min(value, RANGE_MAX))


def clamp_s20(value):
    return max(RATE_MIN, min(value, RATE_MAX))


# RECIPROCAL
RECIPROCAL_TABLE = [((1 << 22) // m + 1) // 2 for m in range(32, 64)]


def reciprocal(elapsed):
    k = elapsed.bit_length() - 1
    if k >= 5:
        mantissa = elapsed >> (k - 5)
    else:
        mantissa = elapsed << (5 - k)
    return RECIPROCAL_TABLE[mantissa - 32] >> k


# PREDICTION AND PLACEMENT
def predict(range_value, rate, elapsed):
    return clamp_u24(range_value + ((rate * elapsed) >> 4))


def place_gate(prediction, bin_shift):
    width = 64 << bin_shift
    start = (prediction >> 8) - width // 2
    if start < 0:
        start = 0
    start &= ~((1 << bin_shift) - 1)
    return min(start, 65536 - width)


def load_start(record, shot, bin_shift):
    """Gate start that a load at shot number `shot` gives a valid record."""
    elapsed = (shot + (1 << (record.exponent - 1)) - record.t_last) & 0xFFFF
    return place_gate(predict(record.range, record.rate, elapsed), bin_shift)


# UPDATE
class Settings:
    def __init__(self):
        self.alpha = 0x80
        self.beta = 0x40
        self.innov_lo = 4
        self.innov_hi = 32
        self.detect = 8
        self.miss_limit = 3


class Outcome:
    pass


def update(record, peak, shot_close, bin_shift, settings):
    """Runs one update on a copy of `record` and returns the outcome with the new record."""
    exponent = record.exponent
    centre = (shot_close - (1 << (exponent - 1))) & 0xFFFF
    elapsed = (centre - record.t_last) & 0xFFFF
    if elapsed == 0:
        elapsed = 1

    prediction = predict(record.range, record.rate, elapsed)
    measurement = (record.start << 8) + ((2 * peak.bin + 1) << (bin_shift + 7))
    innovation = measurement - prediction
    magnitude = abs(innovation) >> 8
    hit = peak.count >= peak.floor + settings.detect

    new = record.copy()
    if hit:
        new.range = clamp_u24(prediction + ((settings.alpha * innovation) >> 8))
        rate_step = (((settings.beta * innovation) >> 8) * reciprocal(elapsed)) >> 12
        new.rate = clamp_s20(record.rate + rate_step)
        new.misses = 0
        new.hits = min(record.hits + 1, 4095)
    else:
        new.range = prediction
        new.rate = record.rate
        new.misses = record.misses + 1
        new.hits = record.hits

    if not hit or magnitude > settings.innov_hi:
        next_exponent = max(exponent - 1, DWELL_EXP_MIN)
    elif magnitude < settings.innov_lo:
        next_exponent = min(exponent + 1, DWELL_EXP_MAX)
    else:
        next_exponent = exponent
    dropped = not hit and new.misses >= max(settings.miss_limit, 1)
    if dropped:
        new.misses = 0

    spacing = (1 << (exponent - 1)) + (1 << (next_exponent - 1))
    new.start = place_gate(predict(new.range, new.rate, spacing), bin_shift)
    new.valid = 0 if dropped else 1
    new.exponent = next_exponent
    new.misses &= 0xF
    new.t_last = centre
    new.peak = peak.count
    new.floor = peak.floor

    outcome = Outcome()
    outcome.record = new
    outcome.hit = hit
    outcome.dropped = dropped
    outcome.exponent = exponent
    outcome.next_exponent = exponent if dropped else next_exponent
    outcome.elapsed = elapsed
    outcome.innovation = innovation
    return outcome
