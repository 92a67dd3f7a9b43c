import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cta_model import (  # noqa: E402
    CT_CELLS,
    RATE_LIMIT,
    REASON_DISABLED,
    REASON_HELD,
    REASON_MERGE,
    REASON_QUEUED,
    REASON_RATE,
    REASON_SPEED,
    REASON_THRESHOLD,
    SEQUENCE_MODULUS,
    WAIT,
    ClaimStage,
    Config,
    Decision,
    Descriptor,
    ModelError,
    PortOrder,
    Simulation,
    Timeline,
    Timing,
    arrive,
    cell_interval,
    leave,
    merge_need,
    prefetch_window,
    rate_units,
)

GENERATOR = ROOT / "model" / "gen_cases.py"
CT = Decision(True, 0)


def saf(reason, sequence=0):
    return Decision(False, reason, sequence)


def stage(**speeds):
    config = Config()
    for port, code in speeds.get("ingress", {}).items():
        config.ingress_speed[port] = code
    for port, code in speeds.get("egress", {}).items():
        config.egress_speed[port] = code
    return ClaimStage(config)


def one(pipeline, port, length=1, ingress_port=0):
    candidates = [None] * 4
    candidates[pipeline] = Descriptor(pipeline, port, ingress_port, length)
    return candidates


def many(*entries):
    candidates = [None] * 4
    for pipeline, port, length in entries:
        candidates[pipeline] = Descriptor(pipeline, port, 0, length)
    return candidates


# encodings and derived numbers

def test_decision_word():
    assert CT.word == 1
    assert saf(REASON_THRESHOLD, 5).word == 3 << 1 | 5 << 4
    assert saf(REASON_DISABLED, 4095).word == 0xFFFE


def test_speed_codes():
    assert [rate_units(code) for code in range(8)] == [1, 2, 4, 8, 16, 16, 16, 16]
    assert [prefetch_window(code) for code in range(5)] == [2, 3, 5, 10, 20]
    assert cell_interval(4) == pytest.approx(1.2)
    assert cell_interval(0) == pytest.approx(19.2)


def test_merge_need():
    assert merge_need(1, 1, 1) == 2
    assert merge_need(188, 3, 2) == 96
    assert merge_need(189, 3, 2) == 97
    # 144 cells from 400 Gb/s into 25 Gb/s pile up 135 cells
    assert merge_need(144, 4, 0) == 137
    # a candidate slower than its port counts the bare 2 cells
    assert merge_need(50, 0, 3) == 2


def test_register_writes():
    config = Config()
    config.write(0x00, 0)
    config.write(0x104, 1234)
    config.write(0x0C, 0xFEDCBA98)
    config.write(0x24, 0x44444444)
    assert not config.ct_enable
    assert config.threshold == 1234
    assert config.ingress_speed[8:16] == [0, 1, 2, 3, 4, 5, 6, 7]
    assert config.egress_speed[24:32] == [4] * 8
    assert config.ingress_speed[0:8] == [1] * 8


# reasons and their order

def test_cut_through_by_default():
    assert stage().step(one(0, 3)) == [CT, None, None, None]


def test_disabled_comes_first():
    claim = stage(ingress={0: 0})
    claim.config.ct_enable = False
    assert claim.step(one(0, 3), queued=1 << 3, occupancy=1 << 18)[0] == saf(REASON_DISABLED)


def test_speed_before_queued():
    claim = stage(ingress={0: 1}, egress={3: 2})
    assert claim.step(one(0, 3), queued=1 << 3)[0] == saf(REASON_SPEED)


def test_speed_boundary():
    for ingress in range(8):
        for egress in range(8):
            claim = stage(ingress={0: ingress}, egress={3: egress})
            outcome = claim.step(one(0, 3))[0]
            slower = min(ingress, 4) < min(egress, 4)
            assert outcome == (saf(REASON_SPEED) if slower else CT), (ingress, egress)


