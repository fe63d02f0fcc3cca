#!/usr/bin/env python3
"""Times of the ring steps of one testbench run, read from the simulator's trace.

The trace is a VCD that tests/trace/ring_trace.sv writes beside the unchanged testbench. The
script pairs each ring access that the stimulus asks for with the one that the trace shows, in
order, and then judges three things:

- ring wait: a wait step that directly follows a shift step ends after the frame's last shift
  (the ring host is idle again), so the ring access after it is not queued behind the frame;
- stall: every ring access asked for between a stall's arm and disarm steps, and every commit
  that they make, falls inside the interval in which ord_ready is low;
- sweep reset: where the ring access after a ring wait is followed directly by a core reset, the
  commit lands while an engine holds the order sent before the access in its F stage, and rst_n
  falls before that engine's F stage empties;
- core resets: rst_n is low for at least 3 ring_clk periods and 8 clk cycles each time (the
  specification's section Resets).

It prints one line for each with its times in ns and exits 1 if any fails, and 2 if the trace
and the stimulus can't be paired or a section is missing.
"""
import argparse
import sys
from pathlib import Path

OP_ORDER, OP_SHIFT, OP_UPDATE, OP_CORE_RESET, OP_RING_RESET = 0, 2, 3, 4, 5
OP_WAIT, OP_STALL, OP_CORE_RELEASE = 9, 10, 11
F_WITH_UPDATE = 2
F_UPDATE_FIRST = 16
F_UPDATE_BEFORE_AFTER = 3
F_IGNORED = 1
F_ARM = 1
RING_PERIOD_NS = 20.0

TB = "kohala_ob_tb"
SIGNALS = {
    "rst_n": f"{TB}.rst_n",
    "ring_rst_n": f"{TB}.ring_rst_n",
    "ring_shift": f"{TB}.ring_shift",
    "ring_update": f"{TB}.ring_update",
    "ord_ready": f"{TB}.ord_ready",
    "rpt_ready": f"{TB}.rpt_ready",
    "step": f"{TB}.sequencer.step",
    "capture": f"{TB}.dut.u_config.capture",
    "f_valid0": f"{TB}.dut.u_match0.f_valid",
    "f_valid1": f"{TB}.dut.u_match1.f_valid",
}


class TraceError(Exception):
    pass


def read_vcd(path):
    """Changes of the named signals as lists of (time in ns, value as int or None for x/z)."""
    codes = {}
    scope = []
    changes = {name: [] for name in SIGNALS}
    wanted = {full: name for name, full in SIGNALS.items()}
    unit_ps = None
    time = 0.0
    in_header = True
    with open(path) as handle:
        tokens_pending = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                tokens_pending += words
                if "$end" not in words:
                    continue
                head = tokens_pending
                tokens_pending = []
                if head[0] == "$timescale":
                    text = "".join(head[1:-1])
                    number = "".join(c for c in text if c.isdigit())
                    unit = text[len(number):]
                    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}.get(unit)
                    if scale is None:
                        raise TraceError(f"unknown time unit {text}")
                    unit_ps = int(number) * scale
                elif head[0] == "$scope":
                    scope.append(head[2])
                elif head[0] == "$upscope":
                    scope.pop()
                elif head[0] == "$var":
                    full = ".".join(scope + [head[4]])
                    if full in wanted:
                        codes.setdefault(head[3], []).append(wanted[full])
                elif head[0] == "$enddefinitions":
                    in_header = False
                    if unit_ps is None:
                        raise TraceError("no $timescale")
                    missing = sorted(set(SIGNALS) - {n for names in codes.values() for n in names})
                    if missing:
                        raise TraceError("signals missing from the trace: " + ", ".join(missing))
                continue
            word = words[0]
            if word.startswith("#"):
                time = int(word[1:]) * unit_ps / 1000.0
                continue
            if word.startswith("$"):
                continue
            if word[0] in "bB":
                bits, code = word[1:], words[1]
            elif word[0] in "rR":
                continue
            else:
                bits, code = word[0], word[1:]
            for name in codes.get(code, ()):
                value = None if any(c in "xXzZ" for c in bits) else int(bits, 2)
                changes[name].append((time, value))
    if in_header:
        raise TraceError("the trace ends in its header")
    return changes


def edges(changes, value):
    """Times at which the signal becomes value from another value (the dump's first value is no edge)."""
    result = []
    previous = changes[0][1] if changes else None
    for time, current in changes[1:]:
        if current == value and previous != value:
            result.append(time)
        previous = current
    return result


def value_at(changes, time):
    """The value held at time (after every change at or before it)."""
    current = None
    for when, value in changes:
        if when > time:
            break
        current = value
    return current


