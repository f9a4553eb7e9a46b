#!/usr/bin/env python3
"""Standard-cell power of sao_top at TT under full, idle and partial load."""
import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")

CLOCK_PS = 943
SCOPE = "sao_power_tb/bench/dut"
MIN_ANNOTATED_PCT = 99.0
MAX_UNPARASITIC_PCT = 1.0
SIM_SEED = 1

# The judged loads run with the bench's default activity between beats, which zeroes the
# data lines (TDATA, TUSER and TLAST are free while TVALID is low). The held loads run the
# full and partial loads again with +gap=hold, which keeps the last beat on those lines; their
# share is a figure under that assumption, and no limit is judged on it.
HELD = ["+gap=hold"]

# The full-load window is the third CTU period of the workload, from the end of
# CTU 2 to the end of CTU 3, and sets the length of the others. The partial load
# sends the same pictures with CCSAO off at half rate from the same point. Its CTU
# period is two windows long, and the halves differ (the first holds CTU 2's
# decision and record), so it takes the two windows that make up CTU 3's period and
# is judged on their mean. Idle has no stream and starts at cycle 1000, after reset
# and the post-reset clear. input_rate bounds the input beats per cycle inside each
# window, which catches a window in the wrong place.
LOADS = [
    {"name": "full", "plusargs": ["+test=workload"], "window": ["+power_after_ctus=2", "+power_until_ctus=3"],
     "limit_pct": None, "input_rate": (0.90, 1.00)},
    {"name": "idle", "plusargs": ["+test=idle"], "window": ["+power_from_cycle=1000"],
     "limit_pct": 15.0, "input_rate": (0.0, 0.0)},
    {"name": "partial_1", "plusargs": ["+test=workload_ccsao_off", "+in=half"], "window": ["+power_after_ctus=2"],
     "limit_pct": None, "input_rate": (0.45, 0.55)},
    {"name": "partial_2", "plusargs": ["+test=workload_ccsao_off", "+in=half"], "window": ["+power_after_ctus=2"],
     "skip_window": True, "limit_pct": None, "input_rate": (0.45, 0.55)},
    {"name": "full_held", "plusargs": ["+test=workload"] + HELD, "window": ["+power_after_ctus=2"],
     "limit_pct": None, "input_rate": (0.90, 1.00), "reference": "full_held"},
    {"name": "partial_held_1", "plusargs": ["+test=workload_ccsao_off", "+in=half"] + HELD,
     "window": ["+power_after_ctus=2"], "limit_pct": None, "input_rate": (0.45, 0.55), "reference": "full_held"},
    {"name": "partial_held_2", "plusargs": ["+test=workload_ccsao_off", "+in=half"] + HELD,
     "window": ["+power_after_ctus=2"], "skip_window": True, "limit_pct": None, "input_rate": (0.45, 0.55),
     "reference": "full_held"},
]
# Each partial load is the mean of its two windows, judged against its full load's activity:
# name, halves, full load, limit (None: a figure only)
PARTIALS = [
    ("partial", ("partial_1", "partial_2"), "full", 45.0),
    ("partial_held", ("partial_held_1", "partial_held_2"), "full_held", None),
]
PARTIAL_HALVES = tuple(half for _, halves, _, _ in PARTIALS for half in halves)

# Register-file power estimates of the specification, mW each, for the estimated totals
MACRO_ESTIMATE_MW = {"fakeregfile_128x64": 1.2, "fakeregfile_64x64": 0.9, "fakeregfile_32x46": 0.6}

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SIM_TIMEOUT_S = 900
BUILD_TIMEOUT_S = 3600
STA_TIMEOUT_S = 1800


class PowerError(Exception):
    pass


def log(message):
    print(f"[power] {message}", flush=True)


def std_libs():
    libs = []
    for flavour in ("LVT", "RVT", "SLVT"):
        libs += [
            f"asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib",
        ]
    paths = [os.path.join(LIB_DIR, name) for name in libs]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise PowerError(f"TT Liberty missing: {', '.join(missing)}")
    return paths


def macro_names():
    with open(os.path.join(PROJECT, "design.json")) as handle:
        return json.load(handle)["macros"]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Netlist cells

INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\))?", re.M)


