import os
import random
import sys

from record import Record
from stimulus import (azimuth, boot, channel_register, configure, enable, peaked, quiet, record_at,
                      reg_read, reg_write, shot, track_index, track_read, track_write)
from wadi_model import (BINS, CH_BIN_SHIFT, CH_CTRL, CH_EVENTS_HI, CH_EVENTS_LO, CH_FE_LAG, CH_SEARCH_HI,
                        CH_SEARCH_LO, CH_STATUS, CH_UNMATCHED, CH_WIN_LEAD, CHANNELS, GATE_WRITE_LEAD, GATES,
                        REG_ALPHA, REG_BETA, REG_DETECT, REG_ID, REG_INNOV_HI, REG_INNOV_LO, REG_MISS_LIMIT,
                        REG_REPORTS, REG_SECTOR, REG_SHOT, REG_SKIPPED, REG_STATUS, Model, ModelError)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
TOP_REGISTERS = (REG_ID, REG_ALPHA, REG_BETA, REG_INNOV_LO, REG_INNOV_HI, REG_DETECT, REG_MISS_LIMIT,
                 REG_STATUS, REG_SECTOR, REG_SHOT, REG_REPORTS, REG_SKIPPED)
CHANNEL_REGISTERS = (CH_CTRL, CH_BIN_SHIFT, CH_FE_LAG, CH_WIN_LEAD, CH_SEARCH_LO, CH_SEARCH_HI, CH_STATUS,
                     CH_EVENTS_LO, CH_EVENTS_HI, CH_UNMATCHED)


def read_all(m, channels=range(CHANNELS)):
    for address in TOP_REGISTERS:
        m.send(reg_read(address))
    for c in channels:
        for offset in CHANNEL_REGISTERS:
            m.send(reg_read(channel_register(c, offset)))


def load_tracks(m, tracks, shot_load):
    """Writes records that place each gate (sector, channel, gate, start, exponent, rate) at its start."""
    for sector, c, g, start, exponent, rate in tracks:
        bin_shift = m.channels[c].bin_shift
        record = record_at(start, bin_shift, shot_load, exponent=exponent, rate=rate)
        m.send(track_write(track_index(sector, c, g), record))


# PACKETS
def queue_fill(m):
    """24 register reads with host_tx_ready low. With 21 taken host_rx_ready stays high, and after 23 it stays low."""
    m.tx_hold(1)
    m.add_op(m.now + 1, 0x13)
    m.rx_hold(21)
    for _ in range(24):
        m.send(reg_read(REG_ID))
    m.run(300)
    m.add_op(m.now + 1, 0x15, (1 << 23) | 21)
    m.run(40)
    m.rx_hold(0)
    m.run(150)
    m.add_op(m.now + 1, 0x15, 23)
    m.run(40)
    m.tx_hold(0)
    m.run(600)
    quiet(m)


