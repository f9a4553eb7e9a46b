#!/usr/bin/env python3
"""Simulation models for the cells and register files of a netlist, checked against Liberty."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")

# Flop outputs change 50 ps after the clock edge. With zero delay everywhere, a flop on a deeper
# branch of the clock tree sees the edge a few delta cycles late and captures its neighbour's new
# value, which shortens scan chains in simulation.
FLOP_DELAY_NS = 0.05
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VERILOG_WORDS = {"module", "primitive", "assign", "input", "output", "wire", "reg"}


class ModelError(Exception):
    pass


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def netlist_masters(text):
    return {name for name in INSTANCE.findall(text) if name not in VERILOG_WORDS}


# Platform models
# dff.v replaces the UDP flops for Verilator only, so the SEQ file is read instead.
def platform_modules():
    modules = {}
    primitives = {}
    directory = platform_dir() / "verilog" / "stdcell"
    files = sorted(directory.glob("asap7sc7p5t_*_RVT_*.v")) + [directory / "empty.v"]
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise ModelError(f"no cell models found in {directory}")
    return modules, primitives


def module_outputs(text):
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    return outputs


def cell_models(masters, break_model=None):
    """Returns the model text for every standard cell in masters, and the output pins of each."""
    modules, primitives = platform_modules()
    texts = []
    outputs = {}
    for master in sorted(masters):
        match = CELL_NAME.match(master)
        if not match:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in modules:
            raise ModelError(f"no model for {master} (looked for {base})")
        text = re.sub(rf"^module\s+{base}\b", f"module {master}", modules[base], count=1, flags=re.M)
        if "altos_dff" in text:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);",
                                  text, flags=re.M)
            if count != 1:
                raise ModelError(f"{master}: flop output buffer not found, cannot add the clock-to-output delay")
        if break_model == match.group(1):
            text = break_cell(master, text)
        texts.append(text)
        outputs[master] = module_outputs(text)
    return "`timescale 1ns/10ps\n\n" + "\n\n".join(list(primitives.values()) + texts) + "\n", outputs


# Self-test fault: the gate latch opens in the high phase, so GCLK follows ENA while CLK is high.
def break_cell(master, text):
    broken, count = re.subn(r"not \(int_fwire_clk, delayed_CLK\);", "buf (int_fwire_clk, delayed_CLK);", text)
    if count != 1:
        raise ModelError(f"cannot break {master}: latch clock inverter not found")
    return broken


# Register files
# The project's models load pseudo-random words at power-up; here every word starts unknown.
def macro_models(masters):
    texts = []
    for master in sorted(masters & set(MACROS)):
        path = PROJECT_DIR / "models" / f"{master}.sv"
        text = path.read_text()
        text, count = re.subn(r"memory\[index\] = power_up_word\(index\);", "memory[index] = 'x;", text)
        if count != 1:
            raise ModelError(f"{path}: power-up loop not found, cannot start the array unknown")
        texts.append(text)
    return "\n".join(texts)


# Liberty
def liberty_paths():
    paths = []
    directory = platform_dir() / "lib" / "NLDM"
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS.values():
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise ModelError(f"expected one SS Liberty file for {group} {flavour}, found {len(found)}")
            paths.append(found[0])
    return paths


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def block(text, start):
    """Text of the group whose opening brace follows start, up to its closing brace."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ModelError("unbalanced Liberty group")


def liberty_cells(wanted):
    cells = {}
    for path in liberty_paths():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\((\w+)\)", text, re.M):
            if match.group(1) not in wanted:
                continue
            body = block(text, match.start())
            cell = {"pins": {}, "ff": None, "statetable": None, "latch": "latch (" in body}
            for pin in re.finditer(r"^\s*pin\s*\((\w+)\)", body, re.M):
                pin_body = block(body, pin.start())
                cell["pins"][pin.group(1)] = {
                    "direction": attribute(pin_body, "direction"),
                    "function": attribute(pin_body, "function"),
                    "state_function": attribute(pin_body, "state_function"),
                }
            ff = re.search(r"^\s*ff\s*\((\w+)\s*,\s*(\w+)\)", body, re.M)
            if ff:
                ff_body = block(body, ff.start())
                cell["ff"] = {
                    "state": ff.group(1), "inverse": ff.group(2),
                    "clocked_on": attribute(ff_body, "clocked_on"),
                    "next_state": attribute(ff_body, "next_state"),
                    "clear": attribute(ff_body, "clear"), "preset": attribute(ff_body, "preset"),
                }
            table = re.search(r"^\s*statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)", body, re.M)
            if table:
                table_body = block(body, table.start())
                rows = re.search(r"table\s*:\s*\"(.*?)\"", table_body, re.S).group(1)
                cell["statetable"] = {
                    "inputs": table.group(1).split(), "states": table.group(2).split(),
                    "rows": [row.replace("\\", " ").split() for row in rows.split(",") if row.strip()],
                }
            cells[match.group(1)] = cell
    missing = set(wanted) - set(cells)
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(sorted(missing))}")
    return cells


