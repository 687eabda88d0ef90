from collections import Counter, deque
from dataclasses import dataclass, field

from .params import CREDIT_MAX, DESCRIPTORS, FLOWS, PORTS, PRIORITIES, read_ts_width


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Match:
    cell: int
    iteration: int
    input: int
    output: int
    key: int
    key_width: int

    @property
    def edge(self):
        return 5 if self.iteration == 1 else 11

    @property
    def priority(self):
        return self.key >> (self.key_width - 2)

    def line(self):
        digits = (self.key_width + 3) // 4
        return (f"MATCH {self.cell} {self.iteration} {self.input} {self.output} "
                f"{self.key:0{digits}x} {self.edge}")


@dataclass(frozen=True)
class Dequeue:
    cell: int
    input: int
    output: int
    descriptor: int
    last: bool

    def line(self):
        return f"DEQ {self.cell} 14 {self.input} {self.output} {self.descriptor:06x} {int(self.last)}"


@dataclass
class CellResult:
    cell: int
    matches: list
    dequeues: list


@dataclass
class Flow:
    output: int = 0
    priority: int = 0
    active: bool = False
    timestamp: int = 0
    fifo: deque = field(default_factory=deque)


@dataclass
class Nominee:
    valid: bool = False
    flow: int = 0
    priority: int = 0
    timestamp: int = 0
    aged: bool = False