def case_packets():
    m = Model("packets", stall_percent=30, gap_percent=30)
    m.stall_rate(30)
    m.gap_rate(30)
    rng = random.Random(11)
    boot(m)
    m.run(600)
    read_all(m)
    quiet(m)

    # link queues filled while the host takes no answer
    queue_fill(m)

    # register map
    m.send(reg_write(REG_ALPHA, 0x1A5))
    m.send(reg_write(REG_BETA, 0x3C))
    m.send(reg_write(REG_INNOV_LO, 0x1234))
    m.send(reg_write(REG_INNOV_HI, 0xFEDC))
    m.send(reg_write(REG_DETECT, 0x0005))
    m.send(reg_write(REG_MISS_LIMIT, 0xFF2))
    for address in (REG_ID, REG_SECTOR, REG_SHOT, REG_REPORTS, REG_SKIPPED, 0x00C, 0x0FF, 0x500, 0xFFF):
        m.send(reg_write(address, 0xFFFF))
    for address in (0x00C, 0x0FF, 0x500, 0xABC, 0xFFF):
        m.send(reg_read(address))
    for c in range(CHANNELS):
        configure(m, c, bin_shift=0x0A + c, fe_lag=0xFF, win_lead=0x3 + 4 * c, search_lo=0x41 + c, search_hi=0x7E)
        m.send(reg_write(channel_register(c, CH_BIN_SHIFT), 0x7))
        m.send(reg_write(channel_register(c, CH_EVENTS_LO), 0x1))
        m.send(reg_write(channel_register(c, CH_UNMATCHED), 0x1))
        for offset in (0x0A, 0x10, 0x80, 0xFF):
            m.send(reg_write(channel_register(c, offset), 0x5555))
            m.send(reg_read(channel_register(c, offset)))
    read_all(m)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_write(channel_register(c, CH_STATUS), 0x4))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)

    # malformed and truncated packets
    for words in ([0x0123], [0x5000, 1, 2], [0x8001, 0x0002], [0xC000] + [0] * 12, [0xF000],
                  [0x1001], [0x1001, 0x0040, 0x0041], [0x2000, 0x0000], [0x3005] + [0x1111] * 7,
                  [0x3005] + [0x2222] * 9, [0x4005, 0x0000], [0x6000] + [0x7777] * 20):
        m.send(words)
    m.send(reg_read(REG_STATUS))
    m.send(reg_read(REG_ID))
    m.send(reg_write(REG_STATUS, 0x8))
    m.send(reg_read(REG_STATUS))
    quiet(m)

    # track records
    for c in range(CHANNELS):
        configure(m, c, bin_shift=2, fe_lag=5, win_lead=1)
    m.send(reg_write(REG_ALPHA, 0x80))
    m.send(reg_write(REG_BETA, 0x40))
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_INNOV_HI, 32))
    m.send(reg_write(REG_DETECT, 6))
    m.send(reg_write(REG_MISS_LIMIT, 2))
    free = Record(valid=0, exponent=5, misses=3, t_last=0xBEEF, range=0xABCDEF, rate=-12345, start=0x1357,
                  peak=0x2468, floor=0x0F0F, hits=0xACE)
    m.send(track_write(track_index(5, 2, 17), free))
    m.send(track_read(track_index(5, 2, 17)))
    m.send(track_read(track_index(7, 3, 31)))
    quiet(m)

    tracks = []
    for c in range(CHANNELS):
        for g in (0, 9, 16, 23):
            tracks.append((0, c, g, 1024 + 2600 * g + 448 * c, 2, 0))
    load_tracks(m, tracks, 0xFFFF)
    m.send(track_write(track_index(0, 3, 5), record_at(1024 + 2600 * 5 + 448 * 3, 2, 0xFFFF, exponent=3,
                                                       misses=1)))
    m.send(track_write(track_index(0, 2, 9), record_at(1024 + 2600 * 9 + 448 * 2, 2, 0xFFFF, hits=4095)))
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # live and free records
    m.send(track_write(track_index(0, 1, 9), free))
    m.send(track_write(track_index(0, 1, 10), free))
    m.send(track_write(track_index(1, 1, 9), free))
    m.send(reg_read(REG_STATUS))
    m.send(reg_write(REG_STATUS, 0x2))
    m.send(reg_read(REG_STATUS))
    m.send(reg_write(channel_register(2, CH_FE_LAG), 9))
    m.send(reg_read(channel_register(2, CH_STATUS)))
    m.send(reg_write(channel_register(2, CH_STATUS), 0x4))
    m.send(track_read(track_index(0, 1, 9)))
    quiet(m)

    # dwells, then a disable in mid-dwell and a setting change; gate 5 of channel 3 sees nothing
    peaks = peaked(31, 4, noise=2, rng=rng)

    def events(channel, gate):
        return [] if (channel, gate.index) == (3, 5) else peaks(channel, gate)

    for _ in range(4):
        shot(m, 0, 1024, events, rng)
    shot(m, 0, 1300, events, rng)
    m.run(200)
    enable(m, 1, 0)
    m.send(reg_write(channel_register(1, CH_BIN_SHIFT), 4))
    m.send(reg_read(channel_register(1, CH_STATUS)))
    quiet(m)
    m.run(700)
    m.send(reg_read(channel_register(1, CH_STATUS)))
    m.send(reg_write(channel_register(1, CH_BIN_SHIFT), 4))
    m.send(reg_read(channel_register(1, CH_BIN_SHIFT)))
    enable(m, 1)
    quiet(m)
    for _ in range(5):
        shot(m, 0, 1024, events, rng)
    m.run(1200)
    quiet(m)
    read_all(m)
    for c in range(CHANNELS):
        for g in (0, 9, 16, 23):
            m.send(track_read(track_index(0, c, g)))
    m.send(track_read(track_index(0, 3, 5)))
    quiet(m)
    dropped_tracks(m, rng)
    m.finish()
    return m


