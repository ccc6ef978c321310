#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SCRIPT = "flow/gated/sram_activity.py"
SRAM_CELLS = ("fakeram_256x128", "fakeram_256x64")
SRAM_COUNT = 8
CLOCK_PORT = "clk"

# A gated SRAM clock may pulse a few cycles more than ce_in is seen high,
# because the window of the activity need not start or end on a clock edge
# and each pulse follows the cycle in which ce_in was set. Four cycles over
# the window cover both ends with room to spare, and 1e-5 of the clock rate
# covers the six digits that the activity is written with. An ungated clock
# is over by the whole fraction of cycles without an access.
EDGE_CYCLES = 4
ROUNDING = 1e-5

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
SRAM_LINE = re.compile(r"# sram (\S+) (\S+)$")
WINDOW_LINE = re.compile(r"# window_ns (\S+)$")
NETLIST_SRAM = re.compile(r"^\s*(" + "|".join(SRAM_CELLS) + r")\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


class ActivityError(Exception):
    pass


def activity_key(text):
    return text.replace("\\", "").replace("/", ".")


def read_activity(path):
    if not path.is_file():
        raise ActivityError(f"{path}: no such file")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise ActivityError(f"{path}:{number}: unparsed activity line: {line[:120]}")
        try:
            activity[activity_key(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise ActivityError(f"{path}:{number}: unparsed activity line: {line[:120]}")
    return activity


def run_srams(run):
    netlist = run / "layout" / "final.v"
    if netlist.is_file():
        return [(name.lstrip("\\"), cell) for cell, name in NETLIST_SRAM.findall(netlist.read_text())]
    instances = run / "power" / "instances.tsv"
    if not instances.is_file():
        raise ActivityError(f"{run}: neither layout/final.v nor power/instances.tsv")
    srams = []
    for line in instances.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 2:
            raise ActivityError(f"{instances}: unparsed line: {line[:120]}")
        if fields[1] in SRAM_CELLS:
            srams.append((fields[0], fields[1]))
    return srams


def run_window(run):
    report = run / "report.json"
    if not report.is_file():
        raise ActivityError(f"{report}: no such file")
    window = json.loads(report.read_text()).get("figures", {}).get("workload_ns")
    if not window:
        raise ActivityError(f"{report}: no workload_ns figure")
    return float(window)


def read_case(path):
    if not path.is_file():
        raise ActivityError(f"{path}: no such file")
    srams = []
    window = None
    for line in path.read_text().splitlines():
        sram = SRAM_LINE.match(line)
        if sram:
            srams.append((sram.group(1), sram.group(2)))
        found = WINDOW_LINE.match(line)
        if found:
            window = float(found.group(1))
    if window is None:
        raise ActivityError(f"{path}: no window_ns line")
    return srams, window, read_activity(path)


def load(source):
    if not source.exists():
        raise ActivityError(f"{source}: no such run folder or case file")
    if source.is_dir():
        return run_srams(source), run_window(source), read_activity(source / "activity" / "activity.tcl")
    return read_case(source)


def pin(activity, name, failures):
    if name not in activity:
        failures.append(f"no activity for {name}")
        return None
    return activity[name]


def check(source):
    srams, window, activity = load(source)
    if window <= 0:
        raise ActivityError(f"{source}: window of {window} ns")
    failures = []
    over = 0

    clock = pin(activity, CLOCK_PORT, failures)
    frequency = clock[0] / 2 if clock else 0.0
    if clock and frequency <= 0:
        failures.append(f"clock {CLOCK_PORT} has no transitions")
    allowance = EDGE_CYCLES / (window * 1e-9) + ROUNDING * frequency
    if frequency > 0:
        print(f"clock {CLOCK_PORT} {frequency:.6g} Hz, window {window:g} ns, allowance {allowance:.4g} /s")

    if len(srams) != SRAM_COUNT:
        failures.append(f"{len(srams)} SRAMs found, {SRAM_COUNT} expected")

    for name, cell in sorted(srams):
        base = activity_key(name)
        clock_pin = pin(activity, base + ".clk", failures)
        enable_pin = pin(activity, base + ".ce_in", failures)
        if not clock_pin or not enable_pin or frequency <= 0:
            continue
        pulses = clock_pin[0] / 2
        accesses = enable_pin[1] * frequency
        ratio = pulses / accesses if accesses > 0 else (0.0 if pulses == 0 else float("inf"))
        verdict = "ok"
        if pulses > accesses + allowance:
            verdict = "FAIL"
            over += 1
        print(f"{name} {cell} pulses {pulses:.6g} /s ce_in {accesses:.6g} /s ratio {ratio:.4f} {verdict}")

    for failure in failures:
        print(f"error: {failure}")
    count = len(failures) + over
    print(f"sram activity: {count} failures")
    return 1 if count else 0


def extract(run, case, name, config):
    srams = run_srams(run)
    window = run_window(run)
    activity_file = run / "activity" / "activity.tcl"
    activity = read_activity(activity_file)
    wanted = {CLOCK_PORT}
    for sram, _ in srams:
        wanted.update({activity_key(sram) + ".clk", activity_key(sram) + ".ce_in"})
    missing = sorted(wanted - activity.keys())
    if missing:
        raise ActivityError(f"{activity_file}: no activity for {', '.join(missing)}")

    lines = [f"# generated by {SCRIPT} extract from the sign-off run {name} ({config})",
             f"# window_ns {window}"]
    lines += [f"# sram {sram} {cell}" for sram, cell in sorted(srams)]
    for text in activity_file.read_text().splitlines():
        match = ACTIVITY_LINE.match(text)
        if match and activity_key(match.group(1)) in wanted:
            lines.append(text)
    case.write_text("\n".join(lines) + "\n")
    print(f"{case}: {len(srams)} SRAMs, {len(wanted)} activity lines")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    checking = modes.add_parser("check")
    checking.add_argument("source", type=Path, help="sign-off run folder or case file")
    extracting = modes.add_parser("extract")
    extracting.add_argument("run", type=Path)
    extracting.add_argument("case", type=Path)
    extracting.add_argument("--name", required=True, help="the run as the case file names it")
    extracting.add_argument("--config", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.mode == "check":
            return check(arguments.source)
        return extract(arguments.run, arguments.case, arguments.name, arguments.config)
    except (ActivityError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("sram activity: 1 failures")
        return 1


if __name__ == "__main__":
    sys.exit(main())
