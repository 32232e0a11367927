"""Tests of the reference model against the rules and examples of Interface."""

import bisect
import random

import pytest

from model.hgs_model import (
    BANKS, ERR_BUSY, ERR_EXTRA, ERROR, FLUSH, CTRL, HTRANS_BUSY, HTRANS_IDLE,
    LANES, LINK_HOLD_CYCLES, REC_IN, REC_OUT, RES_CREDITS, RESULT_BUFFER_BEATS,
    STATUS, WB_WARPS, CreditLink, CreditReceiver, CreditSender, DispatchLane,
    RegisterFile, ResultBeat, TraversalBeat, dispatch_window, form_windows,
    group_runs, hgid_of, make_record, run_restore, run_slice, schedule,
    slice_register, thread_of,
)


def full_window(groups, start=0):
    """8 beats on consecutive cycles; groups[b][l] is the hit group of lane l in beat b."""
    return [TraversalBeat.of(start + b, [make_record(groups[b][l], thread=8 * b + l) for l in range(LANES)])
            for b in range(8)]


def dispatched(beats):
    return [[hgid_of(r) for r in beat.records if r is not None] for beat in beats]


def check_schedule(window, beats):
    ranks = window.ranks()
    by_bank = {j: sorted((s for s in window.records() if s.bank == j), key=lambda s: ranks[s.slot])
               for j in range(BANKS)}
    depth = max(len(q) for q in by_bank.values())
    assert len(beats) == depth
    sent = []
    for k, beat in enumerate(beats):
        assert beat.index == k and beat.window == window.index
        expected = sorted((q[k] for q in by_bank.values() if len(q) > k), key=lambda s: ranks[s.slot])
        assert [x.slot for x in beat.lanes] == [s.slot for s in expected]
        assert beat.valid == [l < len(expected) for l in range(LANES)]
        assert len({x.bank for x in beat.lanes}) == len(beat.lanes)
        hgids = beat.hgids
        for l in range(LANES):
            want = l < len(hgids) and (l == 0 or hgids[l] != hgids[l - 1])
            assert beat.first[l] == want
        sent.extend(x.record for x in beat.lanes)
    assert sorted(sent) == sorted(s.record for s in window.records())


# Slots, banks and keys

def test_slot_bank_and_address():
    beats = []
    for w in range(18):
        beats += full_window([[w] * 8] * 8, start=20 * w)
    windows = form_windows(beats, flush_cycles=4)
    assert len(windows) == 18
    slot = windows[17].slots[8 * 5 + 6]
    assert (slot.slot, slot.bank, slot.store_window, slot.address) == (46, 3, 1, 0b0001101)
    for window in windows:
        for s in window.slots:
            assert s.bank == (s.lane + s.beat) % 8
            assert s.address == (window.index % 16) * 8 + s.beat
            assert s.slot == 8 * s.beat + s.lane


def test_sort_key_and_rank():
    records = [make_record(g) for g in (7, 3, 7, 3, 0xFFFF, 3, 1, 7)]
    records[4] = None
    window = form_windows([TraversalBeat.of(0, records)], 1)[0]
    assert window.slots[1].key == (3 << 6) | 1
    assert window.slots[4].key >> 22 == 1
    ranks = window.ranks()
    assert [ranks[s] for s in (6, 1, 3, 5, 0, 2, 7)] == list(range(7))
    assert min(ranks[s.slot] for s in window.slots if s.empty) == 7


# Dispatch schedule, worked examples

def test_two_groups_by_halves():
    window_beats = full_window([[5, 5, 5, 5, 9, 9, 9, 9]] * 8)
    result = run_slice(window_beats, 64)
    assert len(result.windows) == 1 and result.windows[0].closed_by == "beats"
    assert dispatched(result.beats) == [[5] * 8] * 4 + [[9] * 8] * 4
    check_schedule(result.windows[0], result.beats)
    assert all(b.first == [True] + [False] * 7 for b in result.beats)
    assert group_runs(result.beats) == {5: 1, 9: 1}


def test_group_per_lane():
    result = run_slice(full_window([list(range(8))] * 8), 64)
    assert dispatched(result.beats) == [[k] * 8 for k in range(8)]
    check_schedule(result.windows[0], result.beats)
    assert group_runs(result.beats) == {g: 1 for g in range(8)}


def unrotated(window):
    ranks = window.ranks()
    queues = [[] for _ in range(BANKS)]
    for s in window.records():
        queues[s.lane].append(DispatchLane(ranks[s.slot], s.slot, s.lane, s.record))
    return schedule(window.index, queues)