def dropped_tracks(m, rng):
    """Tracks of every dwell exponent, moving at 0.5 LSB a shot, that miss their first dwell after a core
    reset at MISS_LIMIT 1, each record read as its dwell closes."""
    m.core_reset(10)
    quiet(m)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=1, fe_lag=4)
    m.send(reg_write(REG_MISS_LIMIT, 1))
    quiet(m)
    cycle = 64
    tracks = [(0, 0, g, 0x4DE2 + 1500 * (g - 2), 2 + g, 2048) for g in range(5)]
    tracks += [(0, c, 7 + 3 * c, (40 + 150 * c) * cycle + 6, 2 + c, -2048) for c in range(1, CHANNELS)]
    load_tracks(m, tracks, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # Each record is read late in the shot in which its dwell closes.
    reads = {}
    for sector, c, g, start, exponent, rate in tracks:
        reads.setdefault((1 << exponent) - 1, []).append(track_index(sector, c, g))

    def read_back(indices):
        def action(m):
            for index in indices:
                m.send(track_read(index))
        return action

    for index in range(64):
        during = {900: read_back(reads[index])} if index in reads else None
        shot(m, 0, 1024, None, rng, during=during)
    quiet(m)
    m.send(reg_read(REG_REPORTS))
    quiet(m)


# WINDOW ENABLE
def case_window():
    m = Model("window", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(21)
    boot(m)
    m.run(600)
    configure(m, 0, bin_shift=0, fe_lag=20, win_lead=0)
    configure(m, 1, bin_shift=0, fe_lag=3, win_lead=5)
    configure(m, 2, bin_shift=6, fe_lag=30, win_lead=15)
    configure(m, 3, bin_shift=3, fe_lag=7, win_lead=2)
    m.send(reg_write(REG_MISS_LIMIT, 15))
    quiet(m)

    cycle = 64
    tracks = [(0, 0, 0, 6 * cycle, 2, 0), (0, 0, 1, 1023 * cycle, 2, 0), (0, 0, 2, 100 * cycle + 32, 3, 0),
              (0, 0, 3, 5 * cycle, 2, 0), (0, 0, 4, 0, 2, 0), (0, 0, 7, 300 * cycle, 3, 0),
              (0, 1, 0, 11 * cycle, 2, 0), (0, 1, 1, 10 * cycle, 2, 0), (0, 1, 2, 12 * cycle + 32, 2, 0),
              (0, 1, 3, 500 * cycle + 17, 3, 0), (0, 1, 22, 800 * cycle, 2, 0),
              (0, 2, 0, 0, 2, 0), (0, 2, 1, 20 * cycle, 3, 0), (0, 2, 2, 61440, 2, 0),
              (0, 2, 3, 30016, 2, 0), (0, 2, 16, 700 * cycle, 3, 0)]
    for g in range(8):
        tracks.append((0, 3, g, (200 + 8 * g) * cycle, 2 + g % 2, 0))
    tracks += [(0, 3, 20, 7 * cycle + 8, 2, 0), (0, 3, 21, 900 * cycle, 3, 0), (0, 3, 23, 1015 * cycle, 2, 0)]

    # Two closes queue behind the scan of an earlier one, the lower gate first in lane 0 of channel 1
    # and the higher gate first in lane 1 of channel 0, with no other gate of the lane waiting.
    tracks += [(0, 1, 4, 505 * cycle, 3, 0), (0, 1, 12, 510 * cycle, 3, 0),
               (0, 0, 22, 400 * cycle, 2, 0), (0, 0, 21, 405 * cycle, 2, 0), (0, 0, 16, 410 * cycle, 2, 0)]
    load_tracks(m, tracks, 0xFFFF)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    events = peaked(32, 3, noise=1, rng=rng)
    lengths = [1024, 1024, 1100, 1024, 2000, 1024, 1024, 1500, 1024, 1024, 1024, 1300, 1024, 1024]
    early_strobes = {3: (500,), 9: (700, 1000)}
    for index, length in enumerate(lengths):
        shot(m, 0, length, events, rng, strobes=early_strobes.get(index, ()))
    m.run(1500)
    quiet(m)
    m.send(reg_read(REG_SKIPPED))
    m.send(reg_read(REG_SHOT))
    m.send(reg_read(REG_STATUS))
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    m.finish()
    return m


# DWELL CLOSE AT THE LAST ALLOWED COUNT
def edge_events(m, carry, length):
    """Events at the first and last counts that a dwell takes, and one count beyond each."""
    events = [item for item in carry if item[0] < length]
    carry[:] = [(count - length, c, value) for count, c, value in carry if count >= length]
    used = {(count, c) for count, c, _ in events}

    def add(count, c, value):
        if count <= 0:
            return
        if count >= length:
            carry.append((count, c, value))
        elif (count, c) not in used:
            used.add((count, c))
            events.append((count, c, value))

    for c in range(CHANNELS):
        ch = m.channels[c]
        for gate in ch.gates:
            if not gate.open or gate.index % 16 > 3:
                continue
            first = gate.start >> 6
            last = ch.end(gate.start) >> 6
            top = ch.end(gate.start)
            if gate.shot == 1:
                add(first - 1, c, top)
                add(first, c, top)
            if gate.shot == (1 << gate.exponent):
                add(last + ch.fe_lag - 1, c, top - (1 << ch.bin_shift))
                add(last + ch.fe_lag, c, top)
                add(last + ch.fe_lag + 1, c, top)
    return events


def case_close_edge():
    m = Model("close_edge", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(31)
    boot(m)
    m.run(600)
    configure(m, 0, bin_shift=0, fe_lag=3)
    configure(m, 1, bin_shift=6, fe_lag=10, win_lead=2)
    configure(m, 2, bin_shift=6, fe_lag=127)
    configure(m, 3, bin_shift=6, fe_lag=127, win_lead=4)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 1))
    quiet(m)

    cycle = 64
    tracks = [(0, 0, 0, 200 * cycle, 2, 0), (0, 0, 1, 200 * cycle, 3, 0), (0, 0, 2, 600 * cycle + 32, 2, 0),
              (0, 0, 3, 600 * cycle, 3, 0), (0, 0, 16, 1000 * cycle, 2, 0), (0, 0, 17, 1000 * cycle, 3, 0),
              (0, 1, 0, 300 * cycle, 2, 0), (0, 1, 1, 330 * cycle, 3, 0), (0, 1, 2, 700 * cycle, 2, 0),
              (0, 1, 16, 800 * cycle, 3, 0),
              (0, 2, 0, 61440, 2, 0), (0, 2, 1, 61440 - 2048, 3, 0), (0, 2, 16, 400 * cycle, 2, 0),
              (0, 3, 3, 61440, 2, 0), (0, 3, 4, 61440, 3, 0), (0, 3, 16, 61440 - 4096, 2, 0),
              (0, 3, 17, 100 * cycle, 3, 0)]
    load_tracks(m, tracks, 0xFFFF)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    events = peaked(32, 2, noise=1, rng=rng)
    carry = []
    for _ in range(17):
        shot(m, 0, 1024, events, rng, extra=lambda m: edge_events(m, carry, 1024))
    shot(m, 0, 1400, events, rng, extra=lambda m: edge_events(m, carry, 1400))
    m.run(1200)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    m.finish()
    return m


# REVISIONS IN A SHOT AND AT THE NEXT STROBE
def single(bin_index):
    """One event a shot at `bin_index`, so a dwell's total counts its shots."""
    return lambda channel, gate: [bin_index]


def case_revision():
    m = Model("revision", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(41)
    boot(m)
    m.run(600)
    configure(m, 0, bin_shift=0, fe_lag=0)
    configure(m, 1, bin_shift=6, fe_lag=0, win_lead=10)
    configure(m, 2, bin_shift=2, fe_lag=40, win_lead=3)
    configure(m, 3, bin_shift=4, fe_lag=12)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 1))
    quiet(m)

    cycle = 64
    sector0 = [(0, 0, 0, 1000 * cycle, 2, 0), (0, 0, 1, 995 * cycle, 2, 0), (0, 0, 3, 0, 2, 0),
               (0, 0, 21, 10 * cycle, 3, 0),
               (0, 0, 22, 300 * cycle, 3, 0), (0, 0, 23, 600 * cycle, 2, 0),
               (0, 1, 0, 940 * cycle, 2, 0), (0, 1, 5, 190 * cycle, 3, 0), (0, 1, 6, 500 * cycle, 2, 0),
               (0, 2, 3, 700 * cycle, 2, 0), (0, 2, 4, 200 * cycle, 3, 0),
               (0, 3, 0, 50 * cycle, 2, 0), (0, 3, 9, 900 * cycle, 3, 0)]
    sector1 = [(1, 0, 0, 300 * cycle, 2, 0), (1, 0, 1, 10 * cycle, 2, 0), (1, 0, 2, 700 * cycle, 2, 0),
               (1, 1, 0, 200 * cycle, 2, 0), (1, 1, 1, 800 * cycle, 3, 0),
               (1, 2, 3, 450 * cycle, 2, 0), (1, 3, 9, 100 * cycle, 2, 0)]
    load_tracks(m, sector0, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)
    load_tracks(m, sector1, 0)
    quiet(m)

    # late events of the shot before, inside gates that open in their first shot, and events at counts 1 to 3
    # of a gate at the start of the range
    def late_events(m):
        events = []
        gate = m.channels[0].gates[3]
        if gate.open and gate.shot in (1, 1 << gate.exponent):
            events += [(count, 0, gate.start + 5 + count) for count in (1, 2, 3)]
        for c, g in ((0, 0), (0, 1), (1, 0), (1, 1), (2, 3), (3, 9)):
            ch = m.channels[c]
            gate = ch.gates[g]
            if gate.open and gate.shot == 1:
                first = gate.start >> 6
                for count in range(max(1, first - 40), first, 7):
                    events.append((count, c, gate.start + (3 << ch.bin_shift)))
        return events

    sectors = [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2]
    for index, sector in enumerate(sectors):
        shot(m, sector, 1024, single(40), rng, extra=late_events)
    m.run(1500)
    quiet(m)
    for sector in (0, 1):
        for c, g in ((0, 0), (0, 1), (1, 0), (2, 3)):
            m.send(track_read(track_index(sector, c, g)))
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    m.finish()
    return m


