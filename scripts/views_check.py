#!/usr/bin/env python3
# Read-back check of the views that chip integration receives

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
# scan_en is held at 0 in the function mode and timed at the shift clock in the shift mode.
SCAN_EN_TIMED = {"func": False, "shift": True}


def liberty_name(top, mode, corner):
    """The function mode's views keep the plain corner names."""
    return f"{top}_{corner}.lib" if mode == "func" else f"{top}_{mode}_{corner}.lib"
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))

# Tolerances (ps)
# OpenROAD on the database and OpenSTA on the written netlist run the same timer on the same
# parasitics, so they must agree to the printed digit. The Liberty view keeps one constraint per
# input, taken at an ideal input edge, and tables over load only; against the netlist in the
# same wrapper it is allowed a few picoseconds.
NETLIST_TOLERANCE_PS = 0.01
LIBERTY_TOLERANCE_PS = 5.0

SDC_COMMANDS = {
    "set_units", "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis",
    "set_timing_derate", "set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_clock_latency", "set_clock_transition", "set_input_transition",
    "set_max_transition", "set_max_fanout", "set_max_capacitance",
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


class ParseError(Exception):
    def __init__(self, line, text):
        super().__init__(f"line {line}: {text}")


# Liberty

def liberty_tokens(text):
    pattern = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|\\\n|[^\s(){}:;,"]+|\s+', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ParseError(line, f"unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            yield line, token
        line += token.count("\n")
        position = match.end()


def parse_liberty(text):
    """Groups as (name, args, children, line), attributes as (name, value, None, line)."""
    tokens = list(liberty_tokens(text))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (tokens[-1][0] if tokens else 0, None)

    def take(expected=None):
        nonlocal index
        line, token = peek()
        if token is None or (expected is not None and token != expected):
            raise ParseError(line, f"expected {expected or 'more text'}, found {token!r}")
        index += 1
        return line, token

    def statement():
        line, name = take()
        if name in "(){}:;,":
            raise ParseError(line, f"unexpected {name!r}")
        if peek()[1] == ":":
            take(":")
            value_line, value = take()
            if peek()[1] == ";":
                take(";")
            elif peek()[0] == value_line:
                raise ParseError(value_line, f"unexpected {peek()[1]!r} after {name}")
            return (name, value.strip('"'), None, line)
        take("(")
        args = []
        while peek()[1] != ")":
            _, token = take()
            if token != ",":
                args.append(token.strip('"'))
        take(")")
        if peek()[1] == "{":
            take("{")
            children = []
            while peek()[1] != "}":
                children.append(statement())
            take("}")
            return (name, args, children, line)
        if peek()[1] == ";":
            take(";")
        return (name, args, None, line)

    top = statement()
    if index != len(tokens):
        raise ParseError(tokens[index][0], f"text after the library group: {tokens[index][1]!r}")
    return top


def liberty_cell(library, cell_name):
    pins = {}
    comment = None
    pg_pins = {}
    attributes = {}
    for name, args, children, _ in library[2]:
        if name == "comment" and children is None:
            comment = args
        if name != "cell" or args != [cell_name]:
            continue
        attributes = {child[0]: child[1] for child in children if child[2] is None}
        groups = list(children)
        while groups:
            name, args, body, _ = groups.pop(0)
            if body is None:
                continue
            if name == "bus":
                groups.extend(child for child in body if child[2] is not None)
            elif name == "pg_pin":
                pg_pins[args[0]] = {child[0]: child[1] for child in body if child[2] is None}
            elif name == "pin":
                pin_attributes = {child[0]: child[1] for child in body if child[2] is None}
                arcs = []
                for child in body:
                    if child[0] == "timing" and child[2] is not None:
                        timing = {entry[0]: entry[1] for entry in child[2] if entry[2] is None}
                        arcs.append((timing.get("timing_type", "combinational"), timing.get("related_pin", "")))
                pins[args[0]] = (pin_attributes.get("direction"), arcs)
    return comment, attributes, pins, pg_pins


# LEF

def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        for token in line.replace(";", " ; ").split():
            if token.startswith("#"):
                break
            yield number, token


def parse_lef(text, macro_name):
    tokens = list(lef_tokens(text))
    index = 0
    macro = {"pins": {}, "obstructions": {}}

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ParseError(tokens[-1][0] if tokens else 0, f"file ends, expected {expected or 'more text'}")
        line, token = tokens[index]
        if expected is not None and token != expected:
            raise ParseError(line, f"expected {expected}, found {token}")
        index += 1
        return line, token

    def until_semicolon():
        words = []
        while True:
            _, token = take()
            if token == ";":
                return words
            words.append(token)

    def rects(into):
        layer = None
        while True:
            line, token = take()
            if token == "END":
                return
            if token == "LAYER":
                layer = until_semicolon()[0]
                into.setdefault(layer, [])
            elif token == "RECT" and layer is not None:
                words = until_semicolon()
                if len(words) != 4:
                    raise ParseError(line, "RECT needs four numbers")
                into[layer].append(tuple(float(word) for word in words))
            else:
                raise ParseError(line, f"unparsed statement {token}")

    while index < len(tokens):
        line, token = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            until_semicolon()
        elif token == "UNITS":
            take("DATABASE"), take("MICRONS")
            macro["units"] = float(until_semicolon()[0])
            take("END"), take("UNITS")
        elif token == "MACRO":
            _, name = take()
            if name != macro_name:
                raise ParseError(line, f"macro {name}, expected {macro_name}")
            while True:
                line, token = take()
                if token == "END":
                    take(name)
                    break
                if token in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    macro[token.lower()] = until_semicolon()
                elif token == "SIZE":
                    words = until_semicolon()
                    if len(words) != 3 or words[1] != "BY":
                        raise ParseError(line, "SIZE needs width BY height")
                    macro["size"] = (float(words[0]), float(words[2]))
                elif token == "PIN":
                    _, pin_name = take()
                    pin = {"shapes": {}}
                    while True:
                        line, token = take()
                        if token == "END":
                            take(pin_name)
                            break
                        if token in ("DIRECTION", "USE", "SHAPE"):
                            pin[token.lower()] = until_semicolon()[0]
                        elif token == "PORT":
                            rects(pin["shapes"])
                        else:
                            raise ParseError(line, f"unparsed statement {token} in pin {pin_name}")
                    macro["pins"][pin_name] = pin
                elif token == "OBS":
                    rects(macro["obstructions"])
                else:
                    raise ParseError(line, f"unparsed statement {token} in macro {name}")
        elif token == "END":
            take("LIBRARY")
            if index != len(tokens):
                raise ParseError(tokens[index][0], "text after END LIBRARY")
        else:
            raise ParseError(line, f"unparsed statement {token}")
    return macro


# Verilog

def parse_netlist(text, module_name):
    text = re.sub(r"//[^\n]*", "", text)
    statements = []
    line = 1
    start = 0
    escaped = False
    for position, char in enumerate(text):
        if char == "\\" and not escaped:
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            statements.append((line, text[start:position].strip()))
            start = position + 1
        if char == "\n":
            line += 1
    if text[start:].strip() != "endmodule":
        raise ParseError(line, "the file does not end with endmodule")
    ports = {}
    instances = {}
    header = statements[0][1] if statements else ""
    match = re.match(r"module\s+(\S+)\s*\(", header)
    if not match or match.group(1) != module_name:
        raise ParseError(1, f"module {module_name} expected")
    for number, statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            bits = re.match(r"\[(\d+):(\d+)\]$", words[1]) if len(words) == 3 else None
            if bits:
                low, high = sorted(int(bit) for bit in bits.groups())
                for bit in range(low, high + 1):
                    ports[f"{words[2]}[{bit}]"] = words[0]
            elif len(words) == 2:
                ports[words[1]] = words[0]
            else:
                raise ParseError(number, f"unparsed declaration {statement!r}")
        elif words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ParseError(number, f"unparsed statement {statement[:60]!r}")
            cell, name = match.group(1), match.group(2)
            if name in instances:
                raise ParseError(number, f"instance {name} twice")
            instances[name] = cell
    return ports, instances


# Checks

def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


def read_layout(path):
    layout = {"pins": {}, "supply": {}, "instances": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            layout["units"] = float(words[1])
        elif words[0] in ("die", "shapes"):
            layout[words[0]] = tuple(int(word) for word in words[1:5])
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            layout["pins"].setdefault(name, (direction, use, []))[2].append((layer, tuple(int(w) for w in words[5:9])))
        elif words[0] == "supply":
            net, _, layer = words[1:4]
            layout["supply"].setdefault((net, layer), []).append(tuple(int(w) for w in words[4:8]))
        elif words[0] == "instances":
            layout["instances"][words[1]] = int(words[2])
        else:
            raise ParseError(number, f"unparsed line in {path}")
    return layout


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_lef(results, path, layout, top):
    try:
        macro = parse_lef(read_text(path), top)
    except (OSError, ParseError, ValueError, IndexError) as error:
        results.record(False, "lef", f"{path}: {error}")
        return
    units = layout["units"]

    def to_dbu(rect):
        return tuple(round(value * units) for value in rect)

    die = layout["die"]
    size = macro.get("size")
    outline_ok = size is not None and to_dbu((0, 0) + size) == (0, 0, die[2] - die[0], die[3] - die[1])
    outline_ok = outline_ok and die[:2] == (0, 0) and macro.get("class") == ["BLOCK"]
    results.record(outline_ok, "lef outline", f"CLASS {' '.join(macro.get('class', []))}, SIZE {size}, "
                   f"die {die[2] / units} by {die[3] / units} um")

    wrong = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin[1] == "SIGNAL"}
    for name, (direction, _, shapes) in sorted(signal_pins.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        written = sorted((layer, to_dbu(rect)) for layer, rects in pin["shapes"].items() for rect in rects)
        if written != sorted(shapes):
            wrong.append(f"{name} shapes {written} against {sorted(shapes)}")
        if pin.get("direction") != direction or pin.get("use") != "SIGNAL":
            wrong.append(f"{name} {pin.get('direction')} {pin.get('use')}")
        for _, rect in shapes:
            if not (rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3]):
                wrong.append(f"{name} off the edge")
    extra = sorted(set(name for name, pin in macro["pins"].items() if pin.get("use") == "SIGNAL") - set(signal_pins))
    wrong += [f"{name} not in the layout" for name in extra]
    layers = sorted({layer for pin in signal_pins.values() for layer, _ in pin[2]})
    results.record(not wrong, "lef signal pins", f"{len(signal_pins)} on the edge on {', '.join(layers)}"
                   if not wrong else "; ".join(wrong[:6]))

    shapes = layout["shapes"]
    missing = []
    for layer in [f"M{number}" for number in range(1, 9)]:
        if not any(contains(to_dbu(rect), shapes) for rect in macro["obstructions"].get(layer, [])):
            missing.append(layer)
    results.record(not missing, "lef obstructions",
                   "M1 to M8 each covered over every shape of the block "
                   f"({shapes[2] / units} by {shapes[3] / units} um)" if not missing
                   else f"no obstruction over the block's shapes on {', '.join(missing)}")

    supply_faults = []
    for (net, layer), boxes in sorted(layout["supply"].items()):
        if layer != "M9":
            continue
        pin = macro["pins"].get(net)
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(net)
        if pin is None or pin.get("use") != use:
            supply_faults.append(f"{net} has no {use} pin")
            continue
        written = [to_dbu(rect) for rect in pin["shapes"].get("M9", [])]
        uncovered = [box for box in boxes if not any(contains(rect, box) for rect in written)]
        if uncovered:
            supply_faults.append(f"{net}: {len(uncovered)} of {len(boxes)} M9 straps outside its pin")
    nets = sorted(net for net, layer in layout["supply"] if layer == "M9")
    if not nets:
        supply_faults.append("the layout has no M9 supply straps")
    straps = sum(len(boxes) for (net, layer), boxes in layout["supply"].items() if layer == "M9")
    results.record(not supply_faults, "lef supply pins",
                   f"{', '.join(nets)} on M9, {straps} straps, each inside its pin" if not supply_faults
                   else "; ".join(supply_faults))


def check_sdc(results, path, mode, ports):
    try:
        text = read_text(path)
    except OSError as error:
        results.record(False, f"sdc {mode}", str(error))
        return
    faults = []
    delays = {}
    held = set()
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        bare = re.sub(r"\{[^{}]*\}", "{}", stripped)
        if words[0] not in SDC_COMMANDS:
            faults.append(f"line {number}: unparsed command {words[0]}")
        elif "$" in bare or re.search(r"\[(?!get_|all_)", bare):
            faults.append(f"line {number}: a variable or a command other than a query")
        if words[0] == "set_case_analysis":
            held.update(name for group in re.findall(r"\[get_ports \{([^{}]*)\}\]", stripped) for name in group.split())
        if words[0] in ("set_input_delay", "set_output_delay"):
            try:
                value = float(words[1])
            except ValueError:
                faults.append(f"line {number}: delay {words[1]} is no number")
                continue
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            for port in re.findall(r"\[get_ports \{([^{}]*)\}\]", stripped):
                for name in port.split():
                    for each in ("max", "min") if side == "both" else (side,):
                        delays[(name, each)] = value
    unconstrained = []
    for name, direction in sorted(ports.items()):
        if name == "clk" or name in held:
            continue
        for side in ("max", "min"):
            if (name, side) not in delays:
                unconstrained.append(f"{name} -{side}")
    if unconstrained:
        faults.append(f"no port delay on {', '.join(unconstrained[:6])}")
    budgets = sorted({value for (name, side), value in delays.items() if side == "max"})
    results.record(not faults, f"sdc {mode}",
                   f"plain commands, {len(delays) // 2} ports with -max and -min, budgets {budgets} ps"
                   if not faults else "; ".join(faults[:6]))


def check_netlists(results, views, top, layout):
    counts = {}
    port_sets = {}
    for label, name in (("netlist", f"{top}.v"), ("physical netlist", f"{top}_physical.v")):
        try:
            ports, instances = parse_netlist(read_text(os.path.join(views, name)), top)
        except (OSError, ParseError) as error:
            results.record(False, label, f"{name}: {error}")
            return None
        physical = sum(1 for cell in instances.values() if cell.startswith(("TAPCELL", "FILLER")))
        counts[label] = (len(instances), physical)
        port_sets[label] = ports
    logic = layout["instances"].get("logic", 0)
    physical = layout["instances"].get("physical", 0)
    ok = counts["netlist"] == (logic, 0) and counts["physical netlist"] == (logic + physical, physical) and physical > 0
    results.record(ok, "netlists", f"{counts['netlist'][0]} instances without taps and fillers, "
                   f"{counts['physical netlist'][0]} with {counts['physical netlist'][1]}; "
                   f"the database has {logic} and {physical}")
    supplies = set(port_sets["physical netlist"]) - set(port_sets["netlist"])
    results.record(supplies == {"VDD", "VSS"}, "netlist supply ports",
                   f"the physical netlist adds {', '.join(sorted(supplies)) or 'none'}")
    return port_sets["netlist"]


def check_spef(results, views, top):
    digests = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{top}_{corner}.spef")
        try:
            with open(path, "rb") as handle:
                first = handle.readline()
                comment = handle.readline()
                digest = hashlib.sha256(first + handle.read()).hexdigest()
        except OSError as error:
            results.record(False, f"spef {corner}", str(error))
            return
        if not comment.startswith(b"//") or b"one" not in comment:
            results.record(False, f"spef {corner}", "no comment line about the single extraction corner")
            return
        digests[corner] = digest
    with open(os.path.join(views, f"{top}.spef"), "rb") as handle:
        extracted = hashlib.sha256(handle.read()).hexdigest()
    same = set(digests.values()) == {extracted}
    results.record(same, "spef corners", "slow, fast and typical are the final extraction with a comment line"
                   if same else "the corner files differ from the final extraction")


def check_liberty(results, views, top, netlist_ports, layout):
    for mode in MODES:
        for corner in CORNERS:
            check_liberty_view(results, views, top, netlist_ports, layout, mode, corner)


def check_liberty_view(results, views, top, netlist_ports, layout, mode, corner):
    label = f"liberty {corner}" if mode == "func" else f"liberty {mode} {corner}"
    path = os.path.join(views, liberty_name(top, mode, corner))
    try:
        library = parse_liberty(read_text(path))
    except (OSError, ParseError) as error:
        results.record(False, label, f"{path}: {error}")
        return
    comment, attributes, pins, pg_pins = liberty_cell(library, top)
    faults = []
    if not comment or "estimate" not in comment:
        faults.append("no note on the register files' estimates")
    if not comment or f"in {'function' if mode == 'func' else mode} mode" not in comment:
        faults.append(f"the note does not name the {mode} mode")
    die = layout["die"]
    outline = (die[2] - die[0]) * (die[3] - die[1]) / layout["units"] ** 2
    try:
        area = float(attributes.get("area", "nan"))
        leakage = float(attributes.get("cell_leakage_power", "nan"))
    except ValueError:
        area = leakage = float("nan")
    if not abs(area - outline) < 0.001:
        faults.append(f"area {area}, outline {outline:.3f} um2")
    if not leakage > 0:
        faults.append("no leakage")
    directions = {name: direction for name, (direction, _) in pins.items()}
    if directions != netlist_ports:
        differ = sorted(set(directions.items()) ^ set(netlist_ports.items()))
        faults.append(f"pins differ from the netlist's ports: {differ[:4]}")
    if sorted(pg_pins) != ["VDD", "VSS"]:
        faults.append(f"supply pins {sorted(pg_pins)}")
    timed = 0
    for name, (direction, arcs) in pins.items():
        kinds = {kind for kind, related in arcs if related in ("clk", "")}
        if name == "clk":
            need = {"min_clock_tree_path", "max_clock_tree_path"}
        elif name == "scan_en" and not SCAN_EN_TIMED[mode]:
            need = set()
        elif direction == "input":
            need = {"setup_rising", "hold_rising"}
        else:
            need = {"rising_edge"}
        if not need <= kinds:
            faults.append(f"{name} lacks {', '.join(sorted(need - kinds))}")
        elif need:
            timed += 1
    results.record(not faults, label, f"{len(pins)} pins, {timed} with their clock arcs, "
                   f"supply as pg_pins, area {area} um2, leakage {leakage * 1e-9:.3f} mW, estimate note"
                   if not faults else "; ".join(faults[:6]))


def wrapper_ports(ports, mode):
    """Register instance and the wrapper's pin on the port net, for every port but clk, and scan_en where it is held."""
    registers = {}
    for index, (name, direction) in enumerate(sorted(ports.items())):
        if name == "clk" or (name == "scan_en" and not SCAN_EN_TIMED[mode]):
            continue
        if direction == "input":
            registers[name] = (direction, f"wrapper_launch_{index}", f"wrapper_launch_{index}_drive:Y")
        else:
            registers[name] = (direction, f"wrapper_capture_{index}", f"wrapper_capture_{index}:D")
    return registers


# The registers take the clock from a port of their own. On the block's clk net they would
# stand outside its SPEF, and OpenSTA would drop that net's parasitics. Each input register drives
# its port through a BUFx2, the driver that the port budgets assume and whose slew the Liberty
# views were written with.
def register_line(instance, direction, net):
    if direction == "input":
        return (f" wire {instance}_q;\n"
                f" DFFHQNx1_ASAP7_75t_L {instance} (.CLK(register_clk), .D(data), .QN({instance}_q));\n"
                f" BUFx2_ASAP7_75t_R {instance}_drive (.A({instance}_q), .Y({net}));")
    return f" DFFHQNx1_ASAP7_75t_L {instance} (.CLK(register_clk), .D({net}), .QN());"


def write_wrappers(folder, top, ports, netlist_text, mode):
    """The block as a Liberty cell in a top with the port registers, and the same flattened into the block's netlist."""
    registers = wrapper_ports(ports, mode)
    free = ["clk", "register_clk", "data"] + ([] if "scan_en" in registers else ["scan_en"])
    header_ports = ", ".join(["clk", "register_clk"] + ([] if "scan_en" in registers else ["scan_en"]) + ["data"])
    lines = [f"module {top}_wrapper ({header_ports});"] + [f" input {name};" for name in free]
    buses = {}
    for name, (direction, instance, _) in sorted(registers.items()):
        net = f"{instance}_net"
        lines.append(f" wire {net};")
        lines.append(register_line(instance, direction, net))
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), {})[int(bit.group(2))] = net
        else:
            buses[name] = net
    connections = [".clk(clk)"] + ([] if "scan_en" in registers else [".scan_en(scan_en)"])
    for bus, nets in sorted(buses.items()):
        if isinstance(nets, str):
            connections.append(f".{bus}({nets})")
        else:
            connections.append(f".{bus}({{{', '.join(nets[bit] for bit in sorted(nets, reverse=True))}}})")
    lines.append(f" {top} block ({', '.join(connections)});")
    lines.append("endmodule")
    hierarchical = os.path.join(folder, f"{top}_wrapper_{mode}.v")
    with open(hierarchical, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    header = re.compile(rf"module\s+{re.escape(top)}\s*\(.*?\);", re.S)
    if not header.search(netlist_text):
        raise ParseError(1, f"no module {top} header")
    flat = header.sub(f"module {top}_wrapper ({header_ports});\n input register_clk;\n input data;",
                      netlist_text, count=1)
    flat = re.sub(r"^(\s*)(input|output)(\s+(?:\[\d+:\d+\]\s+)?)(\w+);",
                  lambda match: match.group(0) if match.group(4) in free
                  else f"{match.group(1)}wire{match.group(3)}{match.group(4)};", flat, flags=re.M)
    extra = [register_line(instance, direction, name) for name, (direction, instance, _) in sorted(registers.items())]
    position = flat.rindex("endmodule")
    flat = flat[:position] + "\n".join(extra) + "\n" + flat[position:]
    flat_path = os.path.join(folder, f"{top}_wrapper_{mode}_flat.v")
    with open(flat_path, "w") as handle:
        handle.write(flat)

    map_file = os.path.join(folder, f"wrapper_ports_{mode}.txt")
    with open(map_file, "w") as handle:
        handle.write("\n".join(f"{{{name}}} {direction} {instance}"
                               for name, (direction, instance, _) in sorted(registers.items())) + "\n")
    return hierarchical, flat_path, map_file, registers


SPEF_SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"}


def rewrite_spef(source, target, registers):
    """The block's SPEF with each port node handed to the wrapper register on that net."""
    replacements = {name: (node, "O" if direction == "input" else "I")
                    for name, (direction, _, node) in registers.items()}

    def replace(word):
        return replacements.get(word) or replacements.get(word.replace("\\", ""))

    section = None
    handed = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split()
            if words and words[0] in SPEF_SECTIONS:
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                name = words[1].replace("\\", "")
                if name in registers:
                    replacements[words[0]] = replacements[name]
            elif section == "*PORTS" and words and replace(words[0]):
                continue
            elif section == "*CONN" and words[:1] == ["*P"] and replace(words[1]):
                node, direction = replace(words[1])
                line = " ".join(["*I", node, direction] + words[3:]) + "\n"
                handed += 1
            elif section in ("*CAP", "*RES") and any(replace(word) for word in words):
                line = " ".join(replace(word)[0] if replace(word) else word for word in words) + "\n"
            writing.write(line)
    return handed


def run_sta(results, args, label, env_extra, report):
    env = dict(os.environ, VIEWS_DIR=args.views, VIEWS_REPORT=report, **env_extra)
    log = report.replace(".txt", ".log")
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as handle:
            subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                            os.path.join(SCRIPT_DIR, "views_sta.tcl")], env=env, stdout=handle,
                           stderr=subprocess.STDOUT, check=False)
    except OSError as error:
        results.record(False, label, f"cannot run {args.sta}: {error}")
        return None
    text = read_text(log)
    faults = [line for line in text.splitlines() if line.startswith("Error")]
    view_files = (os.path.abspath(args.views), args.views, args.out)
    faults += [line for line in text.splitlines()
               if line.startswith("Warning") and any(path in line for path in view_files)]
    lines = read_text(report).splitlines() if os.path.exists(report) else []
    for line in lines:
        if line.startswith("unannotated") and line.split()[-1] != "0":
            faults.append(f"{line.split()[-1]} connected drivers without parasitics")
    if not lines or not lines[-1].startswith("complete"):
        faults.append("OpenSTA stopped before the end")
    if faults:
        results.record(False, label, f"{'; '.join(faults[:4])} (see {log})")
        return None
    return lines


