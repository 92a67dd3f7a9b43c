"""Reference model of the Essequibo-CTA claim stage and of the per-port release order."""

import math
import random
from collections import deque
from dataclasses import dataclass, field

PIPELINES = 4
SLICES = 4
PORTS = 32
PORTS_PER_SLICE = 8
IFT_DEPTH = 32
CT_CELLS = 96
RATE_LIMIT = 19
SEQUENCE_MODULUS = 1 << 12
DESCRIPTOR_CREDITS = 64
THRESHOLD_RESET = 0x7FFFF
OCCUPANCY_MASK = 0x7FFFF
SPEED_RESET = 1

REASON_NONE = 0
REASON_SPEED = 1
REASON_QUEUED = 2
REASON_THRESHOLD = 3
REASON_HELD = 4
REASON_MERGE = 5
REASON_RATE = 6
REASON_DISABLED = 7

# register byte addresses
CTRL = 0x00
THRESHOLD = 0x04
IG_SPEED0 = 0x08
EG_SPEED0 = 0x18


def effective_speed(code):
    return min(code & 7, 4)


def rate_units(code):
    return 1 << effective_speed(code)


def slice_of(port):
    return port // PORTS_PER_SLICE


def pile_up(length, ingress_code, egress_code):
    # a candidate slower than its port gets a shift of zero, so its need is the bare 2 cells
    shift = max(effective_speed(ingress_code) - effective_speed(egress_code), 0)
    return length - (length >> shift)


def merge_need(length, ingress_code, egress_code):
    return pile_up(length, ingress_code, egress_code) + 2


def cell_interval(code):
    return 96 / (5 << effective_speed(code))


def prefetch_window(code):
    return max(2, math.ceil((5 << effective_speed(code)) / 4))


@dataclass(frozen=True)
class Descriptor:
    pipeline: int
    port: int
    ingress_port: int
    length: int
    hold: bool = False

    @property
    def global_ingress(self):
        return self.pipeline * 8 + self.ingress_port


@dataclass(frozen=True)
class Decision:
    cut_through: bool
    reason: int
    sequence: int = 0

    @property
    def word(self):
        return int(self.cut_through) | self.reason << 1 | self.sequence << 4

    def __str__(self):
        if self.cut_through:
            return "ct"
        return f"saf r{self.reason} s{self.sequence}"


class Wait:
    def __repr__(self):
        return "WAIT"


WAIT = Wait()


@dataclass
class Config:
    ct_enable: bool = True
    threshold: int = THRESHOLD_RESET
    ingress_speed: list = field(default_factory=lambda: [SPEED_RESET] * PORTS)
    egress_speed: list = field(default_factory=lambda: [SPEED_RESET] * PORTS)

    def write(self, address, data):
        address &= 0xFF
        if address == CTRL:
            self.ct_enable = bool(data & 1)
        elif address == THRESHOLD:
            self.threshold = data & OCCUPANCY_MASK
        elif IG_SPEED0 <= address < EG_SPEED0 + 16 and address % 4 == 0:
            speeds = self.ingress_speed if address < EG_SPEED0 else self.egress_speed
            group = (address - IG_SPEED0) // 4 % 4
            for index in range(8):
                speeds[group * 8 + index] = data >> (4 * index) & 7


@dataclass
class OpenPacket:
    need: int
    rate: int
    arrived: bool = False


@dataclass(frozen=True)
class Notice:
    kind: str
    port: int
    cut_through: bool = True


def arrive(port):
    return Notice("arrive", port)


def leave(port, cut_through=True):
    return Notice("leave", port, cut_through)


class ModelError(Exception):
    pass