# SECTOR CHANGES AND A TRACK THAT RETURNS AFTER A FRAME
class Targets:
    """Targets that move at a constant rate, seen by the gates that cover them."""

    def __init__(self, m, rng):
        self.m = m
        self.rng = rng
        self.moving = {}

    def add(self, sector, channel, gate, range_lsb, rate_lsb, shot):
        self.moving[(sector, channel, gate)] = (range_lsb, rate_lsb, shot)

    def position(self, sector, channel, gate):
        if (sector, channel, gate) not in self.moving:
            return None
        range_lsb, rate_lsb, shot = self.moving[(sector, channel, gate)]
        return range_lsb + rate_lsb * (((self.m.shot - shot) + 0x8000) % 0x10000 - 0x8000)

    def events(self, channel, gate):
        ch = self.m.channels[channel]
        sector = self.m.held_sector[channel][gate.index]
        position = self.position(sector, channel, gate.index)
        bins = [self.rng.randrange(64)]
        if position is not None and gate.start <= position <= ch.end(gate.start):
            bins += [(position - gate.start) >> ch.bin_shift] * 3
        return bins


def case_sector():
    m = Model("sector", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(51)
    boot(m)
    m.run(600)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=2, fe_lag=20 if c == 1 else 5, win_lead=2)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_MISS_LIMIT, 6))
    m.send(reg_write(REG_DETECT, 2))
    quiet(m)

    cycle = 64
    targets = Targets(m, rng)
    sector0 = [(0, 0, 3, 1000 * cycle, 2, 0), (0, 0, 4, 400 * cycle, 2, 0), (0, 1, 7, 500 * cycle, 2, 10 << 12),
               (0, 2, 8, 800 * cycle, 2, -6 << 12), (0, 3, 2, 400 * cycle, 3, 0), (0, 3, 12, 640 * cycle, 2, 3 << 12),
               (0, 2, 22, 256, 2, -90 << 12), (0, 1, 23, 65536 - 1024, 2, 100 << 12)]
    sector1 = [(1, 0, 3, 700 * cycle, 2, 0), (1, 2, 1, 600 * cycle, 2, 0), (1, 3, 2, 300 * cycle, 2, 0),
               (1, 0, 4, 450 * cycle, 3, 0), (1, 1, 20, 900 * cycle, 2, -8 << 12)]
    load_tracks(m, sector0, 0xFFFF)
    quiet(m)
    for sector, c, g, start, exponent, rate in sector0:
        targets.add(sector, c, g, start + (32 << 2), rate >> 12, 1)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)
    load_tracks(m, sector1, 0)
    for sector, c, g, start, exponent, rate in sector1:
        targets.add(sector, c, g, start + (32 << 2), rate >> 12, 5)
    quiet(m)

    sectors = [0, 0, 0, 0, 1, 1, 1, 1, 2, 3, 4, 5, 6, 7, 0, 0, 0, 0, 0, 1]
    for sector in sectors:
        shot(m, sector, 1024, targets.events, rng)
    m.run(1500)
    quiet(m)
    for index in (track_index(0, 0, 3), track_index(1, 0, 3), track_index(0, 1, 7), track_index(0, 2, 8),
                  track_index(1, 2, 1), track_index(0, 3, 2), track_index(1, 3, 2), track_index(1, 1, 20)):
        m.send(track_read(index))
    m.send(reg_read(REG_SECTOR))
    m.send(reg_read(REG_SHOT))
    m.send(reg_read(REG_REPORTS))
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    m.finish()
    return m


# EVENTS ON ONE MEMORY WORD AT EVERY DISTANCE
TEMPLATES = (
    ("even", "even", "even", "odd"),
    ("odd", "even", "odd", "even"),
    ("even", "below", "even", "odd"),
    ("even", "even", "odd", "odd", "even"),
    ("below", "even", "odd", "even", "even"),
)


