#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist."""

import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PATTERN_BITS = 96
PERIOD_NS = 10.0

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)",
    re.S,
)


class CheckError(Exception):
    pass


# netlist reading

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise CheckError("netlist ends early")
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bounds = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if word in ("input", "output", "inout"):
                module.direction[name] = word
            separator = self.take()
            if separator == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        return [f"const:{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        binary = format(int(digits, 8 if base == "o" else 10), "b")
    binary = binary.rjust(int(width), "0")[-int(width):]
    return [f"const:{bit}" for bit in binary]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def read_cell_outputs(paths):
    """Output pins of each cell or macro model, by module name."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)(.*?);(.*?)^\s*endmodule", re.S | re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            name, ports, body = match.groups()
            found = set()
            for part in re.split(r"[,;()]", ports + ";" + body):
                words = part.replace("[", " [").split()
                if "output" in words:
                    found.add(words[-1])
            outputs[name] = found
    return outputs


# tracing

class Design:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.driver = {}
        self.pin_net = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                names = self.pin_bits(instance, pin, len(nets))
                for name, net in zip(names, nets):
                    self.pin_net[(instance.name, name)] = net
                    if self.is_output(instance.cell, pin, cell_outputs) and not net.startswith("const:"):
                        self.drive(net, ("pin", instance, name))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def drive(self, net, source):
        root = self.find(net)
        if root in self.driver and self.driver[root] != source:
            raise CheckError(f"net {net} has two drivers")
        self.driver[root] = source

    def pin_bits(self, instance, pin, count):
        module = self.modules.get(instance.cell)
        if module is not None and pin in module.ranges:
            return module.bits(pin)
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def is_output(self, cell, pin, cell_outputs):
        module = self.modules.get(cell)
        if module is not None:
            return module.direction.get(pin) == "output"
        if cell not in cell_outputs:
            raise CheckError(f"no model for cell {cell}")
        return pin in cell_outputs[cell]

    def source(self, net):
        if net.startswith("const:"):
            raise CheckError(f"tied to {net[6:]}")
        root = self.find(net)
        if root.startswith("const:"):
            raise CheckError(f"tied to {root[6:]}")
        if root not in self.driver:
            raise CheckError(f"net {net} is not driven")
        return self.driver[root]

    def net(self, instance, pin):
        if (instance.name, pin) not in self.pin_net:
            raise CheckError(f"{instance.name} has no connection on {pin}")
        return self.pin_net[(instance.name, pin)]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.blocks = []
        self.length = 0
        self.inversions = 0
        self.clocks = set()


def trace_chains(name, modules, cell_outputs, traced):
    """Chains of one module, with the chains of its blocks traced first."""
    if name in traced:
        return traced[name]
    module = modules[name]
    for instance in module.instances:
        if instance.cell in modules:
            trace_chains(instance.cell, modules, cell_outputs, traced)
    design = Design(module, modules, cell_outputs)
    clock_roots = {}

    def clock_of(net):
        seen = set()
        while True:
            root = design.find(net)
            if root in clock_roots:
                return clock_roots[root]
            if root in seen:
                raise CheckError(f"clock net {net} loops")
            seen.add(root)
            source = design.source(net)
            if source[0] == "port":
                return source[1]
            _, instance, pin = source
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = design.net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = design.net(instance, "CLK")
            else:
                raise CheckError(f"clock net {net} is driven by {instance.cell} {instance.name}")

    def clock_root(net):
        root = design.find(net)
        if root not in clock_roots:
            clock_roots[root] = clock_of(net)
        return clock_roots[root]

    outputs = [bit for port in module.ports if port == "scan_out" for bit in module.bits(port)]
    if not outputs:
        raise CheckError(f"{name} has no scan_out port")
    chains = {}
    used_flops = {}
    used_blocks = {}
    for output in outputs:
        index = int(output[output.index("[") + 1:-1]) if "[" in output else 0
        chain = Chain(index)
        net = output
        behind = output
        seen = set()
        try:
            while True:
                root = design.find(net)
                if root in seen:
                    raise CheckError("the chain loops")
                seen.add(root)
                source = design.source(net)
                if source[0] == "port":
                    if source[1] != f"scan_in[{index}]":
                        raise CheckError(f"starts at {source[1]}")
                    break
                _, instance, pin = source
                if SCAN_FLOP.match(instance.cell) and pin == "QN":
                    chain.flops.append(instance.name)
                    chain.length += 1
                    chain.inversions += 1
                    chain.clocks.add(clock_root(design.net(instance, "CLK")))
                    used_flops.setdefault(instance.name, []).append(index)
                    net = design.net(instance, "SI")
                    behind = f"{instance.name}/SI"
                elif BUFFER.match(instance.cell):
                    net = design.net(instance, "A")
                elif INVERTER.match(instance.cell):
                    chain.inversions += 1
                    net = design.net(instance, "A")
                elif instance.cell in traced and pin.startswith("scan_out["):
                    part = int(pin[9:-1])
                    inner = traced[instance.cell][part]
                    chain.blocks.append((instance.name, part))
                    chain.length += inner.length
                    chain.inversions += inner.inversions
                    for clock in inner.clocks:
                        chain.clocks.add(clock_root(design.net(instance, clock)))
                    used_blocks.setdefault((instance.name, part), []).append(index)
                    net = design.net(instance, f"scan_in[{part}]")
                    behind = f"{instance.name}/scan_in[{part}]"
                else:
                    raise CheckError(f"passes through {instance.cell} {instance.name}/{pin}")
        except CheckError as error:
            raise CheckError(f"{name} chain {index}: {error}, behind {behind}")
        if len(chain.clocks) != 1:
            raise CheckError(f"{name} chain {index} mixes clocks {sorted(chain.clocks)}")
        chain.flops.reverse()
        chain.blocks.reverse()
        chains[index] = chain

    # every scan flop and every block chain exactly once
    problems = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell):
            owners = used_flops.get(instance.name, [])
            if len(owners) != 1:
                problems.append(f"scan flop {instance.name} is on {len(owners)} chains")
        elif instance.cell in traced:
            for part in traced[instance.cell]:
                owners = used_blocks.get((instance.name, part), [])
                if len(owners) != 1:
                    problems.append(f"chain {part} of {instance.name} is on {len(owners)} chains")
    if problems:
        shown = problems[:10] + ([f"and {len(problems) - 10} more"] if len(problems) > 10 else [])
        raise CheckError(f"{name}: " + "; ".join(shown))
    traced[name] = chains
    return chains


# testbench

def write_bench(path, module, chains, clocks):
    count = len(chains)
    cycles = max(chain.length for chain in chains.values()) + PATTERN_BITS
    order = [chains[index] for index in range(count)]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in order) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain.inversions % 2) for chain in order) + "};",
        "  localparam int CLOCK [CHAINS] = '{" + ", ".join(str(clocks.index(next(iter(chain.clocks)))) for chain in order) + "};",
        "",
        "  // shift clocks, apart in phase",
    ]
    for number, clock in enumerate(clocks):
        offset = PERIOD_NS * number / (2 * len(clocks))
        lines += [
            f"  logic {clock} = 1'b0;",
            f"  initial begin #{offset:.3f}; forever #{PERIOD_NS / 2:.3f} {clock} = ~{clock}; end",
        ]
    lines += [
        "",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // one step a falling edge: check the bit that left, then drive the next",
        "  logic [31:0] lfsr [CHAINS];",
        "  bit sent [CHAINS][CYCLES];",
        "  int cycle [CHAINS];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  initial for (int k = 0; k < CHAINS; k++) lfsr[k] = 32'h9e3779b9 ^ (k * 32'h01000193 + 1);",
        "",
        "  task automatic step(int k);",
        "    logic expected;",
        "    if (cycle[k] >= LENGTH[k] && cycle[k] < CYCLES) begin",
        "      expected = sent[k][cycle[k] - LENGTH[k]] ^ INVERTED[k];",
        "      checked[k]++;",
        "      if (scan_out[k] !== expected) begin",
        "        if (mismatches[k] < 3)",
        "          $display(\"chain %0d: shift %0d gave %b for %b\", k, cycle[k], scan_out[k], expected);",
        "        mismatches[k]++;",
        "      end",
        "    end",
        "    if (cycle[k] < CYCLES) begin",
        "      sent[k][cycle[k]] = lfsr[k][0];",
        "      scan_in[k] = lfsr[k][0];",
        "      lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};",
        "    end",
        "    cycle[k]++;",
        "  endtask",
        "",
    ]
    for number, clock in enumerate(clocks):
        lines.append(f"  always @(negedge {clock}) for (int k = 0; k < CHAINS; k++) if (CLOCK[k] == {number}) step(k);")
    lines += [
        "",
        "  initial begin",
        "    int failed;",
        f"    #({PERIOD_NS:.1f} * (CYCLES + 2));",
        "    failed = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong\",",
        "               k, LENGTH[k], INVERTED[k], checked[k], mismatches[k]);",
        "      if (mismatches[k] != 0 || checked[k] != CYCLES - LENGTH[k]) failed++;",
        "    end",
        "    if (failed != 0) $error(\"SHIFT FAIL: %0d chains\", failed);",
        "    else $display(\"SHIFT PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# bad inputs

def mutate(netlist, output, kind, module_name, modules, cell_outputs, chain_index):
    """A copy of the netlist with one flop in the middle of a chain broken."""
    chains = trace_chains(module_name, modules, cell_outputs, {})
    chain = chains[chain_index]
    if len(chain.flops) < 3:
        raise CheckError(f"chain {chain_index} has too few flops of its own")
    victim = chain.flops[len(chain.flops) // 2]
    following = chain.flops[len(chain.flops) // 2 + 1]
    with open(netlist) as handle:
        text = handle.read()

    def locate(text, instance):
        name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
        match = re.search(r"\s\w+ " + re.escape(name) + r"\s*\(", text)
        if match is None:
            raise CheckError(f"no instance {instance} in {netlist}")
        return match.start(), text.index(";", match.start())

    def rewrite(text, instance, pin, value):
        start, end = locate(text, instance)
        body = text[start:end]
        pattern = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()]*?)\)")
        if not pattern.search(body):
            raise CheckError(f"{instance} has no pin {pin}")
        body = pattern.sub(lambda match: f".{pin}({value})", body, count=1)
        return text[:start] + body + text[end:]

    def connection(instance, pin):
        start, end = locate(text, instance)
        body = text[start:end]
        match = re.search(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", body)
        return match.group(1)

    if kind == "bypass":
        text = rewrite(text, following, "SI", connection(victim, "SI"))
        note = f"{victim} bypassed: {following}/SI now takes {victim}/SI"
    elif kind == "scan-enable":
        text = rewrite(text, victim, "SE", "1'b0")
        note = f"{victim}/SE tied low"
    elif kind == "cut":
        text = rewrite(text, victim, "SI", "1'b0")
        note = f"{victim}/SI tied low"
    else:
        raise CheckError(f"unknown bad input {kind}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"bad input: chain {chain_index}, {note}")


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module whose chains are checked")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top first")
    parser.add_argument("--models", action="append", default=[], help="cell or macro model file")
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--simulator", default="tools/simulate_netlist.sh", help="command: LIST TOP")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, no simulation")
    parser.add_argument("--bad", choices=["bypass", "scan-enable", "cut"], help="write a broken copy of the first netlist")
    parser.add_argument("--bad-chain", type=int, default=1)
    parser.add_argument("--bad-output", help="path of the broken copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        modules = read_netlists(arguments.netlist)
        cell_outputs = read_cell_outputs(arguments.models)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in the netlists")
        if arguments.bad:
            mutate(arguments.netlist[0], arguments.bad_output, arguments.bad, arguments.top,
                   modules, cell_outputs, arguments.bad_chain)
            return 0
        chains = trace_chains(arguments.top, modules, cell_outputs, {})
    except CheckError as error:
        print(f"scan check: {error}")
        print("scan check: FAIL")
        return 1

    clocks = sorted({clock for chain in chains.values() for clock in chain.clocks})
    for index in sorted(chains):
        chain = chains[index]
        blocks = ", ".join(f"{name} chain {part}" for name, part in chain.blocks) or "none"
        print(f"chain {index}: {chain.length} flops ({len(chain.flops)} here), "
              f"{chain.inversions} inversions, clock {next(iter(chain.clocks))}, blocks: {blocks}")
    if arguments.trace_only:
        print("scan check: traced only")
        return 0

    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    cycles = write_bench(bench, modules[arguments.top], chains, clocks)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        for path in arguments.models:
            handle.write(f"-v {os.path.abspath(path)}\n")
        for path in arguments.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(bench) + "\n")
    print(f"shifting {cycles} cycles at {PERIOD_NS:.0f} ns")
    log = os.path.join(arguments.work, "simulation.log")
    with open(log, "w") as handle:
        status = subprocess.run([arguments.simulator, files, "scan_shift_tb"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if re.match(r"^chain \d+:", line) or "SHIFT" in line:
            print(line)
    if status != 0 or "SHIFT PASS" not in text:
        print(f"scan check: simulation exit {status}, see {log}")
        print("scan check: FAIL")
        return 1
    print("scan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