def test_runs_catch_missing_rotation():
    halves = form_windows(full_window([[5, 5, 5, 5, 9, 9, 9, 9]] * 8), 64)[0]
    lanes = form_windows(full_window([list(range(8))] * 8), 64)[0]
    assert group_runs(unrotated(halves)) == {5: 8, 9: 8}
    assert sum(group_runs(unrotated(lanes)).values()) == 64
    with pytest.raises(AssertionError):
        check_schedule(halves, unrotated(halves))


def test_random_groups_keep_rank_order():
    split = 0
    for seed in range(40):
        rng = random.Random(seed)
        groups = [[rng.randrange(rng.choice((2, 4, 16, 65536))) for _ in range(8)] for _ in range(8)]
        result = run_slice(full_window(groups), 64)
        check_schedule(result.windows[0], result.beats)
        assert [len(b.lanes) for b in result.beats] == [8] * 8
        last_beat = {}
        for beat in result.beats:
            for g in set(beat.hgids):
                if g in last_beat and last_beat[g] == beat.index - 1:
                    split += 1
                last_beat[g] = beat.index
    assert split > 0


def test_window_with_empty_slots():
    diagonal = [TraversalBeat.of(b, [make_record(100 + b) if l == 0 else None for l in range(8)])
                for b in range(8)]
    result = run_slice(diagonal, 64)
    assert len(result.beats) == 1
    assert [x.slot for x in result.beats[0].lanes] == [0, 8, 16, 24, 32, 40, 48, 56]
    assert result.beats[0].first == [True] * 8

    half = [TraversalBeat.of(b, [make_record(l % 2) if l < 4 else None for l in range(8)]) for b in range(8)]
    result = run_slice(half, 64)
    window = result.windows[0]
    check_schedule(window, result.beats)
    assert len(result.beats) == 4
    assert result.records_in == result.records_out == 32

    sparse = [TraversalBeat.of(3 * b, [make_record(7) if (l + b) % 8 == 2 else None for l in range(8)])
              for b in range(3)]
    result = run_slice(sparse, 64)
    assert result.windows[0].closed_by == "flush"
    assert [len(b.lanes) for b in result.beats] == [1, 1, 1]


def test_flushed_partial_window():
    flush = 5
    first = [TraversalBeat.of(c, [make_record(1)] * 8) for c in (0, 1, 2)]
    late = [TraversalBeat.of(2 + flush + 1, [make_record(2)] * 8)]
    result = run_slice(first + late, flush)
    w0, w1 = result.windows
    assert (w0.beats, w0.closed_by, w0.close_cycle) == (3, "flush", 2 + flush)
    assert sum(s.empty for s in w0.slots) == 40
    assert w1.open_cycle == 2 + flush + 1 and w1.slots[0].beat == 0
    assert [b.window for b in result.beats] == [0] * 3 + [1]
    check_schedule(w0, result.beats[:3])

    just_in_time = [TraversalBeat.of(2 + flush, [make_record(2)] * 8)]
    assert len(form_windows(first + just_in_time, flush)) == 1


def test_flush_zero_acts_as_one():
    beats = [TraversalBeat.of(c, [make_record(c)] * 8) for c in (0, 1, 3, 4, 5)]
    assert [w.beats for w in form_windows(beats, 0)] == [2, 3]
    assert [w.beats for w in form_windows(beats, 1)] == [2, 3]
    assert [w.beats for w in form_windows(beats, 2)] == [5]


def test_many_windows_in_order():
    rng = random.Random(7)
    beats, cycle = [], 0
    for _ in range(300):
        cycle += rng.choice((1, 1, 1, 2, 9))
        beats.append(TraversalBeat.of(cycle, [make_record(rng.randrange(6), thread=rng.randrange(1024))
                                              if rng.random() < 0.8 else None for _ in range(8)]))
    result = run_slice(beats, 4)
    assert [w.index for w in result.windows] == list(range(len(result.windows)))
    assert [b.window for b in result.beats] == sorted(b.window for b in result.beats)
    assert result.records_in == result.records_out == sum(sum(b.valid) for b in beats)
    for window in result.windows:
        check_schedule(window, [b for b in result.beats if b.window == window.index])
        assert window.beats == 8 or window.closed_by == "flush"


def test_first_marks_group_starts_within_beat():
    beats = [TraversalBeat.of(0, [make_record(g) for g in (3, 3, 4, 3, 4, 4, 8, 8)])]
    beat = run_slice(beats, 1).beats[0]
    assert beat.hgids == [3, 3, 3, 4, 4, 4, 8, 8]
    assert beat.first == [True, False, False, True, False, False, True, False]