def word_pattern(word, distance, template, repeats):
    """(offset, bin) pairs on bins 2k, 2k + 1 and 2k - 1 of word k, `distance` cycles apart."""
    bins = {"even": 2 * word, "odd": 2 * word + 1, "below": 2 * word - 1}
    sequence = [bins[name] for name in template] * repeats
    return [(index * distance, bin_index) for index, bin_index in enumerate(sequence)]


def case_same_word():
    m = Model("same_word", stall_percent=15, gap_percent=10)
    m.stall_rate(15)
    m.gap_rate(10)
    rng = random.Random(61)
    boot(m)
    m.run(600)
    shifts = (0, 1, 0, 2)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=shifts[c], fe_lag=20)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 1))
    m.send(reg_write(REG_INNOV_HI, 0xFFFF))
    m.send(reg_write(REG_ALPHA, 0))
    m.send(reg_write(REG_BETA, 0))
    quiet(m)

    tracks = []
    for c in range(CHANNELS):
        for g in range(0, GATES, 2):
            tracks.append((0, c, g + c % 2, 1024 + g * 1984 + 256 * c, 3, 0))
    load_tracks(m, tracks, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # Each gate receives one pattern in a middle shot of its dwell, laid end to end in the shot.
    def patterns(round_index):
        plan = {}
        for c in range(CHANNELS):
            queue = []
            for g in range(c % 2, GATES, 2):
                distance = 1 + (g // 2 + round_index + c) % 8
                word = 1 + (5 * g + 3 * round_index + c) % 30
                template = TEMPLATES[(g + c + round_index) % len(TEMPLATES)]
                queue.append((g, word_pattern(word, distance, template, 2 + (g % 3))))
            plan[c] = queue
        return plan

    for round_index in range(2):
        plan = patterns(round_index)
        for shot_in_dwell in range(1, 9):
            def extra(m, plan=plan, shot_in_dwell=shot_in_dwell):
                events = []
                for c in range(CHANNELS):
                    ch = m.channels[c]
                    count = 3
                    for index, (g, pattern) in enumerate(plan[c]):
                        if index % 3 != shot_in_dwell - 3:
                            continue
                        gate = ch.gates[g]
                        for offset, bin_index in pattern:
                            value = gate.start + (bin_index << ch.bin_shift) + rng.randrange(1 << ch.bin_shift)
                            events.append((count + offset, c, value))
                        count += pattern[-1][0] + 3 + rng.randrange(4)
                return events
            shot(m, 0, 1024 if shot_in_dwell < 8 else 5500, None, rng, extra=extra)
    m.run(1200)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    m.finish()
    return m


# EVERY GATE OF A CHANNEL CLOSING IN ONE SHOT
def case_burst():
    m = Model("burst", stall_percent=10, gap_percent=10)
    m.stall_rate(10)
    m.gap_rate(10)
    rng = random.Random(71)
    boot(m)
    m.run(600)
    configure(m, 0, bin_shift=0, fe_lag=0)
    configure(m, 1, bin_shift=1, fe_lag=3)
    configure(m, 2, bin_shift=3, fe_lag=10, win_lead=1)
    configure(m, 3, bin_shift=5, fe_lag=30)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_INNOV_HI, 0xFFFF))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 1))
    quiet(m)

    # Sector 0 closes the gates of each channel in number order. The last shot of the first dwell is in
    # sector 1, so the second dwell of every gate runs on a sector 1 track, which closes channels 0, 2
    # and 3 in reverse order and channel 1 out of order.
    cycle = 64
    places = {0: (lambda g: 100 + g, lambda g: 100 + GATES - 1 - g),
              1: (lambda g: 200 + 2 * g, lambda g: 200 + 2 * ((5 * g) % GATES)),
              2: (lambda g: 600 + 8 * g, lambda g: 300 + 8 * (GATES - 1 - g)),
              3: (lambda g: 40 + 4 * g, lambda g: 40 + 4 * (GATES - 4 - g))}
    tracks = []
    for sector in (0, 1):
        for c in range(CHANNELS):
            for g in range(0, GATES, 4 if c == 3 else 1):
                tracks.append((sector, c, g, places[c][sector](g) * cycle, 2, 0))
    load_tracks(m, tracks, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    events = peaked(32, 2, noise=1, rng=rng)
    for shot_index in range(8):
        shot(m, 0 if shot_index < 3 else 1, 1024 if shot_index % 4 < 3 else 6000, events, rng)
    m.run(500)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    m.send(reg_read(REG_REPORTS))
    quiet(m)
    m.finish()
    return m


# EVERY GATE OF EVERY CHANNEL
# Gates are placed 40 cycles apart in an order that differs from their numbers, so each lane's
# closing order is neither rising nor falling, and at BIN_SHIFT 6 neighbouring gates overlap.
ALL_GATES_SHIFT = (6, 2, 5, 6)
ALL_GATES_LAG = (30, 5, 10, 20)
ALL_GATES_LEAD = (2, 0, 4, 1)
ALL_GATES_EXPONENT = (2, 3, 3, 3)


def all_gates_start(c, g):
    slot = (5 * g + 3 * c) % GATES
    cycle = 20 + 40 * slot + (slot & 1)
    fine = {2: 4 * ((7 * slot) % 16), 5: 32 * (slot & 1)}.get(ALL_GATES_SHIFT[c], 0)
    return cycle * 64 + fine


def all_gates_setup(m):
    for c in range(CHANNELS):
        configure(m, c, bin_shift=ALL_GATES_SHIFT[c], fe_lag=ALL_GATES_LAG[c], win_lead=ALL_GATES_LEAD[c])
    m.send(reg_write(REG_ALPHA, 0))
    m.send(reg_write(REG_BETA, 0))
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_INNOV_HI, 0xFFFF))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 1))
    quiet(m)


