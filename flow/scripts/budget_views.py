#!/usr/bin/env python3
"""Budget views: a partition's timing view bounded by its port budgets, for the top's repair.

The top is timed on the partitions' views, which give each port the time that the partition takes. The
partition is signed off against its port budgets instead, so a top repaired on the views alone took more
than the budgets on 45 of 346 port groups (run 20261223-release-1.1-eco). A budget view assumes that the
partition takes its whole budget wherever that is more than its view gives, so that the top's repair leaves
the partition its budgets:

- slow view, inputs: setup at least P - U - L - B, so that an input arrives by L + B after the partition's
  clock pin (P the period, U the top's setup uncertainty, L the view's register clock latency midway between
  early and late at 20 ps of clock slew, B the input's maximum budget);
- slow view, outputs: clock to output at least (L + P - u - B) / d, the latest time that the partition's
  budget lets it deliver (u the partition's setup uncertainty, d the top's late cell derate, which the top
  applies to these arcs, B the output's maximum budget);
- fast view, inputs: hold at least L + b - H, so that an input changes no earlier than L + b after the pin
  (b the input's minimum budget, H the top's hold uncertainty);
- fast view, outputs: clock to output at most (L + h - b) / e, the earliest change that the partition's
  budget allows (h the partition's hold uncertainty, e the top's early cell derate, b the output's minimum
  budget).

A path from one partition into another is bounded at the receiving input only. Its budgets on both ends were
derived from the same routed path, each counting the other's time, so bounding both took that time twice, and the
first top on such views missed them by 306 ps of setup (run 20261223-release-1.1-budget-views). Ports named
with --free-inputs or --free-outputs keep the view's tables: the outputs into another partition, and the scan
ports, which the flow leaves free and only the shift mode times.

The budgets count from the partition's register mean, which at the top is its pin's arrival midway between
early and late plus L (scripts/budget_slack.tcl). The view's checks count from the pin's early arrival for
setup and its late one for hold, so each bound is stricter than the budget by half the pin's early-to-late
spread. Maximum budgets come from the functional mode, the first SDC named; of the minimum budgets of all modes,
the largest is taken. Every other
arc stays as the view gives it. The output is generated, and its second line names the generator and its sources.
"""
import argparse
import os
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def fail(message):
    sys.exit(f"budget_views: {message}")


def sdc_budgets(path):
    """Port budgets, period and uncertainties of one mode's partition SDC, in ps."""
    budgets = {"input": {}, "output": {}}
    period = setup = hold = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text.startswith("create_clock"):
                found = re.search(rf"-period ({NUMBER})", text)
                if not found:
                    fail(f"{path}:{number}: no period in: {text}")
                period = float(found.group(1))
            elif text.startswith("set_clock_uncertainty"):
                found = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) ({NUMBER}) \[get_clocks [^\]]+\]", text)
                if not found:
                    fail(f"{path}:{number}: unparsed uncertainty: {text}")
                if found.group(1) == "setup":
                    setup = float(found.group(2))
                else:
                    hold = float(found.group(2))
            elif re.match(r"set_(input|output)_delay\b", text):
                found = re.fullmatch(rf"set_(input|output)_delay \{{\*\}}\$outside -(max|min) ({NUMBER}) "
                                     r"\[get_ports \{([^}]+)\}\]", text)
                if not found:
                    fail(f"{path}:{number}: unparsed port delay: {text}")
                direction, side, value, patterns = found.groups()
                for pattern in patterns.split():
                    budgets[direction].setdefault(pattern, {})[side] = float(value)
    if period is None or setup is None or hold is None:
        fail(f"{path}: no period or uncertainty")
    if not budgets["input"] or not budgets["output"]:
        fail(f"{path}: no port budgets")
    return budgets, period, setup, hold


def port_budget(budgets, direction, port, side):
    """The last pattern that matches the port, as SDC reads them, or None."""
    found = None
    for pattern, sides in budgets[direction].items():
        if side in sides and re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            found = sides[side]
    return found


def top_terms(path):
    """The top's setup and hold uncertainty of clk and its late and early cell derates."""
    terms = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            found = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) ({NUMBER}) \[get_clocks \{{?([^\]}}]+)\}}?\]", text)
            if found and "clk" in found.group(3).split():
                terms[found.group(1)] = float(found.group(2))
            found = re.fullmatch(rf"set_timing_derate -(late|early) ({NUMBER}) -cell_delay", text)
            if found:
                terms[found.group(1)] = float(found.group(2))
    for key in ("setup", "hold", "late", "early"):
        if key not in terms:
            fail(f"{path}: no {key} term for clk")
    return terms


def matches(port, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in patterns)