def test_queued_by_state_before_threshold():
    claim = stage()
    claim.config.threshold = 10
    assert claim.step(one(0, 31), queued=1 << 31, occupancy=10)[0] == saf(REASON_QUEUED)


def test_queued_by_count():
    claim = stage(ingress={0: 0})
    assert claim.step(one(0, 6))[0] == saf(REASON_SPEED, 0)
    assert claim.step(one(1, 6, ingress_port=0))[1] == saf(REASON_QUEUED, 1)
    claim.step([None] * 4, notices=[leave(6, False)])
    claim.step([None] * 4, notices=[leave(6, False)])
    assert claim.step(one(2, 6))[2] == CT


def test_threshold_boundary():
    claim = stage()
    claim.config.threshold = 1000
    assert claim.step(one(0, 1), occupancy=999)[0] == CT
    assert claim.step(one(0, 2), occupancy=1000)[0] == saf(REASON_THRESHOLD)
    assert claim.step(one(0, 3), occupancy=1001)[0] == saf(REASON_THRESHOLD)


def test_threshold_before_held():
    claim = stage()
    claim.step(one(0, 4))
    claim.config.threshold = 5
    assert claim.step(one(1, 4), occupancy=5)[1] == saf(REASON_THRESHOLD)


def test_held_before_merge():
    claim = stage(ingress={0: 4}, egress={4: 0})
    claim.step(one(1, 4))
    assert claim.step(one(0, 4, length=200))[0] == saf(REASON_HELD)


def test_merge_before_rate():
    claim = stage(ingress={0: 4, 8: 4}, egress={4: 0, 5: 0})
    claim.step(one(0, 4))
    assert claim.step(one(1, 5, length=200))[1] == saf(REASON_MERGE)
    assert claim.step(one(1, 6, length=1))[1] == saf(REASON_RATE)


# ports

def test_port_held_until_leave_not_arrive():
    claim = stage()
    claim.step(one(0, 9))
    claim.step([None] * 4, notices=[arrive(9)])
    assert claim.entries[1] == claim.ct_entries
    assert claim.step(one(1, 9))[1] == saf(REASON_HELD)
    claim.step([None] * 4, notices=[leave(9)])
    claim.step([None] * 4, notices=[leave(9, False)])
    assert claim.step(one(2, 9))[2] == CT


def test_same_port_same_cycle_rotation():
    claim = stage()
    for rotation, port in enumerate((5, 13, 21, 29)):
        assert claim.rotation == rotation
        outcomes = claim.step(many(*[(pipeline, port, 2) for pipeline in range(4)]))
        order = [(rotation + offset) % 4 for offset in range(4)]
        assert outcomes[order[0]] == CT
        assert outcomes[order[1]] == saf(REASON_HELD, 0)
        assert outcomes[order[2]] == saf(REASON_QUEUED, 1)
        assert outcomes[order[3]] == saf(REASON_QUEUED, 2)
    assert claim.rotation == 0


def test_same_port_after_store_and_forward():
    claim = stage(ingress={8: 0})
    claim.config.ingress_speed[8] = 0
    outcomes = claim.step(many((1, 7, 1), (2, 7, 1)))
    assert outcomes[1] == saf(REASON_SPEED, 0)
    assert outcomes[2] == saf(REASON_QUEUED, 1)


def test_rotation_moves_only_with_decisions():
    claim = stage()
    claim.step([None] * 4)
    assert claim.rotation == 0
    claim.step(one(2, 1))
    assert claim.rotation == 1
    for port in (2, 3, 4):
        claim.step(one(0, port))
    assert claim.rotation == 0
    # every entry of slice 0 is taken, so this cycle decides nothing
    assert claim.step(one(1, 6))[1] is WAIT
    assert claim.rotation == 0