class Input:
    def __init__(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.lists = {(o, p): deque() for o in range(PORTS) for p in range(PRIORITIES)}
        self.nominees = [Nominee() for _ in range(PORTS)]
        self.in_use = [False] * DESCRIPTORS

    def allocate(self):
        for d, used in enumerate(self.in_use):
            if not used:
                self.in_use[d] = True
                return d
        return None

    def best_list(self, output):
        for p in range(PRIORITIES):
            if self.lists[(output, p)]:
                return p
        return None


class Scheduler:
    """Cell-time model of sch_top at its grant and accept decisions."""

    def __init__(self, ts_width=None, revision="A"):
        self.ts_width = read_ts_width() if ts_width is None else ts_width
        if revision not in ("A", "B"):
            raise ModelError(f"unknown revision {revision!r}")
        self.revision = revision
        self.key_width = 2 + self.ts_width
        self.range = 1 << self.ts_width

        self.inputs = [Input() for _ in range(PORTS)]
        self.input_enable = 0

        self.credit = [0] * PORTS
        self.credit_enable = [False] * PORTS
        self.overflow = False
        self.matched_previous = [False] * PORTS

        self.served = {(o, p): 0 for o in range(PORTS) for p in range(PRIORITIES)}
        self.cell = 0
        self.events = Counter()
        self.enqueued_now = {}

    # configuration

    def configure_flow(self, input, flow, output, priority):
        state = self.inputs[input].flows[flow]
        if state.active:
            raise ModelError(f"flow write to active flow {flow} of input {input}")
        state.output = output
        state.priority = priority

    def set_input_enable(self, mask):
        self.input_enable = mask & 0xFFFF

    def load_credit(self, output, value):
        self.credit[output] = value & CREDIT_MAX
        self.credit_enable[output] = True

    # keys

    def age(self, nominee, ct):
        return (ct - nominee.timestamp) % self.range

    def rank(self, nominee, ct):
        if nominee.aged:
            return 0
        return self.range - 1 - self.age(nominee, ct)

    def key(self, nominee, ct):
        return (nominee.priority << self.ts_width) | self.rank(nominee, ct)

    def load_requests(self, ct, reserved, matched_inputs):
        valid = {}
        keys = {}
        for i, state in enumerate(self.inputs):
            enabled = (self.input_enable >> i) & 1
            for o, nominee in enumerate(state.nominees):
                if not nominee.valid:
                    continue
                if self.age(nominee, ct) == self.range - 1 and not nominee.aged:
                    nominee.aged = True
                    self.events["nominee aged"] += 1
                keys[(i, o)] = self.key(nominee, ct)
                if enabled and reserved[i] and i not in matched_inputs:
                    valid[(i, o)] = True
        return valid, keys

    # one request-grant-accept iteration

    def iterate(self, valid, keys, eligible, masked_outputs):
        grants = {}
        for o in range(PORTS):
            if not eligible[o] or o in masked_outputs:
                continue
            best = None
            for i in range(PORTS):
                if (i, o) in valid and (best is None or keys[(i, o)] < keys[(best, o)]):
                    best = i
            if best is not None:
                grants[o] = best
                if sum(1 for i in range(PORTS) if (i, o) in valid and keys[(i, o)] == keys[(best, o)]) > 1:
                    self.events["grant tie"] += 1

        accepts = {}
        for o in sorted(grants):
            i = grants[o]
            if i not in accepts or keys[(i, o)] < keys[(i, accepts[i])]:
                accepts[i] = o
            elif keys[(i, o)] == keys[(i, accepts[i])]:
                self.events["accept tie"] += 1
        return accepts

    # enqueue, edges 1 to 5

    def enqueue(self, i, flow, descriptor, ct):
        state = self.inputs[i]
        target = state.flows[flow]
        if target.active:
            target.fifo.append(descriptor)
            self.events["enqueue to active flow"] += 1
            return None

        target.active = True
        target.fifo = deque([descriptor])
        target.timestamp = ct
        members = state.lists[(target.output, target.priority)]
        was_empty = not members
        members.append(flow)
        if not was_empty:
            self.events["activation behind a list head"] += 1
            return None

        nominee = state.nominees[target.output]
        if nominee.valid and target.priority >= nominee.priority:
            self.events["activation below the nominee"] += 1
            return None
        self.events["activation nominated" if not nominee.valid else "activation above the nominee"] += 1
        return target.output, Nominee(True, flow, target.priority, ct, False)

    # dequeue and refresh, edges 12 to 16

    def refresh(self, i, output, served, ct):
        state = self.inputs[i]
        flow, priority = served
        target = state.flows[flow]
        members = state.lists[(output, priority)]
        if not target.active or not members or members[0] != flow:
            raise ModelError(f"input {i} output {output}: nominee flow {flow} is not the head of its list")

        slot, payload = target.fifo.popleft()
        backlogged = bool(target.fifo)
        alone = len(members) == 1
        members.popleft()
        if backlogged:
            members.append(flow)
            target.timestamp = ct
        else:
            target.active = False
        state.in_use[slot] = False

        self.events["refresh case " + ("ab"[alone] if backlogged else "cd"[alone])] += 1
        if flow in self.enqueued_now.get(i, ()):
            self.events["enqueue to the served flow"] += 1

        higher = any(state.lists[(output, p)] for p in range(priority))
        if higher:
            self.events["activation kept at refresh"] += 1
        else:
            best = state.best_list(output)
            nominee = state.nominees[output]
            if best is None:
                nominee.valid = False
            else:
                head = state.lists[(output, best)][0]
                nominee.valid = True
                nominee.flow = head
                nominee.priority = best
                nominee.timestamp = state.flows[head].timestamp
            nominee.aged = False

        return Dequeue(self.cell, i, output, payload, not backlogged)

    # credits, one edge

    def credit_edge(self, o, add, debit):
        if not self.credit_enable[o]:
            add = 0
        total = self.credit[o] + add - debit
        if total > CREDIT_MAX:
            total = CREDIT_MAX
            self.overflow = True
            self.events["credit saturated"] += 1
        if total < 0:
            raise ModelError(f"credit counter of output {o} below zero")
        self.credit[o] = total

    def credit_before_start(self, adds):
        for o, count in adds.items():
            for _ in range(count):
                self.credit_edge(o, 1, 0)

    # one cell time

    def run_cell(self, words=None, reserved=None, credit_adds=None):
        """words: {input: (flow, descriptor)} taken at edge 0.
        reserved: 16 booleans, deq_ready sampled at edge 0.
        credit_adds: {output: set of edges 1..16} at which a registered pulse is added."""
        words = words or {}
        reserved = reserved if reserved is not None else [True] * PORTS
        credit_adds = credit_adds or {}
        ct = self.cell % self.range

        taken = {}
        for i, (flow, payload) in sorted(words.items()):
            slot = self.inputs[i].allocate()
            if slot is None:
                raise ModelError(f"cell {self.cell}: input {i} took an enqueue with every descriptor in use")
            taken[i] = (flow, (slot, payload))

        eligible = []
        for o in range(PORTS):
            need = 2 if self.revision == "B" and self.matched_previous[o] else 1
            eligible.append(self.credit_enable[o] and self.credit[o] >= need)

        valid, keys = self.load_requests(ct, reserved, set())
        served = {(i, o): (n.flow, n.priority)
                  for i, state in enumerate(self.inputs)
                  for o, n in enumerate(state.nominees) if n.valid}

        for o in range(PORTS):
            if not eligible[o] and any((i, o) in valid for i in range(PORTS)):
                self.events["request to an ineligible output"] += 1
        for i, state in enumerate(self.inputs):
            if not reserved[i] and any(n.valid for n in state.nominees):
                self.events["nominee without reservation"] += 1

        self.enqueued_now = {i: {flow} for i, (flow, _) in taken.items()}
        staged = {}
        for i, (flow, descriptor) in taken.items():
            write = self.enqueue(i, flow, descriptor, ct)
            if write is not None:
                staged[i] = write

        matches = []
        first = self.iterate(valid, keys, eligible, set())
        for i in sorted(first):
            matches.append(Match(self.cell, 1, i, first[i], keys[(i, first[i])], self.key_width))

        valid, keys = self.load_requests(ct, reserved, set(first))

        for i, (output, nominee) in staged.items():
            self.inputs[i].nominees[output] = nominee

        second = self.iterate(valid, keys, eligible, set(first.values()))
        for i in sorted(second):
            matches.append(Match(self.cell, 2, i, second[i], keys[(i, second[i])], self.key_width))

        matched = {**first, **second}
        outputs = set(matched.values())
        for o in range(PORTS):
            for edge in range(1, 17):
                add = 1 if edge in credit_adds.get(o, ()) else 0
                debit = 1 if edge == 13 and o in outputs else 0
                if add or debit:
                    self.credit_edge(o, add, debit)

        dequeues = []
        for i in sorted(matched):
            dequeues.append(self.refresh(i, matched[i], served[(i, matched[i])], ct))

        for match in matches:
            self.served[(match.output, match.priority)] += 1
            self.events[f"match in iteration {match.iteration}"] += 1
            if match.key & (self.range - 1) == 0:
                self.events["match at rank 0"] += 1
        if ct == 0 and self.cell > 0:
            self.events["cell-time count wrap"] += 1
        self.matched_previous = [o in outputs for o in range(PORTS)]

        result = CellResult(self.cell, matches, dequeues)
        self.cell += 1
        return result