def read_stimulus(path):
    steps = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("//"):
            continue
        control = int(line[:8], 16)
        steps.append((control >> 28, (control >> 20) & 0xFF, control & 0xFFFFF))
    if not steps:
        raise TraceError(f"{path}: no steps")
    return steps


def ring_requests(steps):
    """(step, kind) of each ring access that the sequencer asks the ring host for, in order."""
    requests = []
    for index, (operation, flags, _) in enumerate(steps):
        if operation == OP_SHIFT:
            requests.append((index, "update_and_shift" if flags & F_WITH_UPDATE else "shift"))
        elif operation == OP_UPDATE:
            requests.append((index, "update"))
        elif operation == OP_RING_RESET:
            if flags & F_IGNORED:
                raise TraceError(f"step {index}: a ring reset with ignored accesses is not paired by this script")
            requests.append((index, "reset"))
        elif operation == OP_CORE_RESET and flags & F_UPDATE_FIRST:
            requests.append((index, "update"))
        elif operation == OP_CORE_RELEASE and flags & F_UPDATE_BEFORE_AFTER:
            requests.append((index, "update"))
    return requests


def ring_accesses(changes):
    """(kind, start, end) of each ring access in the trace; an update's end is its sampling edge."""
    resets = edges(changes["ring_rst_n"], 0)
    reset_ends = edges(changes["ring_rst_n"], 1)
    shift_starts = edges(changes["ring_shift"], 1)
    shift_ends = edges(changes["ring_shift"], 0)
    update_starts = edges(changes["ring_update"], 1)
    accesses = []
    for start in resets:
        end = min((t for t in reset_ends if t > start), default=None)
        if end is None:
            raise TraceError(f"ring reset at {start:.1f} ns never ends")
        accesses.append(("reset", start, end))
    for start in shift_starts:
        end = min((t for t in shift_ends if t > start), default=None)
        if end is None:
            raise TraceError(f"shift at {start:.1f} ns never ends")
        kind = "update_and_shift" if start in update_starts else "shift"
        accesses.append((kind, start, end))
    for start in update_starts:
        if start in shift_starts:
            continue
        if value_at(changes["ring_shift"], start) == 1:
            raise TraceError(f"ring_update rises at {start:.1f} ns inside a shift")
        accesses.append(("update", start, start + RING_PERIOD_NS / 2.0))
    accesses.sort(key=lambda access: access[1])
    return accesses


def step_starts(changes, count):
    """Time at which the sequencer reached each step (the step variable skips steps that take no time)."""
    starts = [None] * (count + 1)
    for time, value in changes["step"]:
        if value is None:
            continue
        for index in range(value, -1, -1):
            if index <= count and starts[index] is None:
                starts[index] = time
            else:
                break
    return starts


