#!/usr/bin/env python3
"""The traffic window of the grade's workload run, and the valid duty inside it.

span: reads the bench run with scripts/traffic_span.sv bound into the top,
      takes the longest span in which all four ADC valids are high, and checks
      that every named configuration sets [power] from_ns and to_ns to it.
duty: reads each level's sign-off run (its activity and the window that the
      activity run was given) and fails unless the valid duty on the ports
      that carry the valids at that level is at least --min, and unless every
      run has the same window.

Any file, line or port that is not read fails the check.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The ports that carry the lanes' sample valids at each level. The crosstalk
# partition has no ADC valid: its valids arrive two cycles behind the lanes'.
VALID_PORTS = {
    "lane": ["adc_valid"],
    "crosstalk": [f"lane{index}_sample_valid" for index in range(4)],
    "chautauqua": [f"adc{index}_valid" for index in range(4)],
}
SPAN = re.compile(r"^TRAFFIC_SPAN (\S+) ([01])$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW_ARGUMENT = re.compile(r"\+so_(from|to)_ns=(\S+)")
# Window times are compared to a picosecond
TIME_TOLERANCE_NS = 0.0015


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_span(path, period, precision):
    if not path.is_file():
        fail(f"{path} is missing")
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("TRAFFIC_SPAN"):
            continue
        match = SPAN.match(line)
        if not match:
            fail(f"{path} line {number} is not read: {line[:80]}")
        try:
            changes.append((float(match.group(1)), match.group(2) == "1"))
        except ValueError:
            fail(f"{path} line {number} is not read: {line[:80]}")
    if not changes:
        fail(f"{path} holds no TRAFFIC_SPAN line: the monitor was not bound")
    spans = []
    start = None
    for time, high in changes:
        if high and start is None:
            start = time
        elif not high and start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        fail(f"{path}: the valids are still high at the end of the run, from {start:.4f} ns")
    if not spans:
        fail(f"{path}: the four valids are never high together")
    start, end = max(spans, key=lambda span: span[1] - span[0])
    # The bench waits half a period between clock edges, rounded to the
    # simulator's time precision, so its clock runs at that rounded period.
    clock = 2 * round(period / 2 / precision) * precision
    cycles = (end - start) / clock
    print(f"read {path}: {len(changes)} changes, {len(spans)} spans with all four valids high")
    print(f"longest span: {start:.4f} ns to {end:.4f} ns, {end - start:.4f} ns = {cycles:.2f} cycles "
          f"of {clock:.4f} ns (period {period} ns, half period rounded to {precision} ns)")
    if abs(cycles - round(cycles)) > 0.01:
        fail(f"{path}: the span is {cycles:.3f} cycles, not a whole number")
    return start, end


def config_window(path):
    if not path.is_file():
        fail(f"{path} is missing")
    power = tomllib.loads(path.read_text()).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{path} sets no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def command_span(arguments):
    start, end = read_span(arguments.log, arguments.period, arguments.precision)
    for path in arguments.config:
        low, high = config_window(path)
        if abs(low - start) > TIME_TOLERANCE_NS or abs(high - end) > TIME_TOLERANCE_NS:
            fail(f"{path} sets the window {low} to {high} ns, not the run's {start:.3f} to {end:.3f} ns")
        print(f"{path}: window {low} to {high} ns, the run's span")


def run_window(run):
    path = run / "activity" / "run.log.cmd"
    if not path.is_file():
        fail(f"{path} is missing")
    found = dict(WINDOW_ARGUMENT.findall(path.read_text()))
    try:
        start = float(found.get("from", "0"))
        end = float(found["to"]) if "to" in found else None
    except ValueError:
        fail(f"{path}: the window arguments {found} are not read")
    return start, end


def read_duty(run, ports):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    duty = {}
    applier = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if applier:
            continue
        if line.startswith("foreach {objects setter}"):
            applier = True
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path} line {number} is not read: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in ports:
            try:
                duty[name] = float(match.group(3))
            except ValueError:
                fail(f"{path} line {number} is not read: {line[:80]}")
    if not applier:
        fail(f"{path} ends before the activity is applied")
    missing = [port for port in ports if port not in duty]
    if missing:
        fail(f"{path} has no activity on {', '.join(missing)}")
    return duty


def command_duty(arguments):
    windows = {}
    for run in arguments.run:
        report = run / "report.json"
        if not report.is_file():
            fail(f"{report} is missing")
        top = json.loads(report.read_text()).get("top")
        if top not in VALID_PORTS:
            fail(f"{report} is a run of {top!r}, whose valid ports are not known")
        start, end = run_window(run)
        windows[run] = (start, end)
        shown = "the end" if end is None else f"{end} ns"
        duty = read_duty(run, VALID_PORTS[top])
        for port, value in duty.items():
            verdict = "ok" if value >= arguments.min else "LOW"
            print(f"{run}: {top} window {start} ns to {shown}: {port} duty {value:.6f} {verdict}")
        low = [port for port, value in duty.items() if value < arguments.min]
        if low:
            fail(f"{run}: the valid duty on {', '.join(low)} is {min(duty.values()):.6f} in the window "
                 f"{start} ns to {shown}, under {arguments.min}")
    first = next(iter(windows.values()))
    for run, window in windows.items():
        if window != first:
            fail(f"{run} has the window {window}, not {first}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    span = commands.add_parser("span")
    span.add_argument("log", type=Path)
    span.add_argument("--period", type=float, required=True)
    span.add_argument("--precision", type=float, default=0.001, help="the simulator's time precision in ns")
    span.add_argument("--config", type=Path, action="append", default=[])
    duty = commands.add_parser("duty")
    duty.add_argument("--run", type=Path, action="append", required=True)
    duty.add_argument("--min", type=float, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "span":
            command_span(arguments)
        else:
            command_duty(arguments)
    except Failure as failure:
        print(f"FAIL traffic window: {failure}")
        return 1
    print(f"PASS traffic window ({arguments.command})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
