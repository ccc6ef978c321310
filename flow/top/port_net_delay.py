#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3}


class DelayError(Exception):
    pass


def read_spef_net(path, port):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DelayError("cannot read %s: %s" % (path, error.strerror))
    if not lines or not lines[0].startswith("*SPEF"):
        raise DelayError("%s is not a SPEF file" % path)

    # header units and name map
    units = {}
    names = {}
    index = 1
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        fields = lines[index].split()
        if fields and fields[0] in ("*R_UNIT", "*C_UNIT") and len(fields) == 3:
            table = RESISTANCE_UNITS if fields[0] == "*R_UNIT" else CAPACITANCE_UNITS
            if fields[2].upper() not in table:
                raise DelayError("%s: unknown unit in line %d: %s" % (path, index + 1, lines[index]))
            units[fields[0]] = float(fields[1]) * table[fields[2].upper()]
        elif fields and fields[0] == "*NAME_MAP":
            index += 1
            while index < len(lines) and re.match(r"\*\d+ ", lines[index]):
                key, name = lines[index].split(None, 1)
                names[key] = name.strip().replace("\\", "")
                index += 1
            continue
        index += 1
    for unit in ("*R_UNIT", "*C_UNIT"):
        if unit not in units:
            raise DelayError("%s has no %s line" % (path, unit))

    def resolve(token):
        head, colon, tail = token.partition(":")
        return names.get(head, head.replace("\\", "")) + colon + tail

    # the net whose connections name the port
    found = []
    while index < len(lines):
        if not lines[index].startswith("*D_NET"):
            index += 1
            continue
        start = index
        end = start
        while end < len(lines) and lines[end].strip() != "*END":
            end += 1
        if end == len(lines):
            raise DelayError("%s: net in line %d has no *END" % (path, start + 1))
        for line in lines[start:end]:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "*P" and resolve(fields[1]) == port:
                found.append((start, end))
                break
        index = end + 1
    if not found:
        raise DelayError("%s has no net on port %s" % (path, port))
    if len(found) > 1:
        raise DelayError("%s has %d nets on port %s" % (path, len(found), port))
    start, end = found[0]
    net = resolve(lines[start].split()[1])

    # connections, capacitances and resistances, every line parsed
    loads = {}
    ground = {}
    coupling = []
    resistors = []
    section = None
    for number in range(start + 1, end):
        line = lines[number].strip()
        fields = line.split()
        where = "%s line %d" % (path, number + 1)
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        try:
            if section == "*CONN" and fields[0] == "*P" and len(fields) >= 3:
                continue
            if section == "*CONN" and fields[0] == "*I" and len(fields) >= 3:
                if "*D" not in fields:
                    raise DelayError("%s: load without its cell: %s" % (where, line))
                if fields[2] == "I":
                    loads[resolve(fields[1])] = fields[fields.index("*D") + 1]
                continue
            if section == "*CAP" and len(fields) == 3:
                node = resolve(fields[1])
                ground[node] = ground.get(node, 0.0) + float(fields[2]) * units["*C_UNIT"]
                continue
            if section == "*CAP" and len(fields) == 4:
                coupling.append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * units["*C_UNIT"]))
                continue
            if section == "*RES" and len(fields) == 4:
                value = float(fields[3]) * units["*R_UNIT"]
                if value <= 0:
                    raise DelayError("%s: resistance %s is not positive" % (where, fields[3]))
                resistors.append((resolve(fields[1]), resolve(fields[2]), value))
                continue
        except (ValueError, IndexError):
            pass
        raise DelayError("%s: unparsed line in net %s: %s" % (where, net, line))
    if not loads:
        raise DelayError("%s: net %s on port %s has no load" % (path, net, port))
    if not resistors:
        raise DelayError("%s: net %s on port %s has no resistance" % (path, net, port))

    # a coupling capacitance counts as grounded at this net's own node
    nodes = {port} | set(loads) | {node for resistor in resistors for node in resistor[:2]}
    for first, second, value in coupling:
        own = [node for node in (first, second) if node in nodes]
        if len(own) != 1:
            raise DelayError("%s: coupling %s %s has no single node on net %s" % (path, first, second, net))
        ground[own[0]] = ground.get(own[0], 0.0) + value
    stray = set(ground) - nodes
    if stray:
        raise DelayError("%s: capacitance on %s, which no resistance of net %s reaches" % (path, sorted(stray)[0], net))
    return net, loads, ground, resistors


def pin_capacitance(libraries, cell, pin):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise DelayError("cannot read %s: %s" % (path, error.strerror))
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
        if not match:
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).upper() not in CAPACITANCE_UNITS:
            raise DelayError("%s has no capacitive_load_unit in ff or pf" % path)
        scale = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).upper()]
        following = re.search(r'\bcell\s*\(', text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        group = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), body)
        if not group:
            raise DelayError("%s: cell %s has no pin %s" % (path, cell, pin))
        depth = 1
        position = group.end()
        while depth and position < len(body):
            depth += {"{": 1, "}": -1}.get(body[position], 0)
            position += 1
        values = re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)\s*;", body[group.end():position])
        if not values:
            raise DelayError("%s: pin %s of cell %s has no capacitance" % (path, pin, cell))
        return max(float(value) for value in values) * scale
    raise DelayError("none of the %d libraries given holds cell %s" % (len(libraries), cell))


def elmore(port, ground, resistors):
    # first moment of the step response at every node, from the conductance
    # matrix with the port held as the source; meshes are solved as well
    nodes = sorted({node for resistor in resistors for node in resistor[:2]} - {port})
    position = {node: index for index, node in enumerate(nodes)}
    size = len(nodes)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for first, second, value in resistors:
        conductance = 1.0 / value
        for node, other in ((first, second), (second, first)):
            if node == port:
                continue
            row = position[node]
            matrix[row][row] += conductance
            if other != port:
                matrix[row][position[other]] -= conductance
    for node in nodes:
        matrix[position[node]][size] = ground.get(node, 0.0)

    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise DelayError("node %s is not connected to port %s" % (nodes[column], port))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column and matrix[row][column]:
                ratio = matrix[row][column] / matrix[column][column]
                for index in range(column, size + 1):
                    matrix[row][index] -= ratio * matrix[column][index]
    return {node: matrix[position[node]][size] / matrix[position[node]][position[node]] for node in nodes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="libraries of the load cells")
    options = parser.parse_args()

    try:
        net, loads, ground, resistors = read_spef_net(options.spef, options.port)
        pins = {}
        for load, cell in loads.items():
            pins[load] = pin_capacitance(options.liberty, cell, load.rsplit(":", 1)[1])
            ground[load] = ground.get(load, 0.0) + pins[load]
        delays = elmore(options.port, ground, resistors)
        missing = [load for load in loads if load not in delays]
        if missing:
            raise DelayError("load %s has no resistance to port %s" % (missing[0], options.port))
    except DelayError as error:
        sys.exit("port_net_delay: %s" % error)

    # delays are in ohm times fF, printed in ps
    farthest = max(loads, key=lambda load: delays[load])
    wire = sum(ground.values()) - sum(pins.values())
    print("port_net_delay: %s net %s: %.4f ps to %s (%s, %.3f fF), %d loads, %.3f fF of wire"
          % (options.port, net, delays[farthest] * 1e-3, farthest, loads[farthest], pins[farthest], len(loads), wire),
          file=sys.stderr)
    print("%.4f" % (delays[farthest] * 1e-3))


if __name__ == "__main__":
    main()