def all_gates_tracks():
    return [(0, c, g, all_gates_start(c, g), ALL_GATES_EXPONENT[c], 0)
            for c in range(CHANNELS) for g in range(GATES)]


def dwell_edges(m):
    """Events at counts first - 1 and first of a first shot, and last + FE_LAG - 1 to last + FE_LAG + 1
    of a last shot, for every open gate."""
    events = []
    used = set()

    def add(count, c, value):
        if 0 < count < 1024 and (count, c) not in used:
            used.add((count, c))
            events.append((count, c, value))

    for c in range(CHANNELS):
        ch = m.channels[c]
        for gate in ch.gates:
            if not gate.open:
                continue
            first = gate.start >> 6
            last = ch.end(gate.start) >> 6
            top = ch.end(gate.start)
            if gate.shot == 1:
                add(first - 1, c, top)
                add(first, c, top)
            if gate.shot == (1 << gate.exponent):
                add(last + ch.fe_lag - 1, c, top - (1 << ch.bin_shift))
                add(last + ch.fe_lag, c, top)
                add(last + ch.fe_lag + 1, c, top)
    return events


def case_all_gates():
    m = Model("all_gates", stall_percent=0, gap_percent=5)
    m.gap_rate(5)
    rng = random.Random(121)
    boot(m)
    m.run(600)
    all_gates_setup(m)
    load_tracks(m, all_gates_tracks(), 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # three dwells of channel 0 and one of the others, with events beside the scans of both lanes
    def events(channel, gate):
        peak = 24 + (7 * gate.index + 11 * channel) % 40
        noise = 14 if channel == 0 else 6
        return [peak] * 4 + [rng.randrange(BINS) for _ in range(noise)]

    lengths = {4: 2000, 8: 5000, 12: 2000}
    for index in range(1, 13):
        shot(m, 0, lengths.get(index, 1024), events, rng, extra=dwell_edges)

    # core reset with every gate tracking and events arriving
    shot(m, 0, 500, events, rng)
    m.core_reset(20)
    quiet(m)

    # The channels are enabled with every record invalid, so the records written afterwards wait for
    # the next sector change or enable, and no gate is loaded in the shots that follow.
    all_gates_setup(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # timestamps inside the gates' ranges, which no gate takes
    def stray(m):
        return [(count, c, all_gates_start(c, (count + c) % GATES) + rng.randrange(64 << ALL_GATES_SHIFT[c]))
                for c in range(CHANNELS) for count in range(10 + c, 1000, 17)]

    shot(m, 0, 1024, None, rng, extra=stray)
    load_tracks(m, all_gates_tracks(), 0xFFFF)
    quiet(m)
    for _ in range(3):
        shot(m, 0, 1024, None, rng, extra=stray)
    m.run(200)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    m.send(reg_read(REG_STATUS))
    for c, g in ((0, 11), (1, 1), (2, 18), (3, 13)):
        m.send(track_read(track_index(0, c, g)))
    quiet(m)
    m.finish()
    return m


# DWELL LOOP LATENCY
def case_latency():
    m = Model("latency", stall_percent=0, gap_percent=0)
    rng = random.Random(81)
    boot(m)
    m.run(600)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=0, fe_lag=0, win_lead=0)
    m.send(reg_write(REG_ALPHA, 0))
    m.send(reg_write(REG_BETA, 0))
    m.send(reg_write(REG_INNOV_LO, 0xFFFF))
    m.send(reg_write(REG_INNOV_HI, 0xFFFF))
    m.send(reg_write(REG_DETECT, 1))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    quiet(m)

    # Each gate closes alone and its revision moves ahead by its margin plus the write lead.
    margins = [38 + 2 * ((5 * j) % 14) for j in range(14)]
    gates = []
    for j, margin in enumerate(margins):
        gates.append((j % 4, j // 4, 180 + 56 * j - 1, margin, True))
    for c in range(CHANNELS):
        gates.append((c, 8, 80 + 10 * c - 1, 85, False))
    for c, g, first, margin, probe in gates:
        shift = 64 * (margin + GATE_WRITE_LEAD) * 256
        rate = -(-shift // 3)
        record = record_at(first * 64, 0, 0xFFFF, exponent=5, rate=rate)
        m.send(track_write(track_index(0, c, g), record))
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)
    for c, g, first, margin, probe in gates:
        if probe:
            m.probe_gates[(c, g)] = True

    def once(m, shot_number=[0]):
        shot_number[0] += 1
        if shot_number[0] == 32:
            for c, g, first, margin, probe in gates:
                if probe:
                    m.announce_probe(c, g, 64 * (first + margin + GATE_WRITE_LEAD), margin)
        if shot_number[0] != 2:
            return []
        events = []
        for c, g, first, margin, probe in gates:
            gate = m.channels[c].gates[g]
            events.append((first + 1 + c, c, gate.start + 32))
        return events

    for index in range(32):
        shot(m, 0, 1024 if index < 31 else 3000, None, rng, extra=once)
    m.latency()
    for c in range(CHANNELS):
        enable(m, c, 0)
    quiet(m)
    m.run(700)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_STATUS)))
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
    for c, g, first, margin, probe in gates[:4]:
        m.send(track_read(track_index(0, c, g)))
    quiet(m)
    m.finish()
    return m


# RESETS OF ONE DOMAIN
def long_packet(index):
    """A track write far longer than its type, sent slowly so that a reset cuts it."""
    return [0x3000 | index] + [0x5A5A ^ word for word in range(40)]


def traffic_setup(m, tracks):
    for c in range(CHANNELS):
        configure(m, c, bin_shift=3, fe_lag=10, win_lead=2)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 2))
    quiet(m)
    load_tracks(m, tracks, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)


def spread_tracks(positions):
    cycle = 64
    tracks = []
    for c in range(CHANNELS):
        for g, position in positions:
            tracks.append((0, c, g, (position + 6 * c) * cycle, 2, 0))
    return tracks