def read_figures(lines):
    worst = {}
    ports = {}
    for line in lines:
        words = line.split()
        if words[0] == "worst":
            worst[(words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[0] == "port":
            ports[(words[1], words[2], words[3])] = tuple(words[4:6])
    return worst, ports


def differences(reference, measured, tolerance):
    """Largest difference and the entries beyond the tolerance; 'none' must match 'none'."""
    largest = 0.0
    beyond = []
    for key, values in sorted(reference.items()):
        if key not in measured:
            beyond.append(f"{' '.join(key)} missing")
            continue
        for side, expected, found in zip(("setup", "hold"), values, measured[key]):
            if "none" in (expected, found):
                if expected != found:
                    beyond.append(f"{' '.join(key)} {side} {found} against {expected}")
                continue
            delta = abs(float(found) - float(expected))
            largest = max(largest, delta)
            if delta > tolerance:
                beyond.append(f"{' '.join(key)} {side} {found} against {expected}")
    return largest, beyond


def check_timing(results, args, top):
    for mode in args.modes:
        try:
            reference_worst, reference_ports = read_figures(read_text(os.path.join(args.views, f"{top}_{mode}_timing.txt")).splitlines())
        except (OSError, IndexError, ValueError) as error:
            results.record(False, f"timing {mode}", f"database figures: {error}")
            continue
        for corner in args.corners:
            label = f"timing {mode} {corner}"
            lines = run_sta(results, args, label, {"VIEWS_STEP": "netlist", "MODE": mode, "CORNER": corner},
                            os.path.join(args.out, f"netlist_{mode}_{corner}.txt"))
            if lines is None:
                continue
            worst, ports = read_figures(lines)
            expected = reference_worst.get((mode, corner))
            found = worst.get((mode, corner))
            port_reference = {key: value for key, value in reference_ports.items() if key[:2] == (mode, corner)}
            largest, beyond = differences(port_reference, ports, NETLIST_TOLERANCE_PS)
            worst_ok = expected is not None and found is not None and \
                all(abs(a - b) <= NETLIST_TOLERANCE_PS for a, b in zip(expected, found))
            results.record(worst_ok and not beyond and len(port_reference) > 0, label,
                           f"setup {found[0] if found else '-'} hold {found[1] if found else '-'} ps in OpenSTA, "
                           f"{expected[0] if expected else '-'} and {expected[1] if expected else '-'} ps on the database; "
                           f"{len(port_reference)} ports within {largest:.3f} ps"
                           + (f"; beyond {NETLIST_TOLERANCE_PS} ps: {'; '.join(beyond[:4])}" if beyond else ""))


def check_wrapper(results, args, top, ports):
    for mode in args.modes:
        check_wrapper_mode(results, args, top, ports, mode)


def check_wrapper_mode(results, args, top, ports, mode):
    netlist_text = read_text(os.path.join(args.views, f"{top}.v"))
    hierarchical, flat, map_file, registers = write_wrappers(args.out, top, ports, netlist_text, mode)
    prefix = "wrapper" if mode == "func" else f"wrapper {mode}"
    period = re.search(r"^create_clock -name clk -period ([0-9.]+)", read_text(os.path.join(args.views, f"{top}_{mode}.sdc")), re.M)
    if not period:
        results.record(False, prefix, f"no clk period in {top}_{mode}.sdc")
        return
    for corner in args.corners:
        spef = os.path.join(args.out, f"wrapper_{mode}_{corner}.spef")
        handed = rewrite_spef(os.path.join(args.views, f"{top}_{corner}.spef"), spef, registers)
        if handed != len(registers):
            results.record(False, f"{prefix} {corner}", f"{handed} of {len(registers)} port nodes found in the SPEF")
            continue
        figures = {}
        liberty_path = os.path.join(args.views, liberty_name(top, mode, corner))
        for step, extra in (("wrapper_netlist", {"WRAPPER_FLAT": flat, "WRAPPER_SPEF": spef}),
                            ("wrapper_liberty", {"WRAPPER_NETLIST": hierarchical, "WRAPPER_LIBERTY": liberty_path})):
            lines = run_sta(results, args, f"{prefix} {corner} {step.split('_')[1]}",
                            dict(extra, VIEWS_STEP=step, CORNER=corner, WRAPPER_MAP=map_file, WRAPPER_PERIOD=period.group(1),
                                 WRAPPER_MODE=mode),
                            os.path.join(args.out, f"{step}_{mode}_{corner}.txt"))
            if lines is None:
                break
            figures[step] = {line.split()[3]: line.split()[4:7] for line in lines if line.startswith("port ")}
        if len(figures) < 2:
            continue
        netlist, liberty = figures["wrapper_netlist"], figures["wrapper_liberty"]
        beyond = []
        largest = {"setup": 0.0, "hold": 0.0}
        late_output = 0.0
        timed = 0
        for name, (direction, _, _) in sorted(registers.items()):
            expected, found = netlist.get(name), liberty.get(name)
            if expected is None or found is None or "none" in expected + found:
                if expected != found:
                    beyond.append(f"{name} {found} against {expected}")
                continue
            timed += 1
            setup = float(found[0]) - float(expected[0])
            # The view has one clock-to-output table, the late one, so its output hold is later by the spread.
            spread = float(expected[2]) - float(found[2]) if direction == "output" else 0.0
            late_output = max(late_output, spread)
            hold = float(found[1]) - float(expected[1]) - spread
            for side, delta in (("setup", setup), ("hold", hold)):
                largest[side] = max(largest[side], abs(delta))
                if abs(delta) > LIBERTY_TOLERANCE_PS:
                    beyond.append(f"{name} {side} {delta:+.2f}")
        worst = [min((float(value[index]) for value in liberty.values() if value[index] != "none"), default=None)
                 for index in (0, 1)]
        results.record(not beyond and timed == len(registers), f"{prefix} {corner}",
                       f"{timed} of {len(registers)} port registers timed through the Liberty view and the netlist; "
                       f"setup within {largest['setup']:.2f} ps, hold within {largest['hold']:.2f} ps once the outputs' "
                       f"late clock-to-output (up to {late_output:.2f} ps) is allowed for; "
                       f"worst through the view setup {worst[0]} hold {worst[1]} ps"
                       + (f"; beyond {LIBERTY_TOLERANCE_PS} ps: {'; '.join(beyond[:4])}" if beyond else ""))


def main():
    parser = argparse.ArgumentParser(description="Read back the views of the block as chip integration would.")
    parser.add_argument("--views", default="build/sao/final", help="folder of the written views")
    parser.add_argument("--top", default="sao_top")
    parser.add_argument("--out", default="build/views_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES, help="modes to time")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS, help="corners to time")
    parser.add_argument("--skip-timing", action="store_true", help="files, LEF, SDC and Liberty only")
    parser.add_argument("--skip-wrapper", action="store_true", help="no wrapper timing of the Liberty views")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    top = args.top
    results = Results()

    names = [f"{top}.v", f"{top}_physical.v", f"{top}.lef", f"{top}.spef", f"{top}_layout.txt"]
    names += [f"{top}_{corner}.spef" for corner in CORNERS]
    names += [liberty_name(top, mode, corner) for mode in MODES for corner in CORNERS]
    names += [f"{top}_{mode}{kind}" for mode in MODES for kind in (".sdc", "_timing.txt")]
    missing = [name for name in names if not os.path.isfile(os.path.join(args.views, name))]
    results.record(not missing, "files", f"{len(names)} in {args.views}" if not missing
                   else f"missing {', '.join(missing)}")
    if missing:
        print(f"views-check: {results.passed} passed, {results.failed} failed")
        return 1

    try:
        layout = read_layout(os.path.join(args.views, f"{top}_layout.txt"))
    except (OSError, ParseError, ValueError) as error:
        results.record(False, "layout facts", str(error))
        print(f"views-check: {results.passed} passed, {results.failed} failed")
        return 1

    check_lef(results, os.path.join(args.views, f"{top}.lef"), layout, top)
    ports = check_netlists(results, args.views, top, layout)
    for mode in MODES:
        check_sdc(results, os.path.join(args.views, f"{top}_{mode}.sdc"), mode, ports or {})
    check_spef(results, args.views, top)
    check_liberty(results, args.views, top, ports or {}, layout)
    if not args.skip_timing and ports:
        check_timing(results, args, top)
        if not args.skip_wrapper:
            check_wrapper(results, args, top, ports)

    print(f"views-check: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