def interval_around(changes, time, value):
    """The interval around time in which the signal holds value, or None."""
    index = None
    for position, (when, _) in enumerate(changes):
        if when > time:
            break
        index = position
    if index is None or changes[index][1] != value:
        return None
    first = index
    while first > 0 and changes[first - 1][1] == value:
        first -= 1
    end = next((when for when, current in changes[index + 1:] if current != value), float("inf"))
    return changes[first][0], end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stim", required=True, help="the case's stim file")
    parser.add_argument("--trace", required=True, help="VCD written by tests/trace/ring_trace.sv")
    parser.add_argument("--period", type=float, required=True, help="clk period of the run in ns")
    parser.add_argument("--log", help="the run's log, which must end the run with BENCH PASS or BENCH FAIL")
    arguments = parser.parse_args()

    steps = read_stimulus(arguments.stim)
    changes = read_vcd(arguments.trace)
    requests = ring_requests(steps)
    accesses = ring_accesses(changes)
    starts = step_starts(changes, len(steps))
    if len(requests) != len(accesses):
        raise TraceError(f"{len(requests)} ring accesses asked for, {len(accesses)} in the trace")
    for (step, kind), (seen, start, _) in zip(requests, accesses):
        if kind != seen:
            raise TraceError(f"step {step} asks for {kind}, the trace shows {seen} at {start:.1f} ns")
    by_step = {step: access for (step, _), access in zip(requests, accesses)}
    request_steps = [step for step, _ in requests]
    captures = edges(changes["capture"], 1)
    failed = 0
    lines = []

    def report(ok, text):
        nonlocal failed
        failed += not ok
        lines.append(("pass " if ok else "FAIL ") + text)

    cycles = lambda ns: ns / arguments.period  # noqa: E731

    # ring waits
    for wait, (operation, _, argument) in enumerate(steps):
        if operation != OP_WAIT or wait == 0 or steps[wait - 1][0] != OP_SHIFT:
            continue
        frame = by_step[wait - 1]
        if starts[wait + 1] is None:
            raise TraceError(f"step {wait + 1} after the ring wait is never reached")
        wait_end = starts[wait + 1]
        after = next((s for s in request_steps if s > wait), None)
        if after is None:
            raise TraceError(f"no ring access after the ring wait at step {wait}")
        access = by_step[after]
        edge = access[2] if access[0] == "update" else access[1] + RING_PERIOD_NS / 2.0
        slack = wait_end - frame[2]
        rpt = value_at(changes["rpt_ready"], edge)
        report(slack >= 0.0,
               f"ring wait step {wait} ({argument} cycles): frame {frame[1]:.1f} to {frame[2]:.1f} ns, wait ends "
               f"{wait_end:.1f} ns ({slack:+.1f} ns), {access[0]} of step {after} acts at {edge:.1f} ns "
               f"with rpt_ready {rpt}")

        # sweep reset
        if after + 1 < len(steps) and steps[after + 1][0] == OP_CORE_RESET:
            order = max((s for s in range(wait, after) if steps[s][0] == OP_ORDER), default=None)
            fall = next((t for t in edges(changes["rst_n"], 0) if t >= starts[after + 1]), None)
            capture = max((t for t in captures if edge < t and (fall is None or t < fall)), default=None)
            if order is None or fall is None or capture is None:
                report(False, f"sweep reset step {after + 1}: order step {order}, commit {capture}, rst_n fall {fall}")
                continue
            held = None
            for engine in (0, 1):
                span = interval_around(changes[f"f_valid{engine}"], capture, 1)
                if span and span[0] >= starts[order] and span[1] > fall:
                    held = (engine, span)
            if held is None:
                report(False, f"sweep reset step {after + 1}: no engine holds the order of step {order} in F "
                              f"from the commit at {capture:.1f} ns to rst_n falling at {fall:.1f} ns")
            else:
                engine, span = held
                report(True, f"sweep reset step {after + 1}: engine {engine} holds the order of step {order} in F "
                             f"from {span[0]:.1f} ns, the commit at {capture:.1f} ns is "
                             f"{cycles(capture - span[0]):.0f} cycles into it, rst_n falls at {fall:.1f} ns "
                             f"({(fall - edge) / RING_PERIOD_NS:.2f} ring_clk periods after the update's edge)")

    # stalls
    arm = None
    for index, (operation, flags, _) in enumerate(steps):
        if operation != OP_STALL:
            continue
        if flags & F_ARM:
            arm = index
            continue
        inside = [by_step[s] for s in request_steps if arm < s < index]
        armed = starts[arm + 1]
        low = interval_around(changes["ord_ready"], armed, 0)
        held = interval_around(changes["rpt_ready"], armed, 0)
        if not inside or low is None or held is None:
            report(False, f"stall steps {arm} to {index}: {len(inside)} ring accesses, ord_ready low {low}, "
                          f"rpt_ready low {held}")
            continue
        first = inside[0][1]
        last = max(access[2] for access in inside)
        commits = [t for t in captures if first <= t <= low[1]]
        ok = low[0] <= first and last <= low[1] and commits and commits[-1] < low[1]
        report(ok, f"stall steps {arm} to {index}: ord_ready low {low[0]:.1f} to {low[1]:.1f} ns, "
                   f"{len(inside)} ring accesses {first:.1f} to {last:.1f} ns, commits at "
                   f"{', '.join(f'{t:.1f}' for t in commits) or 'none'} ns; rpt_ready low {held[0]:.1f} to "
                   f"{held[1]:.1f} ns, {cycles(held[1] - last):.0f} cycles after the last access")
        arm = None

    # core resets: the specification's section Resets asks rst_n to be low for at least 3 ring_clk
    # periods (and the testbench holds it for at least 8 clk cycles), so that the ring sees each one.
    falls = edges(changes["rst_n"], 0)
    rises = edges(changes["rst_n"], 1)
    lows = []
    for fall in falls:
        rise = min((t for t in rises if t > fall), default=None)
        if rise is None:
            raise TraceError(f"rst_n falls at {fall:.1f} ns and never rises")
        lows.append((rise - fall, fall))
    if lows:
        shortest, when = min(lows)
        report(shortest >= 3 * RING_PERIOD_NS and shortest >= 8 * arguments.period,
               f"core resets: {len(lows)}, the shortest low {shortest:.1f} ns from {when:.1f} ns "
               f"({shortest / RING_PERIOD_NS:.2f} ring_clk periods, {cycles(shortest):.0f} cycles)")

    if arguments.log:
        text = Path(arguments.log).read_text()
        verdict = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        if not verdict:
            raise TraceError(f"{arguments.log}: no BENCH PASS or BENCH FAIL line")
        report(verdict[-1].startswith("BENCH PASS"), f"run: {verdict[-1]}")
    if not lines:
        raise TraceError("nothing to judge: no ring wait, stall or run verdict")
    print(f"{len(requests)} ring accesses paired, clk period {arguments.period} ns")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
