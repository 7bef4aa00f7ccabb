import random

from filter import load_start
from record import Record
from wadi_model import (BINS, CH_BIN_SHIFT, CH_CTRL, CH_FE_LAG, CH_SEARCH_HI, CH_SEARCH_LO, CH_WIN_LEAD,
                        CHANNELS, PKT_REG_READ, PKT_REG_WRITE, PKT_TRACK_READ, PKT_TRACK_WRITE,
                        ModelError)


# PACKETS
def reg_write(address, data):
    return [(PKT_REG_WRITE << 12) | address, data & 0xFFFF]


def reg_read(address):
    return [(PKT_REG_READ << 12) | address]


def track_write(index, record):
    return [(PKT_TRACK_WRITE << 12) | index] + record.words()


def track_read(index):
    return [(PKT_TRACK_READ << 12) | index]


def channel_register(channel, offset):
    return 0x100 * (channel + 1) + offset


def track_index(sector, channel, gate):
    return (sector << 7) | (channel << 5) | gate


def azimuth(sector, rng=None):
    low = rng.randrange(512) if rng else 0
    return (sector << 9) | low


# RECORDS
def record_at(start, bin_shift, shot_load, exponent=2, rate=0, t_last=None, **fields):
    """A valid record that a load at shot number `shot_load` places at gate start `start`.

    By default the last dwell centre lies one dwell before the load, as for a track in steady tracking.
    """
    if t_last is None:
        t_last = (shot_load - (1 << (exponent - 1))) & 0xFFFF
    elapsed = (shot_load + (1 << (exponent - 1)) - t_last) & 0xFFFF
    centre = (start + (32 << bin_shift)) << 8
    range_value = centre - ((rate * elapsed) >> 4)
    if not 0 <= range_value < 1 << 24:
        raise ModelError("a record for gate start %d needs a range out of bounds" % start)
    record = Record(valid=1, exponent=exponent, rate=rate, t_last=t_last, range=range_value, **fields)
    if load_start(record, shot_load, bin_shift) != start:
        raise ModelError("no record places a gate at %d" % start)
    return record


# SET-UP
def boot(m):
    m.host_reset(8)
    m.core_reset(10)


def configure(m, channel, bin_shift=0, fe_lag=0, win_lead=0, search_lo=0, search_hi=63):
    for offset, value, default in ((CH_BIN_SHIFT, bin_shift, 0), (CH_FE_LAG, fe_lag, 0),
                                   (CH_WIN_LEAD, win_lead, 0), (CH_SEARCH_LO, search_lo, 0),
                                   (CH_SEARCH_HI, search_hi, 63)):
        if value != default:
            m.send(reg_write(channel_register(channel, offset), value))


def enable(m, channel, value=1):
    m.send(reg_write(channel_register(channel, CH_CTRL), value))


def quiet(m, extra=40):
    """Runs until every request is answered, every load written and the link is idle."""
    while True:
        target = max([m.host_free_late, m.load_queue_end, m.link_free]
                     + [item[0] for item in m.scheduled]) + extra
        if target <= m.now:
            return
        m.run(target - m.now)


# SHOT TRAFFIC
def gate_counts(m, channel, gate):
    """Counts at which an event for `gate` is taken in the shot that has just begun."""
    ch = m.channels[channel]
    first = gate.start >> 6
    last = ch.end(gate.start) >> 6
    low = 1
    high = 1023
    if gate.shot == 1:
        low = max(low, first)
    if gate.shot == (1 << gate.exponent):
        high = min(high, last + ch.fe_lag)
    return low, high


def shot(m, sector, length=1024, events=None, rng=None, extra=None, physical=True, strobes=(), during=None):
    """One accepted strobe and `length` edges in all, with events for the open gates.

    `events(channel, gate)` gives the bins that the gate receives in this shot. With `physical` an event
    arrives at its range cycle plus a lag of up to FE_LAG, else anywhere the gate takes it. `extra` is a
    list of (count, channel, timestamp), or a function of the model that gives one after the strobe.
    `during` maps a count to an action on the model taken just before that count's edge.
    """
    rng = rng or random.Random(1)
    m.edge(strobe=azimuth(sector, rng))
    plan = [dict() for _ in range(length + 1)]
    if callable(extra):
        extra = extra(m)
    for count, c, value in extra or ():
        if c in plan[count]:
            raise ModelError("two events of channel %d at count %d" % (c, count))
        plan[count][c] = value
    for c in range(CHANNELS):
        ch = m.channels[c]
        if ch.state != "enabled" or events is None:
            continue
        for gate in ch.gates:
            if not gate.open or gate.uncertain:
                continue
            low, high = gate_counts(m, c, gate)
            high = min(high, length - 1)
            for bin_index in events(c, gate):
                value = gate.start + (bin_index << ch.bin_shift) + rng.randrange(1 << ch.bin_shift)
                value = min(value, ch.end(gate.start))
                if physical:
                    count = (value >> 6) + rng.randint(0, ch.fe_lag)
                else:
                    count = rng.randint(low, high)
                count = max(low, min(count, high))
                place(plan, c, value, count, low, high)
    for count in range(1, length):
        if during and count in during:
            during[count](m)
        m.edge(strobe=azimuth(rng.randrange(8), rng) if count in strobes else None,
               timestamps=plan[count] or None)


def place(plan, channel, value, count, low, high):
    for distance in range(0, high - low + 1):
        for candidate in (count + distance, count - distance):
            if low <= candidate <= high and channel not in plan[candidate]:
                plan[candidate][channel] = value
                return True
    return False


def peaked(peak_bin, height, noise=0, rng=None):
    """Bins of a target at `peak_bin` seen `height` times, with `noise` random events."""
    rng = rng or random.Random(2)

    def events(channel, gate):
        bins = [peak_bin] * height
        bins += [rng.randrange(BINS) for _ in range(noise)]
        return bins
    return events