def test_sequence_numbers_wrap():
    claim = stage()
    claim.config.ct_enable = False
    claim.next_sequence[3] = SEQUENCE_MODULUS - 2
    outcomes = claim.step(many(*[(pipeline, 3, 1) for pipeline in range(4)]))
    assert [outcome.sequence for outcome in outcomes] == [4094, 4095, 0, 1]
    assert claim.next_sequence[3] == 2
    assert claim.saf_count[3] == 4
    assert (claim.ct_decisions, claim.saf_decisions) == (0, 4)


# slices

def test_higher_priority_needs_are_subtracted():
    claim = stage(ingress={8: 3, 16: 2}, egress={3: 2, 4: 2})
    claim.rotation = 1
    # the first candidate goes store-and-forward, yet its 96 cells still count
    outcomes = claim.step(many((1, 3, 188), (2, 4, 1)), queued=1 << 3)
    assert outcomes[1:3] == [saf(REASON_QUEUED), saf(REASON_MERGE)]
    assert claim.merge[0] == CT_CELLS


def test_slow_candidate_counts_two_cells():
    claim = stage(ingress={0: 0, 8: 3}, egress={0: 2, 1: 2})
    outcomes = claim.step(many((0, 0, 4), (1, 1, 186)))
    assert outcomes == [saf(REASON_SPEED), saf(REASON_MERGE), None, None]
    claim = stage(ingress={0: 0, 8: 3}, egress={0: 2, 1: 2})
    outcomes = claim.step(many((0, 0, 4), (1, 1, 184)))
    assert outcomes == [saf(REASON_SPEED), CT, None, None]


def test_rate_boundary():
    claim = stage(ingress={0: 4, 1: 1, 2: 0, 3: 0}, egress={port: 0 for port in range(8)})
    assert claim.step(one(0, 0, ingress_port=0))[0] == CT
    assert claim.step(one(0, 1, ingress_port=1))[0] == CT
    assert claim.step(one(0, 2, ingress_port=2))[0] == CT
    assert claim.rate[0] == 0
    assert claim.step(one(0, 3, ingress_port=3))[0] == saf(REASON_RATE)


def test_fast_streams_share_one_slice():
    # a 200 Gb/s stream and a 400 Gb/s stream would offer more than one cell per cycle
    claim = stage(ingress={0: 4, 8: 3}, egress={0: 3, 1: 3})
    assert claim.step(one(0, 0))[0] == CT
    assert claim.step(one(1, 1))[1] == saf(REASON_RATE)


def test_merge_boundary():
    claim = stage(ingress={0: 3}, egress={1: 2, 2: 2})
    assert claim.step(one(0, 1, length=189))[0] == saf(REASON_MERGE)
    assert claim.step(one(0, 2, length=188))[0] == CT
    assert claim.merge[0] == 0


def test_long_packet_into_slow_port():
    claim = stage(ingress={0: 4}, egress={5: 0})
    assert claim.step(one(0, 5, length=144))[0] == saf(REASON_MERGE)


def test_store_and_forward_takes_no_slice_credit():
    claim = stage()
    claim.config.threshold = 0
    for cycle in range(40):
        claim.step(one(cycle % 4, cycle % 8, length=24))
    assert claim.entries[0] == claim.ct_entries
    assert claim.merge[0] == CT_CELLS
    assert claim.rate[0] == RATE_LIMIT


def test_merge_space_while_store_and_forward_in_flight():
    claim = stage(ingress={0: 3}, egress={2: 2})
    claim.step(many(*[(pipeline, 1, 30) for pipeline in range(4)]), queued=1 << 1)
    assert claim.saf_count[1] == 4
    assert claim.step(one(0, 2, length=188))[0] == CT


# the wait for a table entry

def test_four_candidates_one_entry():
    claim = stage()
    for port in (8, 9, 10):
        claim.step(one(0, port))
    assert claim.rotation == 3
    outcomes = claim.step(many((0, 11, 1), (1, 12, 1), (2, 13, 1), (3, 14, 1)))
    assert outcomes == [WAIT, WAIT, WAIT, CT]
    waiting = many((0, 11, 1), (1, 12, 1), (2, 13, 1))
    assert claim.step(waiting) == [WAIT, WAIT, WAIT, None]
    assert claim.rotation == 0
    released = []
    for port in (8, 9, 10):
        claim.step([None] * 4, notices=[arrive(port)])
        outcomes = claim.step(waiting)
        winner = [pipeline for pipeline, outcome in enumerate(outcomes) if outcome == CT]
        assert len(winner) == 1
        released.append(winner[0])
        waiting[winner[0]] = None
    assert released == [0, 1, 2]