def test_runs_per_group():
    two = full_window([[5] * 8] * 8) + full_window([[5] * 8] * 8, start=8)
    assert group_runs(run_slice(two, 64).beats) == {5: 2}
    groups = [[(l + 2 * b) % 3 for l in range(8)] for b in range(8)]
    result = run_slice(full_window(groups), 64)
    stream = [hgid_of(r) for beat in result.beats for r in beat.records if r is not None]
    runs = {}
    for i, g in enumerate(stream):
        if i == 0 or stream[i - 1] != g:
            runs[g] = runs.get(g, 0) + 1
    assert group_runs(result.beats) == runs


def test_records_carried_unchanged():
    record = make_record(0x1234, thread=0x2AB, flags=0x15, distance=0x3F800000,
                         primitive=0xDEADBEEF, instance=0x77, geometry=0x99)
    out = run_slice([TraversalBeat.of(0, [record] + [None] * 7)], 1).beats[0].records[0]
    assert out == record and thread_of(out) == 0x2AB and out >> 112 == 0x99


# Restore

def warp_beats(warp, start, tag=0, order=None):
    """The 32 results of a warp in 4 beats on consecutive cycles, one per bank in each."""
    order = order or (lambda m, i: (m, i))
    beats = []
    for m in range(4):
        results = []
        for i in range(8):
            mm, ii = order(m, i)
            thread = 32 * warp + 8 * mm + ii
            results.append((thread, tag << 32 | thread))
        beats.append(ResultBeat.of(start + m, results))
    return beats


def check_contents(readout, expected):
    for m in range(4):
        for i in range(8):
            assert readout.data[m][i] == expected.get(readout.lane_thread(m, i)), (m, i)


def test_lone_warp_latency():
    beats = warp_beats(3, 10, tag=1, order=lambda m, i: ((m + 1) % 4, 7 - i))
    result = run_restore(beats)
    assert result.conflict_free and result.order_fixed and result.timing_fixed
    (readout,) = result.readouts
    assert readout.warp == 3 and readout.cycles == [18, 19, 20, 21]
    assert readout.cycles[-1] - beats[-1].cycle == 8
    check_contents(readout, {t: 1 << 32 | t for t in range(96, 128)})
    assert not result.errors()

    top = run_restore(beats, at_top_pins=True)
    assert top.timing_fixed and top.readouts[0].cycles == [22, 23, 24, 25]
    assert [o.cycle for o in top.outcomes] == [o.cycle for o in result.outcomes]

    early = run_restore(beats, wb_credits=range(4))
    assert early.timing_fixed and early.readouts[0].cycles == [18, 19, 20, 21]


def test_two_warps_complete_on_one_beat():
    beats = warp_beats(7, 0)[:3] + warp_beats(3, 10)[:3]
    beats.append(ResultBeat.of(5, [(32 * 7 + 24 + i, 0) for i in range(4)]))
    beats.append(ResultBeat.of(15, [(32 * 3 + 24 + i, 0) for i in range(4, 8)]))
    last = ResultBeat.of(20, [(32 * 7 + 24 + i, 0) for i in range(4, 8)] + [(32 * 3 + 24 + i, 0) for i in range(4)])
    beats.append(last)
    for at_top, offset in ((False, 0), (True, 4)):
        result = run_restore(beats, at_top_pins=at_top)
        assert result.conflict_free and result.timing_fixed
        assert [r.warp for r in result.readouts] == [3, 7]
        assert [r.cycles for r in result.readouts] == [[c + offset for c in range(25, 29)],
                                                       [c + offset for c in range(29, 33)]]


def test_first_pick_from_warp_zero_when_credits_come_late():
    beats = warp_beats(9, 0) + warp_beats(2, 10) + warp_beats(5, 20)
    result = run_restore(beats, wb_credits=range(60, 72))
    assert [r.warp for r in result.readouts] == [2, 5, 9]
    assert result.order_fixed and not result.timing_fixed
    starts = [r.cycles[0] for r in result.readouts]
    assert starts[1] == starts[0] + 4 and starts[2] == starts[1] + 4

    unlimited = run_restore(beats)
    assert [r.warp for r in unlimited.readouts] == [9, 2, 5] and unlimited.timing_fixed


def test_warps_read_in_turn_after_the_last_one():
    beats = warp_beats(9, 0) + warp_beats(2, 10) + warp_beats(12, 20)
    result = run_restore(beats, wb_credits=[0, 1, 2, 3] + list(range(60, 68)))
    assert [r.warp for r in result.readouts] == [9, 12, 2]
    assert result.order_fixed


