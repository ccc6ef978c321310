#!/usr/bin/env python3
import argparse
import collections
import re

STAGES = ["1_synth", "2_1_floorplan", "3_3_place_gp", "3_4_place_resized",
          "3_5_place_dp", "4_1_cts", "5_1_grt", "6_final"]


def read_cells(path):
    cells = {}
    with open(path) as lines:
        for line in lines:
            name, master, kind = line.split()
            cells[name] = (master, kind)
    return cells


def group(name, master, kind):
    base = name.split("/")[-1]
    if kind == "clock_buffer":
        return "clock tree"
    if kind not in ("buffer", "inverter"):
        return kind
    match = re.match(r"(hold|rebuffer|load_slew|input|output|remap)\d+$", base)
    if match:
        return {"hold": "hold", "rebuffer": "repair", "load_slew": "slew",
                "input": "port", "output": "port", "remap": "remap"}[match.group(1)] + " " + kind
    return "synthesized " + kind


def path_group(start, end):
    if "u_sram.u_macro" in start:
        return "from an SRAM read pin"
    if "u_sram.u_macro" in end:
        return "into SRAM pins (%s)" % re.sub(r"\[\d+\]$", "", end.split("/")[-1])
    if "/" not in start:
        return "from an input"
    if "/" not in end:
        return "to an output"
    if "u_phase/read_data" in end:
        return "phase-table read (to u_phase/read_data)"
    source = re.match(r"(u_[a-z]+)", start)
    sink = re.match(r"(u_[a-z]+)", end)
    return "register to register (%s to %s)" % (source.group(1) if source else start,
                                                sink.group(1) if sink else end)


parser = argparse.ArgumentParser()
parser.add_argument("--lists", required=True, help="folder of STAGE.txt cell lists")
parser.add_argument("--paths", help="SLVT cells with their worst setup path")
args = parser.parse_args()

cells = {stage: read_cells("%s/%s.txt" % (args.lists, stage)) for stage in STAGES}
final = cells["6_final"]

# groups of the final cells
groups = collections.Counter(group(name, *value) for name, value in final.items())
for name, count in sorted(groups.items()):
    print("group %-22s %5d" % (name, count))

# stage since which each final SLVT cell has been SLVT
since = collections.Counter()
for name, (master, kind) in final.items():
    if not master.endswith("_SL"):
        continue
    first = None
    for stage in STAGES:
        held = cells[stage].get(name)
        if held and held[0].endswith("_SL"):
            first = first or stage
        else:
            first = None
    since[first] += 1
print("slvt since " + ", ".join("%s %d" % (stage, since[stage]) for stage in STAGES))

# module of the final SLVT cells
modules = collections.Counter()
for name, (master, kind) in final.items():
    if master.endswith("_SL"):
        match = re.match(r"(u_[a-z]+)", name)
        modules[match.group(1) if match else "bank level"] += 1
print("slvt modules " + ", ".join("%s %d" % item for item in modules.most_common()))

# worst path through each SLVT cell
if args.paths:
    paths = collections.Counter()
    worst = {}
    with open(args.paths) as lines:
        for line in lines:
            name, master, start, end, slack = line.split()
            if name not in final:
                continue
            label = "no path" if start == "-" else path_group(start, end)
            paths[label] += 1
            if slack != "-":
                worst[label] = min(worst.get(label, 1e9), float(slack))
    for label, count in paths.most_common():
        print("slvt path %-48s %4d worst slack %s" % (label, count, worst.get(label, "-")))
