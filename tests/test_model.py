import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ModelError, ParameterError, Scheduler, read_ts_width, replay  # noqa: E402
from model.scheduler import Nominee  # noqa: E402

TS_W = 10
M = 1 << TS_W
ALL = 0xFFFF
NONE = [False] * 16


def scheduler(**options):
    s = Scheduler(ts_width=TS_W, **options)
    s.set_input_enable(ALL)
    return s


def only(*inputs):
    return [i in inputs for i in range(16)]


def key(priority, rank):
    return (priority << TS_W) | rank


def pairs(result):
    return [(m.iteration, m.input, m.output) for m in result.matches]


# parameter

def test_ts_width_follows_package():
    assert 8 <= read_ts_width() <= 12


def test_ts_width_parse_failures(tmp_path):
    with pytest.raises(ParameterError):
        read_ts_width(tmp_path / "absent.sv")
    broken = tmp_path / "pkg.sv"
    broken.write_text("package sch_pkg;\n  localparam int KEY_W = 12;\nendpackage\n")
    with pytest.raises(ParameterError):
        read_ts_width(broken)
    broken.write_text("package sch_pkg;\n  localparam int TS_W = 16;\nendpackage\n")
    with pytest.raises(ParameterError):
        read_ts_width(broken)


# rank and aged bit

def test_rank_counts_age_modulo_range():
    s = scheduler()
    nominee = Nominee(True, 0, 1, 1020, False)
    assert s.rank(nominee, 1020) == M - 1
    assert s.rank(nominee, 1023) == M - 4
    assert s.rank(nominee, 3) == M - 1 - 7


def test_aged_bit_holds_rank_zero_across_wrap():
    s = scheduler()
    nominee = s.inputs[0].nominees[2]
    nominee.valid, nominee.priority, nominee.timestamp = True, 2, 1000

    ct = (1000 + M - 2) % M
    s.load_requests(ct, NONE, set())
    assert not nominee.aged
    assert s.key(nominee, ct) == key(2, 1)

    ct = (1000 + M - 1) % M
    s.load_requests(ct, NONE, set())
    assert nominee.aged
    assert s.key(nominee, ct) == key(2, 0)

    for step in range(5):
        ct = (1000 + M + step) % M
        s.load_requests(ct, NONE, set())
        assert s.key(nominee, ct) == key(2, 0)


def test_nominee_without_aged_bit_reads_young_after_wrap():
    s = scheduler()
    nominee = Nominee(True, 0, 0, 5, False)
    assert s.rank(nominee, 5 + M - 1) == 0
    assert s.rank(nominee, 5) == M - 1


def test_aged_bit_clears_when_nominee_is_written():
    s = scheduler()
    s.configure_flow(0, 0, 4, 1)
    s.configure_flow(0, 1, 4, 1)
    s.load_credit(4, 100)
    s.run_cell({0: (0, 0xA)}, NONE)
    s.run_cell({0: (1, 0xB)}, NONE)

    nominee = s.inputs[0].nominees[4]
    s.cell = M - 1
    s.run_cell({}, NONE)
    assert nominee.aged and nominee.flow == 0

    result = s.run_cell({}, only(0))
    assert pairs(result) == [(1, 0, 4)]
    assert result.matches[0].key == key(1, 0)
    assert (nominee.flow, nominee.timestamp, nominee.aged) == (1, 1, False)


def test_older_nominee_wins_grant():
    s = scheduler()
    s.configure_flow(3, 0, 6, 2)
    s.configure_flow(1, 0, 6, 2)
    s.load_credit(6, 10)
    s.run_cell({3: (0, 1)}, NONE)
    s.run_cell({1: (0, 2)}, NONE)
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 3, 6)]
    assert result.matches[0].key == key(2, M - 3)


def test_priority_beats_age():
    s = scheduler()
    s.configure_flow(0, 0, 6, 3)
    s.configure_flow(1, 0, 6, 0)
    s.load_credit(6, 10)
    s.run_cell({0: (0, 1)}, NONE)
    for _ in range(50):
        s.run_cell({}, NONE)
    s.run_cell({1: (0, 2)}, NONE)
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 1, 6)]


