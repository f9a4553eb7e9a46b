#!/usr/bin/env python3
"""Four-state reset simulation of the sao_top netlist in Icarus Verilog, from an all-unknown start."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

PROJECT_DIR = Path(__file__).resolve().parent.parent
CONTROLS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast")
RECORD_BEATS = 20


class XStateError(Exception):
    pass


# Self-test fault: m_axis_tvalid is driven from the output buffer's tail_first flop, which is never
# reset and stays unknown while m_axis_tready is high, because the tail entry is then never loaded.
def break_netlist(text, outputs, port="m_axis_tvalid", source="u_record.tail_first"):
    flop = re.search(r"^\s*SDFH\w+\s+\\" + re.escape(source) + r"\S*\s+\((.*?)\);", text, re.M | re.S)
    if not flop:
        raise XStateError(f"self-test: no flop named {source}* in the netlist")
    source_net = re.search(r"\.QN\(([^()]*?)\s*\)", flop.group(1))
    if not source_net:
        raise XStateError(f"self-test: {source} has no QN net")

    driven = 0
    assign = re.compile(r"^\s*assign\s+" + re.escape(port) + r"\s*=\s*[^;]+;", re.M)
    text, count = assign.subn(f" assign {port} = {source_net.group(1).strip()};", text)
    driven += count
    if not driven:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
            pins = [pin for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(3))
                    if net.strip() == port and pin in outputs.get(match.group(1), ())]
            if pins:
                body = match.group(0).replace(f".{pins[0]}({port})", f".{pins[0]}(selftest_open_{port})")
                text = text[:match.start()] + body + text[match.end():]
                driven += 1
                break
        text = text.replace("\nendmodule", f"\n assign {port} = {source_net.group(1).strip()};\nendmodule", 1)
    if driven != 1:
        raise XStateError(f"self-test: found {driven} drivers of {port}")
    return text, f"{port} driven from QN of {source} instead of its own register"


def run(args):
    out_dir = args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    report = []
    if not args.netlist.is_file():
        raise XStateError(f"netlist {args.netlist} not found")
    netlist = args.netlist
    text = netlist.read_text()
    report.append(f"netlist {args.netlist}")

    model_files, outputs, model_lines, model_failures = cell_models.build(text, out_dir / "models", args.timeout)
    if args.fault:
        text, description = break_netlist(text, outputs)
        netlist = out_dir / "sao_top.v"
        netlist.write_text(text)
        report.insert(0, f"self-test netlist: {description}")
    report += model_lines
    if model_failures:
        return report, model_failures

    compiled = out_dir / "reset_xstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(compiled), "-s", "reset_xstate_tb",
               str(PROJECT_DIR / "tb" / "reset_xstate_tb.sv"), *map(str, model_files), str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    # A warning here (an unbound port, an implicit net) may hide a broken connection.
    if result.returncode != 0 or (result.stdout + result.stderr).strip():
        raise XStateError(f"iverilog failed or warned, see {out_dir / 'compile.log'}")

    start = time.monotonic()
    command = ["vvp", "-n", str(compiled), f"+reset_cycles={args.reset_cycles}",
               f"+idle_cycles={args.idle_cycles}", f"+record_timeout={args.record_timeout}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    log = result.stdout + result.stderr
    (out_dir / "sim.log").write_text(log)
    seconds = time.monotonic() - start
    done = re.search(r"^XSTATE DONE (\d+) cycles$", log, re.M)
    if result.returncode != 0 or not done:
        raise XStateError(f"simulation did not finish, see {out_dir / 'sim.log'}")
    report.append(f"rst_n low for {args.reset_cycles} edges from an all-unknown start, "
                  f"{args.idle_cycles} idle cycles, one 8x8 CTU; {done.group(1)} cycles in {seconds:.0f} s")

    failures = 0
    for error in re.findall(r"^XSTATE ERROR (.*)$", log, re.M):
        report.append(f"FAIL stimulus: {error}")
        failures += 1
    for signal in CONTROLS:
        known = re.search(rf"^XSTATE KNOWN {signal} on all (\d+) cycles$", log, re.M)
        unknown = re.search(rf"^XSTATE UNKNOWN {signal} on (\d+) cycles, first at cycle (\d+)$", log, re.M)
        if known:
            report.append(f"PASS {signal}: 0 or 1 on all {known.group(1)} cycles from the first reset edge")
        elif unknown:
            report.append(f"FAIL {signal}: unknown on {unknown.group(1)} of {done.group(1)} cycles, "
                          f"first after edge {unknown.group(2)}")
            failures += 1
        else:
            report.append(f"FAIL {signal}: no result in the log")
            failures += 1

    ready = re.search(r"^XSTATE READY (-?\d+)$", log, re.M)
    record = re.search(r"^XSTATE RECORD (\d+) beats, (\d+) unknown data bits$", log, re.M)
    if not ready or not record:
        report.append("FAIL traffic: no result in the log")
        return report, failures + 1
    report.append(f"s_axis_tready rose {ready.group(1)} edges after the first edge with rst_n high")
    beats, unknown_bits = int(record.group(1)), int(record.group(2))
    if beats < RECORD_BEATS:
        report.append(f"FAIL record: {beats} of {RECORD_BEATS} beats arrived within {args.record_timeout} cycles")
        failures += 1
    elif unknown_bits:
        report.append(f"FAIL record: {unknown_bits} unknown bits of m_axis_tdata in {beats} valid beats")
        failures += 1
    else:
        report.append(f"PASS record: {beats} beats, m_axis_tdata known on every valid beat")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--idle-cycles", type=int, default=300)
    parser.add_argument("--record-timeout", type=int, default=3000, help="cycles to wait for the record")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--fault", action="store_true", help="self-test: check a copy with an unreset m_axis_tvalid")
    args = parser.parse_args()

    try:
        report, failures = run(args)
    except (XStateError, cell_models.ModelError, OSError) as error:
        report, failures = [f"FAIL reset four-state: {error}"], 1
    except subprocess.TimeoutExpired as error:
        report, failures = [f"FAIL reset four-state: time-out after {error.timeout} s in {error.cmd[0]}"], 1
    report.append(f"reset four-state: {'FAIL' if failures else 'PASS'}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
