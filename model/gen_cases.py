#!/usr/bin/env python3
"""Generates the directed cases in tests/cases from the reference model.

Every tests/cases/NAME.hex is written by this script and committed with it. Hex files for
$readmemh carry no header, so the note that they are generated stands here. Run with
--check to compare the committed files with what the script generates.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cta_model import (  # noqa: E402
    CTRL,
    EG_SPEED0,
    IG_SPEED0,
    PIPELINES,
    THRESHOLD,
    Config,
    Descriptor,
    ModelError,
    Simulation,
    Timeline,
    Timing,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

KIND_DESCRIPTOR = 0x01
KIND_DECISION = 0x02
KIND_WRITE = 0x03
KIND_QUEUED = 0x04
KIND_OCCUPANCY = 0x05
KIND_RELEASE = 0x06
KIND_BUFFER_HOLD = 0x07
KIND_EGRESS_WITHHOLD = 0x08
KIND_END = 0x09
ANY_CYCLE = 0xFFFFFF
LAST_WORD = (1 << 64) - 1

# word order inside one cycle
RANK = {
    KIND_QUEUED: 0,
    KIND_OCCUPANCY: 1,
    KIND_BUFFER_HOLD: 2,
    KIND_EGRESS_WITHHOLD: 3,
    KIND_RELEASE: 4,
    KIND_DESCRIPTOR: 5,
    KIND_DECISION: 6,
    KIND_END: 7,
}

RANDOM_SAMPLES = 24


def word(kind, field, payload):
    return kind << 56 | (field & 0xFFFFFF) << 32 | (payload & 0xFFFFFFFF)


class Case:
    def __init__(self, name):
        self.name = name
        self.config = Config()
        self.timeline = Timeline(self.config)
        self.writes = []
        self.cursor = 0
        self.cache = {}

    # configuration

    def write(self, address, data):
        self.writes.append((address, data))
        self.config.write(address, data)

    def speeds(self, ingress=None, egress=None):
        for base, table, speeds in ((IG_SPEED0, ingress, self.config.ingress_speed),
                                    (EG_SPEED0, egress, self.config.egress_speed)):
            if not table:
                continue
            groups = set()
            for port, code in table.items():
                speeds[port] = code
                groups.add(port // 8)
            for group in sorted(groups):
                data = 0
                for index in range(8):
                    data |= speeds[group * 8 + index] << (4 * index)
                self.write(base + 4 * group, data)

    # traffic

    def descriptor(self, pipeline, port, length=1, ingress_port=0, hold=True, cycle=None):
        cycle = self.cursor if cycle is None else cycle
        for earlier, other in self.timeline.descriptors:
            if earlier > cycle:
                raise ModelError(f"{self.name}: descriptors out of cycle order at {cycle}")
            if earlier == cycle and other.pipeline == pipeline:
                raise ModelError(f"{self.name}: two descriptors on pipeline {pipeline} in cycle {cycle}")
        self.timeline.descriptors.append((cycle, Descriptor(pipeline, port, ingress_port, length, hold)))
        return len(self.timeline.descriptors) - 1

    def release(self, pipeline, port, cycle=None):
        self.timeline.releases.append((self.cursor if cycle is None else cycle, pipeline, port))

    def queued(self, mask, cycle=None):
        self.timeline.queued.append((self.cursor if cycle is None else cycle, mask))

    def occupancy(self, cells, cycle=None):
        self.timeline.occupancy.append((self.cursor if cycle is None else cycle, cells))

    def buffer_hold(self, port, on, cycle=None):
        cycle = self.cursor if cycle is None else cycle
        self.timeline.buffer_hold.setdefault(port, []).append((cycle, on))

    def egress_withhold(self, where, on, cycle=None):
        cycle = self.cursor if cycle is None else cycle
        self.timeline.egress_withhold.setdefault(where, []).append((cycle, on))

    def idle(self, cycles):
        self.cursor += cycles

    # timing

    def runs(self):
        timeline = self.timeline
        key = repr((self.config, timeline.descriptors, timeline.releases, timeline.queued, timeline.occupancy,
                    timeline.buffer_hold, timeline.egress_withhold))
        if key not in self.cache:
            self.cache[key] = self.simulate()
        return self.cache[key]

    def simulate(self):
        policies = [Timing("early"), Timing("late")]
        policies += [Timing("random", seed) for seed in range(RANDOM_SAMPLES)]
        results = []
        for timing in policies:
            simulation = Simulation(self.timeline, timing)
            simulation.run()
            results.append(simulation)
        return results

    def decided(self, index):
        """Cycle after which the decision of a descriptor has been presented in every run."""
        runs = self.runs()
        if any(run.outcomes[index].decision is None for run in runs):
            raise ModelError(f"{self.name}: descriptor {index} is never decided")
        return max(run.outcomes[index].decision_cycle for run in runs)

    def release_after(self, pipeline, port, index, gap=1):
        self.cursor = max(self.cursor, self.decided(index) + gap)
        self.release(pipeline, port)

    def release_if_cut(self, index, gap=1):
        """Release a held packet right after its decision, or move on if it was stored."""
        decided = self.decided(index)
        decisions = {run.outcomes[index].decision for run in self.runs()}
        descriptor = self.timeline.descriptors[index][1]
        if all(decision.cut_through for decision in decisions):
            self.release(descriptor.pipeline, descriptor.port, decided + gap)
        self.cursor = max(self.cursor, decided + gap)

    def settle(self, margin=4):
        """Move the cursor to where every notice scheduled so far is visible in every run."""
        quiet = max(run.quiet_after() for run in self.runs())
        self.cursor = max(self.cursor, quiet + margin)

    def release_held(self):
        runs = self.runs()
        released = {}
        for cycle, pipeline, port in self.timeline.releases:
            released[(pipeline, port)] = released.get((pipeline, port), 0) + 1
        seen = {}
        for outcome in runs[0].outcomes:
            descriptor = outcome.descriptor
            if outcome.decision is None or not (descriptor.hold and outcome.decision.cut_through):
                continue
            key = (descriptor.pipeline, descriptor.port)
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > released.get(key, 0):
                last = max(run.outcomes[outcome.index].decision_cycle for run in runs)
                self.cursor = max(self.cursor, last + 1)
                self.release(*key)

    # output

    def words(self):
        self.release_held()
        self.settle()
        runs = self.runs()
        events = []
        for cycle, descriptor in self.timeline.descriptors:
            payload = (descriptor.pipeline | descriptor.port << 2 | descriptor.ingress_port << 7
                       | descriptor.length << 10 | int(descriptor.hold) << 18)
            events.append((cycle, KIND_DESCRIPTOR, word(KIND_DESCRIPTOR, cycle, payload)))

        for index, (cycle, descriptor) in enumerate(self.timeline.descriptors):
            decisions = {run.outcomes[index].decision for run in runs}
            if None in decisions:
                raise ModelError(f"{self.name}: descriptor {index} at {cycle} is never decided")
            if len(decisions) != 1:
                shown = ", ".join(sorted(str(decision) for decision in decisions))
                raise ModelError(f"{self.name}: descriptor {index} at {cycle} is not fixed ({shown})")
            decision = decisions.pop()
            cycles = {run.outcomes[index].decision_cycle for run in runs}
            field = cycles.pop() if len(cycles) == 1 else ANY_CYCLE
            payload = descriptor.pipeline | decision.word << 2
            events.append((min(run.outcomes[index].decision_cycle for run in runs), KIND_DECISION,
                           word(KIND_DECISION, field, payload)))

        for cycle, pipeline, port in self.timeline.releases:
            events.append((cycle, KIND_RELEASE, word(KIND_RELEASE, cycle, pipeline | port << 2)))
        for cycle, mask in self.timeline.queued:
            events.append((cycle, KIND_QUEUED, word(KIND_QUEUED, cycle, mask)))
        for cycle, cells in self.timeline.occupancy:
            events.append((cycle, KIND_OCCUPANCY, word(KIND_OCCUPANCY, cycle, cells)))
        for port, changes in self.timeline.buffer_hold.items():
            for cycle, on in changes:
                events.append((cycle, KIND_BUFFER_HOLD, word(KIND_BUFFER_HOLD, cycle, port | int(on) << 8)))
        for where, changes in self.timeline.egress_withhold.items():
            for cycle, on in changes:
                events.append((cycle, KIND_EGRESS_WITHHOLD, word(KIND_EGRESS_WITHHOLD, cycle, where | int(on) << 8)))

        end = max(cycle for cycle, _, _ in events) + 16
        end = max(end, self.cursor)
        events.append((end, KIND_END, word(KIND_END, end, 0)))
        events.sort(key=lambda event: (event[0], RANK[event[1]]))

        result = [word(KIND_WRITE, address, data) for address, data in self.writes]
        result += [value for _, _, value in events]
        result.append(LAST_WORD)
        return result

    def text(self):
        return "".join(f"{value:016x}\n" for value in self.words())


# directed cases

def same_port_rotation():
    case = Case("same_port_rotation")
    case.idle(4)
    for port in (5, 13, 21, 29, 6):
        for pipeline in range(PIPELINES):
            case.descriptor(pipeline, port, length=2)
        case.idle(1)
    # two pairs in one cycle, one pair per port
    for pipeline, port in ((0, 22), (1, 14), (2, 14), (3, 22)):
        case.descriptor(pipeline, port, length=2)
    # the pointer moves only with decisions, not over idle cycles
    case.idle(11)
    for pipeline in range(PIPELINES):
        case.descriptor(pipeline, 7, length=2)
    return case


def speed_boundary():
    case = Case("speed_boundary")
    case.speeds(ingress={port: port for port in range(8)}, egress={port: port for port in range(8)})
    pairs = []
    for egress in range(5):
        for ingress in (egress - 1, egress, egress + 1):
            if 0 <= ingress <= 7:
                pairs.append((ingress, egress))
    # codes 5 to 7 act as 400 Gb/s
    pairs += [(4, 5), (3, 5), (7, 6), (6, 7), (3, 7), (4, 7)]
    case.idle(4)
    for ingress, egress in pairs:
        index = case.descriptor(0, egress, length=1, ingress_port=ingress)
        case.release_if_cut(index)
        case.settle()
    return case


def threshold_boundary():
    case = Case("threshold_boundary")
    case.write(THRESHOLD, 1000)
    for port, cells in ((1, 999), (2, 1000), (3, 1001), (4, 999), (5, 0x7FFFF), (6, 0)):
        case.occupancy(cells)
        case.idle(8)
        index = case.descriptor(1, port, length=2)
        case.release_after(1, port, index)
        case.idle(8)
    return case


def queued_by_state():
    case = Case("queued_by_state")
    case.queued(1 << 0 | 1 << 9 | 1 << 31)
    case.idle(8)
    for pipeline, port in ((0, 0), (1, 9), (2, 31), (3, 1), (0, 30), (1, 8)):
        case.descriptor(pipeline, port, length=1)
        case.idle(1)
    case.settle()
    case.queued(0)
    case.idle(8)
    case.settle()
    for pipeline, port in ((0, 0), (1, 9), (2, 31)):
        case.descriptor(pipeline, port, length=1)
        case.idle(1)
    return case


def queued_by_count():
    case = Case("queued_by_count")
    case.speeds(ingress={8: 0})
    case.buffer_hold(12, True)
    case.idle(4)
    # a slow ingress port goes store-and-forward, and the port count then queues the others
    case.descriptor(1, 12, length=3, ingress_port=0)
    case.idle(1)
    case.descriptor(2, 12, length=1)
    case.idle(6)
    case.descriptor(0, 12, length=1)
    case.descriptor(3, 12, length=1)
    case.idle(40)
    case.descriptor(2, 12, length=2)
    case.idle(20)
    case.buffer_hold(12, False)
    case.idle(1)
    case.settle()
    case.descriptor(0, 12, length=1)
    return case


def held_port():
    case = Case("held_port")
    case.idle(4)
    first = case.descriptor(0, 20, length=3)
    case.idle(10)
    case.descriptor(1, 20, length=1)
    case.idle(10)
    case.descriptor(2, 20, length=1)
    case.release_after(0, 20, first, gap=30)
    case.idle(1)
    case.settle()
    case.descriptor(3, 20, length=2)
    return case


def arrive_then_leave():
    case = Case("arrive_then_leave")
    case.speeds(ingress={0: 4, 8: 0, 16: 0, 24: 0}, egress={port: 0 for port in range(24, 32)})
    case.idle(4)
    # three slow packets hold three entries, 3 rate units and 6 merge cells
    for pipeline, port in ((1, 25), (2, 26), (3, 27)):
        case.descriptor(pipeline, port, length=1)
        case.idle(1)
    # a long 400 Gb/s packet to a 25 Gb/s port arrives long before it leaves
    start = case.cursor
    fast = case.descriptor(0, 24, length=64)
    case.idle(1)
    case.descriptor(1, 28, length=1)
    case.release_if_cut(fast)
    # entry and rate are back, its 62 merge cells and the port are not
    case.cursor = start + 200
    case.descriptor(1, 24, length=1)
    case.idle(1)
    case.descriptor(0, 29, length=28)
    case.idle(1)
    case.descriptor(0, 30, length=27)
    return case


def merge_credit_boundary():
    case = Case("merge_credit_boundary")
    # 200 Gb/s into 100 Gb/s needs ceil(L / 2) + 2 cells
    case.speeds(ingress={0: 3, 8: 3, 16: 2, 24: 2}, egress={port: 2 for port in range(8)})
    case.queued(1 << 1)
    case.buffer_hold(1, True)
    case.idle(8)
    # store-and-forward packets of the slice leave the cut-through share alone
    for pipeline in range(PIPELINES):
        case.descriptor(pipeline, 1, length=30)
        case.idle(1)
    case.idle(4)
    case.descriptor(0, 2, length=189)
    case.idle(1)
    held = case.descriptor(1, 3, length=188)
    case.release_after(1, 3, held, gap=4)
    case.idle(1)
    case.settle()
    # 2 cells taken, 94 left
    small = case.descriptor(2, 4, length=1)
    case.idle(1)
    case.descriptor(0, 5, length=185)
    case.idle(1)
    case.descriptor(1, 6, length=184)
    case.idle(1)
    case.descriptor(0, 7, length=1)
    case.idle(1)
    case.release_after(2, 4, small, gap=1)
    case.queued(0)
    case.buffer_hold(1, False)
    return case

def rate_boundary():
    case = Case("rate_boundary")
    case.speeds(ingress={0: 4, 1: 1, 2: 0, 8: 0, 9: 0, 16: 0, 24: 1},
                egress={port: 0 for port in range(8)})
    case.idle(4)
    # 16 + 2 + 1 units fill the slice to 19
    case.descriptor(0, 0, length=2, ingress_port=0)
    case.idle(1)
    case.descriptor(0, 1, length=2, ingress_port=1)
    case.idle(1)
    last = case.descriptor(0, 2, length=2, ingress_port=2)
    case.idle(1)
    case.descriptor(1, 3, length=1, ingress_port=0)
    case.release_after(0, 2, last, gap=2)
    case.idle(1)
    case.settle()
    # 18 units in use, two 1-unit candidates in one cycle
    case.descriptor(1, 4, length=1, ingress_port=0)
    case.descriptor(2, 5, length=1, ingress_port=0)
    case.idle(1)
    case.idle(4)
    case.descriptor(3, 6, length=1, ingress_port=1)
    return case


def table_entry_wait():
    case = Case("table_entry_wait")
    case.idle(4)
    held = []
    for pipeline, port in ((0, 8), (1, 9), (2, 10)):
        held.append((pipeline, port, case.descriptor(pipeline, port, length=1)))
        case.idle(1)
    case.idle(4)
    # one free entry, four candidates for slice 1
    for pipeline, port in ((0, 11), (1, 12), (2, 13), (3, 14)):
        case.descriptor(pipeline, port, length=1)
    case.idle(1)
    case.descriptor(0, 16, length=1)
    case.idle(30)
    for pipeline, port, index in held:
        case.release_after(pipeline, port, index, gap=1)
        case.idle(60)
    return case


def waiting_same_port():
    case = Case("waiting_same_port")
    case.idle(4)
    held = []
    for pipeline, port in ((0, 24), (1, 25), (2, 26), (3, 27)):
        held.append((pipeline, port, case.descriptor(pipeline, port, length=1)))
        case.idle(1)
    case.idle(4)
    # both wait for an entry; the one that gets it holds the port for the other
    case.descriptor(1, 28, length=1)
    case.descriptor(2, 28, length=1)
    case.idle(30)
    pipeline, port, index = held[0]
    case.release_after(pipeline, port, index)
    return case


def slow_candidate_need():
    case = Case("slow_candidate_need")
    # a candidate slower than its port still counts 2 cells for the lower-priority ones
    case.speeds(ingress={0: 0, 8: 3, 16: 0, 24: 3}, egress={port: 2 for port in range(8)})
    case.idle(4)
    case.descriptor(0, 0, length=4, ingress_port=0)
    case.descriptor(1, 1, length=186, ingress_port=0)
    case.idle(1)
    case.idle(20)
    case.descriptor(2, 2, length=4, ingress_port=0)
    case.descriptor(3, 3, length=184, ingress_port=0)
    return case


def decision_leave_same_cycle():
    case = Case("decision_leave_same_cycle")
    case.speeds(ingress={0: 4, 8: 4, 16: 4, 24: 4}, egress={17: 4, 18: 3})
    case.queued(1 << 17)
    case.buffer_hold(17, True)
    case.idle(8)
    case.descriptor(0, 17, length=1)
    case.idle(20)
    # store-and-forward leave on port 17 meets decisions for it
    case.buffer_hold(17, False)
    start = case.cursor
    for offset in range(60):
        case.descriptor(offset % PIPELINES, 17, length=1, cycle=start + offset)
    case.cursor = start + 60
    case.queued(0)
    case.idle(4)
    case.settle()
    last = case.descriptor(1, 17, length=1)
    case.release_if_cut(last)
    case.settle()
    # cut-through leave on port 18 meets decisions for it
    opened = case.descriptor(2, 18, length=2)
    case.cursor = case.decided(opened) + 1
    case.queued(1 << 18)
    case.release_after(2, 18, opened, gap=8)
    start = case.cursor
    for offset in range(40):
        case.descriptor((offset + 1) % PIPELINES, 18, length=1, cycle=start + offset)
    case.cursor = start + 40
    case.queued(0)
    case.idle(4)
    case.settle()
    # all 96 merge credits must be back
    case.descriptor(0, 18, length=188)
    return case

def saf_share_split():
    case = Case("saf_share_split")
    case.speeds(ingress={0: 4, 8: 4, 16: 4}, egress={0: 4, 1: 4, 2: 4})
    case.queued(0b111)
    case.idle(8)
    # three 400 Gb/s ports with windows of 20 cells against a 32-cell share
    for pipeline, port in ((0, 0), (1, 1), (2, 2)):
        case.descriptor(pipeline, port, length=48)
    case.idle(8)
    case.queued(0)
    case.idle(4)
    case.settle()
    for pipeline, port in ((0, 0), (1, 1), (2, 2)):
        index = case.descriptor(pipeline, port, length=1)
        case.release_if_cut(index)
        case.settle()
    return case

def withheld_egress():
    case = Case("withheld_egress")
    case.speeds(ingress={0: 3, 8: 3, 16: 3, 24: 3}, egress={5: 3, 6: 3})
    case.egress_withhold(0, True)
    case.idle(4)
    # a cut-through packet with two store-and-forward packets behind it on one port
    opened = case.descriptor(0, 5, length=24)
    case.idle(1)
    case.descriptor(1, 5, length=12)
    case.idle(1)
    case.descriptor(2, 5, length=12)
    case.idle(1)
    other = case.descriptor(3, 6, length=12)
    case.release_if_cut(opened)
    case.release_if_cut(other)
    case.cursor = 304
    case.egress_withhold(0, False)
    case.idle(1)
    case.settle()
    case.descriptor(1, 5, length=4)
    case.descriptor(0, 6, length=4)
    return case

def back_to_back():
    case = Case("back_to_back")
    case.speeds(ingress={0: 4, 8: 4, 16: 4, 24: 4}, egress={10: 4})
    case.idle(4)
    # each packet is decided as soon as the leave of the one before is sure to be seen
    for pipeline in (0, 1, 2, 3, 0, 2):
        index = case.descriptor(pipeline, 10, length=2)
        case.release_if_cut(index)
        case.settle(margin=0)
    return case


def ct_disabled():
    case = Case("ct_disabled")
    case.write(CTRL, 0)
    case.speeds(ingress={0: 0})
    case.idle(4)
    for pipeline in range(PIPELINES):
        case.descriptor(pipeline, 9, length=2)
    case.idle(1)
    case.descriptor(0, 9, length=1, ingress_port=0)
    case.descriptor(1, 10, length=1)
    case.idle(1)
    case.descriptor(2, 11, length=3)
    return case


CASE_BUILDERS = [
    same_port_rotation,
    speed_boundary,
    threshold_boundary,
    queued_by_state,
    queued_by_count,
    held_port,
    arrive_then_leave,
    merge_credit_boundary,
    rate_boundary,
    table_entry_wait,
    waiting_same_port,
    slow_candidate_need,
    decision_leave_same_cycle,
    saf_share_split,
    withheld_egress,
    back_to_back,
    ct_disabled,
]


def generate():
    return {builder.__name__ + ".hex": builder().text() for builder in CASE_BUILDERS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--cases", type=Path, default=CASES)
    arguments = parser.parse_args()

    files = generate()
    if arguments.check:
        present = {path.name for path in arguments.cases.glob("*.hex")}
        problems = sorted(present - set(files))
        for name, text in files.items():
            path = arguments.cases / name
            if not path.exists() or path.read_text() != text:
                problems.append(name)
        for name in sorted(set(problems)):
            print(f"differs from the generator: {name}")
        if problems:
            return 1
        print(f"{len(files)} cases match the generator")
        return 0

    arguments.cases.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.cases / name).write_text(text)
    print(f"wrote {len(files)} cases to {arguments.cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