def test_full_rate_does_not_starve_higher_warps():
    beats = []
    for w in range(24, 32):
        for m in range(3):
            beats.append(ResultBeat.of(len(beats), [(32 * w + 8 * m + i, 0) for i in range(8)]))
        beats.append(ResultBeat.of(len(beats), [(32 * w + 24 + i, 0) for i in range(8) if i != w - 24]))
    c = len(beats)
    beats.append(ResultBeat.of(c, [(32 * w + 24 + (w - 24), 0) for w in range(24, 32)]))
    for n in range(60):
        beats += warp_beats(n % 6, c + 1 + 4 * n)
    result = run_restore(beats)
    assert [r.warp for r in result.readouts[:10]] == list(range(24, 32)) + [0, 1]
    assert result.readouts[1].cycles[-1] == c + 12


def test_readout_waits_for_four_credits():
    beats = warp_beats(4, 0)
    result = run_restore(beats, wb_credits=[1, 2, 3])
    assert result.readouts == [] and result.waiting == [4]
    result = run_restore(beats, wb_credits=[1, 2, 3, 40])
    assert len(result.readouts) == 1 and result.readouts[0].cycles[0] > 40


def test_extra_result_is_dropped():
    w = 6
    beats = [ResultBeat.of(m, [(32 * w + 8 * m + i, 0xA0 + 8 * m + i) for i in range(8)]) for m in range(3)]
    beats.append(ResultBeat.of(3, [(32 * w + 24, 0xB8)]))
    beats.append(ResultBeat.of(4, [(32 * w + 24 + i, 0xB8 + i) for i in range(1, 8)] + [(32 * w + 3, 0xEEEE)]))
    beats.append(ResultBeat.of(40, [(32 * w + 9, 0xFFFF)]))
    result = run_restore(beats, wb_credits=[])
    kinds = [(o.thread - 32 * w, o.kind, o.possible) for o in result.dropped()]
    assert kinds == [(3, "extra", {"extra"}), (9, "extra", {"extra"})]
    assert result.waiting == [w]

    result = run_restore(beats[:5])
    check_contents(result.readouts[0], {32 * w + t: 0xA0 + t for t in range(32)})
    assert result.errors() == {"extra"}


def test_busy_result_is_dropped():
    beats = warp_beats(1, 0, tag=1)
    last = beats[-1].cycle
    beats.append(ResultBeat.of(last + 4, [(32 + 5, 0xBAD)]))
    result = run_restore(beats)
    (outcome,) = [o for o in result.outcomes if o.cycle == last + 4]
    assert outcome.kind == "busy" and outcome.possible == {"busy"}
    check_contents(result.readouts[0], {t: 1 << 32 | t for t in range(32, 64)})

    refill = warp_beats(1, last + 30, tag=2)
    result = run_restore(beats + refill)
    assert [r.round for r in result.readouts] == [0, 1]
    check_contents(result.readouts[1], {t: 2 << 32 | t for t in range(32, 64)})


# Kinds of a later result of a warp read out at once, by cycle after its completing beat
DROP_BOUNDARIES = {1: "extra", 2: "extra", 3: "busy", 4: "busy", 5: "busy", 6: "accepted", 7: "accepted"}


def outcome_at(result, cycle, lane=0):
    (outcome,) = [o for o in result.outcomes if o.cycle == cycle and o.lane == lane]
    return outcome


@pytest.mark.parametrize("delay", sorted(DROP_BOUNDARIES))
def test_drop_boundary(delay):
    beats = warp_beats(1, 0, tag=1)
    c = beats[-1].cycle
    late = ResultBeat.of(c + delay, [(33, 0x5A)])
    rest = [ResultBeat.of(c + 20 + m, [(32 + 8 * m + i, 2 << 32 | 8 * m + i) for i in range(8)
                                       if 8 * m + i != 1])
            for m in range(4)]
    result = run_restore(beats + [late] + rest)
    assert result.conflict_free and result.timing_fixed

    outcome = outcome_at(result, c + delay)
    assert outcome.kind == DROP_BOUNDARIES[delay]
    assert outcome.possible == {outcome.kind}
    assert result.readouts[0].cycles == [c + 5, c + 6, c + 7, c + 8]
    check_contents(result.readouts[0], {t: 1 << 32 | t for t in range(32, 64)})

    # Only a counted result completes the next round with the other 31.
    if outcome.kind == "accepted":
        second = result.readouts[1]
        assert second.round == 1 and second.data[0][1] == 0x5A
    else:
        assert len(result.readouts) == 1 and result.waiting == []


def test_later_lane_of_completing_beat_is_extra():
    w = 2
    beats = [ResultBeat.of(m, [(32 * w + 8 * m + i, 8 * m + i) for i in range(8)]) for m in range(3)]
    beats.append(ResultBeat.of(3, [(32 * w + 24, 24)]))
    beats.append(ResultBeat.of(4, [(32 * w + 24 + i, 24 + i) for i in range(1, 8)] + [(32 * w + 8, 0xBAD)]))
    result = run_restore(beats)
    assert result.conflict_free and result.timing_fixed
    kinds = [(o.lane, o.kind, o.possible) for o in result.outcomes if o.cycle == 4]
    assert kinds == [(i, "accepted", {"accepted"}) for i in range(7)] + [(7, "extra", {"extra"})]
    assert result.readouts[0].cycles == [9, 10, 11, 12]
    check_contents(result.readouts[0], {32 * w + t: t for t in range(32)})


