import heapq

from filter import Settings, load_start, update
from record import Record

# SIZES AND CONSTANTS
GATES = 24
CHANNELS = 4
BINS = 64
COUNT_MAX = 2047
SHOT_INTERVAL_MIN = 1024
ARM_FIRST_CYCLE = 6
GATE_WRITE_LEAD = 4
CLEAR_CYCLES = 512
REPORT_WORDS = 13
HOST_PERIOD_NS = 20.0

# CHANNEL REGISTERS
CH_CTRL, CH_BIN_SHIFT, CH_FE_LAG, CH_WIN_LEAD, CH_SEARCH_LO, CH_SEARCH_HI = range(6)
CH_STATUS, CH_EVENTS_LO, CH_EVENTS_HI, CH_UNMATCHED = range(6, 10)

# TOP REGISTERS
REG_ID, REG_ALPHA, REG_BETA, REG_INNOV_LO, REG_INNOV_HI, REG_DETECT = range(6)
REG_MISS_LIMIT, REG_STATUS, REG_SECTOR, REG_SHOT, REG_REPORTS, REG_SKIPPED = range(6, 12)
ID_VALUE = 0x5748

# PACKETS
PKT_REG_WRITE, PKT_REG_READ, PKT_TRACK_WRITE, PKT_TRACK_READ = 0x1, 0x2, 0x3, 0x4
PKT_REG_ACK, PKT_REG_DATA, PKT_TRACK_ACK, PKT_TRACK_DATA = 0x8, 0x9, 0xA, 0xB
PKT_REPORT, PKT_ERROR = 0xC, 0xF
REQUEST_WORDS = {PKT_REG_WRITE: 2, PKT_REG_READ: 1, PKT_TRACK_WRITE: 9, PKT_TRACK_READ: 1}
ANSWER_WORDS = {PKT_REG_WRITE: 2, PKT_REG_READ: 3, PKT_TRACK_WRITE: 2, PKT_TRACK_READ: 10}
STATUS_OK, STATUS_REFUSED, STATUS_BAD_ADDRESS, STATUS_BAD_LENGTH, STATUS_BAD_TYPE = range(5)

# TIMING BOUNDS (edges)
# Without contention the latest steps below add up to the interface's 62 edges from a close to its gate write.
CLOSE_TO_WRITE_MIN = 36      # a scan alone reads 32 words
SCAN_MIN = 32
SCAN_MAX = 37
LAST_WRITE_MAX = 9
TAKE_MAX = 3
UPDATE_MAX = 9
WRITE_MAX = 4
UPDATE_SPACING_MAX = 16
EVENT_SCAN_COST = 2
STAMP_MAX = 6
LOAD_FIRST_MIN = 6
LOAD_FIRST_MAX = 24
LOAD_EACH_MAX = 3
CFG_MAX = 12
RESET_SETTLE_MAX = 12
LINK_SETTLE_MAX = 40

# The partition's rst_n leaves the top's synchronizer and its copy flop three edges after the pin's release.
PARTITION_RESET_LAG = 3

# PARTITION PIN TRACE
PIN_RESET, PIN_SHOT, PIN_GATE, PIN_CFG, PIN_CLOSE, PIN_END = 0x01, 0x02, 0x03, 0x04, 0x05, 0x0F


class ModelError(Exception):
    pass


# TRACK REPORT AND ANSWER WORDS
def report_words(flags, track, start, peak, exponent, next_exponent, range_value, rate, shot_close):
    return [(PKT_REPORT << 12) | (flags << 8), track, start,
            (peak.bin << 8) | (exponent << 4) | next_exponent,
            peak.count, peak.left, peak.right, peak.floor,
            (peak.total >> 16) & 0x3F, peak.total & 0xFFFF,
            (range_value >> 8) & 0xFFFF, (rate >> 4) & 0xFFFF, shot_close & 0xFFFF]


def header(kind, status=0, low=0):
    return (kind << 12) | (status << 8) | low


class Peak:
    def __init__(self, counts, search_lo, search_hi):
        low, high = (search_lo, search_hi) if search_lo <= search_hi else (0, BINS - 1)
        best = low
        for index in range(low, high + 1):
            if counts[index] > counts[best]:
                best = index
        self.bin = best
        self.count = counts[best]
        self.left = counts[best - 1] if best > 0 else 0
        self.right = counts[best + 1] if best < BINS - 1 else 0
        self.total = sum(counts)
        self.floor = (self.total - self.count - self.left - self.right) >> 6

    def __repr__(self):
        return "Peak(bin=%d count=%d left=%d right=%d floor=%d total=%d)" % (
            self.bin, self.count, self.left, self.right, self.floor, self.total)


# PARTITION STATE
class Gate:
    def __init__(self, index):
        self.index = index
        self.start = 0
        self.exponent = 2
        self.buffer = 0
        self.open = False
        self.shot = 0
        self.strobe = 0
        self.pending = None
        self.uncertain = False
        self.close_time = None
        self.counts = [[0] * BINS, [0] * BINS]


class Channel:
    def __init__(self, index):
        self.index = index
        self.gates = [Gate(g) for g in range(GATES)]
        self.reset()

    def reset(self):
        self.enable = 0
        self.bin_shift = 0
        self.fe_lag = 0
        self.win_lead = 0
        self.search_lo = 0
        self.search_hi = 63
        self.refused = 0
        self.gate_refused = 0
        self.events = 0
        self.unmatched = 0
        self.state = "clear"
        self.busy_end = None
        self.armed = False
        self.window = None
        self.before_strobe = None
        self.lanes = [Lane(), Lane()]
        for gate in self.gates:
            gate.__init__(gate.index)

    def end(self, start):
        return min(start + (BINS << self.bin_shift) - 1, 0xFFFF)


class Lane:
    """Latest-finish account of one scan lane, for the bound on a revision's gate write."""

    def __init__(self):
        self.queue = []
        self.current = None
        self.need = 0
        self.free_late = 0
        self.free_early = 0