def verilog_expression(function, names):
    """Liberty function to a Verilog expression, with each pin or state name mapped through names."""
    if function in ("0", "1"):
        return f"1'b{function}"
    tokens = re.findall(r"\w+|[!*+^&|()']|\s+", function)
    if "".join(tokens) != function:
        raise ModelError(f"cannot read Liberty function '{function}'")
    if "'" in tokens:
        raise ModelError(f"postfix inversion in '{function}' is not handled")
    operators = {"!": "~", "*": "&", "+": "|", "^": "^", "&": "&", "|": "|", "(": "(", ")": ")"}
    words = []
    for token in tokens:
        if token.isspace():
            continue
        if token in operators:
            words.append(operators[token])
        elif token in names:
            words.append(names[token])
        else:
            raise ModelError(f"unknown name '{token}' in Liberty function '{function}'")
    return " ".join(words)


# Model check
# Combinational cells are compared on every input vector, flops and clock gates on a random sequence
# against a reference built from the Liberty ff or statetable group.
def failure_display(master, pin, index, detail, values):
    return (f"      if (out_{index}_{pin} !== (EXPECTED)) begin\n"
            f"        $display(\"MODEL FAIL {master} {pin}: {detail}, model %b, Liberty %b\", {values}"
            f"out_{index}_{pin}, EXPECTED); errors = errors + 1;\n"
            f"      end")


def combinational_test(master, cell, index, inputs, names, pins_out):
    lines = [f"    for (vector = 0; vector < {1 << len(inputs)}; vector = vector + 1) begin",
             f"      in_{index} = vector; #1;"]
    for pin in pins_out:
        expected = verilog_expression(cell["pins"][pin]["function"], names)
        lines.append(failure_display(master, pin, index, "inputs %b", f"in_{index}, ").replace("EXPECTED", expected))
    lines += ["    end", f"    $display(\"MODEL CHECKED {master} combinational\");"]
    return lines, []


def flop_test(master, cell, index, inputs, names, pins_out):
    ff = cell["ff"]
    if ff["clear"] or ff["preset"]:
        raise ModelError(f"{master}: flops with clear or preset are not handled")
    if ff["clocked_on"] not in inputs:
        raise ModelError(f"{master}: clocked_on '{ff['clocked_on']}' is not a plain input")
    state = f"state_{index}"
    state_names = dict(names, **{ff["state"]: state, ff["inverse"]: f"~{state}"})
    clock = names[ff["clocked_on"]]
    lines = [f"    in_{index} = 0;", "    for (step = 0; step < 400; step = step + 1) begin"]
    lines += [f"      {names[pin]} = $random(seed);" for pin in inputs if pin != ff["clocked_on"]]
    lines += [f"      #1 {state} = {verilog_expression(ff['next_state'], names)}; {clock} = 1'b1;",
              f"      #1 {clock} = 1'b0;"]
    for pin in pins_out:
        expected = verilog_expression(cell["pins"][pin]["function"], state_names)
        lines.append(failure_display(master, pin, index, "step %0d", "step, ").replace("EXPECTED", expected))
    lines += ["    end", f"    $display(\"MODEL CHECKED {master} flop\");"]
    return lines, [f"  reg {state};"]


def statetable_test(master, cell, index, inputs, names, pins_out):
    table = cell["statetable"]
    if len(table["states"]) != 1 or "CLK" not in inputs:
        raise ModelError(f"{master}: only a one-state table clocked by CLK is handled")
    state = f"state_{index}"
    levels = {"L": "1'b0", "H": "1'b1"}
    branches = []
    for row in table["rows"]:
        if len(row) != len(table["inputs"]) + 4 or row[-4] != ":" or row[-2] != ":" or row[-1] not in "LHN":
            raise ModelError(f"{master}: cannot read statetable row '{' '.join(row)}'")
        terms = [f"{names[pin]} === {levels[value]}" for pin, value in zip(table["inputs"], row) if value != "-"]
        action = f"{state} = {levels[row[-1]]};" if row[-1] in levels else ";"
        branches.append(f"if ({' && '.join(terms) or '1'}) {action}")
    reference = [f"  reg {state};", f"  always @(in_{index}) begin\n    {' else '.join(branches)}\n  end"]

    # The other inputs change at random in both phases of CLK.
    state_names = dict(names, **{table["states"][0]: state})
    clock = names["CLK"]
    lines = [f"    in_{index} = 0;",
             "    for (step = 0; step < 2000; step = step + 1) begin",
             f"      if (step % 4 == 0) {clock} = ~{clock};",
             "      else begin"]
    lines += [f"        if ($random(seed) % 3 == 0) {names[pin]} = ~{names[pin]};" for pin in inputs if pin != "CLK"]
    lines += ["      end", "      #1;"]
    for pin in pins_out:
        function = cell["pins"][pin]["state_function"] or cell["pins"][pin]["function"]
        expected = verilog_expression(function, state_names)
        test = failure_display(master, pin, index, "step %0d, inputs %b", f"step, in_{index}, ")
        lines.append(test.replace("EXPECTED", expected).replace("if (out_", "if (step > 8 && out_", 1))
    lines += ["    end", f"    $display(\"MODEL CHECKED {master} clock gate\");"]
    return lines, reference


