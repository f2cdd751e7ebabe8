#!/usr/bin/env python3
"""Carry the slice's input budgets in its timing view.

The view that the place-and-route tool writes from the slice (flow/slice_views.tcl) gives each input
a hold check against the clock pin from the slice's own paths alone: the minimum input delays of the
slice's constraints do not enter it. The top's hold repair then holds each input only to what the
slice's paths need, not to the budget that the slice was signed off against (runs/
slice_input_budgets.rst). This script raises every hold check of each input to at least the budget
past the slice's mean clock arrival, so that the top's hold repair, and the top's sign-off, which
read the view, hold the budget at every pin.

The budgets file, written by flow/slice_views.tcl in the same session as the view, gives each input
its minimum input delay and the corner's mean clock arrival at the slice's registers (ps, from the
clock pin). A table row belongs to one clock-pin transition; the row's own rise of the first value
over the first row's is the insertion that the transition adds, and it is added to the floor too.
Inputs that reach no register of the slice (the pass-throughs) have no check in the view and are
listed as such. The script fails on an input with a setup check on the clock but no hold check, and
on any values table that it cannot read.
"""
import argparse
import re
import sys


def read_budgets(path):
    budgets = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"view budgets: {path}:{number}: cannot read '{line}'")
        budgets[fields[0]] = (float(fields[1]), float(fields[2]))
    if not budgets:
        sys.exit(f"view budgets: no budgets in {path}")
    return budgets


VALUES = re.compile(r'values\((.*?)\);', re.S)


def raise_table(text, floor):
    """The constraint block's values table with every value at least floor plus its row's rise."""
    match = VALUES.search(text)
    if not match:
        sys.exit("view budgets: a hold constraint without a values table")
    rows = re.findall(r'"([^"]*)"', match.group(1))
    try:
        table = [[float(v) for v in row.split(",")] for row in rows]
    except ValueError:
        sys.exit(f"view budgets: cannot read the values {match.group(1)[:80]}")
    base = table[0][0]
    first = min(table[0])
    new = [[max(v, floor + row[0] - base) for v in row] for row in table]
    body = ",\\\n ".join('"' + ",".join(f"{v:.2f}".rstrip("0").rstrip(".") for v in row) + '"' for row in new)
    return text[:match.start()] + f"values({body});" + text[match.end():], first, min(new[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    budgets = read_budgets(args.budgets)
    lines = open(args.lib).read().split("\n")
    out = []
    pin = None
    index = 0
    found = {}
    setup = set()
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if pin in budgets and re.match(r"\s*timing\(\)\s*\{", line):
            # the whole timing group, by its braces
            depth = 0
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            text = "\n".join(group)
            if re.search(r'related_pin : "clk";', text) and re.search(r"timing_type : setup_rising;", text):
                setup.add(pin)
            if re.search(r'related_pin : "clk";', text) and re.search(r"timing_type : hold_rising;", text):
                budget, mean = budgets[pin]
                floor = mean + budget
                before = after = None
                for kind in ("rise_constraint", "fall_constraint"):
                    start = text.find(kind)
                    if start < 0:
                        continue
                    end = text.find("}", start)
                    block, low, high = raise_table(text[start:end], floor)
                    text = text[:start] + block + text[end:]
                    before = low if before is None else min(before, low)
                    after = high if after is None else min(after, high)
                if before is None:
                    sys.exit(f"view budgets: the hold check of {pin} has no constraint table")
                old = found.get(pin)
                found[pin] = (min(old[0], before) if old else before, min(old[1], after) if old else after)
            out.extend(text.split("\n"))
            continue
        out.append(line)
        index += 1
    missing = sorted(setup - set(found))
    if missing:
        sys.exit(f"view budgets: {len(missing)} inputs with a setup check but no hold check on clk in {args.lib},"
                 f" such as {missing[:5]}")
    through = sorted(set(budgets) - set(found))
    with open(args.lib, "w") as handle:
        handle.write("\n".join(out))

    report = ["# input budget_ps mean_clock_ps check_before_minus_mean_ps check_after_minus_mean_ps "
              "(smallest value of the first clock-transition row, against the mean)"]
    raised = 0
    for pin in sorted(found):
        budget, mean = budgets[pin]
        before, after = found[pin]
        raised += after > before + 1e-6
        report.append(f"{pin} {budget:g} {mean:.1f} {before - mean:.1f} {after - mean:.1f}")
    for pin in through:
        report.append(f"{pin} {budgets[pin][0]:g} {budgets[pin][1]:.1f} no-check no-check")
    report.append(f"view budgets: {len(found)} inputs with a hold check, {raised} of them raised to their budget;"
                  f" {len(through)} inputs reach no register of the slice")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