# The interface bounds, but does not fix, the time that a host request, a dwell's revision or a
# sequencer load takes. The model keeps the earliest and the latest edge at which each can act, applies
# it at the latest, and stops with ModelError when anything that its outcome depends on changes in
# between. A case that the model accepts therefore has one outcome for every timing that the interface
# allows.
class Model:
    def __init__(self, name, period_ns=8.51, stall_percent=0, gap_percent=0, pin_channel=None):
        self.name = name
        self.pin_channel = pin_channel
        self.pins = [[] for _ in range(CHANNELS)]
        self.period_ns = period_ns
        self.stall_percent = stall_percent
        self.gap_percent = gap_percent
        # The bench drives its first inputs, the resets among them, for edge 2.
        self.now = 1
        self.timeline = []
        self.host_words = []
        self.answers = []
        self.reports = []
        self.events = [[] for _ in range(CHANNELS)]
        self.win = [[] for _ in range(CHANNELS)]
        self.win_level = [None] * CHANNELS
        self.dont_care = [[] for _ in range(CHANNELS)]
        self.scheduled = []
        self.sequence = 0
        self.changed = {}
        self.read = {}
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.records = [Record() for _ in range(1024)]
        self.settings = Settings()
        self.core_in_reset = True
        self.link_free = 0
        self.link_blocked_until = 0
        self.report_departures = []
        self.host_free_early = 0
        self.host_free_late = 0
        self.rx_free_late = 0
        self.answer_free_late = 0
        self.host_ready_from = 0
        self.update_free = 0
        self.log = []
        self.top_reset()
        self.strobe_history = []
        self.closing = []
        self.probes = []
        self.probe_gates = {}
        self.probe_windows = {}
        self.care_until = 4
        self.reset_release = None

    # TOP STATE
    def top_reset(self):
        self.shot = 0xFFFF
        self.sector = 0
        self.strobe_seen = False
        self.last_strobe = None
        self.skipped = 0
        self.track_refused = 0
        self.shot_skipped = 0
        self.bad_packet = 0
        self.reports_sent = 0
        self.settings = Settings()
        self.state = [["idle"] * GATES for _ in range(CHANNELS)]
        self.held_sector = [[0] * GATES for _ in range(CHANNELS)]
        self.stamp = [[0] * GATES for _ in range(CHANNELS)]
        self.top_enable = [0] * CHANNELS
        self.top_bin_shift = [0] * CHANNELS
        self.records = [Record() for _ in range(1024)]
        self.clear_end = None
        self.report_departures = []
        self.update_free = 0
        self.load_queue_end = 0
        self.scheduled = [item for item in self.scheduled if item[3] == "host"]
        heapq.heapify(self.scheduled)

    # BOOKKEEPING
    serving = False

    def touch(self, key, time=None):
        # Host requests are served in order, so a change made by one never unsettles a later one.
        if not self.serving:
            self.changed[key] = self.now if time is None else time

    def use(self, key, time=None):
        self.read[key] = self.now if time is None else time

    def stable(self, keys, early, late, what):
        for key in keys:
            when = self.changed.get(key)
            if when is not None and early < when <= late:
                raise ModelError("%s: %s changed at edge %d, inside %d to %d" % (what, key, when, early, late))

    def unread(self, keys, early, late, what):
        for key in keys:
            when = self.read.get(key)
            if when is not None and early < when <= late:
                raise ModelError("%s: %s was used at edge %d, inside %d to %d" % (what, key, when, early, late))

    def schedule(self, time, action, kind="core"):
        if time <= self.now:
            time = self.now + 1
        self.sequence += 1
        heapq.heappush(self.scheduled, (time, self.sequence, action, kind))

    def add_op(self, time, op, arg=0):
        self.timeline.append((time, op, arg))

    def host_cycles(self, count):
        return count * HOST_PERIOD_NS / self.period_ns

    def link_cost(self, words):
        # The sink stalls each cycle at random, so a packet takes its expected time with a quarter margin,
        # plus the synchronizer and the start of a whole packet.
        per_word = 1.0 / max(0.05, 1.0 - self.stall_percent / 100.0)
        return int(self.host_cycles(1.25 * words * per_word + 7)) + 4

    def count(self, time=None):
        time = self.now if time is None else time
        if self.last_strobe is None:
            return None
        return min(time - self.last_strobe, COUNT_MAX)

    def strobe_between(self, early, late):
        return any(early < when <= late for when in self.strobe_history)

    def forbid_strobe(self, early, late, what):
        """No accepted strobe may come in (early, late]; checked once `late` has passed."""
        def check():
            if self.strobe_between(early, late):
                raise ModelError("%s: an accepted strobe inside edges %d to %d" % (what, early, late))
        if late <= self.now:
            check()
        else:
            self.schedule(late, check)

    def outside(self, span, early, late, what):
        if span is not None and early <= span[1] and span[0] <= late:
            raise ModelError("%s: edges %d to %d meet the uncertain end of a clear, %d to %d"
                             % (what, early, late, span[0], span[1]))

    @staticmethod
    def meets(span, early, late):
        return span is not None and early <= span[1] and span[0] <= late

    # EDGE
    def edge(self, strobe=None, timestamps=None):
        self.now += 1
        now = self.now
        while self.scheduled and self.scheduled[0][0] <= now:
            _, _, action, _ = heapq.heappop(self.scheduled)
            action()
        if strobe is not None:
            self.add_op(now, 0x01, strobe & 0xFFF)
            self.take_strobe(strobe)
        if timestamps:
            for channel, value in timestamps.items():
                self.events[channel].append((now, value))
                self.take_timestamp(self.channels[channel], value)
        while self.closing and self.closing[0][0] <= now:
            _, _, channel, gate, strobe = heapq.heappop(self.closing)
            if gate.open and gate.strobe == strobe and gate.shot == (1 << gate.exponent):
                self.close(channel, gate)
        if self.lanes_busy:
            for channel in self.channels:
                self.run_lanes(channel)
        for channel in self.channels:
            self.record_window(channel)

    def run(self, edges):
        for _ in range(edges):
            self.edge()

    # SHOTS
    lanes_busy = 0

    def take_strobe(self, azimuth):
        now = self.now
        if self.core_in_reset:
            return
        if self.reset_release is not None and now < self.reset_release + RESET_SETTLE_MAX:
            raise ModelError("strobe at edge %d too close to the reset release at %d" % (now, self.reset_release))
        if self.strobe_seen and now - self.last_strobe < SHOT_INTERVAL_MIN:
            self.skipped = min(self.skipped + 1, 0xFFFF)
            self.shot_skipped = 1
            self.touch("skipped")
            self.touch("top_status")
            return
        first = not self.strobe_seen
        previous = self.last_strobe
        self.strobe_seen = True
        self.last_strobe = now
        self.strobe_history.append(now)
        for c in range(CHANNELS):
            self.pin(c, now + 2, PIN_SHOT, 0)
        self.shot = (self.shot + 1) & 0xFFFF
        self.touch("shot")
        sector = (azimuth >> 9) & 7
        changed = sector != self.sector
        if changed:
            self.touch("sector")
        self.sector = sector
        for channel in self.channels:
            self.channel_strobe(channel, previous)
        if changed or first:
            self.load_idle(list(range(CHANNELS)), now, now)

    def channel_strobe(self, channel, previous):
        now = self.now
        if channel.state != "enabled":
            channel.before_strobe = None
            return
        # The partition sees the strobe at edge 2, so counts 0 to 2 meet the dwells as they were before it.
        channel.before_strobe = (now, previous, [(gate, gate.open, gate.shot, gate.strobe, gate.exponent, gate.start)
                                                 for gate in channel.gates])
        channel.armed = True
        for gate in channel.gates:
            if gate.uncertain:
                raise ModelError("channel %d gate %d: a strobe came while its revision was unresolved"
                                 % (channel.index, gate.index))
            if gate.open:
                if gate.shot < (1 << gate.exponent):
                    gate.shot += 1
                    gate.strobe = now
                    if gate.shot == (1 << gate.exponent):
                        self.expect_close(channel, gate)
            elif gate.pending is not None:
                self.open_dwell(channel, gate, gate.pending, now)
        channel.window = None

    def open_dwell(self, channel, gate, pending, strobe):
        gate.start, gate.exponent = pending
        gate.pending = None
        gate.open = True
        gate.shot = 1
        gate.strobe = strobe
        channel.window = None
        self.log.append((self.now, "open", channel.index, gate.index, gate.start, gate.exponent))

    def expect_close(self, channel, gate):
        last = channel.end(gate.start) >> 6
        self.sequence += 1
        heapq.heappush(self.closing, (gate.strobe + max(last + channel.fe_lag + 1, 4), self.sequence, channel,
                                      gate, gate.strobe))

    # TIMESTAMPS
    def take_timestamp(self, channel, value):
        if self.core_in_reset or channel.state != "enabled":
            return
        gate = self.taker(channel, value, self.now)
        if gate is None:
            channel.unmatched = min(channel.unmatched + 1, 0xFFFF)
            self.touch(("unmatched", channel.index))
            return
        bin_index = (value - gate.start) >> channel.bin_shift
        bins = gate.counts[gate.buffer]
        bins[bin_index] = min(bins[bin_index] + 1, 0xFFFF)
        channel.events = (channel.events + 1) & 0xFFFFFFFF
        self.touch(("events", channel.index))
        macro = (gate.buffer, gate.index >> 4)
        for lane in channel.lanes:
            if lane.current is not None and lane.current["macro"] == macro:
                lane.need += EVENT_SCAN_COST

    def taker(self, channel, value, time):
        """The gate that takes `value` arriving at edge `time` after this edge's strobe, if any."""
        if channel.state != "enabled":
            return None
        reference = self.last_strobe
        views = None
        before = channel.before_strobe
        if before is not None and reference is not None and before[0] == reference and time - reference <= 2:
            reference = before[1]
            views = before[2]
        if views is None:
            views = [(gate, gate.open, gate.shot, gate.strobe, gate.exponent, gate.start) for gate in channel.gates]
        count = None if reference is None else min(time - reference, COUNT_MAX)
        for gate, is_open, shot, strobe, exponent, start in views:
            if not is_open or not start <= value <= channel.end(start):
                continue
            if shot == 1 and (count is None or count < start >> 6):
                continue
            if shot == (1 << exponent) and \
                    min(time - strobe, COUNT_MAX) > max((channel.end(start) >> 6) + channel.fe_lag, 3):
                continue
            return gate
        return None

    # CLOSES
    def close(self, channel, gate):
        now = self.now
        peak = Peak(gate.counts[gate.buffer], channel.search_lo, channel.search_hi)
        gate.counts[gate.buffer] = [0] * BINS
        closed_buffer = gate.buffer
        gate.buffer ^= 1
        gate.open = False
        channel.window = None
        self.log.append((now, "close", channel.index, gate.index, peak.total))
        self.pin(channel.index, now, PIN_CLOSE,
                 (gate.index << 92) | (peak.bin << 86) | (peak.count << 70) | (peak.left << 54)
                 | (peak.right << 38) | (peak.floor << 22) | peak.total)
        self.forbid_strobe(now - 4, now + STAMP_MAX + 2, "close of channel %d gate %d" % (channel.index, gate.index))
        gate.close_time = now
        if self.state[channel.index][gate.index] == "tracking":
            self.state[channel.index][gate.index] = "closed"
            self.stamp[channel.index][gate.index] = self.shot & 0xFF
            self.touch(("gate", channel.index, gate.index))
        close = {"gate": gate, "peak": peak, "time": now, "macro": (closed_buffer, gate.index >> 4),
                 "start": gate.start, "exponent": gate.exponent}
        lane = channel.lanes[gate.index >> 4]
        lane.queue.append(close)
        close["early"] = max(now + 4, lane.free_early) + SCAN_MIN
        lane.free_early = close["early"]
        self.lanes_busy += 1

    def run_lanes(self, channel):
        for lane in channel.lanes:
            if lane.current is None and lane.queue and lane.queue[0]["time"] + LAST_WRITE_MAX <= self.now \
                    and lane.free_late <= self.now:
                lane.current = lane.queue.pop(0)
                lane.need = SCAN_MAX
            if lane.current is None:
                continue
            lane.need -= 1
            if lane.need > 0:
                continue
            close = lane.current
            lane.current = None
            self.lanes_busy -= 1
            taken = max(self.now + TAKE_MAX, self.update_free)
            if len(self.report_departures) >= 4:
                taken = max(taken, self.report_departures[-4])
            self.update_free = taken + UPDATE_SPACING_MAX
            lane.free_late = taken
            late_update = taken + UPDATE_MAX
            late_write = late_update + WRITE_MAX
            early_write = max(close["time"] + CLOSE_TO_WRITE_MIN, close["early"] + 4)
            close["early_update"] = early_write - 3
            close["late_update"] = late_update
            close["early_write"] = early_write
            close["late_write"] = late_write
            cost = self.link_cost(REPORT_WORDS)
            departure = max(late_update, self.link_free, self.link_blocked_until) + cost
            self.link_free = departure
            self.report_departures.append(departure)
            if self.report_reset_armed:
                # The reset comes by this report's latest departure at the latest.
                self.report_reset_armed = False
                reset_end = departure + int(self.host_cycles(2)) + 2
                self.link_blocked_until = max(self.link_blocked_until, reset_end + LINK_SETTLE_MAX)
                self.host_ready_from = max(self.host_ready_from, reset_end + LINK_SETTLE_MAX)
            self.schedule(late_update, lambda channel=channel, close=close: self.run_update(channel, close))

    # UPDATE PIPELINE
    def run_update(self, channel, close):
        gate = close["gate"]
        c, g = channel.index, gate.index
        early, late = close["early_update"], close["late_update"]
        what = "update of channel %d gate %d (closed at %d)" % (c, g, close["time"])
        if self.top_enable[c] == 0 or self.state[c][g] != "closed":
            self.log.append((self.now, "report dropped", c, g))
            return
        self.stable(["sector", ("gate", c, g), "alpha", "beta", "innov_lo", "innov_hi", "detect",
                     "miss_limit", ("bin_shift", c)], early, late, what)
        for key in ("alpha", "beta", "innov_lo", "innov_hi", "detect", "miss_limit", ("bin_shift", c)):
            self.use(key)
        track = (self.held_sector[c][g] << 7) | (c << 5) | g
        record = self.records[track]
        self.stable([("record", track)], early, late, what)
        self.use(("record", track))
        stamp = self.stamp[c][g]
        shot_close = (self.shot - ((self.shot - stamp) & 0xFF)) & 0xFFFF
        outcome = update(record, close["peak"], shot_close, self.top_bin_shift[c], self.settings)
        self.records[track] = outcome.record
        self.touch(("record", track))
        moved = False
        if outcome.dropped:
            self.state[c][g] = "idle"
        elif self.held_sector[c][g] == self.sector:
            self.state[c][g] = "tracking"
            self.write_gate(channel, gate, outcome.record.start, outcome.record.exponent,
                            close["early_write"], close["late_write"], what)
        else:
            moved = True
            self.stable(["shot"], early, late, what)
            self.load_gate(c, g, self.now, close["early_write"], close["late_write"], what)
        self.touch(("gate", c, g))
        flags = (1 if outcome.hit else 0) | (2 if outcome.dropped else 0) | (4 if moved else 0)
        words = report_words(flags, track, close["start"], close["peak"], outcome.exponent,
                             outcome.next_exponent, outcome.record.range, outcome.record.rate, shot_close)
        self.reports.append(words)
        self.reports_sent = (self.reports_sent + 1) & 0xFFFF
        self.touch("reports")
        self.log.append((self.now, "report", c, g, words))

    # LOADS
    def load_gate(self, c, g, read_time, early_write, late_write, what):
        track = (self.sector << 7) | (c << 5) | g
        record = self.records[track]
        self.use(("record", track), read_time)
        self.held_sector[c][g] = self.sector
        if not record.valid:
            self.state[c][g] = "idle"
            return False
        start = load_start(record, self.shot, self.top_bin_shift[c])
        updated = record.copy()
        updated.start = start
        self.records[track] = updated
        self.touch(("record", track), read_time)
        self.state[c][g] = "tracking"
        self.write_gate(self.channels[c], self.channels[c].gates[g], start, record.exponent,
                        early_write, late_write, what)
        return True

    def load_idle(self, channels, early, late):
        """Sequencer pass over the idle gates of the enabled channels, channel 0 gate 0 first."""
        examined = 0
        base_early = early
        base_late = max(late, self.load_queue_end)
        for c in channels:
            if not self.top_enable[c]:
                continue
            for g in range(GATES):
                if self.state[c][g] != "idle":
                    continue
                examined += 1
                write_early = base_early + LOAD_FIRST_MIN + examined
                write_late = base_late + LOAD_FIRST_MAX + LOAD_EACH_MAX * examined
                self.schedule(write_late - 2, lambda c=c, g=g, e=write_early, l=write_late:
                              self.sequencer_load(c, g, e, l))
                self.state[c][g] = "loading"
        self.load_queue_end = base_late + LOAD_FIRST_MAX + LOAD_EACH_MAX * examined

    def sequencer_load(self, c, g, early, late):
        what = "load of channel %d gate %d" % (c, g)
        if self.state[c][g] != "loading":
            return
        self.state[c][g] = "idle"
        if not self.top_enable[c]:
            return
        self.stable(["shot", "sector", ("bin_shift", c)], early - 4, late, what)
        track = (self.sector << 7) | (c << 5) | g
        self.stable([("record", track)], early - 4, late, what)
        self.load_gate(c, g, self.now, early, late, what)
        self.touch(("gate", c, g))

    # GATE WRITES
    def write_gate(self, channel, gate, start, exponent, early, late, what):
        exponent = min(max(exponent, 2), 6)
        self.schedule(late, lambda: self.gate_write_lands(channel, gate, start, exponent, early, late, what))

    def at_once(self, channel, start, write):
        first = start >> 6
        latest = max([s for s in self.strobe_history if s <= write], default=None)
        if latest is None or channel.state != "enabled":
            return False, latest
        count = min(write - latest, COUNT_MAX)
        if not channel.armed:
            return False, latest
        return (write + GATE_WRITE_LEAD <= latest + first - channel.win_lead and count <= 1023), latest

    def first_shot(self, channel, start, write):
        """Strobe of the first shot of a dwell written at edge `write`; None while that strobe is to come."""
        once, latest = self.at_once(channel, start, write)
        if once:
            return latest
        return min([s for s in self.strobe_history if s > write], default=None)

    def gate_write_lands(self, channel, gate, start, exponent, early, late, what):
        if gate.open:
            channel.gate_refused = 1
            self.touch(("channel_status", channel.index))
            raise ModelError("%s: gate write to an open dwell" % what)
        if channel.state != "reset":
            self.pin(channel.index, self.now, PIN_GATE, (1 << 24) | (gate.index << 19) | (start << 3) | exponent)
        if (channel.index, gate.index) in self.probe_gates:
            del self.probe_gates[(channel.index, gate.index)]
            self.resolve_probe(channel, gate, start, exponent)
            return
        # A write that lands late in one shot and one that lands early enough in the next open the same dwell.
        early_first = self.first_shot(channel, start, early)
        late_first = self.first_shot(channel, start, late)
        if early_first != late_first:
            raise ModelError("%s: gate write between edges %d and %d has no single outcome "
                             "(start %d, first cycle %d)" % (what, early, late, start, start >> 6))
        if channel.state == "reset":
            return
        if late_first is not None:
            self.open_dwell(channel, gate, (start, exponent), late_first)
        else:
            gate.pending = (start, exponent)
        self.log.append((self.now, "gate write", channel.index, gate.index, start, exponent,
                         "pending" if late_first is None else "open"))

    def resolve_probe(self, channel, gate, start, exponent):
        """A latency probe: the write lands in the shot or at the next strobe, and the bench measures which."""
        last_sample = gate.close_time - 1
        first = start >> 6
        margin = self.last_strobe + first - channel.win_lead - GATE_WRITE_LEAD - last_sample
        expected = self.probe_windows.pop((channel.index, gate.index), None)
        if expected is None or expected[0] != margin:
            raise ModelError("probe of channel %d gate %d: margin %d, not the one announced (%s)"
                             % (channel.index, gate.index, margin, expected))
        gate.uncertain = True
        gate.pending = (start, exponent)
        self.probes.append((channel.index, gate.index, margin))

    def announce_probe(self, channel, gate, start, margin):
        """Marks the cycles in which a probed gate's revision may arm the enable, and samples one of them."""
        ch = self.channels[channel]
        window_first = self.last_strobe + max((start >> 6) - ch.win_lead, ARM_FIRST_CYCLE)
        window_last = self.last_strobe + (ch.end(start) >> 6) - ch.win_lead
        self.dont_care[channel].append((window_first, window_last))
        self.add_op((window_first + window_last) // 2, 0x0C, (channel << 22) | (margin & 0xFFFF))
        self.probe_windows[(channel, gate)] = (margin, window_first, window_last)

    # WINDOW ENABLE
    def window_map(self, channel):
        if getattr(channel, "window", None) is not None:
            return channel.window
        level = bytearray(1024)
        latest = self.last_strobe
        for gate in channel.gates:
            if not gate.open or gate.uncertain:
                continue
            if gate.shot == (1 << gate.exponent) and gate.strobe != latest:
                continue
            low = max((gate.start >> 6) - channel.win_lead, ARM_FIRST_CYCLE)
            high = (channel.end(gate.start) >> 6) - channel.win_lead
            for k in range(low, high + 1):
                level[k] = 1
        channel.window = level
        return level

    def window_level(self, channel):
        if self.core_in_reset or channel.state != "enabled" or not channel.armed:
            return 0
        count = self.count()
        if count is None or count > 1023:
            return 0
        return self.window_map(channel)[count]

    def record_window(self, channel):
        value = self.window_level(channel)
        care = 1 if self.now >= self.care_until else 0
        for first, last in self.dont_care[channel.index]:
            if first <= self.now <= last:
                care = 0
        entry = (care, value if care else 0)
        if entry != self.win_level[channel.index]:
            self.win[channel.index].append((self.now, care, value if care else 0))
            self.win_level[channel.index] = entry

    # RESETS
    def core_reset(self, edges):
        """rst_n low for `edges` edges from the next one."""
        start = self.now + 1
        self.add_op(start, 0x04, edges)
        for c in range(CHANNELS):
            self.pin(c, start, PIN_RESET, edges + PARTITION_RESET_LAG)
        self.core_in_reset = True
        for channel in self.channels:
            channel.reset()
            channel.state = "reset"
            channel.window = None
        self.top_reset()
        self.dont_care_span(start - 1, start + 4)
        self.closing = []
        self.lanes_busy = 0
        self.link_blocked_until = max(self.link_blocked_until, start + edges + LINK_SETTLE_MAX)
        self.run(edges)
        self.core_in_reset = False
        release = self.now + 1
        self.clear_end = release + CLEAR_CYCLES + RESET_SETTLE_MAX
        self.host_ready_from = max(self.host_ready_from, self.clear_end)
        for channel in self.channels:
            channel.state = "clear"
            channel.busy_end = (release + CLEAR_CYCLES, self.clear_end)
            self.schedule(self.clear_end, lambda channel=channel: self.end_clear(channel))
        self.touch("clear")
        self.touch("channel_states")
        self.reset_release = release
        self.clear_span = (release + CLEAR_CYCLES, self.clear_end)

    def end_clear(self, channel):
        if channel.state in ("clear", "drain"):
            channel.state = "enabled" if channel.enable else "disabled"
            channel.armed = False
            channel.window = None
            self.touch(("channel_status", channel.index))
            self.touch("channel_states")

    def host_reset(self, edges):
        start = self.now + 1
        self.add_op(start, 0x05, edges)
        self.link_blocked_until = max(self.link_blocked_until, start + edges + LINK_SETTLE_MAX)
        self.host_ready_from = max(self.host_ready_from, start + edges + LINK_SETTLE_MAX)
        self.host_reset_span = (start, start + edges)

    report_reset_armed = False

    def host_reset_after_report(self):
        """host_rst_n low for two host cycles from just after the last word of the next track report."""
        self.add_op(self.now + 1, 0x14)
        self.report_reset_armed = True

    def pin(self, channel, time, kind, payload):
        # The partition's gate and cfg ports take one transfer a cycle.
        if kind in (PIN_GATE, PIN_CFG) and any(item[0] == time and item[1] == kind for item in self.pins[channel]):
            raise ModelError("channel %d: two transfers of kind %d at edge %d" % (channel, kind, time))
        self.pins[channel].append((time, kind, payload))

    def dont_care_span(self, first, last):
        for c in range(CHANNELS):
            self.dont_care[c].append((first, last))

    # HOST REQUESTS
    def send(self, words, cut=False, dropped=False):
        """Queues a packet on the host link at the next edge and predicts its answer.

        A `cut` packet is cut by a reset and never served. A `dropped` one is served, but a reset empties
        the link before its answer leaves.
        """
        time = self.now + 1
        self.add_op(time, 0x03, len(self.host_words))
        for index, word in enumerate(words):
            self.host_words.append((1 if index == len(words) - 1 else 0, word))
        if cut:
            return
        per_word = 1.0 / max(0.05, 1.0 - self.gap_percent / 100.0)
        early = max(time, self.host_free_early) + int(self.host_cycles(len(words))) + 2
        received = max(time, self.rx_free_late, self.host_ready_from) \
            + int(self.host_cycles(2 * len(words) * per_word)) + 1
        self.rx_free_late = received
        behind_reports = self.link_cost(REPORT_WORDS) if self.link_free > time else 0
        late = max(received + int(self.host_cycles(8)) + 24, self.answer_free_late) + behind_reports
        self.answer_free_late = max(late, self.link_free, self.link_blocked_until) \
            + self.link_cost(ANSWER_WORDS.get(words[0] >> 12, 1) if len(words) == REQUEST_WORDS.get(
                words[0] >> 12) else 1)
        self.host_free_early = early
        self.host_free_late = max(self.host_free_late, self.answer_free_late)
        self.schedule(late, lambda: self.serve_in_order(words, early, late, dropped), kind="host")

    def serve_in_order(self, words, early, late, dropped):
        self.serving = True
        answers = len(self.answers)
        try:
            self.serve(words, early, late)
        finally:
            self.serving = False
        if dropped:
            del self.answers[answers:]

    def serve(self, words, early, late):
        what = "host request %s at edges %d to %d" % (" ".join("%04x" % w for w in words), early, late)
        if self.core_in_reset:
            raise ModelError(what + ": served during a core reset")
        kind = words[0] >> 12
        if kind not in REQUEST_WORDS:
            self.bad_packet = 1
            self.touch("top_status")
            self.answer([header(PKT_ERROR, STATUS_BAD_TYPE)])
            return
        if len(words) != REQUEST_WORDS[kind]:
            self.bad_packet = 1
            self.touch("top_status")
            self.answer([header(PKT_ERROR, STATUS_BAD_LENGTH)])
            return
        address = words[0] & 0xFFF
        if kind == PKT_REG_WRITE:
            status = self.register_write(address, words[1], early, late, what)
            self.channel_access(address, 1, words[1], status, 0xFFFF)
            self.answer([header(PKT_REG_ACK, status), address])
        elif kind == PKT_REG_READ:
            status, value, care = self.register_read(address, early, late, what)
            self.channel_access(address, 0, 0, value, care)
            self.answer([header(PKT_REG_DATA, status), address, value], [0xFFFF, 0xFFFF, care])
        elif kind == PKT_TRACK_WRITE:
            index = address & 0x3FF
            status = self.track_write(index, words[1:], early, late, what)
            self.answer([header(PKT_TRACK_ACK, status), index])
        else:
            index = address & 0x3FF
            self.stable([("record", index)], early, late, what)
            self.answer([header(PKT_TRACK_DATA, STATUS_OK), index] + self.records[index].words())

    def channel_access(self, address, write, data, answer, care):
        """A channel register access as the partition's cfg pins see it, with its answer on cfg_rdata.

        The answer to a write carries the status (refused 1, bad address 2) in its low bits.
        """
        if not 0x100 <= address < 0x500:
            return
        self.pin((address >> 8) - 1, self.now, PIN_CFG,
                 (write << 56) | ((address & 0xFF) << 48) | ((data & 0xFFFF) << 32) | (care << 16) | (answer & care))

    def answer(self, words, mask=None):
        self.answers.append((words, mask))
        cost = self.link_cost(len(words))
        self.link_free = max(self.now, self.link_free, self.link_blocked_until) + cost

    def track_write(self, index, words, early, late, what):
        sector, c, g = index >> 7, (index >> 5) & 3, index & 31
        if g >= GATES:
            self.stable([("record", index)], early, late, what)
            self.records[index] = Record.unpack(sum(word << (16 * i) for i, word in enumerate(words)))
            self.touch(("record", index))
            return STATUS_OK
        self.stable([("gate", c, g), ("record", index)], early, late, what)
        self.unread([("record", index)], early, late, what)
        held = self.state[c][g] in ("tracking", "closed", "loading") and self.held_sector[c][g] == sector
        if self.state[c][g] == "loading":
            raise ModelError(what + ": the sequencer is loading this gate")
        if held:
            self.track_refused = 1
            self.touch("top_status")
            return STATUS_REFUSED
        bits = 0
        for i, word in enumerate(words):
            bits |= word << (16 * i)
        self.records[index] = Record.unpack(bits)
        self.touch(("record", index))
        return STATUS_OK

    def register_read(self, address, early, late, what):
        if address < 0x100:
            keys = {REG_STATUS: ["top_status", "clear"], REG_SECTOR: ["sector"], REG_SHOT: ["shot"],
                    REG_REPORTS: ["reports"], REG_SKIPPED: ["skipped"]}.get(address, [])
            self.stable(keys, early, late, what)
            care = 0xFFFF
            if address == REG_STATUS and self.meets(getattr(self, "clear_span", None), early, late):
                care = 0xFFFE
            values = {REG_ID: ID_VALUE, REG_ALPHA: self.settings.alpha, REG_BETA: self.settings.beta,
                      REG_INNOV_LO: self.settings.innov_lo, REG_INNOV_HI: self.settings.innov_hi,
                      REG_DETECT: self.settings.detect, REG_MISS_LIMIT: self.settings.miss_limit,
                      REG_STATUS: (1 if self.clear_busy() else 0) | (self.track_refused << 1)
                      | (self.shot_skipped << 2) | (self.bad_packet << 3),
                      REG_SECTOR: self.sector, REG_SHOT: self.shot, REG_REPORTS: self.reports_sent,
                      REG_SKIPPED: self.skipped}
            if address in values:
                return STATUS_OK, values[address], care
            return STATUS_BAD_ADDRESS, 0, 0xFFFF
        if address >= 0x500:
            return STATUS_BAD_ADDRESS, 0, 0xFFFF
        channel = self.channels[(address >> 8) - 1]
        offset = address & 0xFF
        c = channel.index
        keys = {CH_EVENTS_LO: [("events", c)],
                CH_EVENTS_HI: [("events", c)], CH_UNMATCHED: [("unmatched", c)]}.get(offset, [])
        self.stable(keys, early, late + CFG_MAX, what)
        if offset == CH_STATUS:
            care = 0xFFFC if self.meets(channel.busy_end, early, late + CFG_MAX) else 0xFFFF
            value = (1 if channel.state == "enabled" else 0) | (2 if channel.state in ("clear", "drain") else 0) \
                | (channel.refused << 2) | (channel.gate_refused << 3)
            return STATUS_OK, value & care, care
        values = {CH_CTRL: channel.enable, CH_BIN_SHIFT: channel.bin_shift, CH_FE_LAG: channel.fe_lag,
                  CH_WIN_LEAD: channel.win_lead, CH_SEARCH_LO: channel.search_lo,
                  CH_SEARCH_HI: channel.search_hi, CH_EVENTS_LO: channel.events & 0xFFFF,
                  CH_EVENTS_HI: channel.events >> 16, CH_UNMATCHED: channel.unmatched}
        if offset in values:
            return STATUS_OK, values[offset], 0xFFFF
        return STATUS_BAD_ADDRESS, 0, 0xFFFF

    def clear_busy(self):
        return self.clear_end is not None and self.now < self.clear_end

    def register_write(self, address, data, early, late, what):
        if address < 0x100:
            fields = {REG_ALPHA: ("alpha", 0xFF), REG_BETA: ("beta", 0xFF), REG_INNOV_LO: ("innov_lo", 0xFFFF),
                      REG_INNOV_HI: ("innov_hi", 0xFFFF), REG_DETECT: ("detect", 0xFFFF),
                      REG_MISS_LIMIT: ("miss_limit", 0xF)}
            if address in fields:
                name, mask = fields[address]
                self.unread([name], early, late, what)
                setattr(self.settings, name, data & mask)
                self.touch(name)
                return STATUS_OK
            if address == REG_STATUS:
                self.stable(["top_status"], early, late, what)
                if data & 2:
                    self.track_refused = 0
                if data & 4:
                    self.shot_skipped = 0
                if data & 8:
                    self.bad_packet = 0
                self.touch("top_status")
                return STATUS_OK
            if address in (REG_ID, REG_SECTOR, REG_SHOT, REG_REPORTS, REG_SKIPPED):
                return STATUS_REFUSED
            return STATUS_BAD_ADDRESS
        if address >= 0x500:
            return STATUS_BAD_ADDRESS
        channel = self.channels[(address >> 8) - 1]
        c = channel.index
        offset = address & 0xFF
        if offset == CH_CTRL:
            self.stable(["channel_states"], early, late + CFG_MAX, what)
            self.write_enable(channel, data & 1, early, late)
            return STATUS_OK
        if offset == CH_STATUS:
            self.stable([("channel_status", c)], early, late + CFG_MAX, what)
            if data & 4:
                channel.refused = 0
            if data & 8:
                channel.gate_refused = 0
            self.touch(("channel_status", c))
            return STATUS_OK
        if offset in (CH_EVENTS_LO, CH_EVENTS_HI, CH_UNMATCHED):
            self.refuse(channel)
            return STATUS_REFUSED
        if offset > CH_UNMATCHED:
            return STATUS_BAD_ADDRESS
        self.stable(["channel_states", ("channel_status", c)], early, late + CFG_MAX, what)
        self.outside(channel.busy_end, early, late + CFG_MAX, what)
        if channel.state != "disabled" or (offset == CH_BIN_SHIFT and data & 7 == 7):
            self.refuse(channel)
            return STATUS_REFUSED
        if offset == CH_BIN_SHIFT:
            self.unread([("bin_shift", c)], early, late + CFG_MAX, what)
            channel.bin_shift = data & 7
            self.top_bin_shift[c] = data & 7
            self.touch(("bin_shift", c))
        elif offset == CH_FE_LAG:
            channel.fe_lag = data & 0x7F
        elif offset == CH_WIN_LEAD:
            channel.win_lead = data & 0xF
        elif offset == CH_SEARCH_LO:
            channel.search_lo = data & 0x3F
        elif offset == CH_SEARCH_HI:
            channel.search_hi = data & 0x3F
        channel.window = None
        return STATUS_OK

    def refuse(self, channel):
        channel.refused = 1
        self.touch(("channel_status", channel.index))

    def write_enable(self, channel, value, early, late):
        c = channel.index
        previous = channel.enable
        channel.enable = value
        if value and not previous:
            self.forbid_strobe(early - 2, late + CFG_MAX, "enable of channel %d" % c)
            self.outside(channel.busy_end, early, late + CFG_MAX, "enable of channel %d" % c)
            if channel.state == "disabled":
                channel.state = "enabled"
                channel.armed = False
                channel.window = None
            self.top_enable[c] = 1
            self.touch("channel_states")
            self.touch(("channel_status", c))
            self.load_idle([c], early + 3, late + CFG_MAX)
        elif previous and not value:
            self.forbid_strobe(early - 2, late + CFG_MAX, "disable of channel %d" % c)
            for g in range(GATES):
                gate = channel.gates[g]
                if gate.open and self.window_level(channel):
                    raise ModelError("disable of channel %d while fe_win_en may be high" % c)
                gate.open = False
                gate.pending = None
                gate.uncertain = False
                gate.counts = [[0] * BINS, [0] * BINS]
                if self.state[c][g] == "loading":
                    raise ModelError("disable of channel %d during a sequencer load" % c)
                self.state[c][g] = "idle"
                self.touch(("gate", c, g))
            for lane in channel.lanes:
                if lane.queue or lane.current is not None:
                    raise ModelError("disable of channel %d with a closed dwell not yet reported" % c)
            self.top_enable[c] = 0
            if channel.state == "enabled":
                channel.state = "drain"
                channel.armed = False
                channel.window = None
                channel.busy_end = (early + CLEAR_CYCLES, late + CFG_MAX + CLEAR_CYCLES + RESET_SETTLE_MAX)
                self.schedule(channel.busy_end[1], lambda: self.end_clear(channel))
            self.touch("channel_states")
            self.touch(("channel_status", c))

    # TIMELINE CONTROL
    def tx_hold(self, mode):
        self.add_op(self.now + 1, 0x07, mode)

    def abort(self):
        self.add_op(self.now + 1, 0x06)

    def rx_hold(self, words):
        """The host offers `words` more words and then holds; 0 lets it go on."""
        self.add_op(self.now + 1, 0x10, words)

    def drop_tail(self, words):
        """The host goes on with up to `words` words of a packet that a reset cut, which the block drops."""
        per_word = 1.0 / max(0.05, 1.0 - self.gap_percent / 100.0)
        start = max(self.now + 1, self.rx_free_late, self.host_ready_from)
        self.rx_free_late = start + int(self.host_cycles(2 * words * per_word)) + 1

    def host_stop(self, edges):
        """host_clk stops `edges` host edges after the host has offered its last queued word."""
        self.add_op(self.now + 1, 0x11, edges)
        self.link_blocked_until = 1 << 31
        self.host_ready_from = 1 << 31

    def host_start(self):
        start = self.now + 1
        self.add_op(start, 0x12)
        self.link_blocked_until = start + LINK_SETTLE_MAX
        self.host_ready_from = max(start, self.clear_end or 0) + LINK_SETTLE_MAX

    def stall_rate(self, percent):
        self.stall_percent = percent
        self.add_op(self.now + 1, 0x08, percent)

    def gap_rate(self, percent):
        self.gap_percent = percent
        self.add_op(self.now + 1, 0x09, percent)

    def window_start(self):
        self.add_op(self.now + 1, 0x0A)
        self.window_first = self.now + 1

    def window_end(self):
        self.add_op(self.now + 1, 0x0B)
        self.window_last = self.now + 1

    def latency(self):
        self.add_op(self.now + 1, 0x0D)

    # FILES
    def finish(self):
        self.add_op(self.now + 1, 0x0F)
        self.run(2)

    def files(self):
        lines = {}
        timeline = sorted(self.timeline, key=lambda item: item[0])
        lines["timeline.hex"] = ["%08x%02x%06x" % (time, op, arg & 0xFFFFFF) for time, op, arg in timeline]
        lines["host.hex"] = ["%05x" % ((last << 16) | word) for last, word in self.host_words] or ["00000"]
        answer_lines = []
        for words, mask in self.answers:
            for index, word in enumerate(words):
                care = 0xFFFF if mask is None else mask[index]
                last = 1 if index == len(words) - 1 else 0
                answer_lines.append("%09x" % ((last << 32) | (care << 16) | (word & care)))
        answer_lines.append("%09x" % (2 << 32))
        lines["answers.hex"] = answer_lines
        report_lines = []
        for words in self.reports:
            for index, word in enumerate(words):
                last = 1 if index == len(words) - 1 else 0
                report_lines.append("%09x" % ((last << 32) | (0xFFFF << 16) | word))
        report_lines.append("%09x" % (2 << 32))
        lines["reports.hex"] = report_lines
        if self.pin_channel is not None:
            c = self.pin_channel
            pins = sorted(self.pins[c], key=lambda item: item[0]) + [(self.now, PIN_END, 0)]
            lines["pins%d.hex" % c] = ["%08x%02x%026x" % item for item in pins]
        for c in range(CHANNELS):
            lines["fe%d.hex" % c] = ["%08x%04x" % (time, value) for time, value in self.events[c]] \
                + ["ffffffff0000"]
            lines["win%d.hex" % c] = ["%08x%04x" % (time, (care << 8) | value) for time, care, value in self.win[c]] \
                + ["ffffffff0000"]
        return lines
