"""Reference model of the hit-group sort and restore unit (Interface)."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field, replace

# sizes
LANES = 8
WINDOW_BEATS = 8
WINDOW_SLOTS = LANES * WINDOW_BEATS
STORE_WINDOWS = 16
BANKS = 8
WARPS = 32
WARP_LANES = 32
WARP_BEATS = WARP_LANES // LANES
HGID_MASK = 0xFFFF
THREAD_MASK = 0x3FF
RESULT_MASK = (1 << 64) - 1

# links and latencies
RESULT_BUFFER_BEATS = 9
LINK_HOLD_CYCLES = 32
LINK_MAX_DELAY = 8
STATION_CYCLES = 2
RESTORE_LONE_LATENCY = 8
RESTORE_SECOND_LATENCY = 12
WRITEBACK_CREDITS_PER_WARP = 4


# Record fields

def make_record(hgid, thread=0, flags=0, distance=0, primitive=0,
                instance=0, geometry=0):
    return ((hgid & HGID_MASK)
            | (thread & THREAD_MASK) << 16
            | (flags & 0x3F) << 26
            | (distance & 0xFFFFFFFF) << 32
            | (primitive & 0xFFFFFFFF) << 64
            | (instance & 0xFFFF) << 96
            | (geometry & 0xFFFF) << 112)


def hgid_of(record):
    return record & HGID_MASK


def thread_of(record):
    return (record >> 16) & THREAD_MASK


# Ingress and windows

@dataclass(frozen=True)
class TraversalBeat:
    cycle: int
    valid: tuple
    records: tuple

    @staticmethod
    def of(cycle, records):
        """Beat from 8 entries, each a record or None for a lane without valid."""
        records = tuple(records)
        assert len(records) == LANES
        return TraversalBeat(cycle, tuple(r is not None for r in records), records)


@dataclass(frozen=True)
class Slot:
    window: int
    beat: int
    lane: int
    record: int | None

    @property
    def slot(self):
        return LANES * self.beat + self.lane

    @property
    def empty(self):
        return self.record is None

    @property
    def hgid(self):
        # An empty slot sorts on hgid 0. Its key is never seen outside.
        return 0 if self.empty else hgid_of(self.record)

    @property
    def key(self):
        return int(self.empty) << 22 | self.hgid << 6 | self.slot

    @property
    def bank(self):
        return (self.lane + self.beat) % BANKS

    @property
    def store_window(self):
        return self.window % STORE_WINDOWS

    @property
    def address(self):
        return self.store_window << 3 | self.beat


@dataclass
class Window:
    index: int
    open_cycle: int
    close_cycle: int = None
    closed_by: str = None
    beats: int = 0
    slots: list = field(default_factory=list)

    @property
    def store_window(self):
        return self.index % STORE_WINDOWS

    def sorted_slots(self):
        return sorted(self.slots, key=lambda s: s.key)

    def ranks(self):
        return {s.slot: rank for rank, s in enumerate(self.sorted_slots())}

    def records(self):
        return [s for s in self.slots if not s.empty]


def form_windows(beats, flush_cycles):
    """Windows of a trace of accepted beats; the trace is idle after its last beat."""
    flush = max(1, flush_cycles)
    windows = []
    current = None
    last_cycle = None
    for beat in beats:
        if not any(beat.valid):
            continue
        if last_cycle is not None and beat.cycle <= last_cycle:
            raise ValueError(f"beat at cycle {beat.cycle} is not after cycle {last_cycle}")
        if current is not None and beat.cycle - last_cycle - 1 >= flush:
            _close(current, last_cycle + flush, "flush")
            current = None
        if current is None:
            current = Window(len(windows), beat.cycle)
            windows.append(current)
        b = current.beats
        for lane in range(LANES):
            record = beat.records[lane] if beat.valid[lane] else None
            current.slots.append(Slot(current.index, b, lane, record))
        current.beats += 1
        last_cycle = beat.cycle
        if current.beats == WINDOW_BEATS:
            _close(current, beat.cycle, "beats")
            current = None
    if current is not None:
        _close(current, last_cycle + flush, "flush")
    return windows


def _close(window, cycle, reason):
    for b in range(window.beats, WINDOW_BEATS):
        for lane in range(LANES):
            window.slots.append(Slot(window.index, b, lane, None))
    window.close_cycle = cycle
    window.closed_by = reason


# Dispatch schedule

@dataclass(frozen=True)
class DispatchLane:
    rank: int
    slot: int
    bank: int
    record: int


@dataclass
class DispatchBeat:
    window: int
    index: int
    lanes: list

    @property
    def valid(self):
        return [lane < len(self.lanes) for lane in range(LANES)]

    @property
    def records(self):
        return [self.lanes[l].record if l < len(self.lanes) else None
                for l in range(LANES)]

    @property
    def hgids(self):
        return [hgid_of(x.record) for x in self.lanes]

    @property
    def first(self):
        hgids = self.hgids
        return [l < len(hgids) and (l == 0 or hgids[l] != hgids[l - 1])
                for l in range(LANES)]


def schedule(window_index, queues):
    """Beats of one window from per-bank queues of DispatchLane entries."""
    queues = [sorted(q, key=lambda x: x.rank) for q in queues]
    depth = max((len(q) for q in queues), default=0)
    beats = []
    for k in range(depth):
        lanes = sorted((q[k] for q in queues if len(q) > k), key=lambda x: x.rank)
        beats.append(DispatchBeat(window_index, k, lanes))
    return beats


def dispatch_window(window):
    ranks = window.ranks()
    queues = [[] for _ in range(BANKS)]
    for s in window.records():
        queues[s.bank].append(DispatchLane(ranks[s.slot], s.slot, s.bank, s.record))
    return schedule(window.index, queues)


@dataclass
class SliceResult:
    windows: list
    beats: list

    @property
    def records_in(self):
        return sum(len(w.records()) for w in self.windows)

    @property
    def records_out(self):
        return sum(len(b.lanes) for b in self.beats)


def run_slice(beats, flush_cycles):
    windows = form_windows(beats, flush_cycles)
    out = []
    for window in windows:
        out.extend(dispatch_window(window))
    return SliceResult(windows, out)


def group_runs(beats):
    """Runs per hit group: unbroken sequences of one group in dispatch order, within a window."""
    runs = {}
    previous = None
    for beat in beats:
        for lane in beat.lanes:
            tag = (beat.window, hgid_of(lane.record))
            if tag != previous:
                runs[tag[1]] = runs.get(tag[1], 0) + 1
            previous = tag
    return runs


# Restore

@dataclass(frozen=True)
class ResultBeat:
    cycle: int
    valid: tuple
    thread: tuple
    data: tuple

    @staticmethod
    def of(cycle, results):
        """Beat from 8 entries, each (thread, data) or None."""
        results = list(results) + [None] * (LANES - len(results))
        return ResultBeat(cycle,
                          tuple(r is not None for r in results),
                          tuple(r[0] if r else 0 for r in results),
                          tuple(r[1] if r else 0 for r in results))


@dataclass(frozen=True)
class RestoreTiming:
    """Internal offsets of restore, in slice cycles.

    check, decide, reading_from and filling_from are the design's. Together
    they give the drop boundaries and latencies that Interface, Restore states
    for a warp read out at once. Two things are still open there: how long
    writes take once beats meet on a bank (conflicts), and how soon a
    writeback credit at the slice pin counts towards a readout (credit).
    """
    check: int = 1                # slice pin to count check
    decide: int = 3               # slice pin to readout pick, without conflicts
    reading_from: int = 1         # pick to the first check that sees reading
    filling_from: int = 4         # pick to the first check that sees filling
    credit: int = 2               # credit pulse at the slice pin to first use
    conflicts: str = "beat_order"

    @property
    def first_beat(self):
        # pick to the first beat on the slice pins
        return RESTORE_LONE_LATENCY - (WARP_BEATS - 1) - self.decide


# Write order under bank conflicts. beat_order: a beat's lanes, dropped ones
# included, take their banks one a cycle, and the next beat writes only after
# the last of them (the design). bank_queues: each bank writes its own queue
# of accepted results, so later beats can pass a conflicted one.
CONFLICT_MODES = ("beat_order", "bank_queues")

MODEL_TIMING = RestoreTiming()

# Only the open choices vary. The Interface gives no bound on the credit
# delay, so we take 1, the earliest that the port register allows, and 2, the
# design's.
RESTORE_TIMINGS = tuple(
    RestoreTiming(credit=credit, conflicts=conflicts)
    for credit in (1, 2)
    for conflicts in CONFLICT_MODES)


@dataclass(frozen=True)
class ResultOutcome:
    beat: int
    lane: int
    cycle: int
    thread: int
    data: int
    kind: str
    possible: frozenset


@dataclass
class Readout:
    warp: int
    round: int
    start: int
    cycles: list
    data: list

    def lane_thread(self, beat, lane):
        return WARP_LANES * self.warp + LANES * beat + lane


@dataclass
class RestoreResult:
    outcomes: list
    readouts: list
    waiting: list
    states: list
    conflict_free: bool
    order_fixed: bool
    timing_fixed: bool

    def errors(self):
        return {o.kind for o in self.outcomes if o.kind != "accepted"}

    def dropped(self):
        return [o for o in self.outcomes if o.kind != "accepted"]

    def unsettled(self):
        return [o for o in self.outcomes if len(o.possible) > 1]


def _restore_run(beats, credit_cycles, timing):
    check = timing.check
    settle = timing.decide - timing.check
    first_beat = timing.first_beat
    beat_order = timing.conflicts == "beat_order"

    count = [0] * WARPS
    rounds = [0] * WARPS
    full = [False] * WARPS
    in_flight = [0] * WARPS
    eligible = [None] * WARPS
    start = [None] * WARPS
    store = {}
    queues = [deque() for _ in range(BANKS)]
    write_beats = deque()
    kinds = {}
    readouts = []
    states = []

    unlimited = credit_cycles is None
    credit_cycles = sorted(credit_cycles or [])
    next_credit = 0
    credits = 0
    readout_free = None
    last_read = -1
    waiting = deque(range(len(beats)))

    def write(t, thread, data):
        store[thread] = data
        w = thread >> 5
        in_flight[w] -= 1
        if full[w] and in_flight[w] == 0 and start[w] is None:
            eligible[w] = t + settle

    starts = [b.cycle for b in beats] + credit_cycles
    t = min(starts) if starts else 0
    while True:

        # credits usable this cycle
        while next_credit < len(credit_cycles) and credit_cycles[next_credit] + timing.credit <= t:
            credits += 1
            next_credit += 1

        # end of readout
        for w in range(WARPS):
            if start[w] is not None and t >= start[w] + timing.filling_from:
                start[w] = None
                full[w] = False
                eligible[w] = None
                count[w] = 0
                rounds[w] += 1
                states.append((t, w, "filling"))

        # readout pick, round robin from the warp after the last one read
        if (readout_free is None or t >= readout_free) and (unlimited or credits >= WARP_BEATS):
            ready = [w for w in range(WARPS)
                     if full[w] and start[w] is None and eligible[w] is not None and eligible[w] <= t]
            if ready:
                w = min(ready, key=lambda v: (v - last_read - 1) % WARPS)
                last_read = w
                start[w] = t
                readout_free = t + WARP_BEATS
                credits -= WARP_BEATS
                readouts.append(Readout(w, rounds[w], t, [t + first_beat + m for m in range(WARP_BEATS)],
                                        [None] * WARP_BEATS))
                states.append((t + timing.reading_from, w, "reading"))

        # count check, whether or not the beat waits for its writes
        while waiting and beats[waiting[0]].cycle + check <= t:
            index = waiting.popleft()
            beat = beats[index]
            lanes = []
            for lane in range(LANES):
                if not beat.valid[lane]:
                    continue
                thread = beat.thread[lane] & THREAD_MASK
                w = thread >> 5
                if start[w] is not None and t >= start[w] + timing.reading_from:
                    kind = "busy"
                elif count[w] == WARP_LANES:
                    kind = "extra"
                else:
                    kind = "accepted"
                    count[w] += 1
                    in_flight[w] += 1
                    if count[w] == WARP_LANES:
                        full[w] = True
                        states.append((t, w, "full"))
                kinds[(index, lane)] = kind
                lanes.append((thread, beat.data[lane] & RESULT_MASK, kind == "accepted"))
            if beat_order and lanes:
                write_beats.append(lanes)
            else:
                for thread, data, kept in lanes:
                    if kept:
                        queues[thread & 7].append((thread, data))

        # bank writes, one a bank and cycle
        if beat_order and write_beats:
            lanes = write_beats[0]
            for bank in range(BANKS):
                for i, (thread, data, kept) in enumerate(lanes):
                    if thread & 7 == bank:
                        if kept:
                            write(t, thread, data)
                        del lanes[i]
                        break
            if not lanes:
                write_beats.popleft()
        for bank in range(BANKS):
            if queues[bank]:
                write(t, *queues[bank].popleft())

        # bank reads, all banks at {warp, beat}
        for readout in readouts[-1:]:
            m = t - readout.start
            if 0 <= m < WARP_BEATS:
                readout.data[m] = [store.get(readout.lane_thread(m, i)) for i in range(LANES)]

        t += 1
        busy = (waiting or write_beats or any(queues)
                or any(s is not None for s in start)
                or any(full[w] and (unlimited or credits >= WARP_BEATS or next_credit < len(credit_cycles))
                       for w in range(WARPS)))
        if not busy:
            break

    stuck = [w for w in range(WARPS) if full[w] and start[w] is None]
    return kinds, readouts, stuck, states


def _conflict_free(beats):
    for beat in beats:
        banks = [beat.thread[l] & 7 for l in range(LANES) if beat.valid[l]]
        if len(banks) != len(set(banks)):
            return False
    return True


def run_restore(beats, wb_credits=None, at_top_pins=False):
    """Restore outcome for a trace of accepted result beats.

    beats are in cycle order, one per cycle at most. wb_credits lists the
    cycles of writeback credit pulses on a live link (None for unlimited).
    Cycles are at the slice pins, or at the top pins with at_top_pins
    (states, being internal, stay in slice cycles).

    The result is computed under MODEL_TIMING, the design's, and under every
    timing in RESTORE_TIMINGS. A result whose `possible` set has more than one
    member, and the readout order or cycles where `order_fixed` or
    `timing_fixed` is false, are left open by the Interface. Without bank
    conflicts, and with the credits in hand when a warp is ready, every timing
    agrees. With bank conflicts the Interface bounds no cycle, and the two
    write orders are only examples of what it allows.
    """
    beats = sorted(beats, key=lambda b: b.cycle)
    credits = None if wb_credits is None else list(wb_credits)
    if at_top_pins:
        beats = [ResultBeat(b.cycle + STATION_CYCLES, b.valid, b.thread, b.data) for b in beats]
        if credits is not None:
            credits = [c + STATION_CYCLES for c in credits]
    for a, b in zip(beats, beats[1:]):
        if b.cycle <= a.cycle:
            raise ValueError(f"two result beats at or before cycle {b.cycle}")

    runs = {timing: _restore_run(beats, credits, timing) for timing in RESTORE_TIMINGS}
    kinds, readouts, stuck, states = runs[MODEL_TIMING]

    outcomes = []
    for index, beat in enumerate(beats):
        for lane in range(LANES):
            if beat.valid[lane]:
                possible = frozenset(run[0][(index, lane)] for run in runs.values())
                outcomes.append(ResultOutcome(index, lane, beat.cycle, beat.thread[lane] & THREAD_MASK,
                                              beat.data[lane] & RESULT_MASK, kinds[(index, lane)], possible))

    def content(run):
        return [(r.warp, r.round, tuple(map(tuple, r.data))) for r in run[1]]

    def cycles(run):
        return [tuple(r.cycles) for r in run[1]]

    reference = runs[MODEL_TIMING]
    order_fixed = all(content(run) == content(reference) and run[2] == reference[2]
                      for run in runs.values())
    timing_fixed = order_fixed and all(cycles(run) == cycles(reference) for run in runs.values())

    if at_top_pins:
        outcomes = [replace(o, cycle=o.cycle - STATION_CYCLES) for o in outcomes]
        for r in readouts:
            r.cycles = [c + STATION_CYCLES for c in r.cycles]

    return RestoreResult(outcomes, readouts, stuck, states, _conflict_free(beats), order_fixed, timing_fixed)


# Credit links

class DelayLine:
    """In-order delay of a fixed number of cycles; idle wires read (False, None)."""

    def __init__(self, delay):
        assert 1 <= delay <= LINK_MAX_DELAY
        self.delay = delay
        self.line = deque([(False, None)] * delay)

    def arriving(self):
        return self.line[0]

    def drive(self, driven):
        self.line.popleft()
        self.line.append(driven)


class LinkEnd:
    def __init__(self, hold_cycles=LINK_HOLD_CYCLES, config_cycles=0):
        self.hold_cycles = hold_cycles
        self.config_cycles = config_cycles
        self.up = False
        self.hold = hold_cycles
        self.config = config_cycles
        self.in_reset = False

    def driven_up(self):
        return self.up and not self.in_reset

    def advance_up(self):
        if self.in_reset:
            self.up = False
            self.hold = self.hold_cycles
            self.config = self.config_cycles
            return
        # The 32-cycle hold starts once the configuration copy has arrived.
        if not self.up:
            if self.config > 0:
                self.config -= 1
            else:
                self.hold = max(0, self.hold - 1)
            self.up = self.hold == 0 and self.config == 0


@dataclass(frozen=True)
class Credit:
    epoch: int
    cycle: int


@dataclass(frozen=True)
class LinkBeat:
    serial: int
    credit: Credit
    cycle: int


class CreditSender(LinkEnd):
    def __init__(self, **kwargs):
        super().__init__(**kwargs)
        self.credits = deque()

    @property
    def count(self):
        return len(self.credits)


class CreditReceiver(LinkEnd):
    def __init__(self, **kwargs):
        super().__init__(**kwargs)
        self.buffer = deque()
        self.given = 0
        self.epoch = 0
        self.live = False


class CreditLink:
    """Cycle model of one credit link, rules 1 to 4 of Interface, Credit links."""

    def __init__(self, forward_delay, backward_delay, limit=RESULT_BUFFER_BEATS,
                 sender=None, receiver=None):
        self.sender = sender or CreditSender()
        self.receiver = receiver or CreditReceiver()
        self.forward = DelayLine(forward_delay)
        self.backward = DelayLine(backward_delay)
        self.limit = limit
        self.cycle = 0
        self.serial = 0
        self.sent = []
        self.accepted = []
        self.discarded = []
        self.popped = []
        self.receiver_resets = []
        self.sender_resets = []
        self.live_cycles = 0
        self.max_occupancy = 0
        self.min_given = 0

    def step(self, sender_reset=False, receiver_reset=False, send=True, pop=True):
        t = self.cycle
        s, r = self.sender, self.receiver
        s.in_reset = sender_reset
        r.in_reset = receiver_reset
        if sender_reset:
            self.sender_resets.append(t)
        if receiver_reset:
            self.receiver_resets.append(t)
        s_up = s.driven_up()
        r_up = r.driven_up()

        # arrivals
        peer_up_at_receiver, beat = self.forward.arriving()
        peer_up_at_sender, credit = self.backward.arriving()

        # receiver
        give = None
        if r.in_reset:
            r.buffer.clear()
            r.given = 0
            r.live = False
            if beat is not None:
                self.discarded.append((beat, t))
        else:
            live = r_up and peer_up_at_receiver
            if live and not r.live:
                r.epoch += 1
            r.live = live
            if beat is not None:
                if live:
                    r.given -= 1
                    r.buffer.append(beat)
                    self.accepted.append((beat, t, r.epoch))
                else:
                    self.discarded.append((beat, t))
            if not live:
                r.given = 0
            self.min_given = min(self.min_given, r.given)
            self.max_occupancy = max(self.max_occupancy, len(r.buffer))
            if pop and r.buffer:
                self.popped.append((r.buffer.popleft(), t))
            if live and r.given + len(r.buffer) < self.limit:
                give = Credit(r.epoch, t)
                r.given += 1

        # sender
        out = None
        if s.in_reset:
            s.credits.clear()
        else:
            live = s_up and peer_up_at_sender
            if not live:
                s.credits.clear()
            else:
                self.live_cycles += 1
                if send and s.credits:
                    out = LinkBeat(self.serial, s.credits.popleft(), t)
                    self.serial += 1
                    self.sent.append(out)
                if credit is not None:
                    s.credits.append(credit)

        # wires
        self.forward.drive((s_up, out))
        self.backward.drive((r_up, give))
        s.advance_up()
        r.advance_up()
        self.cycle += 1


# Register file

STATUS = 0x000
SLICE_BASE = 0x100
SLICE_STRIDE = 0x100
CTRL = 0x00
FLUSH = 0x04
RES_CREDITS = 0x08
ERROR = 0x0C
REC_IN = 0x10
REC_OUT = 0x14
WB_WARPS = 0x18
SLICES = 4
ERR_EXTRA = 0x1
ERR_BUSY = 0x2
COUNTER_MASK = 0xFFFFFFFF

CONTROL_RESET = {CTRL: 0x1, FLUSH: 0x40, RES_CREDITS: 0x9}
CONTROL_MASK = {CTRL: 0x1, FLUSH: 0xFFFF, RES_CREDITS: 0xF}

HTRANS_IDLE, HTRANS_BUSY, HTRANS_NONSEQ, HTRANS_SEQ = range(4)


def slice_register(s, offset):
    return SLICE_BASE + SLICE_STRIDE * s + offset


@dataclass
class CoreConfig:
    valid: bool
    enable: bool
    flush_cycles: int
    res_credits: int


class _CoreSlice:
    def __init__(self):
        self.config = dict(CONTROL_RESET)
        self.errors = 0
        self.rec_in = 0
        self.rec_out = 0
        self.wb_warps = 0


class RegisterFile:
    """Register file and the core-domain copy.

    refresh() stands for one round trip of the request/acknowledge handshake,
    which the Interface bounds at 40 hclk cycles: the core takes the control
    registers and the pending clears, and hclk takes a snapshot back.
    """

    def __init__(self):
        self.hresetn_low = False
        self.core_reset = False
        self.cfg_valid = False
        self.core = [_CoreSlice() for _ in range(SLICES)]
        self._reset_hclk()
        self.snapshot = [self._snap(c) for c in self.core]

    def _reset_hclk(self):
        self.control = [dict(CONTROL_RESET) for _ in range(SLICES)]
        self.clears = [0] * SLICES

    @staticmethod
    def _snap(core):
        return {ERROR: core.errors, REC_IN: core.rec_in, REC_OUT: core.rec_out, WB_WARPS: core.wb_warps}

    # resets
    def set_hreset(self, asserted):
        self.hresetn_low = asserted
        if asserted:
            self._reset_hclk()

    def set_core_reset(self, asserted):
        # The snapshot from before the reset is dropped, so counters and
        # errors read 0 from the reset until the first snapshot after it.
        self.core_reset = asserted
        if asserted:
            self.core = [_CoreSlice() for _ in range(SLICES)]
            self.cfg_valid = False
            self.snapshot = [self._snap(c) for c in self.core]

    # AHB-Lite
    def transfer(self, haddr, hwrite, hwdata=0, hsize=2, hsel=True, htrans=HTRANS_NONSEQ):
        """One transfer; returns hrdata for a read, None where it is not defined."""
        if self.hresetn_low or not hsel or htrans in (HTRANS_IDLE, HTRANS_BUSY):
            return None
        if hwrite:
            if hsize == 2:
                self._write(haddr & 0xFFC, hwdata & 0xFFFFFFFF)
            return None
        return self._read(haddr & 0xFFC)

    def read(self, addr, size=2):
        return self.transfer(addr, False, hsize=size)

    def write(self, addr, data, size=2):
        self.transfer(addr, True, data, hsize=size)

    def _decode(self, addr):
        if addr < SLICE_BASE or addr >= SLICE_BASE + SLICE_STRIDE * SLICES:
            return None, None
        return (addr - SLICE_BASE) // SLICE_STRIDE, (addr - SLICE_BASE) % SLICE_STRIDE

    def _write(self, addr, data):
        s, offset = self._decode(addr)
        if s is None:
            return
        if offset in CONTROL_MASK:
            value = data & CONTROL_MASK[offset]
            if offset == RES_CREDITS:
                value = min(value, RESULT_BUFFER_BEATS)
            self.control[s][offset] = value
        elif offset == ERROR:
            self.clears[s] |= data & (ERR_EXTRA | ERR_BUSY)

    def _read(self, addr):
        if addr == STATUS:
            return int(self.core_reset)
        s, offset = self._decode(addr)
        if s is None:
            return 0
        if offset in CONTROL_MASK:
            return self.control[s][offset]
        if offset in (ERROR, REC_IN, REC_OUT, WB_WARPS):
            value = self.snapshot[s][offset]
            if offset == ERROR:
                value &= ~self.clears[s]
            return value
        return 0

    # core domain
    def core_event(self, s, rec_in=0, rec_out=0, wb_warps=0, errors=0):
        if self.core_reset:
            return
        core = self.core[s]
        core.rec_in = (core.rec_in + rec_in) & COUNTER_MASK
        core.rec_out = (core.rec_out + rec_out) & COUNTER_MASK
        core.wb_warps = (core.wb_warps + wb_warps) & COUNTER_MASK
        core.errors |= errors

    def refresh(self, errors_on_arrival=None):
        """errors_on_arrival maps a slice to the error bits set in the cycle the clears arrive."""
        if self.core_reset or self.hresetn_low:
            return
        errors_on_arrival = errors_on_arrival or {}
        for s, core in enumerate(self.core):
            core.config = dict(self.control[s])
            core.errors &= ~self.clears[s]
            core.errors |= errors_on_arrival.get(s, 0)
        self.cfg_valid = True
        self.snapshot = [self._snap(c) for c in self.core]
        self.clears = [0] * SLICES

    def core_config(self, s):
        config = self.core[s].config
        return CoreConfig(self.cfg_valid, bool(config[CTRL] & 1), config[FLUSH], config[RES_CREDITS])