class ClaimStage:
    def __init__(self, config, ift_depth=IFT_DEPTH):
        self.config = config
        self.ct_entries = ift_depth // 8
        self.rotation = 0
        self.open = [None] * PORTS
        self.saf_count = [0] * PORTS
        self.next_sequence = [0] * PORTS
        self.entries = [self.ct_entries] * SLICES
        self.merge = [CT_CELLS] * SLICES
        self.rate = [RATE_LIMIT] * SLICES
        self.ct_decisions = 0
        self.saf_decisions = 0

    def priority(self):
        return [(self.rotation + offset) % PIPELINES for offset in range(PIPELINES)]

    def needs(self, descriptor):
        ingress = self.config.ingress_speed[descriptor.global_ingress]
        egress = self.config.egress_speed[descriptor.port]
        return merge_need(descriptor.length, ingress, egress), rate_units(ingress)

    def judge(self, candidates, queued=0, occupancy=0):
        config = self.config
        outcomes = [None] * PIPELINES
        cut_ports = set()
        stored_ports = set()
        sequence_taken = {}
        entries_taken = [0] * SLICES
        merge_taken = [0] * SLICES
        rate_taken = [0] * SLICES

        for pipeline in self.priority():
            descriptor = candidates[pipeline]
            if descriptor is None:
                continue
            port = descriptor.port
            where = slice_of(port)
            ingress = config.ingress_speed[descriptor.global_ingress]
            egress = config.egress_speed[port]
            need, rate = self.needs(descriptor)

            if not config.ct_enable:
                reason = REASON_DISABLED
            elif effective_speed(ingress) < effective_speed(egress):
                reason = REASON_SPEED
            elif self.saf_count[port] or queued >> port & 1 or port in stored_ports:
                reason = REASON_QUEUED
            elif occupancy >= config.threshold:
                reason = REASON_THRESHOLD
            elif self.open[port] is not None or port in cut_ports:
                reason = REASON_HELD
            elif self.merge[where] - merge_taken[where] < need:
                reason = REASON_MERGE
            elif self.rate[where] - rate_taken[where] < rate:
                reason = REASON_RATE
            else:
                reason = REASON_NONE

            if reason != REASON_NONE:
                taken = sequence_taken.get(port, 0)
                sequence = (self.next_sequence[port] + taken) % SEQUENCE_MODULUS
                sequence_taken[port] = taken + 1
                stored_ports.add(port)
                outcomes[pipeline] = Decision(False, reason, sequence)
            elif self.entries[where] - entries_taken[where] < 1:
                outcomes[pipeline] = WAIT
            else:
                cut_ports.add(port)
                outcomes[pipeline] = Decision(True, REASON_NONE)

            # every candidate's needs count against the lower-priority ones, granted or not
            entries_taken[where] += 1
            merge_taken[where] += need
            rate_taken[where] += rate
        return outcomes

    def apply(self, candidates, outcomes, notices=()):
        decided = False
        for pipeline, outcome in enumerate(outcomes):
            if not isinstance(outcome, Decision):
                continue
            decided = True
            descriptor = candidates[pipeline]
            port = descriptor.port
            if outcome.cut_through:
                where = slice_of(port)
                need, rate = self.needs(descriptor)
                self.entries[where] -= 1
                self.merge[where] -= need
                self.rate[where] -= rate
                self.open[port] = OpenPacket(need, rate)
                self.ct_decisions += 1
            else:
                self.saf_count[port] += 1
                self.next_sequence[port] = (self.next_sequence[port] + 1) % SEQUENCE_MODULUS
                self.saf_decisions += 1

        # arrive before leave: the slice sends a packet's leave at least a cycle after its arrive
        ordered = sorted(notices, key=lambda notice: notice.kind != "arrive")
        for notice in ordered:
            port = notice.port
            where = slice_of(port)
            packet = self.open[port]
            if notice.kind == "arrive":
                if packet is None or packet.arrived:
                    raise ModelError(f"arrive on port {port} without an open packet")
                packet.arrived = True
                self.entries[where] += 1
                self.rate[where] += packet.rate
            elif notice.cut_through:
                if packet is None or not packet.arrived:
                    raise ModelError(f"leave on port {port} before its arrive")
                self.merge[where] += packet.need
                self.open[port] = None
            else:
                if self.saf_count[port] == 0:
                    raise ModelError(f"store-and-forward leave on port {port} with a count of 0")
                self.saf_count[port] -= 1

        for where in range(SLICES):
            if not 0 <= self.entries[where] <= self.ct_entries:
                raise ModelError(f"slice {where} table entries {self.entries[where]}")
            if not 0 <= self.merge[where] <= CT_CELLS:
                raise ModelError(f"slice {where} merge credits {self.merge[where]}")
            if not 0 <= self.rate[where] <= RATE_LIMIT:
                raise ModelError(f"slice {where} rate units {self.rate[where]}")
        if decided:
            self.rotation = (self.rotation + 1) % PIPELINES

    def step(self, candidates, queued=0, occupancy=0, notices=()):
        outcomes = self.judge(candidates, queued, occupancy)
        self.apply(candidates, outcomes, notices)
        return outcomes


class PortOrder:
    """Packets of each egress port in the order in which they must leave."""

    def __init__(self):
        self.ports = [deque() for _ in range(PORTS)]

    def decide(self, port, packet, cut_through):
        queue = self.ports[port]
        if cut_through and queue:
            raise ModelError(f"cut-through on port {port} behind {len(queue)} packets")
        queue.append((packet, cut_through))

    def leave(self, port, packet):
        queue = self.ports[port]
        if not queue or queue[0][0] != packet:
            raise ModelError(f"packet {packet} leaves port {port} out of decision order")
        queue.popleft()

    def pending(self, port):
        return [packet for packet, _ in self.ports[port]]


