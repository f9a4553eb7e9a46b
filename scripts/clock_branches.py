#!/usr/bin/env python3
"""Clock power of sao_top by branch of the clock network, from a power run's per-cell reports.

The clock network is walked from the clk port through buffers, delay cells and clock gates in
the netlist. Each clock cell falls in a branch class by its gate level (the clock gates above
it) and its role, and the power of its cells under each load comes from the per-cell reports
that scripts/power_loads.py leaves in its analysis folder, with the toggle rate of their outputs
from the same session. Capacitance: the wire capacitance of each driven net from the SPEF, the
pin capacitance from the typical-corner Liberty.

  clock_branches.py --netlist N --spef S --power-dir build/power --out report.rst
"""
import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
CLOCK_PS = 943
LOADS = ("full", "idle", "partial_1", "partial_2")
FLOP_RE = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_RE = re.compile(r"^(BUF|HB|INV)")


class BranchError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "").strip()


STATEMENT_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION_RE = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[[0-9]+\])?)?\s*\)")


def read_netlist(path):
    """Instances of the top module: name -> (master, {pin: net})."""
    text = read_text(path)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire",
                                                  "inout", "assign", "//")):
            continue
        match = STATEMENT_RE.match(statement + ";")
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION_RE.findall(body):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if len(instances) < 1000:
        raise BranchError(f"only {len(instances)} instances read from {path}")
    return instances


def read_spef_caps(path):
    """Wire capacitance of every net in fF."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                caps[plain(names.get(fields[1], fields[1]))] = float(fields[2])
    if scale is None or not caps:
        raise BranchError(f"{path}: no capacitance unit or no nets")
    return {net: cap * scale for net, cap in caps.items()}


def liberty_pin_caps(masters):
    """Input pin capacitance in fF at TT for each master: master -> {pin: cap}."""
    wanted = set(masters)
    caps = {}
    for name in sorted(os.listdir(LIB_DIR)):
        if "_TT_" not in name and not name.startswith("fakeregfile"):
            continue
        text = read_text(os.path.join(LIB_DIR, name))
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
        if not unit or unit.group(2).lower() not in ("ff", "pf"):
            raise BranchError(f"{name}: no capacitive_load_unit in fF or pF")
        scale = float(unit.group(1)) * (1e3 if unit.group(2).lower() == "pf" else 1.0)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in caps:
                continue
            depth, position = 1, match.end()
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth, position = depth + 1, brace + 1
                else:
                    depth, position = depth - 1, close + 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{([^{}]*)", body):
                cap = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin.group(2))
                if cap:
                    pins[pin.group(1)] = float(cap.group(1)) * scale
            caps[cell] = pins
    missing = wanted - set(caps)
    if missing:
        raise BranchError(f"no typical Liberty for {', '.join(sorted(missing))}")
    return caps


def walk(instances, root="clk"):
    """Clock cells and clock sinks with their gate level, found from the root net."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    cells = {}
    pending = [(root, 0)]
    seen = set()
    while pending:
        net, level = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin in ("Y", "GCLK", "Q", "QN"):
                continue
            if FLOP_RE.match(master) and pin == "CLK":
                cells[name] = {"kind": "flop", "level": level, "net": net}
            elif master.startswith("fakeregfile") and pin in ("rclk", "wclk"):
                cells[name] = {"kind": "macro", "level": level, "net": net}
            elif master.startswith("ICG") and pin == "CLK":
                cells[name] = {"kind": "gate", "level": level + 1, "net": net, "out": pins.get("GCLK")}
                if pins.get("GCLK"):
                    pending.append((pins["GCLK"], level + 1))
            elif PASS_RE.match(master) and pin == "A":
                cells[name] = {"kind": "buffer", "level": level, "net": net, "out": pins.get("Y")}
                if pins.get("Y"):
                    pending.append((pins["Y"], level))
            elif pin not in ("CLK", "A"):
                raise BranchError(f"the clock reaches {name} ({master}) on its pin {pin}")
    return cells, loads


def classify(name, master, cell, loads, cells):
    level = cell["level"]
    if cell["kind"] == "gate":
        return f"gate level {level}: clock gates"
    if cell["kind"] == "flop":
        return "root (ungated): flops" if level == 0 else f"gate level {level}: flops"
    if cell["kind"] == "macro":
        return None
    where = "root (ungated)" if level == 0 else f"gate level {level}"
    if name.startswith("clkload"):
        return f"{where}: dummy loads"
    if master.endswith("_SL"):
        return f"{where}: SLVT clock buffers"
    if master.startswith("HB") or name.startswith(("clkpad", "delaybuf")):
        return f"{where}: delay chains"
    if name.startswith("clkbuf_macro"):
        return f"{where}: register-file buffers"
    sinks = [cells.get(load) for load, _ in loads[cell["out"]]] if cell.get("out") else []
    if any(sink and sink["kind"] in ("flop", "macro") for sink in sinks):
        return f"{where}: leaf buffers"
    return f"{where}: trunk buffers"