def test_drop_boundaries_hold_behind_a_conflicted_beat():
    beats = warp_beats(1, 0)
    c = beats[-1].cycle
    for delay in range(1, 8):
        other = [(64 + 2 + 8 * (delay % 4), delay), (64 + 2 + 8 * ((delay + 1) % 4), delay)]
        beats.append(ResultBeat.of(c + delay, [(33, delay)] + other))
    result = run_restore(beats)
    assert not result.conflict_free and result.timing_fixed
    for delay, kind in DROP_BOUNDARIES.items():
        outcome = outcome_at(result, c + delay)
        assert outcome.kind == kind and outcome.possible == {kind}
    assert result.readouts[0].cycles == [c + 5, c + 6, c + 7, c + 8]


def test_readout_waiting_for_credits():
    beats = warp_beats(1, 0)
    late = [ResultBeat.of(p, [(33, p)]) for p in range(4, 27)]
    result = run_restore(beats + late, wb_credits=range(17, 21))
    assert not result.timing_fixed and result.readouts[0].cycles == [24, 25, 26, 27]
    expected = {p: {"extra"} for p in range(4, 21)}
    expected.update({21: {"extra", "busy"}, 22: {"busy"}, 23: {"busy"},
                     24: {"busy", "accepted"}, 25: {"accepted"}, 26: {"accepted"}})
    assert {p: outcome_at(result, p).possible for p in range(4, 27)} == expected
    assert outcome_at(result, 21).kind == "extra" and outcome_at(result, 24).kind == "busy"


def test_conflict_free_traces_are_exact():
    for seed in range(10):
        rng = random.Random(seed)
        beats, cycle = [], 40
        for _ in range(150):
            cycle += rng.choice((1, 1, 1, 2, 4))
            banks = rng.sample(range(8), rng.randint(1, 8))
            beats.append(ResultBeat.of(cycle, [(32 * rng.randrange(3) + 8 * rng.randrange(4) + bank,
                                                rng.getrandbits(64)) for bank in banks]))
        for credits in (None, range(cycle + 40)):
            result = run_restore(beats, wb_credits=credits)
            assert result.conflict_free and result.timing_fixed
            assert result.unsettled() == []
            assert {"extra", "busy"} <= result.errors() and len(result.readouts) > 5


def test_repeated_thread_and_unwritten_lane():
    w = 4
    first = warp_beats(w, 0, tag=1)
    second = []
    for m in range(4):
        results = [(32 * w + 8 * m + i, 2 << 32 | 8 * m + i) for i in range(8)]
        if m == 0:
            results[6] = (32 * w + 5, 0x5555)
        second.append(ResultBeat.of(40 + m, results))
    result = run_restore(first + second)
    assert [r.round for r in result.readouts] == [0, 1] and result.order_fixed
    data = result.readouts[1].data
    assert data[0][5] == 0x5555
    assert data[0][6] == 1 << 32 | (32 * w + 6)
    assert data[1][0] == 2 << 32 | 8

    fresh = run_restore(second)
    assert fresh.readouts[0].data[0][6] is None


