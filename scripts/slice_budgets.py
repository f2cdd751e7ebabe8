#!/usr/bin/env python3
"""Every input of every slice placement against its budget, at every corner.

The budget of an input is the minimum input delay that the slice's constraints set on it, read from
those constraints (constraints/rob_slice.sdc, section boundary): the default of the line
'set_input_delay ... -min VALUE [all_inputs -no_clocks]', then the pairs of 'set input_budgets {...}'
in order, as the loop after them applies them. Any other minimum input delay in the file stops the
check, since it would not know what that line sets.

The arrival of an input is the earliest one that flat timing gives it against the mean clock arrival
at its own slice's registers (slice_inputs.txt of scripts/flat_timing.tcl, fifth column). The check
fails when any input arrives before its budget, when a file or a corner is missing, or when a line
does not parse. An input without a timed arrival (held constant, or tied in that placement) is
counted and listed by group, not compared.
"""
import argparse
import re
import sys
from collections import defaultdict


def glob_regex(pattern):
    """A port pattern with * and ? as wildcards; brackets stand for themselves."""
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c)
                                    for c in pattern) + "$")


def read_budgets(path):
    text = open(path).read()
    lines = [line.strip() for line in text.splitlines()]
    default = None
    budget_loop = False
    unknown = []
    for line in lines:
        if line.startswith("#") or "set_input_delay" not in line or "-min" not in line.split():
            continue
        match = re.fullmatch(r"set_input_delay \{\*\}\$core -min ([-\d.]+) \[all_inputs -no_clocks\]", line)
        if match:
            if default is not None:
                unknown.append(line)
            default = float(match.group(1))
        elif line == 'set_input_delay {*}$core -min $budget [get_ports $pattern -filter "direction == input"]':
            budget_loop = True
        else:
            unknown.append(line)
    if default is None:
        sys.exit(f"slice budgets: no default minimum input delay in {path}")
    if unknown:
        sys.exit(f"slice budgets: minimum input delays that this check does not read in {path}: {unknown}")
    block = re.search(r"^set input_budgets \{\n(.*?)^\}", text, re.M | re.S)
    if not block or not budget_loop:
        sys.exit(f"slice budgets: no input_budgets list applied by its loop in {path}")
    if "foreach {pattern budget} $input_budgets {" not in text:
        sys.exit(f"slice budgets: the input_budgets list is not applied as expected in {path}")
    pairs = []
    for raw in block.group(1).splitlines():
        raw = raw.split("#")[0].strip()
        if not raw:
            continue
        fields = raw.split()
        if len(fields) != 2:
            sys.exit(f"slice budgets: cannot read the budget line '{raw}' in {path}")
        pairs.append((fields[0], float(fields[1])))
    return default, pairs


def budget_of(port, default, pairs):
    base = port.split("[")[0]
    budget = default
    source = "default"
    for pattern, value in pairs:
        regex = glob_regex(pattern)
        if regex.match(port) or regex.match(base):
            budget = value
            source = pattern
    return budget, source


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner=path/slice_inputs.txt")
    parser.add_argument("--report", required=True)
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    default, pairs = read_budgets(args.sdc)
    out = [f"# slice input budgets from {args.sdc}: default {default:g} ps, "
           + ", ".join(f"{p} {v:g} ps" for p, v in pairs)]
    misses = []
    summary = {}
    untimed = defaultdict(int)
    for item in args.corners:
        corner, _, path = item.partition("=")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"slice budgets: {error}")
        header = lines[0] if lines else ""
        if not re.match(rf"# slice port .*\(corner {re.escape(corner)}\)$", header):
            sys.exit(f"slice budgets: {path} is not the table of corner {corner}: '{header}'")
        slices = set()
        for number, line in enumerate(lines[1:], 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"slice budgets: {path}:{number}: cannot read '{line}'")
            slice_name, port, _, _, margin = fields
            slices.add(slice_name)
            budget, source = budget_of(port, default, pairs)
            group = source if source != "default" else port.split("[")[0]
            if margin == "none":
                untimed[(corner, slice_name, group)] += 1
                continue
            try:
                value = float(margin)
            except ValueError:
                sys.exit(f"slice budgets: {path}:{number}: cannot read '{line}'")
            key = (corner, group)
            if key not in summary or value < summary[key][0]:
                summary[key] = (value, budget, slice_name, port)
            if value < budget:
                misses.append((corner, slice_name, port, value, budget))
        if len(slices) != args.slices:
            sys.exit(f"slice budgets: {path} holds {len(slices)} slices, expected {args.slices}")

    out.append("# corner group earliest_minus_mean_ps budget_ps slice port")
    for (corner, group), (value, budget, slice_name, port) in sorted(summary.items()):
        out.append(f"{corner} {group} {value:.1f} {budget:g} {slice_name} {port}"
                   + ("  BELOW BUDGET" if value < budget else ""))
    out.append("# inputs without a timed arrival (held constant or tied in that placement), by group")
    for (corner, slice_name, group), count in sorted(untimed.items()):
        out.append(f"untimed {corner} {slice_name} {group} {count}")
    out.append("# inputs before their budget")
    for corner, slice_name, port, value, budget in sorted(misses):
        out.append(f"miss {corner} {slice_name} {port} {value:.1f} < {budget:g}")
    verdict = (f"slice budgets: {len(misses)} inputs before their budget over {len(args.corners)} corners"
               f" and {args.slices} slices")
    out.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("untimed")))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