def read_power(sta_dir, load):
    prefix = os.path.join(sta_dir, load)
    power = {}
    with open(prefix + ".cells.rpt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and re.match(r"^-?[0-9.]+e[-+][0-9]+$", fields[0]):
                power[plain(fields[4])] = float(fields[3]) * 1e3
    activity = {}
    path = prefix + ".activity.txt"
    if not os.path.isfile(path):
        raise BranchError(f"{path} is missing: run the power analysis with the activity dump")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise BranchError(f"unread line in {path}: {line.strip()}")
            activity[plain(fields[0]).rsplit("/", 1)[0]] = float(fields[1]) * CLOCK_PS * 1e-12
    if not power:
        raise BranchError(f"no cell power read from {prefix}.cells.rpt")
    return power, activity


def order(key):
    root = 0 if key.startswith("root") else int(re.search(r"level (\d+)", key).group(1))
    role = ["delay chains", "trunk buffers", "leaf buffers", "register-file buffers", "SLVT clock buffers",
            "dummy loads", "clock gates", "flops"]
    return (root, next(i for i, item in enumerate(role) if key.endswith(item)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power-dir", required=True, help="power_loads.py output folder")
    parser.add_argument("--out", required=True, help="table (reStructuredText); a .json beside it")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    cells, loads = walk(instances)
    wire = read_spef_caps(args.spef)
    pin_caps = liberty_pin_caps({instances[name][0] for name in instances
                                 if name in cells or FLOP_RE.match(instances[name][0])})
    sta_dir = os.path.join(args.power_dir, "power_sta")
    per_load = {load: read_power(sta_dir, load) for load in LOADS}

    rows = defaultdict(lambda: {"count": 0, "masters": defaultdict(int), "pin_ff": 0.0, "wire_ff": 0.0,
                                "toggle": defaultdict(float), "mw": defaultdict(float)})
    unannotated = 0
    for name, cell in cells.items():
        master, pins = instances[name]
        key = classify(name, master, cell, loads, cells)
        if key is None:
            continue
        row = rows[key]
        row["count"] += 1
        row["masters"][re.sub(r"_ASAP7_75t_", "_", master)] += 1
        if cell.get("out"):
            net = cell["out"]
            row["wire_ff"] += wire.get(net, 0.0)
            for load, pin in loads[net]:
                row["pin_ff"] += pin_caps.get(instances[load][0], {}).get(pin, 0.0)
        for load in LOADS:
            power, activity = per_load[load]
            if name not in power:
                raise BranchError(f"{name} has no power in the {load} report")
            row["mw"][load] += power[name]
            if cell["kind"] != "flop":
                if name not in activity:
                    unannotated += 1
                row["toggle"][load] += activity.get(name, 0.0)
    if unannotated:
        raise BranchError(f"{unannotated} clock cell outputs have no activity in the reports")

    macros = {name for name, (master, _) in instances.items() if master.startswith("fakeregfile")}
    totals = {load: sum(mw for name, mw in per_load[load][0].items() if name not in macros) for load in LOADS}
    table = []
    for key in sorted(rows, key=order):
        row = rows[key]
        toggle = {load: row["toggle"][load] / row["count"] for load in LOADS}
        table.append({
            "branch": key, "count": row["count"],
            "masters": dict(sorted(row["masters"].items(), key=lambda item: -item[1])),
            "pin_ff": round(row["pin_ff"], 1), "wire_ff": round(row["wire_ff"], 1),
            "toggle_full": round(toggle["full"], 3), "toggle_idle": round(toggle["idle"], 3),
            "toggle_partial": round((toggle["partial_1"] + toggle["partial_2"]) / 2, 3),
            "mw_full": round(row["mw"]["full"], 3), "mw_idle": round(row["mw"]["idle"], 3),
            "mw_partial": round((row["mw"]["partial_1"] + row["mw"]["partial_2"]) / 2, 3)})
    network = {load: sum(rows[key]["mw"][load] for key in rows if not key.endswith("flops")) for load in LOADS}
    flops = {load: sum(rows[key]["mw"][load] for key in rows if key.endswith("flops")) for load in LOADS}

    def both(values):
        return (values["partial_1"] + values["partial_2"]) / 2

    lines = []
    if args.title:
        lines += [args.title, "=" * len(args.title), ""]
    lines += [f"Netlist {args.netlist}, wires {args.spef}, activity {args.power_dir}.",
              "Toggles are output transitions a cycle (a free clock makes 2.0), the mean over the class.",
              "Partial is the mean of the two partial-load windows. Pin and wire capacitance is what the",
              "class drives (for flops, nothing: their clock pins count under the buffers that drive them).", ""]
    header = ["Branch", "Cells", "Masters", "Pin fF", "Wire fF", "Toggles full/idle/part",
              "Full mW", "Idle mW", "Partial mW"]
    body = []
    for row in table:
        masters = ", ".join(f"{count} {name}" for name, count in row["masters"].items())
        drives = row["branch"].endswith("flops")
        body.append([row["branch"], str(row["count"]), masters,
                     "" if drives else f"{row['pin_ff']:.0f}", "" if drives else f"{row['wire_ff']:.0f}",
                     "" if drives else f"{row['toggle_full']:.2f}/{row['toggle_idle']:.2f}/{row['toggle_partial']:.2f}",
                     f"{row['mw_full']:.3f}", f"{row['mw_idle']:.3f}", f"{row['mw_partial']:.3f}"])
    body.append(["clock network (all but flops)", "", "", "", "", "", f"{network['full']:.3f}",
                 f"{network['idle']:.3f}", f"{both(network):.3f}"])
    body.append(["flops", "", "", "", "", "", f"{flops['full']:.3f}", f"{flops['idle']:.3f}",
                 f"{both(flops):.3f}"])
    body.append(["standard cells in all", "", "", "", "", "", f"{totals['full']:.3f}", f"{totals['idle']:.3f}",
                 f"{both(totals):.3f}"])
    widths = [max(len(header[i]), *(len(line[i]) for line in body)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    lines += ["  ".join(line[i].ljust(widths[i]) for i in range(len(header))).rstrip() for line in body]
    lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump({"netlist": args.netlist, "spef": args.spef, "rows": table,
                   "network_mw": network, "flops_mw": flops, "total_mw": totals}, handle, indent=1)
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (BranchError, OSError) as error:
        print(f"[branches] {error}", file=sys.stderr)
        sys.exit(1)