def test_waiting_candidate_is_judged_again():
    claim = stage()
    for port in (16, 17, 18, 19):
        claim.step(one(0, port))
    assert claim.step(one(1, 20))[1] is WAIT
    claim.config.threshold = 3
    assert claim.step(one(1, 20), occupancy=3)[1] == saf(REASON_THRESHOLD)


def test_waiting_candidate_on_a_port():
    claim = stage()
    for port in (24, 25, 26, 27):
        claim.step(one(0, port))
    outcomes = claim.step(many((1, 28, 1), (2, 28, 1)))
    assert outcomes[1:3] == [WAIT, WAIT]
    claim.step([None] * 4, notices=[arrive(24)])
    outcomes = claim.step(many((1, 28, 1), (2, 28, 1)))
    assert outcomes[1:3] == [CT, saf(REASON_HELD, 0)]


def test_waiting_candidate_blocks_its_pipeline():
    timeline = Timeline(Config())
    for cycle, pipeline, port in ((0, 0, 8), (1, 0, 9), (2, 0, 10), (3, 0, 11)):
        timeline.descriptors.append((cycle, Descriptor(pipeline, port, 0, 1, True)))
    timeline.descriptors.append((4, Descriptor(1, 12, 0, 1, True)))
    timeline.descriptors.append((5, Descriptor(1, 0, 0, 1, True)))
    timeline.releases.append((40, 0, 8))
    outcomes = Simulation(timeline, Timing("early")).run()
    assert [outcome.decision_cycle for outcome in outcomes[:4]] == [4, 5, 6, 7]
    waiting, behind = outcomes[4:]
    assert waiting.decision == CT and behind.decision == CT
    assert waiting.decision_cycle > 40
    assert behind.decision_cycle == waiting.decision_cycle + 1


# notices

def test_notice_does_not_help_same_cycle():
    claim = stage()
    claim.step(one(0, 3))
    assert claim.step(one(1, 3), notices=[arrive(3)])[1] == saf(REASON_HELD, 0)
    assert claim.step(one(2, 3), notices=[leave(3)])[2] == saf(REASON_QUEUED, 1)
    assert claim.open[3] is None
    assert claim.merge[0] == CT_CELLS


def test_count_exact_when_decision_and_leave_meet():
    claim = stage()
    claim.config.threshold = 0
    claim.step(one(0, 5))
    assert claim.saf_count[5] == 1
    claim.config.threshold = 100
    assert claim.step(one(1, 5), notices=[leave(5, False)])[1] == saf(REASON_QUEUED, 1)
    assert claim.saf_count[5] == 1
    claim.step([None] * 4, notices=[leave(5, False)])
    assert claim.saf_count[5] == 0
    assert claim.step(one(2, 5))[2] == CT


def test_entries_and_rate_back_at_arrive_merge_at_leave():
    claim = stage(ingress={0: 4}, egress={24: 0})
    claim.step(one(0, 24, length=64))
    assert (claim.entries[3], claim.merge[3], claim.rate[3]) == (3, 34, 3)
    claim.step([None] * 4, notices=[arrive(24)])
    assert (claim.entries[3], claim.merge[3], claim.rate[3]) == (4, 34, 19)
    claim.step([None] * 4, notices=[leave(24)])
    assert (claim.entries[3], claim.merge[3], claim.rate[3]) == (4, 96, 19)


