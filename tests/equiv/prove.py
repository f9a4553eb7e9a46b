#!/usr/bin/env python3
"""Prove surviving mutants equivalent to the RTL, and refute copies that are known to differ."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
BMC_FRAMES = 24
BMC_SECONDS = 120


@dataclass
class Edit:
    file: str
    old: str
    new: str


@dataclass
class Copy:
    """A renamed copy of an RTL module, for a mutant that sits in one instance of it."""
    file: str
    module: str
    edits: list


@dataclass
class Proof:
    mutant: str
    edits: list = field(default_factory=list)
    copies: list = field(default_factory=list)
    top: str = "sao_top"
    cuts: list = field(default_factory=list)
    # Internal nets made ports of the flattened design for the wrapper, as {port: net}
    probes: dict = field(default_factory=dict)
    wrapper: str = ""
    defines: list = field(default_factory=list)
    gate: bool = True
    method: str = "dprove"
    # Depth of the first bounded search; a whole-design difference lies past the post-reset clear
    frames: int = BMC_FRAMES
    expect: str = "proved"
    seconds: int = 3600
    group: str = "proofs"
    # Elaborate the unedited design too; a wrapper that reads only the edited one turns this off
    gold: bool = True


# Mutant edits

HIGH_FOUR = dict(
    edits=[Edit("sao_class_eval.sv", "sao_prefix_compare #(.WIDTH(17)) u_high_four",
                "sao_prefix_compare_mutant #(.WIDTH(17)) u_high_four")],
    copies=[Copy("sao_prefix_compare.sv", "sao_prefix_compare_mutant",
                 [Edit("sao_prefix_compare.sv",
                       "assign group_propagate[0][bit_index] = a[bit_index] ^ b[bit_index];",
                       "assign group_propagate[0][bit_index] = (bit_index == 8) ? 1'b0 : a[bit_index] ^ b[bit_index];")])],
    top="sao_class_eval", wrapper="eval_equiv.sv")

WINDOW_BIT39 = dict(
    edits=[Edit("sao_band_window.sv", "sao_compare #(.WIDTH(48)) u_compare",
                "sao_compare_mutant #(.WIDTH(48)) u_compare")],
    copies=[Copy("sao_compare.sv", "sao_compare_mutant",
                 [Edit("sao_compare.sv",
                       "          .propagate_high (node_equal[level-1][2*index+1]),\n"
                       "          .generate_low   (node_less[level-1][2*index]),\n"
                       "          .propagate_low",
                       "          .propagate_high ((level == 1 && index == 19) ? 1'b1 : node_equal[level-1][2*index+1]),\n"
                       "          .generate_low   (node_less[level-1][2*index]),\n"
                       "          .propagate_low")])],
    top="sao_select", wrapper="select_equiv.sv")

EDGE_READ_HOLD = dict(
    edits=[Edit("sao_edge_stats.sv",
                "    if (reading) begin\n      read_sum <= class_sum;\n      read_count <= class_count;\n    end\n",
                "    read_sum <= class_sum;\n    if (reading) begin\n      read_count <= class_count;\n    end\n")],
    top="sao_edge_stats", wrapper="edge_read_equiv.sv")

SELECT_CR_BAND = dict(
    edits=[Edit("sao_select.sv", "          luma_band_cost <= window_cost;\n",
                "          luma_band_cost <= window_cost;\n          cr_band_cost <= window_cost;\n")],
    probes={"probe_window_valid": "u_window.best_valid", "probe_window_group": "u_window.best_group",
            "probe_finish_stage": "finish_stage"},
    top="sao_select", wrapper="select_band_equiv.sv")

# Units cut out of a whole-design proof, as patterns of the per-instance module names. A cut unit's
# inputs are compared like outputs and its outputs are shared by both designs, so a cut is sound
# wherever the mutant is not inside it.
LANES = ["ccsao_lane$*"]
STATISTICS = ["sao_bin_bank$*", "sao_edge_stats$*", "sao_classifier$*"]
EVALUATION = ["sao_class_eval$*", "sao_select$*", "sao_ccsao_select$*"]

EDGE_READ_SAMPLED = dict(
    cuts=LANES + ["sao_bin_bank$*", "sao_classifier$*", "sao_select$*", "sao_ccsao_select$*"],
    probes={"probe_request_valid": "u_decision.request_valid",
            "probe_request_source": "u_decision.request_source",
            "probe_read_valid_out": "u_edge_stats.read_valid_out"},
    wrapper="edge_read_sampled.sv", gate=False)

SELECT_BAND_ORDER = dict(
    cuts=LANES + STATISTICS + ["sao_ccsao_select$*"],
    probes={"probe_datapath_gate": "u_decision.gate_datapath",
            "probe_window_valid": "u_decision.u_select.u_window.best_valid",
            "probe_window_group": "u_decision.u_select.u_window.best_group",
            "probe_finish_stage": "u_decision.u_select.finish_stage",
            "probe_active_enable": "u_ingest.active_enable"},
    wrapper="select_band_order.sv", gate=False)

EDGE_GATE_QUIET = dict(
    cuts=LANES + ["sao_bin_bank$*"] + EVALUATION,
    probes={"probe_clear_next": "u_decision.clear_next", "probe_active_next": "u_decision.active_next",
            "probe_reset_early": "reset_early", "probe_reset": "reset", "probe_active_enable": "active_enable",
            "probe_edge_luma_count": "edge_luma_count", "probe_edge_chroma_count": "edge_chroma_count",
            "probe_luma_edge_valid": "luma_edge_valid", "probe_chroma_edge_valid": "chroma_edge_valid",
            "probe_edge_read_valid": "edge_read_valid", "probe_edge_clear": "edge_clear",
            "probe_gate_edge_stats": "gate_edge_stats"},
    wrapper="edge_gate_quiet.sv", gate=False, method="pdr")

EDGE_CLEAR_PAIRED = dict(
    cuts=LANES + ["sao_bin_bank$*"] + EVALUATION,
    probes={"probe_state": "u_decision.state", "probe_step": "u_decision.step", "probe_reset": "reset",
            "probe_edge_clear": "edge_clear", "probe_gate_edge_stats": "gate_edge_stats",
            "probe_luma_edge_valid": "luma_edge_valid", "probe_chroma_edge_valid": "chroma_edge_valid",
            "probe_edge_read_valid": "edge_read_valid", "probe_reading": "u_edge_stats.reading"},
    wrapper="edge_clear_paired.sv", gate=False, method="pdr")

# A second classifier behind the mutant's gate, beside the design's own
CLASSIFIER_OUTPUTS = [
    "luma_band_valid", "luma_band_index", "luma_band_error", "luma_edge_valid", "luma_edge_category",
    "luma_edge_error", "chroma_band_valid", "chroma_band_component", "chroma_band_index", "chroma_band_error",
    "chroma_edge_valid", "chroma_edge_component", "chroma_edge_category", "chroma_edge_error"]


def classifier_shadow(gate):
    """The design with a second classifier, whose clock gate loads gate."""
    return dict(edits=[
        Edit("sao_decision.sv", "  output logic                         gate_classifier,\n",
             "  output logic                         gate_classifier,\n"
             "  output logic                         gate_shadow,\n"),
        Edit("sao_decision.sv", "  // Issue decode\n  // Pass 1 order",
             "  always_ff @(posedge clk) begin\n"
             "    if (reset || reset_early) begin\n"
             "      gate_shadow <= 1'b1;\n"
             "    end else begin\n"
             f"      gate_shadow <= {gate};\n"
             "    end\n"
             "  end\n\n"
             "  // Issue decode\n  // Pass 1 order"),
        Edit("sao_top.sv", "  logic                       gate_classifier;\n",
             "  logic                       gate_classifier;\n"
             "  logic                       gate_shadow;\n"
             "  logic                       shadow_clk;\n"
             "  logic [1:0]                 shadow_luma_band_valid;\n"
             "  logic [1:0][4:0]            shadow_luma_band_index;\n"
             "  logic [1:0][10:0]           shadow_luma_band_error;\n"
             "  logic [1:0][3:0]            shadow_luma_edge_valid;\n"
             "  logic [1:0][3:0][1:0]       shadow_luma_edge_category;\n"
             "  logic [1:0][10:0]           shadow_luma_edge_error;\n"
             "  logic                       shadow_chroma_band_valid;\n"
             "  logic                       shadow_chroma_band_component;\n"
             "  logic [4:0]                 shadow_chroma_band_index;\n"
             "  logic [10:0]                shadow_chroma_band_error;\n"
             "  logic [3:0]                 shadow_chroma_edge_valid;\n"
             "  logic                       shadow_chroma_edge_component;\n"
             "  logic [3:0][1:0]            shadow_chroma_edge_category;\n"
             "  logic [10:0]                shadow_chroma_edge_error;\n"),
        Edit("sao_top.sv", "    .gate_classifier       (gate_classifier),\n",
             "    .gate_classifier       (gate_classifier),\n    .gate_shadow           (gate_shadow),\n"),
        Edit("sao_top.sv", "  // Edge statistics\n",
             "  sao_clock_gate u_cg_shadow (\n"
             "    .clk         (clk),\n"
             "    .enable      (gate_shadow),\n"
             "    .test_enable (scan_en),\n"
             "    .gated_clk   (shadow_clk)\n"
             "  );\n\n"
             "  sao_classifier u_shadow (\n"
             "    .clk                       (shadow_clk),\n"
             "    .reset                     (reset[RESET_CLASSIFIER]),\n"
             + "".join(f"    .{name:<26}({name}),\n" for name in [
                 "band_luma_valid", "band_luma_reconstructed", "band_luma_original", "band_chroma_valid",
                 "band_chroma_component", "band_chroma_reconstructed", "band_chroma_original",
                 "edge_luma_count", "edge_luma_centre", "edge_luma_original", "edge_luma_neighbour",
                 "edge_chroma_count", "edge_chroma_component", "edge_chroma_centre", "edge_chroma_original",
                 "edge_chroma_neighbour"])
             + ",\n".join(f"    .{name:<26}(shadow_{name})" for name in CLASSIFIER_OUTPUTS)
             + "\n  );\n\n  // Edge statistics\n"),
    ],
    probes={**{f"probe_{name}": name for name in CLASSIFIER_OUTPUTS},
            **{f"probe_shadow_{name}": f"shadow_{name}" for name in CLASSIFIER_OUTPUTS},
            "probe_gate_edge_stats": "gate_edge_stats", "probe_gate_band_luma": "gate_band_luma",
            "probe_gate_band_chroma": "gate_band_chroma", "probe_active_enable": "active_enable",
            "probe_reset": "reset"},
    cuts=LANES + ["sao_bin_bank$*", "sao_edge_stats$*"] + EVALUATION,
    wrapper="classifier_shadow.sv", gold=False, method="pdr")


CLASSIFIER_SHADOW = classifier_shadow(
    "~clear_next | ((luma_enable | chroma_enable) & (active_next | classifier_active))")

PROOFS = {
    # Survivors of the mutant draw
    "select-cr-band": Proof(
        "rtl/sao_select.sv:180: the case match for '2'd0' stuck at 0 in the logic of cr_band_cost",
        **SELECT_CR_BAND),
    "eval-high-four": Proof(
        "rtl/sao_prefix_compare.sv:29: u_decision.u_eval.u_high_four.group_propagate[93] stuck at 0",
        **HIGH_FOUR),
    "window-compare-bit39": Proof(
        "rtl/sao_prefix_cell.sv:12: u_decision.u_select.u_window.u_compare.g_level[1].g_node[19] "
        "propagate_high stuck at 1",
        **WINDOW_BIT39),
    "classifier-gate-shadow": Proof(
        "rtl/sao_decision.sv:312: clear_next inverted in the logic of gate_classifier", **CLASSIFIER_SHADOW),
    "flags-unconfigured": Proof(
        "rtl/sao_ingest.sv:469: ctu_first stuck at 1 as the condition of the ctu_flags load (bit 0)",
        [Edit("sao_ingest.sv", "        ctu_flags[2] <= beat_late;\n      end\n",
              "        ctu_flags[2] <= beat_late;\n      end\n      ctu_flags[0] <= unconfigured;\n")],
        cuts=LANES + STATISTICS + EVALUATION),

    "edge-read-hold": Proof(
        "rtl/sao_edge_stats.sv:289: reading stuck at 1 as the condition of 'if (reading)', in the logic of read_sum",
        **EDGE_READ_HOLD),

    # Properties of the design that the proofs above take as their inputs
    "edge-read-sampled": Proof(
        "none: the decision samples edge_read_sum only while read_valid_out of the edge statistics is high",
        **EDGE_READ_SAMPLED),


    "edge-gate-quiet": Proof(
        "rtl/sao_top.sv:251: luma_edge_valid[4] stuck at 0 in '|luma_edge_valid' of edge_stats_active; "
        "where only the design's gate is open, the edge statistics see no event, read request or clear",
        **EDGE_GATE_QUIET),

    "edge-clear-paired": Proof(
        "rtl/sao_decision.sv:344: bit 0 of the constant in 'STATE_CLEAR: begin' inverted, in the logic of "
        "issue_edge_clear; after a clear of the mutant alone, no event or read reaches the edge statistics "
        "before the design's own clear", **EDGE_CLEAR_PAIRED),

    "select-band-order": Proof(
        "none: chroma reads its band sum only when a Cr window result followed the last luma one",
        group="open", **SELECT_BAND_ORDER),

    # The evaluator's cost range, which window-compare-bit39 takes as its input
    "eval-cost-range": Proof(
        "none: out_cost of sao_class_eval within 37 signed bits for the statistics of one CTU",
        top="sao_class_eval", wrapper="eval_range.sv", gate=False, method="pdr"),

    # Copies that differ from the RTL, which must be refuted
    "differ-lane-gate": Proof(
        "none: the lane clock gates closed during the post-reset clear",
        [Edit("sao_decision.sv", "gate_lane <= {CANDIDATES{clear_next}} |",
              "gate_lane <= {CANDIDATES{~clear_next}} |")],
        cuts=LANES + STATISTICS + EVALUATION, expect="refuted", group="differ"),
    "differ-eval-count": Proof(
        "none: eval-high-four with counts up to 32767", defines=["COUNT_UNBOUNDED"], expect="refuted",
        group="differ",
        **HIGH_FOUR),
    "differ-window-cost": Proof(
        "none: window-compare-bit39 with class costs of 41 signed bits", defines=["COST_BITS=41"],
        expect="refuted", group="differ", **WINDOW_BIT39),
    "differ-edge-read": Proof(
        "none: edge-read-hold comparing read_sum also while read_valid_out is low", defines=["UNGUARDED"],
        expect="refuted", group="differ", **EDGE_READ_HOLD),
    "differ-edge-sampled": Proof(
        "none: edge-read-sampled claimed for reads of every source", defines=["ANY_SOURCE"], frames=400,
        expect="refuted", group="differ", **EDGE_READ_SAMPLED),
    "differ-select-band": Proof(
        "none: select-cr-band without the order of window results", defines=["UNGUARDED"],
        expect="refuted", group="differ", **SELECT_CR_BAND),
    "differ-classifier-shadow": Proof(
        "none: classifier-gate-shadow with a gate that misses the stream activity", expect="refuted",
        group="differ", **classifier_shadow("clear_next | ((luma_enable | chroma_enable) & active_next)")),
    "differ-edge-gate-quiet": Proof(
        "none: edge-gate-quiet for a gate that also leaves out the edge counts",
        defines=["WITHOUT_COUNTS"], expect="refuted", group="differ", **EDGE_GATE_QUIET),
    "differ-edge-clear": Proof(
        "none: edge-clear-paired for a mutant that also clears in the idle state", defines=["IDLE_CLEAR"],
        expect="refuted", group="differ", **EDGE_CLEAR_PAIRED),
    "differ-eval-range": Proof(
        "none: eval-cost-range held to 36 signed bits", top="sao_class_eval", wrapper="eval_range.sv",
        defines=["COST_BITS=36"], gate=False, method="pdr", expect="refuted", group="differ"),
}


def run(command, log, seconds=None):
    """Run a command with its output in log; returns the exit code, or None on a time-out."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=log.parent,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def rtl_files():
    return [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]


