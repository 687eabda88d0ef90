from dataclasses import dataclass, field

from .params import CELL_CYCLES, DESCRIPTORS, PORTS, PRIORITIES
from .scheduler import ModelError, Scheduler


class TraceError(Exception):
    pass


class ReplayError(ModelError):
    """The model stopped at a cell time; results holds the cell times before it."""

    def __init__(self, cell, message, scheduler, results):
        super().__init__(message)
        self.cell = cell
        self.scheduler = scheduler
        self.results = results


CONFIGURATION = ("INEN", "CREDIT", "FLOW")
TRAFFIC = ("ENQ", "EGR")


@dataclass
class Log:
    stimulus: list = field(default_factory=list)
    matches: list = field(default_factory=list)
    dequeues: list = field(default_factory=list)
    counts: dict = field(default_factory=dict)
    end: int = None


def _ints(fields, line_number, bases):
    try:
        return [int(text, base) for text, base in zip(fields, bases)]
    except ValueError as error:
        raise TraceError(f"line {line_number}: {error}") from None


def _stim(fields, line_number):
    formats = {
        "CELL": (10,),
        "INEN": (16,),
        "CREDIT": (10, 10),
        "FLOW": (10, 10, 10, 10),
        "ENQ": (10, 10, 16),
        "DEQRDY": (16,),
        "EGR": (16,),
        "END": (),
    }
    if len(fields) < 3 or fields[2] not in formats:
        raise TraceError(f"line {line_number}: unknown stimulus")
    kind = fields[2]
    bases = formats[kind]
    if len(fields) != 3 + len(bases):
        raise TraceError(f"line {line_number}: {kind} takes {len(bases)} fields")
    cycle = _ints(fields[1:2], line_number, (10,))[0]
    return cycle, kind, tuple(_ints(fields[3:], line_number, bases))


def parse_log(lines):
    """Split a trace harness log into stimulus, MATCH, DEQ and COUNT lines.
    Any other line is an error, except INFO lines."""
    log = Log()
    for number, raw in enumerate(lines, 1):
        text = raw.rstrip("\n")
        fields = text.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "INFO":
            continue
        if tag == "STIM":
            cycle, kind, args = _stim(fields, number)
            if log.end is not None:
                raise TraceError(f"line {number}: stimulus after END")
            if kind == "END":
                log.end = cycle
            else:
                log.stimulus.append((cycle, kind, args))
        elif tag == "MATCH" and len(fields) == 7:
            _ints(fields[1:], number, (10, 10, 10, 10, 16, 10))
            log.matches.append((number, " ".join(fields)))
        elif tag == "DEQ" and len(fields) == 7:
            _ints(fields[1:], number, (10, 10, 10, 10, 16, 10))
            log.dequeues.append((number, " ".join(fields)))
        elif tag == "COUNT" and len(fields) == 4:
            output, priority, value = _ints(fields[1:], number, (10, 10, 10))
            log.counts[(output, priority)] = value
        else:
            raise TraceError(f"line {number}: cannot parse {text!r}")
    return log


def _cell_of_edge(edge, first):
    """Cell time n and offset k (1..16) for an edge in (P(n), P(n+1)]."""
    n = -(-(edge - first) // CELL_CYCLES) - 1
    return n, edge - first - n * CELL_CYCLES


def replay(stimulus, end, ts_width=None, revision="A"):
    """Run the model on the harness stimulus. Returns the scheduler and its cell results."""
    if end is None:
        raise TraceError("log has no END line")

    scheduler = Scheduler(ts_width=ts_width, revision=revision)
    events = sorted(stimulus, key=lambda event: event[0])

    starts = [cycle for cycle, kind, args in events if kind == "CELL"]
    if not starts:
        raise TraceError("log has no CELL line")
    first = starts[0]
    for n, (cycle, kind, args) in enumerate(e for e in events if e[1] == "CELL"):
        if args[0] != n or cycle != first + n * CELL_CYCLES:
            raise TraceError(f"cell start {args[0]} at cycle {cycle}, expected cell {n} at {first + n * CELL_CYCLES}")

    cells = (end + 1 - first) // CELL_CYCLES
    if cells <= 0:
        raise TraceError("no complete cell time before END")

    traffic = False
    words = {}
    ready_changes = []
    credit_adds = {}
    early_adds = {}
    for cycle, kind, args in events:
        if kind in TRAFFIC:
            traffic = True
        if kind in CONFIGURATION:
            if traffic:
                raise ModelError(f"cycle {cycle}: {kind} after traffic started is not modelled")
            if kind == "INEN":
                scheduler.set_input_enable(args[0])
            elif kind == "CREDIT":
                scheduler.load_credit(args[0], args[1])
            else:
                scheduler.configure_flow(*args)
        elif kind == "ENQ":
            i, flow, descriptor = args
            n = max(0, -(-(cycle + 2 - first) // CELL_CYCLES))
            if i in words.setdefault(n, {}):
                raise ModelError(f"cycle {cycle}: second enqueue of input {i} for cell {n}")
            words[n][i] = (flow, descriptor, cycle)
        elif kind == "DEQRDY":
            ready_changes.append((cycle, args[0]))
        elif kind == "EGR":
            edge = cycle + 2
            for o in range(PORTS):
                if not (args[0] >> o) & 1:
                    continue
                if edge <= first:
                    early_adds[o] = early_adds.get(o, 0) + 1
                else:
                    n, offset = _cell_of_edge(edge, first)
                    credit_adds.setdefault(n, {}).setdefault(o, set()).add(offset)

    scheduler.credit_before_start(early_adds)

    results = []
    ready = 0
    change = 0
    for n in range(cells):
        sample = first + n * CELL_CYCLES - 1
        while change < len(ready_changes) and ready_changes[change][0] <= sample:
            ready = ready_changes[change][1]
            change += 1
        reserved = [bool((ready >> i) & 1) for i in range(PORTS)]
        taken = {}
        for i, (flow, descriptor, cycle) in words.get(n, {}).items():
            if all(scheduler.inputs[i].in_use):
                phase = (cycle - first) % CELL_CYCLES
                message = (f"input {i} took the enqueue word of cycle {cycle} (cell {(cycle - first) // CELL_CYCLES}, "
                           f"phase {phase}) at edge 0 of cell {n} with all {DESCRIPTORS} descriptors in use")
                raise ReplayError(n, message, scheduler, results)
            taken[i] = (flow, descriptor)
        try:
            results.append(scheduler.run_cell(taken, reserved, credit_adds.get(n)))
        except ModelError as error:
            raise ReplayError(n, str(error), scheduler, results) from error
    return scheduler, results


def model_lines(results):
    matches = [m.line() for r in results for m in r.matches]
    dequeues = [d.line() for r in results for d in r.dequeues]
    return matches, dequeues


def served_counts(scheduler):
    return {(o, p): scheduler.served[(o, p)] for o in range(PORTS) for p in range(PRIORITIES)}