def netlist_cells(netlist):
    """Cell types of the netlist, each with its instance count and whether every instance is unconnected."""
    cells = {}
    for match in INSTANCE_RE.finditer(read_text(netlist)):
        cell = match.group(1)
        if cell in VERILOG_KEYWORDS:
            continue
        count, empty = cells.get(cell, (0, True))
        cells[cell] = (count + 1, empty and match.group(3) is not None)
    if not cells:
        raise PowerError(f"no cell instances found in {netlist}")
    return cells


# Liberty to Verilog models

def liberty_groups(text, keyword):
    """Yield (argument, body) for every group 'keyword (argument) { body }' at the top of text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def strip_groups(body):
    """The body with its nested groups removed, so only its own attributes remain."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]+);", strip_groups(body))
    return match.group(1).strip().strip('"') if match else None


def liberty_expr(expr, cell):
    """A Liberty function in Verilog syntax."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", expr.replace("\\", " "))
    out = []
    previous_operand = False
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]", token) is not None
        if (operand or token in "(!") and previous_operand:
            out.append("&")
        if operand:
            out.append("1'b" + token if token in "01" else token)
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "'":
            out[-1:] = ["~(" + out[-1] + ")"]
        else:
            raise PowerError(f"{cell}: cannot translate the function \"{expr}\"")
        previous_operand = operand or token in ")'"
    return " ".join(out)


def clock_edge(expr, cell):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expr)
    if not match:
        raise PowerError(f"{cell}: clock \"{expr}\" is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(cell, body):
    pins = []
    lines = []
    outputs = []
    for name, pin_body in liberty_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise PowerError(f"{cell}: pin {name} has direction {direction}")
        if attribute(pin_body, "three_state"):
            raise PowerError(f"{cell}: three-state pin {name} is not modelled")
        pins.append(f"{direction} wire {name}")
        if direction == "output":
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if function is None:
                raise PowerError(f"{cell}: output {name} has no function")
            outputs.append(f"  assign {name} = {liberty_expr(function, cell)};")

    for names, group in liberty_groups(body, "ff"):
        state, state_inverse = [part.strip() for part in names.split(",")]
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
        edge = clock_edge(attribute(group, "clocked_on"), cell)
        next_state = liberty_expr(attribute(group, "next_state"), cell)
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        if clear is None and preset is None:
            lines.append(f"  always @({edge}) {state} <= {next_state};")
            continue
        both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1") or "L")
        clear_level = liberty_expr(clear, cell) if clear else "1'b0"
        preset_level = liberty_expr(preset, cell) if preset else "1'b0"
        lines += [f"  wire clear_level = {clear_level};",
                  f"  wire preset_level = {preset_level};",
                  f"  always @({edge} or posedge clear_level or posedge preset_level)",
                  f"    if (clear_level && preset_level) {state} <= {both};",
                  f"    else if (clear_level) {state} <= 1'b0;",
                  f"    else if (preset_level) {state} <= 1'b1;",
                  f"    else {state} <= {next_state};"]

    for names, group in liberty_groups(body, "latch"):
        state, state_inverse = [part.strip() for part in names.split(",")]
        if attribute(group, "clear") or attribute(group, "preset"):
            raise PowerError(f"{cell}: latch with clear or preset is not modelled")
        enable = liberty_expr(attribute(group, "enable"), cell)
        data = liberty_expr(attribute(group, "data_in"), cell)
        lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};",
                  f"  always_latch if ({enable}) {state} = {data};"]

    for names, group in liberty_groups(body, "statetable"):
        inputs, nodes = [part.strip().strip('"').split() for part in names.split(",")]
        if len(nodes) != 1:
            raise PowerError(f"{cell}: statetable with {len(nodes)} nodes is not modelled")
        node = nodes[0]
        table = attribute(group, "table")
        branches = []
        for row in table.replace("\\", " ").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
                raise PowerError(f"{cell}: statetable row \"{row.strip()}\" is not modelled")
            terms = [(f"~{pin}" if level == "L" else pin) for pin, level in zip(inputs, fields[0]) if level != "-"]
            action = {"L": f"{node} = 1'b0;", "H": f"{node} = 1'b1;", "N": ";"}.get(fields[2][0])
            if action is None:
                raise PowerError(f"{cell}: statetable output \"{fields[2][0]}\" is not modelled")
            condition = " & ".join(terms) or "1'b1"
            branches.append(f"if ({condition}) {action}")
        lines += [f"  reg {node};", "  always_latch", "    " + "\n    else ".join(branches)]

    return "\n".join([f"module {cell} ({', '.join(pins)});"] + lines + outputs + ["endmodule", ""])


def write_cell_models(cells, macros, path):
    wanted = {cell for cell in cells if cell not in macros}
    found = {}
    for lib in std_libs():
        text = read_text(lib)
        for name, body in liberty_groups(text, "cell"):
            if name in wanted and name not in found:
                found[name] = cell_model(name, body)
    models = [found[cell] for cell in sorted(found)]
    for cell in sorted(wanted - set(found)):
        # Physical-only cells (fill, decap) have no Liberty view; an unconnected one needs only a name
        if cells[cell][1]:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            raise PowerError(f"cell {cell} is in no TT Liberty file and has connections")
    with open(path, "w") as handle:
        handle.write("// Zero-delay cell models from the TT Liberty\n`timescale 1ns/1ps\n\n")
        handle.write("\n".join(models))
    return len(found), len(wanted) - len(found)


# Simulation

def run(command, log_path, timeout, cwd=PROJECT, env=None):
    started = time.time()
    with open(log_path, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"time-out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise PowerError(f"{command[0]} is not on PATH")
    with open(log_path) as handle:
        text = handle.read()
    return result.returncode, text, time.time() - started


def build_simulator(netlist, out, threads):
    macros = macro_names()
    cells = netlist_cells(netlist)
    model_path = os.path.join(out, "cells.v")
    modelled, empty = write_cell_models(cells, macros, model_path)
    log(f"{sum(count for count, _ in cells.values())} instances of {len(cells)} cells, "
        f"{modelled} models from Liberty, {empty} physical-only")
    missing = [name for name in macros if name in cells and not os.path.isfile(os.path.join(PROJECT, "models", name + ".sv"))]
    if missing:
        raise PowerError(f"no model under models/ for {', '.join(missing)}")

    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    sources = [model_path] + [os.path.join(PROJECT, "models", name + ".sv") for name in macros if name in cells]
    sources += [os.path.abspath(netlist), os.path.join(PROJECT, "tb", "sao_tb.sv"),
                os.path.join(PROJECT, "tb", "sao_power_tb.sv")]
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "--top-module", "sao_power_tb", "--prefix", "Vpower", "-o", "power_sim",
               "--Mdir", obj, "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--output-split-cfuncs", "1000", "--output-groups", str(threads)] + sources
    code, text, seconds = run(command, os.path.join(out, "verilate.log"), BUILD_TIMEOUT_S)
    if code != 0:
        raise PowerError(f"Verilator failed on the netlist, see {out}/verilate.log")
    code, text, build_seconds = run(["make", "-s", "-C", obj, "-f", "Vpower.mk", f"-j{threads}",
                                     "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                                    os.path.join(out, "compile.log"), BUILD_TIMEOUT_S)
    binary = os.path.join(obj, "power_sim")
    if code != 0 or not os.path.isfile(binary):
        raise PowerError(f"C++ build of the simulator failed, see {out}/compile.log")
    log(f"simulator built in {seconds + build_seconds:.0f} s")
    return binary


def bench_lines(text):
    return [line for line in text.splitlines() if line and not line.startswith(("- ", "# "))]


def vcd_span(path):
    """First and last time stamp of a VCD file."""
    first = last = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        handle.readline()
        for line in handle:
            if line.startswith(b"#"):
                last = int(line[1:])
    if first is None or last is None:
        raise PowerError(f"{path} holds no time stamps")
    return first, last


def simulate_load(binary, out, load, window_cycles):
    base = load["plusargs"] + [f"+period_ns={CLOCK_PS / 1000:.3f}",
                                                "+verilator+rand+reset+2", f"+verilator+seed+{SIM_SEED}"]
    name = load["name"]

    # Whole run, untraced: the bench must pass
    code, text, pass_seconds = run([binary] + base, os.path.join(out, f"{name}.bench.log"), SIM_TIMEOUT_S)
    lines = bench_lines(text)
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        reason = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else f"exit {code}")
        raise PowerError(f"{name}: the bench does not pass on this netlist ({reason}), see {out}/{name}.bench.log")

    # Same run again, traced over the window only
    vcd = os.path.join(out, f"{name}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    window_args = [f"+power_vcd={vcd}"] + load["window"]
    if window_cycles:
        window_args.append(f"+power_cycles={window_cycles}")
    if load.get("skip_window"):
        window_args.append(f"+power_skip_cycles={window_cycles}")
    code, text, trace_seconds = run([binary] + base + window_args, os.path.join(out, f"{name}.window.log"),
                                    SIM_TIMEOUT_S)
    lines = bench_lines(text)
    failure = next((line for line in lines if "BENCH FAIL" in line or "POWER FAIL" in line), None)
    if failure:
        raise PowerError(f"{name}: {failure}")
    window = next((line for line in lines if line.startswith("POWER WINDOW")), None)
    if code != 0 or window is None:
        raise PowerError(f"{name}: the traced run printed no window, see {out}/{name}.window.log")
    fields = window.split()[2:]
    info = {key: int(value) for key, value in zip(fields[0::2], fields[1::2])}
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise PowerError(f"{name}: no activity dump {vcd}")
    info["start_ps"], info["end_ps"] = vcd_span(vcd)
    info.update(load=name, plusargs=" ".join(load["plusargs"]), vcd=vcd, vcd_bytes=os.path.getsize(vcd),
                seconds=round(pass_seconds + trace_seconds, 1))
    check_window(load, info, window_cycles or info["cycles"])
    log(f"{name}: bench passes, window of {info['cycles']} cycles from cycle {info['first_cycle']}, "
        f"{info['input_beats']} input and {info['output_beats']} output beats, "
        f"{info['vcd_bytes'] / 1e6:.0f} MB dump, {info['seconds']} s")
    return info


def check_window(load, info, cycles):
    span = info["end_ps"] - info["start_ps"]
    if info["cycles"] != cycles or span != cycles * CLOCK_PS:
        raise PowerError(f"{load['name']}: window is {info['cycles']} cycles and {span} ps in the dump, "
                         f"not {cycles} cycles of {CLOCK_PS} ps")
    if info["reset_cycles"]:
        raise PowerError(f"{load['name']}: reset is asserted for {info['reset_cycles']} cycles inside the window")
    rate = info["input_beats"] / info["cycles"]
    low, high = load["input_rate"]
    if not low <= rate <= high:
        raise PowerError(f"{load['name']}: {info['input_beats']} input beats in {info['cycles']} cycles "
                         f"({rate:.3f} a cycle), outside {low:.2f} to {high:.2f} for this load")


def simulate(args):
    if not os.path.isfile(args.netlist):
        raise PowerError(f"netlist {args.netlist} is missing")
    out = os.path.join(args.out, "sim")
    os.makedirs(out, exist_ok=True)
    summary = os.path.join(out, "windows.json")
    if os.path.exists(summary):
        os.remove(summary)
    binary = build_simulator(args.netlist, out, args.threads)

    # Full load first, since it sets the window length of the others
    windows = {"full": simulate_load(binary, out, LOADS[0], None)}
    cycles = windows["full"]["cycles"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(LOADS) - 1)) as pool:
        futures = {load["name"]: pool.submit(simulate_load, binary, out, load, cycles) for load in LOADS[1:]}
        for name, future in futures.items():
            windows[name] = future.result()

    # A held load must take the same window as its default twin
    for load in LOADS:
        twin = load["name"].replace("_held", "")
        if twin != load["name"] and windows[load["name"]]["first_cycle"] != windows[twin]["first_cycle"]:
            raise PowerError(f"{load['name']} starts at cycle {windows[load['name']]['first_cycle']}, "
                             f"{twin} at {windows[twin]['first_cycle']}")
    with open(summary, "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "window_cycles": cycles,
                   "clock_ps": CLOCK_PS, "load_plusargs": load_plusargs(), "loads": windows}, handle, indent=1)


def load_plusargs():
    return {load["name"]: " ".join(load["plusargs"]) for load in LOADS}


# Power analysis

def analyze_load(args, load, vcd, wires, out):
    env = dict(os.environ,
               POWER_LIBS=" ".join(std_libs()),
               POWER_MACRO_LIBS=" ".join(os.path.join(LIB_DIR, name + ".lib") for name in macro_names()),
               POWER_NETLIST=os.path.abspath(args.netlist), POWER_VCD=vcd, POWER_SCOPE=args.scope,
               POWER_CLOCK_PS=str(CLOCK_PS), POWER_WIRES=wires["kind"], POWER_WIRE_FILE=wires.get("file", ""),
               POWER_PREFIX=os.path.join(out, load), POWER_PROJECT=PROJECT, POWER_PLATFORM=PLATFORM)
    tool = "openroad" if wires["kind"] == "estimate" else "sta"
    command = [tool, "-no_init", "-exit", os.path.join(PROJECT, "scripts", "power_loads.tcl")]
    if tool == "openroad":
        command[1:1] = ["-threads", "1"]
    code, text, seconds = run(command, os.path.join(out, f"{load}.log"), STA_TIMEOUT_S, env=env)
    if code != 0 or "POWER DONE" not in text:
        error = next((line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))), f"exit {code}")
        raise PowerError(f"{load}: power analysis failed ({error}), see {out}/{load}.log")

    for suffix in ("annotation.rpt", "power.json"):
        if not os.path.isfile(os.path.join(out, f"{load}.{suffix}")):
            raise PowerError(f"{load}: the analysis wrote no {load}.{suffix}, see {out}/{load}.log")
    annotation = {}
    with open(os.path.join(out, f"{load}.annotation.rpt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1].isdigit():
                annotation[fields[0]] = int(fields[1])
            elif fields and fields[0] not in ("Annotated", "Unannotated"):
                raise PowerError(f"{load}: unread line in the annotation report: {line.strip()}")
    if "vcd" not in annotation or "unannotated" not in annotation:
        raise PowerError(f"{load}: the annotation report has no vcd or unannotated count")
    try:
        with open(os.path.join(out, f"{load}.power.json")) as handle:
            groups = json.load(handle)
        power = {kind: (groups["Total"][kind] - groups["Macro"][kind]) * 1e3
                 for kind in ("internal", "switching", "leakage", "total")}
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{load}: unreadable power report {out}/{load}.power.json ({error})")
    pins = sum(annotation.values())

    unannotated_drivers = drivers = dangling_drivers = None
    if wires["kind"] == "spef":
        path = os.path.join(out, f"{load}.parasitics.rpt")
        if not os.path.isfile(path):
            raise PowerError(f"{load}: the analysis wrote no {load}.parasitics.rpt, see {out}/{load}.log")
        with open(path) as handle:
            text = handle.read()
        counts = [int(count) for count in re.findall(r"^Found (\d+) (?:partially )?unannotated drivers\.", text, re.M)]
        total = re.search(r"^drivers (\d+)$", text, re.M)
        listed = re.search(r"^listed (\d+)$", text, re.M)
        loaded = re.search(r"^loaded (\d+)$", text, re.M)
        if len(counts) != 2 or not total or not listed or not loaded:
            raise PowerError(f"{load}: unread parasitic annotation report {path}")
        if int(listed.group(1)) != sum(counts):
            raise PowerError(f"{load}: {path} counts {sum(counts)} unannotated drivers but lists {listed.group(1)}")
        unannotated_drivers, drivers = int(loaded.group(1)), int(total.group(1))
        dangling_drivers = sum(counts) - unannotated_drivers
    classes = cell_classes(os.path.join(out, load), load)
    if abs(sum(classes.values()) - power["total"]) > 0.001 * max(power["total"], 1e-6) + 1e-4:
        raise PowerError(f"{load}: the cell classes add up to {sum(classes.values()):.3f} mW, "
                         f"the standard cells to {power['total']:.3f} mW")
    return {"power_mw": power, "classes_mw": classes, "annotated": annotation["vcd"], "pins": pins,
            "unannotated_drivers": unannotated_drivers, "drivers": drivers, "dangling_drivers": dangling_drivers,
            "macro_mw": groups["Macro"]["total"] * 1e3, "seconds": round(seconds, 1)}


# Cell classes of the breakdown, by the names that the tools give and the masters
# The tree builder names its buffers clkbuf_* and its dummy loads clkload*, the tree stage its
# latency-balancing pads clkpad_* (delaybuf_* in releases up to 1.1), and the resizer its hold
# buffers hold*.
CELL_CLASSES = [
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("flops", lambda name, master: master.startswith(("DFF", "SDF", "DHL", "DLL"))),
    ("clock tree buffers", lambda name, master: name.startswith(("clkbuf", "clkload"))),
    ("latency balancing", lambda name, master: name.startswith(("clkpad", "delaybuf"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("logic and other buffers", lambda name, master: True),
]


def cell_classes(prefix, load):
    """Standard-cell power in mW by cell class, from the per-cell report of one load."""
    masters = {}
    with open(f"{prefix}.masters.txt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise PowerError(f"{load}: unread line in {prefix}.masters.txt: {line.strip()}")
            masters[fields[0].replace("\\", "")] = fields[1]
    classes = dict.fromkeys([name for name, _ in CELL_CLASSES], 0.0)
    cells = 0
    with open(f"{prefix}.cells.rpt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or not re.match(r"^-?[0-9.]+e[-+][0-9]+$", fields[0]):
                continue
            name = fields[4].replace("\\", "")
            if name not in masters:
                raise PowerError(f"{load}: {name} in {prefix}.cells.rpt has no master")
            cells += 1
            if masters[name].startswith("fakeregfile"):
                continue
            for class_name, test in CELL_CLASSES:
                if test(name, masters[name]):
                    classes[class_name] += float(fields[3]) * 1e3
                    break
    if cells != len(masters):
        raise PowerError(f"{load}: {prefix}.cells.rpt gives {cells} cells of {len(masters)}")
    return classes


def analyze(args):
    if not os.path.isfile(args.netlist):
        raise PowerError(f"netlist {args.netlist} is missing")
    summary = os.path.join(args.out, "sim", "windows.json")
    if not os.path.isfile(summary):
        raise PowerError(f"{summary} is missing; run the simulation first")
    with open(summary) as handle:
        windows = json.load(handle)
    if windows["netlist"] != os.path.abspath(args.netlist):
        raise PowerError(f"the activity was simulated on {windows['netlist']}, not on {args.netlist}")
    if windows["clock_ps"] != CLOCK_PS:
        raise PowerError("the activity was simulated at another clock period")
    if windows.get("load_plusargs") != load_plusargs():
        raise PowerError(f"the activity was simulated with bench options {windows.get('load_plusargs')}, "
                         f"not {load_plusargs()}")
    if os.path.getmtime(args.netlist) > os.path.getmtime(summary):
        raise PowerError(f"{args.netlist} is newer than its simulated activity")

    if args.spef and os.path.isfile(args.spef):
        wires = {"kind": "spef", "file": os.path.abspath(args.spef), "text": f"parasitics from {args.spef}"}
    elif args.odb and os.path.isfile(args.odb):
        wires = {"kind": "estimate", "file": os.path.abspath(args.odb),
                 "text": f"estimated from the placement in {args.odb} ({args.spef or 'no SPEF'} is missing)"}
    else:
        wires = {"kind": "none", "text": f"none, pin capacitance only ({args.spef or 'no SPEF'} is missing)"}

    overrides = dict(item.split("=", 1) for item in args.activity)
    requested = args.loads.split(",") if args.loads else []
    for name, halves, full_name, _ in PARTIALS:
        if name in requested:
            requested += list(halves) + [full_name]
    requested += [load.get("reference", "full") for load in LOADS if load["name"] in requested]
    names = [load["name"] for load in LOADS if not requested or load["name"] in requested]
    out = os.path.splitext(args.report)[0] + "_sta"
    os.makedirs(out, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(names))) as pool:
        futures = {}
        for name in names:
            vcd = overrides.get(name, windows["loads"][name]["vcd"])
            if not os.path.isfile(vcd):
                raise PowerError(f"{name}: activity dump {vcd} is missing")
            futures[name] = pool.submit(analyze_load, args, name, vcd, wires, out)
        for name in names:
            results[name] = futures[name].result()
            results[name]["vcd"] = overrides.get(name, windows["loads"][name]["vcd"])
    return report(args, windows, wires, results)


def count_macros(netlist):
    """Register-file instances in the netlist, by master."""
    counts = {}
    pattern = re.compile(r"^\s*(fakeregfile_\w+)\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    unknown = sorted(set(counts) - set(MACRO_ESTIMATE_MW))
    if unknown:
        raise PowerError(f"no power estimate for {', '.join(unknown)}")
    if not counts:
        raise PowerError(f"no register file found in {netlist}")
    return counts


def report(args, windows, wires, results):
    failures = []
    full = results.get("full")
    if full is None:
        raise PowerError("full load was not analysed, so there is no reference")
    rows = []
    for load in LOADS:
        name = load["name"]
        if name not in results:
            continue
        result = results[name]
        reference = results.get(load.get("reference", "full"))
        if reference is None:
            failures.append(f"{name} share: its full load {load.get('reference', 'full')} was not analysed")
            continue
        share = 100.0 * result["power_mw"]["total"] / reference["power_mw"]["total"] \
            if reference["power_mw"]["total"] > 0 else None
        result["share_pct"] = share
        annotated_pct = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
        result["annotated_pct"] = annotated_pct
        if annotated_pct < MIN_ANNOTATED_PCT:
            failures.append(f"{name} annotation: {result['annotated']} of {result['pins']} pins "
                            f"({annotated_pct:.1f}%) carry simulated activity, under {MIN_ANNOTATED_PCT:.0f}%")
        if result["drivers"] is not None and result["unannotated_drivers"] > result["drivers"] * MAX_UNPARASITIC_PCT / 100:
            failures.append(f"{name} parasitics: {result['unannotated_drivers']} of {result['drivers']} drivers "
                            f"have no parasitics from the SPEF, over {MAX_UNPARASITIC_PCT:.0f}%")
        if share is None:
            failures.append(f"{name} share: full-load power is zero")
        elif load["limit_pct"] is not None and share > load["limit_pct"]:
            failures.append(f"{name} share: {share:.1f}% of full load, over the {load['limit_pct']:.0f}% limit")
        power = result["power_mw"]
        rows.append(f"{name:<14} {power['internal']:>9.3f} {power['switching']:>10.3f} {power['leakage']:>8.4f} "
                    f"{power['total']:>8.3f} {share if share is not None else float('nan'):>7.1f}")

    # Partial load: the mean of the two windows of its CTU period
    for partial, halves, full_name, limit in PARTIALS:
        if not any(name in results for name in halves):
            continue
        if not all(name in results for name in halves):
            failures.append(f"{partial} share: only one of its two windows was analysed")
            continue
        reference = results.get(full_name)
        if reference is None:
            failures.append(f"{partial} share: its full load {full_name} was not analysed")
            continue
        windows_of = [results[name] for name in halves]
        mean = {
            "power_mw": {kind: sum(half["power_mw"][kind] for half in windows_of) / 2
                         for kind in windows_of[0]["power_mw"]},
            "classes_mw": {kind: sum(half["classes_mw"][kind] for half in windows_of) / 2
                           for kind in windows_of[0]["classes_mw"]},
            "macro_mw": sum(half["macro_mw"] for half in windows_of) / 2,
        }
        share = 100.0 * mean["power_mw"]["total"] / reference["power_mw"]["total"] \
            if reference["power_mw"]["total"] > 0 else None
        mean["share_pct"] = share
        if share is None:
            failures.append(f"{partial} share: full-load power is zero")
        elif limit is not None and share > limit:
            failures.append(f"{partial} share: {share:.1f}% of full load, over the {limit:.0f}% limit")
        power = mean["power_mw"]
        rows.append(f"{partial:<14} {power['internal']:>9.3f} {power['switching']:>10.3f} {power['leakage']:>8.4f} "
                    f"{power['total']:>8.3f} {share if share is not None else float('nan'):>7.1f}")
        results[partial] = mean

    period_ns = CLOCK_PS / 1000
    cycles = windows["window_cycles"]
    lines = [
        "Standard-cell power of sao_top at TT (0.70 V, 25 C), clk at 943 ps",
        "",
        f"Netlist  {args.netlist}",
        f"Wires    {wires['text']}" + (f", {full['unannotated_drivers']} of {full['drivers']} loaded drivers have none"
                                          f" ({full['dangling_drivers']} drive no load and have no wire)"
                                          if full["drivers"] is not None else ""),
        f"Clock    {'propagated through the clock tree' if wires['kind'] == 'spef' else 'ideal (no routed clock tree)'}",
        f"Window   {cycles} cycles ({cycles * period_ns / 1000:.3f} us) of each run, "
        f"activity from the bench on this netlist",
        "Input    the bench's default activity between beats, which zeroes TDATA, TUSER and TLAST;",
        f"         the *_held loads keep the last beat on them instead ({' '.join(HELD)}), and the",
        "         partial_held share, against full_held, is a figure under that assumption only",
        "",
        "The register-file macros are left out. Their Liberty views hold placeholder power tables, and",
        "the power-grid figures for them are estimates, so any total that adds them is an estimate too.",
        "The tables up to the last one leave them out.",
        "",
        "Load            Internal  Switching  Leakage    Total   Share",
        "                     mW         mW       mW       mW       %",
    ] + rows + [
        "",
        "Load           Run                                          First cycle  Input beats  Output beats  Annotated pins",
    ]
    for load in LOADS:
        name = load["name"]
        if name not in results:
            continue
        info = windows["loads"][name]
        result = results[name]
        source = "" if result["vcd"] == info["vcd"] else f"  (activity from {result['vcd']})"
        lines.append(f"{name:<14} {info['plusargs']:<44} {info['first_cycle']:>11} {info['input_beats']:>12} "
                     f"{info['output_beats']:>13}  {result['annotated']}/{result['pins']} "
                     f"({result['annotated_pct']:.1f}%){source}")
    names = [load["name"] for load in LOADS if load["name"] in results]
    names += [partial for partial, _, _, _ in PARTIALS if partial in results]
    lines += ["", "Power by cell class, mW" + " " * 17 + "".join(f"{name:>15}" for name in names)]
    for class_name, _ in CELL_CLASSES:
        lines.append(f"{class_name:<40}" + "".join(f"{results[name]['classes_mw'][class_name]:>15.3f}"
                                                   for name in names))
    lines += ["", "Register files from their placeholder tables, not counted: " + ", ".join(
        f"{name} {results[name]['macro_mw']:.2f} mW" for name in names) + "."]

    # Estimated totals with the register files at the specification's estimates
    macros = count_macros(args.netlist)
    macro_mw = sum(MACRO_ESTIMATE_MW[master] * count for master, count in macros.items())
    lines += ["", "Estimates with the register files added (" + ", ".join(
        f"{count} {master} at {MACRO_ESTIMATE_MW[master]:.1f} mW" for master, count in sorted(macros.items()))
        + f", {macro_mw:.1f} mW in all):", "",
        "Load           Total (estimate)  Share (estimate)",
        "                            mW                 %"]
    references = {load["name"]: load.get("reference", "full") for load in LOADS}
    references.update({partial: full_name for partial, _, full_name, _ in PARTIALS})
    for name in [load["name"] for load in LOADS if load["name"] not in PARTIAL_HALVES] + [p for p, _, _, _ in PARTIALS]:
        if name in results and references[name] in results:
            total = results[name]["power_mw"]["total"] + macro_mw
            results[name]["estimate_mw"] = total
            full_estimate = results[references[name]]["power_mw"]["total"] + macro_mw
            lines.append(f"{name:<14} {total:>16.3f} {100.0 * total / full_estimate:>17.1f}")
    lines += ["", "The full-load window is one CTU period of the workload in steady state, from the end of CTU 2",
              "to the end of CTU 3. The partial load sends the same pictures with CCSAO off at half rate. Its",
              "CTU period is two windows long: partial_1 starts at the end of CTU 2 and partial_2 follows it,",
              "and the partial load is their mean. The idle window starts at cycle 1000 of its run, after",
              "reset and the post-reset clear. The held loads take the same windows.", ""]
    limits = [(load["name"], load["limit_pct"]) for load in LOADS] + [(p, limit) for p, _, _, limit in PARTIALS]
    for name, limit in limits:
        share = results.get(name, {}).get("share_pct")
        if limit is not None and share is not None and share <= limit:
            lines.append(f"PASS {name} share: {share:.1f}% of full load, within the {limit:.0f}% limit")
    lines += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    with open(os.path.splitext(args.report)[0] + ".json", "w") as handle:
        json.dump({"wires": wires["kind"], "window_cycles": cycles, "loads": results}, handle, indent=1)
    print(text, end="")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=("simulate", "analyze", "all"))
    parser.add_argument("--netlist", default="build/sao/final/sao_top.v")
    parser.add_argument("--spef", default="build/sao/final/sao_top.spef")
    parser.add_argument("--odb", default="", help="placed database for a wire estimate when the SPEF is missing")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--report", default="", help="default: OUT/power.rpt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--loads", default="", help="comma-separated subset, full load always included")
    parser.add_argument("--activity", action="append", default=[], metavar="LOAD=VCD",
                        help="take the activity of LOAD from another dump (self-test)")
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))
    args.report = args.report or os.path.join(args.out, "power.rpt")
    if args.loads and "full" not in args.loads.split(","):
        args.loads += ",full"

    started = time.time()
    try:
        if args.stage in ("simulate", "all"):
            simulate(args)
        failures = analyze(args) if args.stage in ("analyze", "all") else []
    except (PowerError, OSError) as error:
        print(f"FAIL power: {error}", flush=True)
        return 1
    log(f"done in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