# ties

def test_grant_tie_goes_to_lower_input():
    s = scheduler()
    for i in (9, 2, 5):
        s.configure_flow(i, 7, 0, 1)
    s.load_credit(0, 10)
    s.run_cell({9: (7, 1), 2: (7, 2), 5: (7, 3)}, NONE)
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 2, 0)]


def test_accept_tie_goes_to_lower_output():
    s = scheduler()
    valid = {(4, o): True for o in (11, 3, 8)}
    keys = {(4, o): key(2, 17) for o in (11, 3, 8)}
    assert s.iterate(valid, keys, [True] * 16, set()) == {4: 3}


def test_accept_takes_least_key():
    s = scheduler()
    valid = {(4, 11): True, (4, 3): True, (5, 3): True}
    keys = {(4, 11): key(1, 5), (4, 3): key(1, 6), (5, 3): key(3, 0)}
    assert s.iterate(valid, keys, [True] * 16, set()) == {4: 11}


def test_ineligible_output_is_never_granted():
    s = scheduler()
    valid = {(4, 11): True, (4, 3): True}
    keys = {(4, 11): key(0, 0), (4, 3): key(3, 9)}
    eligible = [o != 11 for o in range(16)]
    assert s.iterate(valid, keys, eligible, set()) == {4: 3}


# iteration-2 masks

def test_second_iteration_masks_inputs_and_outputs():
    s = scheduler()
    s.configure_flow(0, 0, 1, 0)
    s.configure_flow(0, 1, 2, 1)
    s.configure_flow(1, 0, 1, 1)
    s.configure_flow(2, 0, 2, 2)
    for o in (1, 2):
        s.load_credit(o, 10)
    s.run_cell({0: (0, 1), 1: (0, 2), 2: (0, 3)}, NONE)
    s.run_cell({0: (1, 4)}, NONE)
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 0, 1), (2, 2, 2)]
    assert [m.edge for m in result.matches] == [5, 11]


def test_unaccepted_grant_is_free_in_second_iteration():
    s = scheduler()
    s.configure_flow(0, 0, 1, 0)
    s.configure_flow(0, 1, 2, 1)
    s.configure_flow(3, 0, 2, 3)
    for o in (1, 2):
        s.load_credit(o, 10)
    s.run_cell({0: (0, 1), 3: (0, 2)}, NONE)
    s.run_cell({0: (1, 3)}, NONE)
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 0, 1), (2, 3, 2)]


def test_request_needs_enable_and_reservation():
    s = Scheduler(ts_width=TS_W)
    s.set_input_enable(0xFFFF & ~(1 << 1))
    for i in (1, 2, 3):
        s.configure_flow(i, 0, 5, 0)
    s.load_credit(5, 10)
    s.run_cell({1: (0, 1), 2: (0, 2), 3: (0, 3)}, NONE)
    result = s.run_cell({}, only(1, 3))
    assert pairs(result) == [(1, 3, 5)]


# refresh cases

def serve(s, i, output):
    result = s.run_cell({}, only(i))
    assert pairs(result)[0][1:] == (i, output)
    return result


def build(s, flows):
    for (i, flow, descriptor) in flows:
        s.run_cell({i: (flow, descriptor)}, NONE)


def test_case_a_backlogged_not_alone():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.configure_flow(0, 11, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1), (0, 11, 2), (0, 10, 3)])
    g_timestamp = s.inputs[0].flows[11].timestamp
    result = serve(s, 0, 7)
    assert result.dequeues[0].descriptor == 1 and not result.dequeues[0].last
    assert list(s.inputs[0].lists[(7, 1)]) == [11, 10]
    assert s.inputs[0].flows[10].timestamp == result.cell
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.timestamp) == (11, g_timestamp)