def case_host_reset():
    m = Model("host_reset", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(91)
    boot(m)
    m.run(600)
    traffic_setup(m, spread_tracks(((0, 60), (5, 330), (17, 640), (23, 840))))
    events = peaked(32, 3, noise=2, rng=rng)
    for _ in range(7):
        shot(m, 0, 1024, events, rng)

    # host reset in mid-packet, with closes while it lasts
    def start_packet(m):
        m.gap_rate(70)
        m.send(long_packet(track_index(3, 2, 2)), cut=True)

    def cut_packet(m):
        m.host_reset(260)
        m.abort()
        m.gap_rate(10)
        m.send(reg_read(REG_ID))
        m.send(reg_read(channel_register(2, CH_STATUS)))

    shot(m, 0, 2500, events, rng, during={100: start_packet, 180: cut_packet})
    for _ in range(3):
        shot(m, 0, 1024, events, rng)

    # host reset while an answer waits on host_tx_ready
    held = []

    def hold_answer(m):
        m.tx_hold(2)
        m.send(track_read(track_index(0, 1, 5)), dropped=True)
        held.append(m.answer_free_late + 40)

    shot(m, 0, 4000, events, rng, during={1500: hold_answer})
    m.run(max(0, held[0] - m.now))
    m.host_reset(100)
    m.run(140)
    m.tx_hold(0)
    m.send(reg_read(REG_SHOT))
    m.send(track_read(track_index(3, 2, 2)))
    quiet(m)

    # host reset just after the last word of a track report, with the host always ready
    m.stall_rate(0)
    m.host_reset_after_report()
    for _ in range(5):
        shot(m, 0, 1024, events, rng)
    m.run(1200)
    quiet(m)
    m.send(reg_read(REG_STATUS))
    m.send(reg_read(REG_REPORTS))
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
    quiet(m)
    m.finish()
    return m


def host_clock_stops(m):
    """Core resets while host_clk stands, each before any answer to six register reads has left."""
    m.stall_rate(0)
    m.gap_rate(0)
    for edges in (0, 1):
        for address in range(REG_ALPHA, REG_MISS_LIMIT + 1):
            m.send(reg_read(address), cut=True)
        m.host_stop(edges)
        m.run(300)
        m.core_reset(4)
        m.run(600)
        m.host_start()
        m.send(reg_read(REG_SKIPPED))
        quiet(m)
    m.stall_rate(20)
    m.gap_rate(10)


def cut_tail(m):
    """A core reset after seven words of a track write, whose last two words would read as a register write."""
    words = [0x3009, 0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0006, 0x1001, 0x00AA]
    m.rx_hold(7)
    m.send(words, cut=True)
    m.run(200)
    m.core_reset(3)
    m.rx_hold(0)
    m.drop_tail(2)
    m.send(reg_read(REG_ALPHA))
    quiet(m)


def case_core_reset():
    m = Model("core_reset", stall_percent=20, gap_percent=10)
    m.stall_rate(20)
    m.gap_rate(10)
    rng = random.Random(101)
    boot(m)
    m.run(600)

    # a core reset shorter than a transmit packet held on host_tx_ready
    m.send(reg_write(REG_ALPHA, 0x11))
    quiet(m)
    m.tx_hold(2)
    m.send(reg_read(REG_ALPHA))
    m.send(reg_read(REG_BETA), dropped=True)
    m.run(max(0, m.answer_free_late + 40 - m.now))
    m.core_reset(3)
    m.send(reg_read(REG_ALPHA))
    m.run(300)
    m.tx_hold(0)
    m.run(800)
    quiet(m)

    # The last word of an answer waits on host_tx_ready, with a whole answer queued behind it, and
    # host_tx_ready rises a few cycles after the core reset, so that the first answer ends while the
    # reset is on its way to the host side.
    for delay in range(1, 7):
        m.tx_hold(2)
        m.send(reg_write(REG_ALPHA, 0x20 + delay))
        m.send(reg_read(REG_BETA), dropped=True)
        m.run(max(0, m.answer_free_late + 40 - m.now))
        m.add_op(m.now + 1 + delay, 0x07, 0)
        m.core_reset(3)
        quiet(m)

    host_clock_stops(m)
    cut_tail(m)

    # a core reset in mid-traffic and mid-packet
    positions = ((0, 60), (5, 330), (17, 640), (23, 840))
    tracks = spread_tracks(positions)
    traffic_setup(m, tracks)
    events = peaked(32, 3, noise=2, rng=rng)
    for _ in range(5):
        shot(m, 0, 1024, events, rng)

    def start_packet(m):
        m.gap_rate(60)
        m.send(long_packet(track_index(4, 1, 1)), cut=True)

    def cut_packet(m):
        m.core_reset(50)
        m.gap_rate(10)
        m.drop_tail(len(long_packet(0)))
        for c in range(CHANNELS):
            m.events[c].append((m.now + 1, (330 + 6 * c) * 64 + 100))
        m.send(reg_read(REG_ID))
        m.send(reg_read(channel_register(1, CH_STATUS)))
        m.send(reg_read(REG_STATUS))

    shot(m, 0, 1024, events, rng, during={200: start_packet, 330: cut_packet})
    m.run(600)
    quiet(m)
    traffic_setup(m, tracks)
    for _ in range(9):
        shot(m, 0, 1024, events, rng)
    m.run(1200)
    quiet(m)
    m.send(reg_read(REG_SHOT))
    m.send(reg_read(REG_ALPHA))
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, CH_STATUS)))
    quiet(m)
    pending_reset(m, positions, rng)
    m.finish()
    return m