def test_unexpected_notices_are_errors():
    with pytest.raises(ModelError):
        stage().step([None] * 4, notices=[arrive(2)])
    claim = stage()
    claim.step(one(0, 2))
    with pytest.raises(ModelError):
        claim.step([None] * 4, notices=[leave(2)])
    with pytest.raises(ModelError):
        stage().step([None] * 4, notices=[leave(2, False)])


def test_release_order_per_port():
    order = PortOrder()
    order.decide(4, "a", True)
    order.decide(4, "b", False)
    order.decide(4, "c", False)
    with pytest.raises(ModelError):
        order.decide(4, "d", True)
    with pytest.raises(ModelError):
        order.leave(4, "b")
    order.leave(4, "a")
    order.leave(4, "b")
    assert order.pending(4) == ["c"]


# timeline

def test_decision_latency():
    timeline = Timeline(Config())
    for cycle, port in enumerate((0, 8, 16, 24, 1, 9)):
        timeline.descriptors.append((cycle, Descriptor(cycle % 4, port, 0, 1, True)))
    outcomes = Simulation(timeline).run()
    assert [outcome.decision_cycle - outcome.presented for outcome in outcomes] == [4] * 6


def test_descriptor_credits():
    timeline = Timeline(Config())
    for cycle in range(70):
        timeline.descriptors.append((cycle, Descriptor(0, cycle % 8, 0, 1, True)))
    # four held packets take every entry of slice 0, and the rest wait behind the fifth
    with pytest.raises(ModelError):
        Simulation(timeline).run()
    del timeline.descriptors[68:]
    simulation = Simulation(timeline)
    simulation.run()
    assert len(simulation.undecided()) == 64


def test_windows_follow_notice_timing():
    timeline = Timeline(Config())
    timeline.descriptors.append((0, Descriptor(0, 3, 0, 1, False)))
    simulation = Simulation(timeline, Timing("early"))
    simulation.run()
    (arrived, arrive_low, arrive_high), (left, leave_low, leave_high) = simulation.windows
    assert arrived.kind == "arrive" and left.kind == "leave"
    # cells start the cycle after the decision at 4, the last one is written 3 cycles later
    assert arrive_low == 6 and arrive_high >= 5 + 3 + 2
    assert leave_low <= 5 + 5 - 3 and leave_high >= 5 + 5 + 2


# directed cases

def test_committed_cases_match_generator():
    result = subprocess.run([sys.executable, str(GENERATOR), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_sees_an_edited_case(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases", tmp_path / "cases")
    target = tmp_path / "cases" / "held_port.hex"
    lines = target.read_text().splitlines()
    lines[1] = "0" + lines[1][1:] if lines[1][0] != "0" else "1" + lines[1][1:]
    target.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(GENERATOR), "--check", "--cases", str(tmp_path / "cases")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "held_port.hex" in result.stdout


@pytest.mark.parametrize("path", sorted((ROOT / "tests" / "cases").glob("*.hex")), ids=lambda path: path.stem)
def test_case_file_layout(path):
    words = [int(line, 16) for line in path.read_text().split()]
    assert words[-1] == (1 << 64) - 1
    kinds = [value >> 56 for value in words[:-1]]
    assert kinds[-1] == 0x09
    writes = [index for index, kind in enumerate(kinds) if kind == 0x03]
    assert writes == list(range(len(writes)))
    cycles = [value >> 32 & 0xFFFFFF for value in words[:-1] if value >> 56 in (0x01, 0x04, 0x05, 0x06, 0x07, 0x08)]
    assert cycles == sorted(cycles)
    descriptors = [value for value in words if value >> 56 == 0x01]
    decisions = [value for value in words if value >> 56 == 0x02]
    assert len(descriptors) == len(decisions) > 0
    for pipeline in range(4):
        mine = [value for value in descriptors if value & 3 == pipeline]
        expected = [value for value in decisions if value & 3 == pipeline]
        assert len(mine) == len(expected)
        timed = [value >> 32 & 0xFFFFFF for value in expected if value >> 32 & 0xFFFFFF != 0xFFFFFF]
        assert timed == sorted(timed)