def replace_once(text, edit, where):
    count = text.count(edit.old)
    if count != 1:
        raise ValueError(f"{where}: the text to edit occurs {count} times, not once: {edit.old!r}")
    return text.replace(edit.old, edit.new)


def gate_sources(proof, folder):
    """Copy the RTL into folder with the proof's edits applied."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in rtl_files():
        text = path.read_text()
        for edit in proof.edits:
            if edit.file == path.name:
                text = replace_once(text, edit, path.name)
        target = folder / path.name
        target.write_text(text)
        files.append(target)
    for copy in proof.copies:
        source = ROOT / "rtl" / copy.file
        text = source.read_text()
        old_module = source.stem
        text = replace_once(text, Edit(copy.file, f"module {old_module} ", f"module {copy.module} "), copy.file)
        for edit in copy.edits:
            text = replace_once(text, edit, f"{copy.file} as {copy.module}")
        target = folder / f"{copy.module}.sv"
        target.write_text(text)
        files.append(target)
    known = {path.name for path in rtl_files()}
    for edit in proof.edits:
        if edit.file not in known:
            raise ValueError(f"{edit.file} is not an RTL file of design.json")
    return files


def elaborate(side, files, top, cuts, folder, probes=None):
    """Flatten one design to single-bit cells, with the register files and the cut units as ports."""
    probes = probes or {}
    # A probe into an unpacked array needs the array as one net, not as a memory
    memories = " --no-implicit-memories" if probes else ""
    script = [
        f"read_verilog -lib {HERE / 'cells.v'}",
        f"read_slang --top {top} -j 1 --single-unit --ignore-assertions --keep-hierarchy{memories} "
        + " ".join(map(str, files)),
        f"hierarchy -top {top}",
        "proc",
    ]
    script += [f"setattr -mod -set keep_hierarchy 1 {pattern}" for pattern in cuts]
    script += ["flatten", "delete t:$scopeinfo"]
    for port, net in probes.items():
        script += [f"cd {top}", f"rename {net} {port}", "cd ..", f"expose {top}/w:{port}"]
    script += [f"rename {top} {side}"]
    if top == "sao_top":
        # Function mode: scan_en low, as the sign-off holds it
        script += [f"delete -port {side}/scan_en"]
    for pattern in cuts + ["fakeregfile_*"]:
        script += [f"expose -evert {side}/t:{pattern}"]
    script += [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # Reads past the end of an array are undefined in the RTL; both sides read zero
        "setundef -undriven -zero",
        "techmap",
        "opt -fast",
        "async2sync",
        "dffunmap",
        "opt_clean",
        f"write_json {side}.json",
    ]
    (folder / f"{side}.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", f"{side}.ys"], folder / f"{side}_yosys.log") != 0:
        raise RuntimeError(f"yosys failed on the {side} design, see {folder / f'{side}_yosys.log'}")
    return gate_clocks(folder / f"{side}.json", side)


def gate_clocks(path, side):
    """Turn every clock gate into an enable on the flops it drives.

    The gate's latch passes ENA | SE in the low phase, and ENA comes from flops on the rising edge,
    so a gated flop loads at a rising edge exactly when ENA | SE is high in that cycle. A register-file
    clock pin gets the enable in place of the clock, so the compared pins say whether the macro ticks.
    """
    netlist = json.loads(path.read_text())
    module = netlist["modules"][side]
    cells = module["cells"]
    next_bit = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)),
                       default=1)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        enable = new_bit()
        cells[f"{name}.enable"] = {"type": "$_OR_", "parameters": {}, "attributes": {},
                                   "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                   "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]}}
        cells[f"{name}.pin"] = {"type": "$_BUF_", "parameters": {}, "attributes": {},
                                "port_directions": {"A": "input", "Y": "output"},
                                "connections": {"A": [enable], "Y": pins["GCLK"]}}
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

    clocks = set()
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind == "$_DFF_P_":
            pins = cell["connections"]
            clock = pins["C"][0]
            if clock in gates:
                clock, enable = gates[clock]
                loaded = new_bit()
                cells[f"{name}.load"] = {"type": "$_MUX_", "parameters": {}, "attributes": {},
                                         "port_directions": {"A": "input", "B": "input", "S": "input",
                                                             "Y": "output"},
                                         "connections": {"A": pins["Q"], "B": pins["D"], "S": [enable],
                                                         "Y": [loaded]}}
                pins["D"] = [loaded]
                pins["C"] = [clock]
            clocks.add(clock)
        elif kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind or kind.startswith("$_SR")):
            raise RuntimeError(f"{side}: {name} is a {kind}, which the proofs do not model")
        elif not kind.startswith("$_"):
            raise RuntimeError(f"{side}: {name} is a {kind} cell, which the proofs do not model")
    for name, cell in cells.items():
        if name.endswith(".pin"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                raise RuntimeError(f"{side}: {name} reads a gated clock on pin {pin}, which the enables cannot model")
    netlist["modules"] = {side: module}
    if len(clocks) > 1:
        raise RuntimeError(f"{side}: flops on {len(clocks)} clocks after the clock gates were removed")
    path.write_text(json.dumps(netlist))
    return len(gates)


def build_model(proof, folder):
    """Write the AIGER model whose single bad state is a difference, or a broken property."""
    sides = []
    if proof.gold:
        elaborate("gold", rtl_files(), proof.top, proof.cuts, folder, proof.probes)
        sides.append("gold")
    if proof.gate:
        elaborate("gate", gate_sources(proof, folder / "gate_rtl"), proof.top, proof.cuts, folder, proof.probes)
        sides.append("gate")
    script = [f"read_json {side}.json" for side in sides]
    defines = " ".join(f"-D{define}" for define in proof.defines)
    if proof.wrapper:
        script += [f"read_verilog -formal -sv {defines} {HERE / proof.wrapper}",
                   f"hierarchy -top {Path(proof.wrapper).stem}", "proc", "flatten", "chformal -lower",
                   # Ports of the design that the wrapper leaves open are free inputs
                   "setundef -undriven -expose"]
    else:
        script += ["miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter"]
    script += [
        # Both sides start from all flops at zero, as the sign-off's own proofs do
        "setundef -zero -init",
        "opt_clean",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        # Undefined constants, the same on both sides
        "setundef -zero",
        "write_aiger -zinit -map model.aim model.aig",
    ]
    (folder / "model.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "model_stat.log", "-s", "model.ys"], folder / "model_yosys.log") != 0:
        raise RuntimeError(f"yosys could not build the model, see {folder / 'model_yosys.log'}")


def abc(folder, name, command, seconds):
    log = folder / f"{name}.log"
    code = run(["yosys-abc", "-c", f"read_aiger model.aig; print_stats; fold; {command}"], log, seconds)
    return code, log.read_text() if log.exists() else ""


def solve(proof, folder):
    # A short bounded search first, since dprove gives up early on a difference that is hard to hit
    code, text = abc(folder, "bmc", f"bmc3 -F {proof.frames} -T {BMC_SECONDS}", BMC_SECONDS + 120)
    frame = re.search(r"asserted in frame (\d+)", text)
    if code == 0 and frame:
        return "refuted", f"difference in frame {frame.group(1)}"
    code, text = abc(folder, "abc", f"{proof.method} -v -T {proof.seconds}", proof.seconds + 600)
    if code is None:
        return "undecided", "time-out"
    if code == 0 and re.search(r"Networks are equivalent|Property proved", text):
        return "proved", ""
    frame = re.search(r"asserted in frame (\d+)", text)
    if code == 0 and (frame or re.search(r"Networks are (NOT EQUIVALENT|not equivalent)", text)):
        return "refuted", f"difference in frame {frame.group(1)}" if frame else "difference found"
    return "undecided", (text.strip().splitlines() or ["no output"])[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run; default every one of the group")
    parser.add_argument("--group", choices=("proofs", "differ", "open"), default="proofs",
                        help="proofs that pass, copies that must be refuted, or proofs still undecided")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "equiv")
    parser.add_argument("--jobs", type=int, default=1, help="proofs at a time, one thread each")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name, proof in PROOFS.items():
            print(f"{name:<24} {proof.group:<7} {proof.expect:<8} {proof.mutant}")
        return 0
    args.out = args.out.resolve()
    names = args.names or [name for name, proof in PROOFS.items() if proof.group == args.group]
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        print(f"unknown proofs: {' '.join(unknown)}", file=sys.stderr)
        return 2

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda name: attempt(name, args.out / name), names))
    return 0 if all(verdicts) else 1


def attempt(name, folder):
    proof = PROOFS[name]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.monotonic()
    try:
        build_model(proof, folder)
        result, detail = solve(proof, folder)
    except (RuntimeError, ValueError) as error:
        result, detail = "error", str(error)
    seconds = time.monotonic() - start
    passed = result == proof.expect
    note = f", {detail}" if detail else ""
    print(f"{'PASS' if passed else 'FAIL'} {name}: {result}, {proof.expect} expected ({seconds:.0f} s{note})",
          flush=True)
    return passed


if __name__ == "__main__":
    sys.exit(main())