def pending_reset(m, positions, rng):
    """A core reset while every channel's tracks wait as pending dwells, and then no track at all.

    The channels are enabled again after the strobe, so the sequencer's loads wait for the next strobe,
    which comes only after the reset. After it no gate may open: fe_win_en stays low at BIN_SHIFT 6, and
    timestamps from 0 to 4,095, which a gate at start 0 would take, count as unmatched.
    """
    for c in range(CHANNELS):
        enable(m, c, 0)
    quiet(m)

    def reload(m):
        for c in range(CHANNELS):
            enable(m, c)

    def reset(m):
        for c in range(CHANNELS):
            for g, _ in positions:
                if m.channels[c].gates[g].pending is None:
                    raise ModelError("channel %d gate %d has no pending dwell at the reset" % (c, g))
        m.core_reset(5)
        for c in range(CHANNELS):
            m.events[c].append((m.now + 1, rng.randrange(1 << 12)))
        m.send(reg_read(channel_register(3, CH_STATUS)))

    stray = [(count, c, rng.randrange(1 << 16)) for count in range(20, 800, 3) for c in range(CHANNELS)]
    shot(m, 0, 800, None, rng, extra=stray, during={40: reload, 700: reset})
    quiet(m)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=6, fe_lag=20)
        enable(m, c)
    quiet(m)
    low = [(count, c, rng.randrange(1 << 12)) for count in range(1, 200, 2) for c in range(CHANNELS)]
    shot(m, 0, 1024, None, rng, extra=low)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
    quiet(m)


# SUSTAINED WORKLOAD
def busy_shot(m, rng, length=1024, first=False):
    """A shot with one timestamp a cycle on every channel, each taken by some open gate.

    Counts 0 to 2 meet the dwells as they were before the strobe, which has none open in the first shot.
    """
    def busy_edge(strobe=None):
        time = m.now + 1
        timestamps = {}
        for c in range(CHANNELS):
            ch = m.channels[c]
            scanned = {lane.current["macro"] for lane in ch.lanes if lane.current is not None}
            candidates = [gate for gate in ch.gates if gate.open]
            if ch.before_strobe is not None and time - ch.before_strobe[0] <= 2:
                candidates = [view[0] for view in ch.before_strobe[2] if view[1]]
            rng.shuffle(candidates)
            candidates.sort(key=lambda gate: (gate.buffer, gate.index >> 4) in scanned)
            for gate in candidates:
                if rng.random() < 0.6:
                    bin_index = 30 + rng.randrange(4)
                else:
                    bin_index = rng.randrange(64)
                value = min(gate.start + (bin_index << ch.bin_shift) + rng.randrange(1 << ch.bin_shift),
                            ch.end(gate.start))
                if m.taker(ch, value, time) is not None:
                    timestamps[c] = value
                    break
            else:
                raise ModelError("channel %d: no open gate takes a timestamp at edge %d" % (c, time))
        m.edge(strobe=strobe, timestamps=timestamps)

    if first:
        m.edge(strobe=azimuth(0, rng))
        m.run(2)
        m.window_start()
    else:
        busy_edge(azimuth(0, rng))
    for _ in range(m.now - m.last_strobe + 1, length):
        busy_edge()


def case_workload():
    m = Model("workload", stall_percent=10, gap_percent=0, pin_channel=0)
    m.stall_rate(10)
    rng = random.Random(111)
    boot(m)
    m.run(600)
    for c in range(CHANNELS):
        configure(m, c, bin_shift=6, fe_lag=40, win_lead=4)
    m.send(reg_write(REG_INNOV_LO, 0))
    m.send(reg_write(REG_INNOV_HI, 0xFFFF))
    m.send(reg_write(REG_MISS_LIMIT, 15))
    m.send(reg_write(REG_DETECT, 4))
    quiet(m)
    cycle = 64
    tracks = []
    exponents = (2, 2, 3, 2)
    for c in range(CHANNELS):
        for g, position in ((0, 0), (1, 300), (16, 600), (17, 960)):
            tracks.append((0, c, g, position * cycle, exponents[c], 0))
    load_tracks(m, tracks, 0xFFFF)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c)
    quiet(m)

    # Every dwell is in its last shot when the window ends, and closes without another strobe. The
    # window holds more than 65,535 timestamps of each channel, so EVENTS_HI reads 1 at the end.
    for index in range(64):
        busy_shot(m, rng, length=1030, first=index == 0)
    m.window_end()
    m.run(1400)
    quiet(m)
    for c in range(CHANNELS):
        enable(m, c, 0)
    quiet(m)
    for c in range(CHANNELS):
        m.send(reg_read(channel_register(c, CH_EVENTS_LO)))
        m.send(reg_read(channel_register(c, CH_EVENTS_HI)))
        m.send(reg_read(channel_register(c, CH_UNMATCHED)))
        m.send(reg_read(channel_register(c, 0x0C)))
    quiet(m)
    m.finish()
    return m


CASE_LIST = [case_workload, case_latency, case_close_edge, case_revision, case_sector, case_window, case_same_word,
             case_burst, case_host_reset, case_core_reset, case_packets, case_all_gates]


def write_case(m):
    folder = os.path.join(CASES, m.name)
    os.makedirs(folder, exist_ok=True)
    for name, lines in m.files().items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    names = sys.argv[1:]
    for build in CASE_LIST:
        name = build.__name__[len("case_"):]
        if names and name not in names:
            continue
        m = build()
        write_case(m)
        line = "%-12s %7d edges %5d answers %5d reports %6d events" % (
            m.name, m.now, len(m.answers), len(m.reports), sum(len(e) for e in m.events))
        if hasattr(m, "window_first"):
            reported = sum((words[8] << 16) | words[9] for words in m.reports)
            line += ", events_per_cycle %.3f" % (reported / (m.window_last - m.window_first))
        print(line)


if __name__ == "__main__":
    main()