def check_testbench(cells, outputs):
    declarations = []
    tests = []
    for index, (master, cell) in enumerate(sorted(cells.items())):
        inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
        pins_out = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        if set(pins_out) != outputs[master]:
            raise ModelError(f"{master}: Liberty outputs {sorted(pins_out)}, model outputs {sorted(outputs[master])}")
        if cell["latch"]:
            raise ModelError(f"{master}: latches are not handled")
        names = {pin: f"in_{index}[{bit}]" for bit, pin in enumerate(inputs)}
        connections = [f".{pin}({names[pin]})" for pin in inputs] + [f".{pin}(out_{index}_{pin})" for pin in pins_out]
        declarations.append(f"  reg [{max(len(inputs), 1) - 1}:0] in_{index};")
        declarations += [f"  wire out_{index}_{pin};" for pin in pins_out]
        declarations.append(f"  {master} u_{index} ({', '.join(connections)});")
        if cell["ff"]:
            test = flop_test
        elif cell["statetable"]:
            test = statetable_test
        else:
            test = combinational_test
        lines, reference = test(master, cell, index, inputs, names, pins_out)
        declarations += reference
        tests.append("\n".join(lines))

    body = "\n".join(declarations)
    sequence = "\n".join(tests)
    return f"""`timescale 1ns/10ps
module cell_check;
  integer errors = 0;
  integer vector;
  integer step;
  integer seed = 7;
{body}
  initial begin
{sequence}
    $display("MODEL ERRORS %0d", errors);
    $finish;
  end
endmodule
"""


def check(cell_text, outputs, out_dir, timeout):
    """Runs the model check; returns the lines to report and the number of failures."""
    # Physical-only cells (taps) have no pins and nothing to check.
    checked = liberty_cells({master for master, pins in outputs.items() if pins})
    bench = out_dir / "cell_check.v"
    bench.write_text(check_testbench(checked, outputs))
    (out_dir / "cells.v").write_text(cell_text)
    compiled = out_dir / "cell_check.vvp"
    run = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "cell_check", str(bench),
                          str(out_dir / "cells.v")], capture_output=True, text=True, timeout=timeout)
    if run.returncode != 0 or (run.stdout + run.stderr).strip():
        raise ModelError(f"iverilog failed or warned on the cell check:\n{run.stdout}{run.stderr}")
    run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True, timeout=timeout)
    (out_dir / "cell_check.log").write_text(run.stdout + run.stderr)
    errors = re.search(r"^MODEL ERRORS (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not errors:
        raise ModelError(f"cell check did not finish, see {out_dir / 'cell_check.log'}")
    checked_count = len(re.findall(r"^MODEL CHECKED ", run.stdout, re.M))
    failures = re.findall(r"^MODEL FAIL .*$", run.stdout, re.M)
    failed_cells = sorted({line.split()[2] for line in failures})
    lines = [f"cell models checked against Liberty: {checked_count}, failing: {len(failed_cells)}"]
    lines += ["FAIL cell model " + next(line for line in failures if line.split()[2] == master)[11:]
              for master in failed_cells]
    if checked_count != len(checked):
        raise ModelError(f"cell check covered {checked_count} of {len(checked)} cells")
    if int(errors.group(1)) != len(failures):
        raise ModelError(f"cell check counted {errors.group(1)} errors but printed {len(failures)}")
    return lines, len(failed_cells)


def build(netlist_text, out_dir, timeout=600, break_model=None):
    """Writes cells.v and macros.sv under out_dir and checks the cell models.
    Returns the model files, the output pins per cell, the report lines and the failure count."""
    out_dir.mkdir(parents=True, exist_ok=True)
    masters = netlist_masters(netlist_text) - set(re.findall(r"^\s*module\s+(\w+)", netlist_text, re.M))
    unknown = {master for master in masters if not CELL_NAME.match(master) and master not in MACROS}
    if unknown:
        raise ModelError(f"no model for {', '.join(sorted(unknown))}")
    cell_text, outputs = cell_models(masters, break_model)
    lines, failures = check(cell_text, outputs, out_dir, timeout)
    (out_dir / "macros.sv").write_text(macro_models(masters))
    return [out_dir / "cells.v", out_dir / "macros.sv"], outputs, lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--break-model", metavar="CELL", help="self-test: break the latch of this clock gate (ICGx1)")
    args = parser.parse_args()
    try:
        _, _, lines, failures = build(args.netlist.read_text(), args.out, break_model=args.break_model)
    except (ModelError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cell models: {error}")
        return 1
    print("\n".join(lines))
    print("FAIL cell models" if failures else "PASS cell models")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