def test_bank_conflicts_keep_order_and_content():
    beats = []
    for m in range(8):
        beats.append(ResultBeat.of(m, [(32 * (m // 4) + 8 * (i // 2) + 2 * (m % 4) + i % 2, m << 8 | i)
                                       for i in range(8)]))
    result = run_restore(beats)
    assert not result.conflict_free
    assert [r.warp for r in result.readouts] == [0, 1] and result.order_fixed
    expected = {}
    for m, beat in enumerate(beats):
        for i in range(8):
            expected[beat.thread[i]] = beat.data[i]
    for r in result.readouts:
        check_contents(r, expected)
    assert not result.timing_fixed


def test_conflicted_beat_holds_later_beats():
    beats = [ResultBeat.of(m, [(32 + 8 * m + i, 8 * m + i) for i in range(8)]) for m in range(3)]
    beats.append(ResultBeat.of(3, [(58, 26), (2, 0), (10, 0)]))
    beats.append(ResultBeat.of(4, [(32 + 24 + i, 24 + i) for i in range(8) if i != 2]))
    result = run_restore(beats)
    assert not result.conflict_free and result.order_fixed and not result.timing_fixed
    assert not result.errors()

    # The design writes the completing beat after the conflicted one, 2 cycles late.
    (readout,) = result.readouts
    assert readout.warp == 1 and readout.cycles == [11, 12, 13, 14]
    check_contents(readout, {32 + t: t for t in range(32)})


def expected_rounds(result):
    """Readout contents from the outcomes alone: round r of a warp holds its accepted results up to the 32(r+1)-th."""
    store, accepted, rounds = {}, {}, {}
    for o in result.outcomes:
        w = o.thread >> 5
        done = accepted.get(w, 0)
        if o.kind != "accepted":
            assert done > 0 and done % 32 == 0, o
            continue
        store[o.thread] = o.data
        accepted[w] = done + 1
        if accepted[w] % 32 == 0:
            rounds[(w, accepted[w] // 32 - 1)] = [[store.get(32 * w + 8 * m + i) for i in range(8)]
                                                  for m in range(4)]
    return rounds


def test_random_results_conserve_data():
    unsettled = 0
    for seed in range(12):
        rng = random.Random(seed)
        beats, cycle = [], 0
        for _ in range(120):
            cycle += rng.choice((1, 1, 2, 5))
            warp = rng.randrange(4)
            beats.append(ResultBeat.of(cycle, [(32 * warp + rng.randrange(32), rng.getrandbits(64))
                                               if rng.random() < 0.7 else None for _ in range(8)]))
        credits = sorted(rng.sample(range(cycle + 200), 80))
        result = run_restore(beats, wb_credits=credits)
        rounds = expected_rounds(result)
        for r in result.readouts:
            assert r.data == rounds[(r.warp, r.round)]
        read = {(r.warp, r.round) for r in result.readouts}
        waiting = {(w, max(n for v, n in rounds if v == w)) for w in result.waiting}
        assert read == set(rounds) - waiting and len(read) == len(result.readouts)
        assert len(result.readouts) <= len(credits) // 4
        unsettled += len(result.unsettled())
    assert unsettled > 0


# Credit links

def link_violations(link, buffer=RESULT_BUFFER_BEATS):
    problems = []
    if link.max_occupancy > buffer:
        problems.append(f"buffer held {link.max_occupancy} beats")
    if link.min_given < 0:
        problems.append("more beats arrived than credits were given")
    for beat, cycle, epoch in link.accepted:
        if beat.credit.epoch != epoch:
            problems.append(f"beat {beat.serial} with a credit of epoch {beat.credit.epoch} taken in {epoch}")
    resets = sorted(link.receiver_resets)
    for beat, cycle in link.discarded:
        i = bisect.bisect_right(resets, beat.credit.cycle)
        if i == len(resets) or resets[i] > cycle:
            problems.append(f"beat {beat.serial} lost at cycle {cycle} without a receiver reset")
    return problems


def random_link(seed, cycles=2500, hold=LINK_HOLD_CYCLES):
    rng = random.Random(seed)
    unit_is_sender = rng.random() < 0.5
    unit = dict(hold_cycles=hold, config_cycles=rng.randrange(0, 20))
    peer = dict(hold_cycles=hold + rng.randrange(0, 10))
    sender = CreditSender(**(unit if unit_is_sender else peer))
    receiver = CreditReceiver(**(peer if unit_is_sender else unit))
    link = CreditLink(rng.randint(1, 8), rng.randint(1, 8), limit=rng.randint(1, 9),
                      sender=sender, receiver=receiver)
    sender_reset = receiver_reset = 0
    send_rate, pop_rate = rng.random(), rng.random()
    for t in range(cycles):
        if t < cycles - 300:
            if not sender_reset and rng.random() < 0.004:
                sender_reset = rng.randint(1, 12)
            if not receiver_reset and rng.random() < 0.004:
                receiver_reset = rng.randint(1, 12)
            if rng.random() < 0.002:
                link.limit = rng.randint(1, 9)
            if rng.random() < 0.01:
                send_rate, pop_rate = rng.random(), rng.random()
        else:
            send_rate = pop_rate = 1.0
        link.step(sender_reset > 0, receiver_reset > 0, rng.random() < send_rate, rng.random() < pop_rate)
        sender_reset = max(0, sender_reset - 1)
        receiver_reset = max(0, receiver_reset - 1)
    return link


def test_link_random_resets_lose_nothing():
    for seed in range(16):
        link = random_link(seed)
        assert link_violations(link) == [], seed
        last = max(link.sender_resets + link.receiver_resets + [0])
        assert any(cycle > last for _, cycle, _ in link.accepted), seed
        assert len(link.popped) > 100


def test_link_checks_catch_short_hold():
    caught = sum(bool(link_violations(random_link(seed, hold=0))) for seed in range(16))
    assert caught > 0


def run_until(link, condition, limit=500, **signals):
    for _ in range(limit):
        if condition():
            return
        link.step(**signals)
    raise AssertionError("condition not reached")


def test_unit_resets_while_receiver_buffer_full():
    unit = CreditSender(config_cycles=12)
    subcore = CreditReceiver()
    link = CreditLink(6, 5, sender=unit, receiver=subcore)
    run_until(link, lambda: len(subcore.buffer) == 9, pop=False)
    for _ in range(20):
        link.step(pop=False)
    assert unit.count == 0 and subcore.given == 0

    for _ in range(4):
        link.step(sender_reset=True, pop=False)
    run_until(link, lambda: subcore.live, pop=False)
    for _ in range(40):
        link.step(pop=False)
    assert len(subcore.buffer) == 9 and subcore.given == 0 and unit.count == 0
    assert [b.serial for b in subcore.buffer] == list(range(9))

    for _ in range(200):
        link.step()
    assert link_violations(link) == []
    assert link.max_occupancy == 9 and not link.discarded
    assert [b.serial for b, _ in link.popped] == list(range(len(link.popped)))
    assert len(link.popped) > 100


def test_unit_as_receiver_resets_with_full_buffer():
    subcore = CreditSender()
    unit = CreditReceiver(config_cycles=45)
    link = CreditLink(8, 8, sender=subcore, receiver=unit)
    run_until(link, lambda: len(unit.buffer) == 9, pop=False)
    sent_before = len(link.sent)
    link.step(receiver_reset=True, pop=False)
    assert len(unit.buffer) == 0
    for _ in range(45 + LINK_HOLD_CYCLES):
        assert not unit.driven_up() and not unit.live
        link.step(pop=False)
    assert unit.driven_up()
    run_until(link, lambda: len(unit.buffer) == 9, pop=False)
    for _ in range(40):
        link.step(pop=False)
    assert len(unit.buffer) == 9 and unit.given == 0
    assert link_violations(link) == []
    assert all(beat.serial < sent_before for beat, _ in link.discarded)


def steady_rate(limit, forward=4, backward=4, cycles=400):
    link = CreditLink(forward, backward, limit=limit)
    run_until(link, lambda: link.sender.driven_up() and link.receiver.live)
    for _ in range(100):
        link.step()
    before = len(link.accepted)
    for _ in range(cycles):
        link.step()
    return (len(link.accepted) - before) / cycles


def test_full_rate_needs_nine_credits():
    assert steady_rate(9) == 1.0
    assert steady_rate(8) == pytest.approx(8 / 9, abs=0.01)
    assert steady_rate(3, 1, 1) == 1.0


def test_smaller_limit_takes_effect_as_credits_are_used():
    link = CreditLink(5, 3, limit=9)
    run_until(link, lambda: link.receiver.live)
    for _ in range(30):
        link.step(pop=False)
    link.limit = 3
    for t in range(300):
        link.step(pop=t % 7 == 0)
    r = link.receiver
    assert r.given + len(r.buffer) <= 3
    assert link_violations(link) == [] and link.max_occupancy == 9


# Register file

def all_registers(s):
    return {name: slice_register(s, offset) for name, offset in
            (("CTRL", CTRL), ("FLUSH", FLUSH), ("RES_CREDITS", RES_CREDITS), ("ERROR", ERROR),
             ("REC_IN", REC_IN), ("REC_OUT", REC_OUT), ("WB_WARPS", WB_WARPS))}


def test_reset_values():
    rf = RegisterFile()
    assert rf.read(STATUS) == 0
    for s in range(4):
        values = {name: rf.read(addr) for name, addr in all_registers(s).items()}
        assert values == dict(CTRL=1, FLUSH=0x40, RES_CREDITS=9, ERROR=0, REC_IN=0, REC_OUT=0, WB_WARPS=0)
    assert slice_register(3, WB_WARPS) == 0x418


def test_unused_addresses():
    rf = RegisterFile()
    for addr in (0x004, 0x0FC, 0x11C, 0x1FC, 0x200 + 0x80, 0x500, 0xFFC):
        rf.write(addr, 0xFFFFFFFF)
        assert rf.read(addr) == 0
    assert rf.read(slice_register(1, CTRL)) == 1


def test_field_widths_and_saturation():
    rf = RegisterFile()
    ctrl, flush, credits = (slice_register(2, o) for o in (CTRL, FLUSH, RES_CREDITS))
    rf.write(ctrl, 0xFFFFFFFE)
    assert rf.read(ctrl) == 0
    rf.write(flush, 0xFFFF1234)
    assert rf.read(flush) == 0x1234
    for written, stored in ((10, 9), (15, 9), (9, 9), (5, 5), (0, 0), (0x13, 3), (0xFFFFFFFF, 9)):
        rf.write(credits, written)
        assert rf.read(credits) == stored
    rf.refresh()
    assert rf.core_config(2).res_credits == 9 and rf.core_config(2).enable is False
    assert rf.core_config(0).res_credits == 9 and rf.core_config(0).flush_cycles == 0x40


def test_narrow_and_idle_transfers():
    rf = RegisterFile()
    flush = slice_register(0, FLUSH)
    rf.write(flush, 0x1234)
    for size in (0, 1):
        rf.write(flush, 0x55, size=size)
        assert rf.read(flush + 1, size=size) == 0x1234
    assert rf.transfer(flush, True, 7, htrans=HTRANS_IDLE) is None
    assert rf.transfer(flush, True, 7, htrans=HTRANS_BUSY) is None
    assert rf.transfer(flush, True, 7, hsel=False) is None
    assert rf.read(flush) == 0x1234

    rf.core_event(0, errors=ERR_EXTRA)
    rf.refresh()
    rf.write(slice_register(0, ERROR), ERR_EXTRA, size=1)
    assert rf.read(slice_register(0, ERROR)) == ERR_EXTRA


def test_counters_are_snapshots():
    rf = RegisterFile()
    rf.core_event(1, rec_in=8, rec_out=5, wb_warps=1)
    assert rf.read(slice_register(1, REC_IN)) == 0
    rf.refresh()
    assert [rf.read(slice_register(1, o)) for o in (REC_IN, REC_OUT, WB_WARPS)] == [8, 5, 1]
    assert rf.read(slice_register(0, REC_IN)) == 0
    rf.write(slice_register(1, REC_IN), 0)
    rf.core_event(1, rec_in=0xFFFFFFFC)
    rf.refresh()
    assert rf.read(slice_register(1, REC_IN)) == 4


def test_error_clear_rules():
    rf = RegisterFile()
    error = slice_register(3, ERROR)
    rf.core_event(3, errors=ERR_EXTRA | ERR_BUSY)
    rf.refresh()
    assert rf.read(error) == 3

    rf.write(error, 0)
    assert rf.read(error) == 3
    rf.write(error, ERR_EXTRA)
    assert rf.read(error) == ERR_BUSY
    rf.core_event(3, errors=ERR_EXTRA)
    assert rf.read(error) == ERR_BUSY
    rf.refresh()
    assert rf.read(error) == ERR_BUSY
    rf.core_event(3, errors=ERR_EXTRA)
    rf.refresh()
    assert rf.read(error) == 3

    rf.write(error, 3)
    assert rf.read(error) == 0
    rf.refresh(errors_on_arrival={3: ERR_BUSY})
    assert rf.read(error) == ERR_BUSY
    rf.refresh()
    assert rf.read(error) == ERR_BUSY


def test_core_reset():
    rf = RegisterFile()
    rf.refresh()
    rf.core_event(0, rec_in=8, errors=ERR_BUSY)
    rf.refresh()
    rf.set_core_reset(True)
    rf.core_event(0, rec_in=8, errors=ERR_EXTRA)
    assert rf.read(STATUS) == 1
    assert rf.read(slice_register(0, REC_IN)) == 0 and rf.read(slice_register(0, ERROR)) == 0
    rf.write(slice_register(0, FLUSH), 9)
    assert rf.read(slice_register(0, FLUSH)) == 9
    rf.refresh()
    assert not rf.core_config(0).valid and rf.core_config(0).flush_cycles == 0x40

    rf.set_core_reset(False)
    assert rf.read(STATUS) == 0
    assert rf.read(slice_register(0, REC_IN)) == 0
    assert not rf.core_config(0).valid
    rf.refresh()
    assert rf.core_config(0).valid and rf.core_config(0).flush_cycles == 9
    assert rf.read(slice_register(0, ERROR)) == 0


def test_hreset():
    rf = RegisterFile()
    rf.write(slice_register(1, CTRL), 0)
    rf.refresh()
    rf.core_event(1, errors=ERR_EXTRA)
    rf.refresh()
    rf.write(slice_register(1, ERROR), ERR_EXTRA)
    rf.set_hreset(True)
    assert rf.read(slice_register(1, CTRL)) is None
    rf.write(slice_register(1, FLUSH), 3)
    assert rf.core_config(1).enable is False
    rf.set_hreset(False)
    assert rf.read(slice_register(1, CTRL)) == 1
    assert rf.read(slice_register(1, FLUSH)) == 0x40
    rf.write(slice_register(1, FLUSH), 0x22)
    assert rf.read(slice_register(1, FLUSH)) == 0x22
    rf.refresh()
    assert rf.core_config(1).enable is True
    assert rf.read(slice_register(1, ERROR)) == ERR_EXTRA
