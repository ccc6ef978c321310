#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = "flow/gated/power_record.py"
TOLERANCE = 0.005

SRAM_CELLS = ("fakeram_256x128", "fakeram_256x64")
BLOCK_CELLS = ("rdr_bank",)
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|input|output|port_buffer|remap|split|wire|max_length)\d+$")
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L")
CLOCK_PINS = ("CLK", "clk")

BANK_STAGED = ("u_inst", "u_perm", "u_entitle", "u_update")
REQUEST_STATION = re.compile(r"^(inst_req_|perm_req_|north_inst_req_|south_inst_req_|north_perm_req_|south_perm_req_)")
UPDATE_STATION = re.compile(r"^(upd_|north_upd_|south_upd_)")

# order of the rows in a table
ORDER = ("SRAM", "macro", "block", "clock", "gate", "register", "logic", "hold", "repair", "spare", "physical")


class RecordError(Exception):
    pass


def shown(path):
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        pass
    try:
        return str(path.absolute().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


# netlist

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise RecordError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
    if not instances:
        raise RecordError(f"{path}: no instances")
    return instances


def clock_roles(netlist):
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    sram_nets = {pins.get("clk") for cell, pins in netlist.values() if cell in SRAM_CELLS}

    roles = {}
    pending = [pins[pin] for cell, pins in netlist.values() for pin in CLOCK_PINS if pins.get(pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in roles:
            continue
        cell, pins = netlist[driver]
        if cell.startswith("ICG"):
            roles[driver] = "gate"
            pending.append(pins.get("CLK"))
        elif BUFFER.match(cell):
            if net in sram_nets:
                roles[driver] = "SRAM clock drivers"
            elif cell.startswith("HB") or "delay" in driver:
                roles[driver] = "clock delay cells"
            else:
                roles[driver] = "clock tree buffers"
            pending.append(pins.get("A"))
    return roles


# groups

def split_name(name):
    match = re.match(r"([^/.]+)[/.](.*)$", name)
    if not match or not match.group(1).startswith("u_"):
        return None, name
    module = re.sub(r"^u_tap\d+$", "u_tap*", match.group(1))
    return module, match.group(2)


def register_base(rest):
    return re.sub(r"\[\d+\]", "", rest.split("$", 1)[0])


def register_group(level, module, rest):
    register = register_base(rest)
    if module is None:
        return f"{level} registers"
    if module == "u_phase":
        if register.endswith("entry"):
            return "u_phase entries"
        if register.startswith("read_"):
            return "u_phase read register"
        return f"u_phase {register.split('_')[0]} registers"
    if module == "u_tap*":
        if REQUEST_STATION.match(register):
            return "u_tap* request stations"
        if UPDATE_STATION.match(register):
            return "u_tap* update stations"
        if register.startswith("u_reset_station"):
            return "u_tap* reset stations"
        return "u_tap* return stations"
    if level == "bank" and module in BANK_STAGED:
        return f"{module} {register.split('_')[0]} registers"
    return f"{module} registers"


def logic_group(level, module):
    if module is None:
        if level == "bank":
            return "u_inst, u_perm and bank logic (flattened)"
        return "hub logic (flattened units)"
    if module == "u_tap*":
        return "u_tap* logic (OR chain, steering)"
    return f"{module} logic"


def classify(level, name, cell, roles):
    module, rest = split_name(name)
    base = name.rsplit("/", 1)[-1]
    if cell in SRAM_CELLS:
        return "SRAM", "SRAMs"
    if cell in BLOCK_CELLS:
        return "block", f"{cell} instances"
    if PHYSICAL.match(cell):
        return "physical", "fill, decap and tap cells"
    if name.startswith("spare_"):
        return "spare", "spare cells"
    if cell.startswith("ICG"):
        if ".u_sram." in name:
            return "gate", "clock gates, SRAMs"
        return "gate", f"clock gates, {module or level}"
    if name in roles:
        return "clock", roles[name]
    if HOLD.match(base):
        return "hold", "hold buffers"
    if REPAIR.match(base):
        return "repair", "repair and port buffers"
    if FLOP.match(cell):
        return "register", register_group(level, module, rest)
    return "logic", logic_group(level, module)


# runs

class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name = shown(folder)
        report = folder / "report.json"
        instances = folder / "power" / "instances.tsv"
        netlist = folder / "layout" / "final.v"
        for path in (report, instances, netlist):
            if not path.is_file():
                raise RecordError(f"{path}: no such file")
        content = json.loads(report.read_text())
        figures = content.get("figures", {})
        for figure in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if figure not in figures:
                raise RecordError(f"{report}: no {figure} figure")
        self.figures = figures
        self.level = "bank" if content.get("top") == "rdr_bank" else "top"
        self.adder_group = "SRAM access adder (macro_mw)" if self.level == "bank" else "banks from their own runs (macro_mw)"

        rows = {}
        lines = instances.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"{instances}: unexpected header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1000 for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise RecordError(f"{instances}:{number}: unparsed line: {line[:120]}")
            if fields[0] in rows:
                raise RecordError(f"{instances}:{number}: {fields[0]} listed twice")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(1.0, abs(values[3])):
                raise RecordError(f"{instances}:{number}: total is not the sum of its kinds")
            rows[fields[0]] = (fields[1], values)

        cells = read_netlist(netlist)
        unlisted = sorted(set(cells) - set(rows))
        if unlisted:
            raise RecordError(f"{instances}: {len(unlisted)} netlist instances missing, e.g. {unlisted[0]}")
        extra = sorted(name for name, (cell, _) in rows.items() if name not in cells and not PHYSICAL.match(cell))
        if extra:
            raise RecordError(f"{instances}: {len(extra)} instances not in the netlist, e.g. {extra[0]}")
        roles = clock_roles(cells)

        self.groups = {}
        self.instance_count = 0
        macro_total = 0.0
        for name, (cell, values) in rows.items():
            kind, group = classify(self.level, name, cell, roles)
            self.instance_count += 1
            if kind == "SRAM":
                macro_total += values[3]
                self.add("SRAM", "SRAM clock pins (internal)", [values[0], 0.0, 0.0], 1)
                self.add("SRAM", "SRAM data pins and leakage", [0.0, values[1], values[2]], 0)
            else:
                self.add(kind, group, values[:3], 1)
                if cell in BLOCK_CELLS:
                    macro_total += values[3]
        self.adder = figures["macro_power_mw"] - macro_total
        self.summed = sum(sum(entry[2]) for entry in self.groups.values()) + self.adder
        self.grouped = sum(entry[1] for entry in self.groups.values())

    def add(self, kind, group, values, count):
        entry = self.groups.setdefault(group, [kind, 0, [0.0, 0.0, 0.0]])
        entry[1] += count
        entry[2] = [total + value for total, value in zip(entry[2], values)]

    def rows(self):
        rows = [(kind, group, count, values) for group, (kind, count, values) in self.groups.items()]
        rows.append(("macro", self.adder_group, 0, None))
        return sorted(rows, key=lambda row: (ORDER.index(row[0]), -self.total(row[1]), row[1]))

    def total(self, group):
        if group == self.adder_group:
            return self.adder
        entry = self.groups.get(group)
        return sum(entry[2]) if entry else 0.0

    def difference(self):
        return abs(self.summed - self.figures["power_mw"]) / self.figures["power_mw"]


# tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:.3f}"


def run_table(run):
    rows = []
    for kind, group, count, values in run.rows():
        if values is None:
            rows.append((group, "", "", "", "", mw(run.adder)))
        else:
            shown_count = "same" if kind == "SRAM" and count == 0 else count
            rows.append((group, shown_count, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values))))
    kinds = [sum(values[index] for _, _, values in run.groups.values()) for index in range(3)]
    rows.append(("sum of groups", run.grouped, mw(kinds[0]), mw(kinds[1]), mw(kinds[2]), mw(run.summed)))
    rows.append(("report (power_mw)", "", mw(run.figures["internal_power_mw"]), mw(run.figures["switching_power_mw"]),
                 mw(run.figures["leakage_power_mw"]), mw(run.figures["power_mw"])))
    return table(("Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"), rows)


def change_table(base, new):
    order = {}
    for run in (base, new):
        for kind, group, _, _ in run.rows():
            order.setdefault(group, kind)
    groups = sorted(order, key=lambda group: (ORDER.index(order[group]), -base.total(group), group))
    rows = []
    for group in groups:
        before = base.total(group)
        after = new.total(group)
        rows.append((group, mw(before), mw(after), f"{after - before:+.3f}"))
    rows.append(("report (power_mw)", mw(base.figures["power_mw"]), mw(new.figures["power_mw"]),
                 f"{new.figures['power_mw'] - base.figures['power_mw']:+.3f}"))
    return table(("Group", shown_short(base), shown_short(new), "Change (mW)"), rows)


def shown_short(run):
    return run.name.rsplit("/", 1)[-1] + " (mW)"


def level_section(title, runs):
    lines = [title, "-" * len(title), ""]
    if len(runs) == 2:
        lines += change_table(*runs) + [""]
    for run in runs:
        caption = f"{run.name}, over {run.figures.get('workload_ns', 0)} ns"
        lines += [caption, "~" * len(caption), ""] + run_table(run) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", nargs="+", type=Path, default=[], metavar="RUN", help="bank run, or baseline and new")
    parser.add_argument("--top", nargs="+", type=Path, default=[], metavar="RUN", help="top run, or baseline and new")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()
    if not arguments.bank and not arguments.top:
        parser.error("no run given")
    if len(arguments.bank) > 2 or len(arguments.top) > 2:
        parser.error("at most a baseline and a new run at each level")

    try:
        levels = [("Bank", [Run(folder) for folder in arguments.bank]),
                  ("Top", [Run(folder) for folder in arguments.top])]
    except (RecordError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    status = 0
    names = [run.name for _, runs in levels for run in runs]
    title = "Power by group of " + ", ".join(names)
    lines = [f".. generated by {SCRIPT}", "", title, "=" * len(title), ""]
    for heading, runs in levels:
        if runs:
            lines += level_section(heading, runs)
        for run in runs:
            verdict = "ok" if run.difference() <= TOLERANCE else "FAIL"
            print(f"{run.name}: {run.instance_count} instances, groups {run.summed:.3f} mW, "
                  f"report {run.figures['power_mw']:.3f} mW, {run.difference() * 100:.3f} % {verdict}",
                  file=sys.stderr)
            if verdict != "ok":
                status = 1
    text = "\n".join(lines).rstrip() + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