def test_case_b_backlogged_alone():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1), (0, 10, 2)])
    result = serve(s, 0, 7)
    assert not result.dequeues[0].last
    assert list(s.inputs[0].lists[(7, 1)]) == [10]
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.timestamp) == (10, result.cell)


def test_case_c_empty_not_alone():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.configure_flow(0, 11, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1), (0, 11, 2)])
    result = serve(s, 0, 7)
    assert result.dequeues[0].last
    assert list(s.inputs[0].lists[(7, 1)]) == [11]
    assert not s.inputs[0].flows[10].active
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.timestamp) == (11, 1)


def test_case_d_falls_to_lower_priority_list():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.configure_flow(0, 20, 7, 3)
    s.load_credit(7, 10)
    build(s, [(0, 20, 1), (0, 10, 2)])
    assert s.inputs[0].nominees[7].flow == 10
    result = serve(s, 0, 7)
    assert result.dequeues[0].last
    nominee = s.inputs[0].nominees[7]
    assert (nominee.valid, nominee.flow, nominee.priority, nominee.timestamp) == (True, 20, 3, 0)


def test_case_d_leaves_no_nominee():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1)])
    serve(s, 0, 7)
    assert not s.inputs[0].nominees[7].valid
    assert not any(s.inputs[0].lists[(7, p)] for p in range(4))


def test_enqueue_to_served_flow_queues_behind():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1)])
    result = s.run_cell({0: (10, 2)}, only(0))
    assert pairs(result) == [(1, 0, 7)]
    assert not result.dequeues[0].last
    assert s.inputs[0].nominees[7].timestamp == result.cell


def test_activation_into_served_list_joins_behind():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.configure_flow(0, 11, 7, 1)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1)])
    result = s.run_cell({0: (11, 2)}, only(0))
    assert result.dequeues[0].last
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.timestamp) == (11, result.cell)


# staged activation

def test_activation_nominee_waits_for_next_cell():
    s = scheduler()
    s.configure_flow(0, 0, 1, 0)
    s.configure_flow(1, 0, 1, 1)
    s.configure_flow(1, 1, 2, 0)
    for o in (1, 2):
        s.load_credit(o, 10)
    build(s, [(0, 0, 1), (1, 0, 2)])
    result = s.run_cell({1: (1, 3)}, [True] * 16)
    assert pairs(result) == [(1, 0, 1)]
    result = s.run_cell({}, [True] * 16)
    assert pairs(result) == [(1, 1, 2)]


def test_higher_priority_activation_survives_refresh():
    s = scheduler()
    s.configure_flow(0, 10, 7, 2)
    s.configure_flow(0, 30, 7, 0)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1), (0, 10, 2)])
    result = s.run_cell({0: (30, 3)}, only(0))
    assert pairs(result) == [(1, 0, 7)]
    assert result.matches[0].priority == 2
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.priority, nominee.timestamp) == (30, 0, result.cell)
    assert list(s.inputs[0].lists[(7, 2)]) == [10]


def test_lower_priority_activation_is_not_nominated():
    s = scheduler()
    s.configure_flow(0, 10, 7, 1)
    s.configure_flow(0, 40, 7, 3)
    s.load_credit(7, 10)
    build(s, [(0, 10, 1), (0, 10, 2), (0, 40, 3)])
    nominee = s.inputs[0].nominees[7]
    assert (nominee.flow, nominee.priority) == (10, 1)


def test_enqueue_with_every_descriptor_in_use_is_an_error():
    s = scheduler()
    s.configure_flow(0, 0, 1, 0)
    for cell in range(256):
        s.run_cell({0: (0, cell)}, NONE)
    with pytest.raises(ModelError):
        s.run_cell({0: (0, 999)}, NONE)


# credits

def credit_scheduler(credits):
    s = scheduler()
    s.configure_flow(0, 0, 9, 0)
    s.load_credit(9, credits)
    s.run_cell({0: (0, 1)}, NONE)
    for descriptor in range(2, 12):
        s.run_cell({0: (0, descriptor)}, NONE)
    return s