# case timeline

@dataclass
class Timeline:
    config: Config
    descriptors: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    queued: list = field(default_factory=list)
    occupancy: list = field(default_factory=list)
    buffer_hold: dict = field(default_factory=dict)
    egress_withhold: dict = field(default_factory=dict)


@dataclass
class Outcome:
    index: int
    descriptor: Descriptor
    presented: int
    decision: Decision = None
    claim: int = None

    @property
    def decision_cycle(self):
        return self.claim + 2


class Timing:
    """Picks the cycle at which a notice becomes visible within the window that the
    interface chapter leaves free ('early', 'late' or a seeded random choice)."""

    def __init__(self, policy="late", seed=0):
        self.policy = policy
        self.random = random.Random(seed)

    def pick(self, low, high):
        if high <= low or self.policy == "early":
            return low
        if self.policy == "late":
            return high
        return self.random.randint(low, high)


def intervals(events):
    """Turn (cycle, on) words into closed-open intervals; an open end runs forever."""
    result = []
    start = None
    for cycle, on in sorted(events):
        if on and start is None:
            start = cycle
        elif not on and start is not None:
            result.append((start, cycle))
            start = None
    if start is not None:
        result.append((start, math.inf))
    return result


def delay_through(intervals_list, low, high):
    """Push an upper bound past every interval that overlaps [low, high]."""
    for start, end in intervals_list:
        if start <= high and end > low:
            high = max(high, end) + (high - max(start, low)) + 8
    return high


