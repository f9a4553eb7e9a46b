#!/usr/bin/env python3
"""Scan shift simulation of the sao_top netlist in Icarus Verilog, checked against the chain report."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

PROJECT_DIR = Path(__file__).resolve().parent.parent
CHAINS = 8
MARGIN = 16


class ShiftError(Exception):
    pass


def read_chain_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "inverts", "first", "last"]:
        raise ShiftError(f"{path}: header line not recognised")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("yes", "no"):
            raise ShiftError(f"{path}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        if chain in chains:
            raise ShiftError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {"length": int(fields[1]), "inverts": fields[2] == "yes",
                         "first": fields[3], "last": fields[4]}
    if sorted(chains) != list(range(CHAINS)):
        raise ShiftError(f"{path}: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["inverts"] != bool(entry["length"] % 2):
            raise ShiftError(f"{path}: chain {chain} has {entry['length']} flops but inverts={entry['inverts']}")
    return chains


# Self-test faults
def statement(text, instance):
    """Span of the instance statement whose escaped or plain name is instance."""
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(instance) + r" |" + re.escape(instance) + r")\s*\(.*?\);",
                         re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ShiftError(f"self-test: instance {instance} found {len(matches)} times in the netlist")
    return matches[0]


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\s*\)", body)
    if not match:
        raise ShiftError(f"self-test: pin {pin} not found in '{body[:80]}'")
    return match.group(1).strip()


def set_pin(text, instance, pin, net):
    match = statement(text, instance)
    body = match.group(0)
    new_body, count = re.subn(r"\." + pin + r"\([^()]*?\)", f".{pin}({net})", body)
    if count != 1:
        raise ShiftError(f"self-test: cannot rewire {instance}.{pin}")
    return text[:match.start()] + new_body + text[match.end():]


def break_netlist(text, chains):
    """Returns the broken netlist and a description of its two faults."""
    # The heads of chains 2 and 5 trade their SI nets, so each chain carries the other's pattern.
    first_a, first_b = chains[2]["first"], chains[5]["first"]
    net_a = pin_net(statement(text, first_a).group(0), "SI")
    net_b = pin_net(statement(text, first_b).group(0), "SI")
    text = set_pin(text, first_a, "SI", net_b)
    text = set_pin(text, first_b, "SI", net_a)

    # The tail of chain 4 takes its SI from the head's QN, so the chain is two flops long.
    first, last = chains[4]["first"], chains[4]["last"]
    net = pin_net(statement(text, first).group(0), "QN")
    text = set_pin(text, last, "SI", net)
    return text, (f"SI of {first_a} (head of chain 2) and {first_b} (head of chain 5) swapped; "
                  f"SI of {last} (tail of chain 4) taken from QN of {first}")


# Trace analysis
# A bit string becomes an integer with bit t for cycle t, plus a mask of the cycles with a known value.
def read_trace(path, cycles):
    outputs = [[] for _ in range(CHAINS)]
    inputs = [[] for _ in range(CHAINS)]
    lines = path.read_text().splitlines()
    if len(lines) != cycles:
        raise ShiftError(f"trace has {len(lines)} lines, expected {cycles}")
    for number, line in enumerate(lines):
        fields = line.split()
        if (len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS
                or not re.fullmatch(r"[01]+", fields[2])):
            raise ShiftError(f"trace line {number + 1} not understood: '{line}'")
        for chain in range(CHAINS):
            outputs[chain].append(fields[1][CHAINS - 1 - chain].lower())
            inputs[chain].append(fields[2][CHAINS - 1 - chain])
    return outputs, inputs


def to_bits(values):
    value = known = 0
    for index, bit in enumerate(values):
        if bit in "01":
            known |= 1 << index
            if bit == "1":
                value |= 1 << index
    return value, known


def mismatches(out_value, out_known, pattern, length, delay, invert):
    """Mismatched and unknown bits when scan_out at cycle t + delay is compared with scan_in at cycle t."""
    mask = (1 << length) - 1
    window = (out_value >> delay) & mask
    known = (out_known >> delay) & mask
    expected = pattern ^ (mask if invert else 0)
    unknown = length - bin(known).count("1")
    return bin((window ^ expected) & known).count("1") + unknown, unknown


def analyse(outputs, inputs, chains, search):
    length = len(inputs[0]) - search
    patterns = [to_bits(inputs[chain][:length])[0] for chain in range(CHAINS)]

    # Patterns must differ under every relative shift, or a swapped chain could pass.
    for a in range(CHAINS):
        for b in range(CHAINS):
            if a == b:
                continue
            full, known = to_bits(inputs[b])
            for shift in range(search + 1):
                for invert in (False, True):
                    if mismatches(full, known, patterns[a], length, shift, invert)[0] == 0:
                        raise ShiftError(f"patterns of chains {a} and {b} agree at shift {shift}")

    results = []
    for chain in range(CHAINS):
        entry = chains[chain]
        out_value, out_known = to_bits(outputs[chain])
        expected_errors, unknown = mismatches(out_value, out_known, patterns[chain], length,
                                              entry["length"], entry["inverts"])
        found = []
        best = None
        for delay in range(search + 1):
            for invert in (False, True):
                errors = mismatches(out_value, out_known, patterns[chain], length, delay, invert)[0]
                if errors == 0:
                    found.append((delay, invert))
                if best is None or errors < best[0]:
                    best = (errors, delay, invert)
        # A chain without its own pattern may be carrying another chain's.
        foreign = []
        if not found:
            for other in range(CHAINS):
                for delay in range(search + 1):
                    for invert in (False, True):
                        if other != chain and mismatches(out_value, out_known, patterns[other], length,
                                                         delay, invert)[0] == 0:
                            foreign.append((other, delay))
        results.append({"chain": chain, "expected": entry["length"], "inverts": entry["inverts"],
                        "found": found, "best": best, "foreign": foreign, "errors": expected_errors,
                        "unknown": unknown, "bits": length})
    return results


def report_lines(results):
    lines = []
    failures = 0
    for result in results:
        chain = result["chain"]
        if result["found"]:
            found = ", ".join(f"{delay}{' inverted' if invert else ''}" for delay, invert in result["found"])
        else:
            errors, delay, invert = result["best"]
            found = f"none (closest {delay}{' inverted' if invert else ''} with {errors} bits wrong)"
            found += "".join(f", pattern of chain {other} at {delay}" for other, delay in result["foreign"])
        ok = result["found"] == [(result["expected"], result["inverts"])] and result["errors"] == 0
        failures += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} chain {chain}: length {result['expected']} expected"
                     f"{' (inverting)' if result['inverts'] else ''}, found {found}; "
                     f"{result['errors']} of {result['bits']} bits wrong at the expected length, "
                     f"{result['unknown']} unknown")
    return lines, failures


def run(args):
    out_dir = args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    report = []

    if not args.netlist.is_file():
        raise ShiftError(f"netlist {args.netlist} not found")
    if not args.chains.is_file():
        raise ShiftError(f"chain report {args.chains} not found")
    chains = read_chain_report(args.chains)
    netlist = args.netlist
    text = netlist.read_text()
    if args.fault:
        text, description = break_netlist(text, chains)
        netlist = out_dir / "sao_top.v"
        netlist.write_text(text)
        report.append(f"self-test netlist: {description}")
    report.append(f"netlist {args.netlist}, chain report {args.chains}")

    # A scan flop left out of every chain would not show in the shift.
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    chained = sum(entry["length"] for entry in chains.values())
    if scan_flops != chained:
        report.append(f"FAIL scan flops: {scan_flops} in the netlist, {chained} in the chain report")
        return report, 1
    report.append(f"scan flops: {scan_flops} in the netlist and in the chain report")

    model_files, _, model_lines, model_failures = cell_models.build(text, out_dir / "models", args.timeout)
    report += model_lines
    if model_failures:
        return report, model_failures

    longest = max(entry["length"] for entry in chains.values())
    search = longest + MARGIN
    cycles = 2 * search
    compiled = out_dir / "scan_shift.vvp"
    trace = out_dir / "trace.txt"
    trace.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_tb",
               str(PROJECT_DIR / "tb" / "scan_shift_tb.sv"), *map(str, model_files), str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    # A warning here (an unbound port, an implicit net) may hide a broken connection.
    if result.returncode != 0 or (result.stdout + result.stderr).strip():
        raise ShiftError(f"iverilog failed or warned, see {out_dir / 'compile.log'}")

    start = time.monotonic()
    command = ["vvp", "-n", str(compiled), f"+cycles={cycles}", f"+trace={trace}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out_dir / "sim.log").write_text(result.stdout + result.stderr)
    seconds = time.monotonic() - start
    if result.returncode != 0 or f"SHIFT DONE {cycles} cycles" not in result.stdout:
        raise ShiftError(f"simulation did not finish, see {out_dir / 'sim.log'}")
    report.append(f"shifted {cycles} cycles at 10 ns in {seconds:.0f} s; "
                  f"patterns of {cycles - search} bits, lengths searched 0 to {search}")

    outputs, inputs = read_trace(trace, cycles)
    lines, failures = report_lines(analyse(outputs, inputs, chains, search))
    return report + lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--fault", action="store_true",
                        help="self-test: check a copy with two chain heads swapped and one chain shortened")
    args = parser.parse_args()

    try:
        report, failures = run(args)
    except (ShiftError, cell_models.ModelError, OSError) as error:
        report, failures = [f"FAIL scan shift: {error}"], 1
    except subprocess.TimeoutExpired as error:
        report, failures = [f"FAIL scan shift: time-out after {error.timeout} s in {error.cmd[0]}"], 1
    report.append(f"scan shift: {'FAIL' if failures else 'PASS'}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