def test_credit_debit_at_edge_13():
    s = credit_scheduler(1)
    assert pairs(s.run_cell({}, only(0))) == [(1, 0, 9)]
    assert s.credit[9] == 0
    assert pairs(s.run_cell({}, only(0))) == []


@pytest.mark.parametrize("edge", [13, 16])
def test_credit_pulse_in_time_for_next_cell(edge):
    s = credit_scheduler(1)
    assert pairs(s.run_cell({}, only(0), {9: {edge}})) == [(1, 0, 9)]
    assert s.credit[9] == 1
    assert pairs(s.run_cell({}, only(0))) == [(1, 0, 9)]


def test_credit_pulse_after_sample_waits_a_cell():
    s = credit_scheduler(1)
    s.run_cell({}, only(0))
    assert pairs(s.run_cell({}, only(0), {9: {1}})) == []
    assert s.credit[9] == 1
    assert pairs(s.run_cell({}, only(0))) == [(1, 0, 9)]


def test_credit_saturates_at_255():
    s = credit_scheduler(254)
    s.run_cell({}, NONE, {9: {2, 3}})
    assert s.credit[9] == 255 and s.overflow


def test_pulse_and_debit_at_255_hold():
    s = credit_scheduler(255)
    s.run_cell({}, only(0), {9: {13}})
    assert s.credit[9] == 255 and not s.overflow


def test_pulses_ignored_until_loaded():
    s = scheduler()
    s.run_cell({}, NONE, {3: {4, 5}})
    assert s.credit[3] == 0 and not s.credit_enable[3]


def test_revision_b_needs_two_credits_after_a_match():
    for revision, second in (("A", True), ("B", False)):
        s = scheduler(revision=revision)
        s.configure_flow(0, 0, 9, 0)
        s.load_credit(9, 2)
        for descriptor in range(4):
            s.run_cell({0: (0, descriptor)}, NONE)
        assert pairs(s.run_cell({}, only(0))) == [(1, 0, 9)]
        assert bool(pairs(s.run_cell({}, only(0)))) == second


# cycle mapping of the harness stimulus

FIRST = 200


def stimulus(*extra):
    events = [(FIRST + 16 * n, "CELL", (n,)) for n in range(8)]
    events += [(10, "FLOW", (0, 0, 9, 0)), (11, "CREDIT", (9, 1)), (12, "INEN", (ALL,))]
    return events + list(extra)


def matched_cells(results):
    return [r.cell for r in results if r.matches]


@pytest.mark.parametrize("cycle, cell", [(FIRST - 2, 0), (FIRST - 1, 1), (FIRST + 14, 1), (FIRST + 15, 2)])
def test_enqueue_taken_at_next_edge_0(cycle, cell):
    events = stimulus((cycle, "ENQ", (0, 0, 5)), (0, "DEQRDY", (ALL,)))
    scheduler, results = replay(events, FIRST + 16 * 8 - 1, ts_width=TS_W)
    assert matched_cells(results) == [cell + 1]


@pytest.mark.parametrize("change, cell", [(FIRST + 31, 2), (FIRST + 32, 3)])
def test_deq_ready_sampled_in_phase_15(change, cell):
    events = stimulus((FIRST - 2, "ENQ", (0, 0, 5)), (change, "DEQRDY", (ALL,)))
    scheduler, results = replay(events, FIRST + 16 * 8 - 1, ts_width=TS_W)
    assert matched_cells(results) == [cell]


@pytest.mark.parametrize("phase, cell", [(14, 3), (15, 4)])
def test_credit_pulse_phase_14_counts_next_cell(phase, cell):
    events = stimulus((FIRST - 2, "ENQ", (0, 0, 5)), (FIRST + 14, "ENQ", (0, 0, 6)),
                      (0, "DEQRDY", (ALL,)), (FIRST + 32 + phase, "EGR", (1 << 9,)))
    scheduler, results = replay(events, FIRST + 16 * 8 - 1, ts_width=TS_W)
    assert matched_cells(results) == [1, cell]