class Simulation:
    """Runs a case timeline through the claim stage. Notices are made visible at cycles
    chosen by a Timing inside the windows of the interface chapter, 'Notice timing'."""

    def __init__(self, timeline, timing=None, ift_depth=IFT_DEPTH):
        self.timeline = timeline
        self.timing = timing or Timing()
        self.claim = ClaimStage(timeline.config, ift_depth)
        self.order = PortOrder()
        self.outcomes = []
        self.notices = {}
        self.windows = []
        self.last_leave = [(0, 0)] * PORTS
        self.last_visible = [0] * PORTS
        self.releases = {}
        for cycle, pipeline, port in sorted(timeline.releases):
            self.releases.setdefault((pipeline, port), deque()).append(cycle)
        self.buffer_hold = {port: intervals(words) for port, words in timeline.buffer_hold.items()}
        self.egress_withhold = {where: intervals(words) for where, words in timeline.egress_withhold.items()}

    def schedule(self, notice, low, high, packet=None, after=0):
        """Make a notice visible to descriptors presented at or after a cycle in [low, high].
        A window without an end stays open until the case closes the hold behind it."""
        if math.isinf(high):
            self.windows.append((notice, low, high))
            return math.inf
        visible = max(self.timing.pick(low, high), after)
        if notice.kind == "leave":
            visible = max(visible, self.last_visible[notice.port])
            self.last_visible[notice.port] = visible
        self.windows.append((notice, low, high))
        self.notices.setdefault(visible + 1, []).append((notice, packet))
        return visible

    def egress_bounds(self, port, low, high, length):
        """Window of the cycle in which a packet's last cell is presented on the egress, or
        None while a packet ahead of it on the port is never released."""
        if self.last_leave[port] is None or math.isinf(low):
            self.last_leave[port] = None
            return None
        where = slice_of(port)
        interval = cell_interval(self.timeline.config.egress_speed[port])
        previous_low, previous_high = self.last_leave[port]
        low = max(low, previous_low + 1)
        high = max(high, previous_high) + math.ceil(length * interval) + 8 + length
        high = delay_through(self.egress_withhold.get(where, []), low, high)
        self.last_leave[port] = (low, high)
        return low, high

    def cut_through(self, outcome):
        descriptor = outcome.descriptor
        config = self.timeline.config
        length = descriptor.length
        start = outcome.decision_cycle + 1
        if descriptor.hold:
            waiting = self.releases.get((descriptor.pipeline, descriptor.port))
            if not waiting:
                self.last_leave[descriptor.port] = None
                return
            release = waiting.popleft()
            if release < outcome.decision_cycle + 1:
                raise ModelError(f"release at {release} before the decision at {outcome.decision_cycle}")
            start = release
        ingress = cell_interval(config.ingress_speed[descriptor.global_ingress])
        egress = cell_interval(config.egress_speed[descriptor.port])
        last_low = start + (length - 1) * math.floor(ingress)
        last_high = start + (length - 1) * math.ceil(ingress) + 4 + length // 4
        arrived = self.schedule(arrive(descriptor.port), last_low + 1, last_high + 9, outcome.index)
        leave_low = max(last_low + 5, start + 5 + math.floor(max(length - 2, 0) * egress))
        bounds = self.egress_bounds(descriptor.port, leave_low, last_high + 8, length)
        if bounds is not None:
            self.schedule(leave(descriptor.port), bounds[0] - 3, bounds[1] + 2, outcome.index, arrived)

    def store_and_forward(self, outcome):
        descriptor = outcome.descriptor
        config = self.timeline.config
        length = descriptor.length
        ingress = cell_interval(config.ingress_speed[descriptor.global_ingress])
        egress = cell_interval(config.egress_speed[descriptor.port])
        whole = outcome.claim + 3 + math.ceil(length * ingress) + 8
        leave_low = outcome.claim + 6
        for start, end in self.buffer_hold.get(descriptor.port, []):
            if start <= outcome.claim + 2 and end > outcome.claim:
                leave_low = max(leave_low, end + 4)
        whole = delay_through(self.buffer_hold.get(descriptor.port, []), outcome.claim, whole)
        leave_low += math.floor(max(length - 2, 0) * egress)
        bounds = self.egress_bounds(descriptor.port, leave_low, whole + 24, length)
        if bounds is not None:
            self.schedule(leave(descriptor.port, False), bounds[0] - 3, bounds[1] + 2, outcome.index)

    def status(self, words, cycle):
        """Value of a bf_state field for a descriptor presented in a cycle."""
        value = 0
        for word_cycle, word_value, visible in words:
            if cycle >= visible:
                value = word_value
        return value

    def run(self):
        """Decide every descriptor that can be decided; waiting ones stay undecided when no
        notice ever frees their slice."""
        timeline = self.timeline
        queues = [deque() for _ in range(PIPELINES)]
        for index, (cycle, descriptor) in enumerate(timeline.descriptors):
            outcome = Outcome(index, descriptor, cycle)
            self.outcomes.append(outcome)
            queues[descriptor.pipeline].append(outcome)
        queued_words = [(cycle, value, self.timing.pick(cycle - 1, cycle + 3)) for cycle, value in timeline.queued]
        occupancy_words = [(cycle, value, self.timing.pick(cycle - 1, cycle + 3)) for cycle, value in timeline.occupancy]

        last = max([cycle for cycle, _ in timeline.descriptors], default=0)
        cycle = 0
        while any(queues) and (cycle <= last + 8 or self.notices):
            last = max([last] + [key for key in self.notices if key >= cycle])
            candidates = [None] * PIPELINES
            heads = [None] * PIPELINES
            for pipeline, queue in enumerate(queues):
                if queue and queue[0].presented + 2 <= cycle:
                    heads[pipeline] = queue[0]
                    candidates[pipeline] = queue[0].descriptor
            present = cycle - 2
            queued = self.status(queued_words, present)
            occupancy = self.status(occupancy_words, present)
            scheduled = self.notices.pop(cycle, [])
            notices = [notice for notice, _ in scheduled]
            priority = self.claim.priority()
            outcomes = self.claim.step(candidates, queued, occupancy, notices)

            for notice, packet in scheduled:
                if notice.kind == "leave":
                    self.order.leave(notice.port, packet)
            for pipeline in priority:
                decision = outcomes[pipeline]
                if not isinstance(decision, Decision):
                    continue
                outcome = heads[pipeline]
                queues[pipeline].popleft()
                outcome.decision = decision
                outcome.claim = cycle
                self.order.decide(outcome.descriptor.port, outcome.index, decision.cut_through)
                if decision.cut_through:
                    self.cut_through(outcome)
                else:
                    self.store_and_forward(outcome)
            cycle += 1
        self.check_credits()
        return self.outcomes

    def check_credits(self):
        for outcome in self.outcomes:
            undecided = [other for other in self.outcomes
                         if other.descriptor.pipeline == outcome.descriptor.pipeline
                         and other.presented <= outcome.presented
                         and (other.decision is None or other.decision_cycle >= outcome.presented)]
            if len(undecided) > DESCRIPTOR_CREDITS:
                raise ModelError(f"pipeline {outcome.descriptor.pipeline} has more than "
                                 f"{DESCRIPTOR_CREDITS} descriptors undecided at {outcome.presented}")

    def quiet_after(self):
        """First presentation cycle at which every notice with a closed window is visible."""
        return max([high for _, _, high in self.windows if not math.isinf(high)], default=0)

    def undecided(self):
        return [outcome.index for outcome in self.outcomes if outcome.decision is None]