def rewrite(lines, bound_of, corner):
    """Bound the check or delay tables of each pin that bound_of names; returns lines and a count per kind."""
    out = []
    pin = None
    direction = None
    timing_type = None
    counts = {}
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            direction = None
            timing_type = None
        found = re.match(r"\s*direction : (\w+);", line)
        if found:
            direction = found.group(1)
        found = re.search(r"timing_type : (\w+);", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r'(\s*)values\((.*)\);\s*$', line)
        if found and pin is not None:
            kind = table_kind(out, direction, timing_type, corner)
            bound = bound_of(pin, kind) if kind else None
            if bound is not None:
                rows = re.findall(r'"([^"]*)"', found.group(2))
                if not rows:
                    fail(f"unparsed values of {pin}: {line.strip()}")
                pick = min if kind == "early_output" else max
                new_rows = []
                for row in rows:
                    values = [float(value) for value in row.split(",")]
                    new_rows.append(", ".join(f"{pick(value, bound):.5f}" for value in values))
                changed = any(a != b for a, b in zip(rows, new_rows))
                counts.setdefault(kind, [0, 0])
                counts[kind][0] += 1
                counts[kind][1] += int(changed)
                line = found.group(1) + "values(" + ", ".join(f'"{row}"' for row in new_rows) + ");\n"
        out.append(line)
    return out, counts


def table_kind(previous, direction, timing_type, corner):
    """Which bound a values() line takes, from the table that it belongs to."""
    for line in reversed(previous):
        found = re.match(r"\s*(\w+)\(\w+\) \{", line)
        if found:
            table = found.group(1)
            break
    else:
        return None
    if direction == "input" and table in ("rise_constraint", "fall_constraint"):
        if corner == "slow" and timing_type == "setup_rising":
            return "setup"
        if corner == "fast" and timing_type == "hold_rising":
            return "hold"
    if direction == "output" and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
        return "late_output" if corner == "slow" else "early_output"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the partition's view of one corner")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--sdc", required=True, nargs="+",
                        help="the partition's SDC of each mode, the functional one first")
    parser.add_argument("--top-sdc", required=True, help="the top's functional SDC")
    parser.add_argument("--free-inputs", nargs="*", default=[], help="input ports that keep the view's tables")
    parser.add_argument("--free-outputs", nargs="*", default=[], help="output ports that keep the view's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = [sdc_budgets(path) for path in args.sdc]
    # Setup counts in the first mode's period, the functional one (shift runs at 10 ns).
    period, setup_uncertainty = modes[0][1], modes[0][2]
    hold_uncertainty = max(mode[3] for mode in modes)
    top = top_terms(args.top_sdc)

    with open(args.view) as handle:
        lines = handle.readlines()
    # The registers' mean latency midway between early and late, with the derates, at 20 ps of clock slew (the
    # view's second line), as the partition's constraints take the mean that its budgets count from.
    found = re.search(r"register clock latency midway, derated, at clock slews ([0-9. ]+) ps: ([0-9. ]+) \*/",
                      "".join(lines[:3]))
    if not found:
        fail(f"{args.view}: no midway register clock latency in its second line")
    slews = [float(value) for value in found.group(1).split()]
    values = [float(value) for value in found.group(2).split()]
    if 20.0 not in slews or len(slews) != len(values):
        fail(f"{args.view}: unparsed midway register clock latency")
    latency = values[slews.index(20.0)]

    def budget(direction, port, side):
        values = [port_budget(mode[0], direction, port, side) for mode in (modes if side == "min" else modes[:1])]
        values = [value for value in values if value is not None]
        if not values:
            return None
        return min(values) if side == "max" else max(values)

    free = {"setup": args.free_inputs, "hold": args.free_inputs,
            "late_output": args.free_outputs, "early_output": args.free_outputs}

    def bound_of(pin, kind):
        if matches(pin, free[kind]):
            return None
        if kind == "setup":
            value = budget("input", pin, "max")
            return None if value is None else period - top["setup"] - latency - value
        if kind == "hold":
            value = budget("input", pin, "min")
            return None if value is None else latency + value - top["hold"]
        if kind == "late_output":
            value = budget("output", pin, "max")
            return None if value is None else (latency + period - setup_uncertainty - value) / top["late"]
        value = budget("output", pin, "min")
        return None if value is None else (latency + hold_uncertainty - value) / top["early"]

    pins = re.findall(r'^\s*pin\("([^"]+)"\)', "".join(lines), re.MULTILINE)
    for pattern in args.free_inputs + args.free_outputs:
        if not any(matches(pin, [pattern]) for pin in pins):
            fail(f"{args.view}: no pin matches the free port {pattern}")
    out, counts = rewrite(lines, bound_of, args.corner)
    if not counts:
        fail(f"{args.view}: no table bounded")
    sources = ", ".join(os.path.basename(path) for path in [args.view] + args.sdc + [args.top_sdc])
    with open(args.out, "w") as handle:
        handle.write(out[0])
        handle.write(f"/* budget view, generated by flow/scripts/budget_views.py from {sources}; do not edit */\n")
        handle.writelines(out[1:])
    for kind, (tables, changed) in sorted(counts.items()):
        print(f"budget_views: {args.out}: {kind} {changed} of {tables} tables bounded by the budgets")


if __name__ == "__main__":
    main()
