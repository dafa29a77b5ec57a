#!/usr/bin/env python3
"""Write the partitions' port budgets from the time that the routed top takes outside each partition.

Reads the tables of scripts/budget_slack.tcl (make report-budgets) and rewrites the BUDGETS section of each
partition's SDC in both modes and its budgets.toml.
"""
import argparse
import csv
import math
import os
import re
import sys

PARTITIONS = {"uoc_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "uoc_fill": ["u_fill"]}
MODES = ("func", "shift")

# ALLOWANCES
# Room for the top's next build, in ps. The maximum side also covers a partition clock that lands up to 10 ps
# from its aim, and the minimum side the partitions' later clocks at FF once they are balanced.
MAX_ALLOWANCE = 25.0
MIN_ALLOWANCE = 15.0
STEP = 5.0


def fail(message):
    sys.exit(f"write_budgets: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def clock_skews(config):
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+PARTITION_CLOCK_SKEW\s*=\s*(.*)", line)
            if match:
                words = match.group(1).split()
                return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    fail(f"no PARTITION_CLOCK_SKEW in {config}")


def derive(source, skews):
    # The latest outside time at SS and the earliest at FF of each port group, over every instance of the
    # partition. At SS each instance's reference moves from where its clock landed to its aim, the top
    # registers' mean plus its intended skew, since the next top is balanced to the aim.
    budgets = {}
    for mode in MODES:
        for corner, side in (("SS", "max"), ("FF", "min")):
            references = {row["partition"]: row for row in read_table(f"{source}/{mode}.{corner}.references.tsv")}
            for row in read_table(f"{source}/{mode}.{corner}.tsv"):
                instance = row["partition"]
                level = next((name for name, instances in PARTITIONS.items() if instance in instances), None)
                if level is None:
                    fail(f"unknown partition {instance}")
                entry = budgets.setdefault((level, mode, row["group"]), {
                    "direction": row["direction"], "pins": int(row["pins"]), "max": None, "min": None,
                    "old_max": None, "old_min": None, "from": {}})
                entry[f"old_{side}"] = row[f"budget_{side}"]
                if row["outside"] == "-":
                    continue
                outside = float(row["outside"])
                if side == "max":
                    move = skews.get(instance, 0.0) - float(references[instance]["offset"])
                    outside += move if row["direction"] == "output" else -move
                    if entry["max"] is None or outside > entry["max"]:
                        entry["max"] = outside
                        entry["from"]["max"] = row["outside_pin"]
                elif entry["min"] is None or outside < entry["min"]:
                    entry["min"] = outside
                    entry["from"]["min"] = row["outside_pin"]
    return budgets


def rounded(entry, side, mode, budgets, level, group):
    value = entry[side]
    if value is None:
        # Untimed at the top in this mode (scan_en in func): the maximum stays as it was, and the minimum is
        # that of the other mode, whose path is the same wire.
        if side == "max":
            old = entry["old_max"]
            if old in (None, "", "-"):
                fail(f"{level} {mode} {group}: untimed and no earlier maximum")
            return float(old)
        other = budgets[(level, "shift" if mode == "func" else "func", group)]["min"]
        if other is None:
            fail(f"{level} {group}: untimed in both modes")
        value = other
    if side == "max":
        return STEP * math.ceil((value + MAX_ALLOWANCE) / STEP)
    return STEP * math.floor((value - MIN_ALLOWANCE) / STEP)


def port_pattern(group, groups):
    # A bus takes name*, unless that would also match another group's ports.
    clash = any(other != group and other.startswith(group) for other in groups)
    return group if clash else f"{group}*"


def number(value):
    return f"{value:.0f}"


def write_sdc(path, level, mode, rows):
    with open(path) as handle:
        text = handle.read()
    head, marker, _ = text.partition("# BUDGETS\n")
    if not marker:
        fail(f"no BUDGETS section in {path}")
    lines = [
        "# BUDGETS",
        "# Written by scripts/write_budgets.py from the routed top's outside times; change them there.",
        "set outside [at_mean_arrival clk]",
    ]
    for direction in ("input", "output"):
        lines.append("")
        lines.append(f"# {direction}s")
        for group, pattern, maximum, minimum in rows:
            if rows_direction[(level, mode, group)] != direction:
                continue
            for side, value in (("max", maximum), ("min", minimum)):
                lines.append(f"set_{direction}_delay {{*}}$outside -{side} {number(value)} [get_ports {{{pattern}}}]")
    with open(path, "w") as handle:
        handle.write(head + "\n".join(lines) + "\n")


def write_toml(path, level, modes_rows):
    with open(path) as handle:
        text = handle.read()
    head = text.split("[[timing.port]]")[0]
    lines = [head.rstrip("\n"), "[[timing.port]]", 'name = "*"', 'driver = "BUFx2_ASAP7_75t_R"', "load_ff = 10.0"]
    for mode, rows in modes_rows.items():
        for group, pattern, maximum, minimum in rows:
            direction = rows_direction[(level, mode, group)]
            lines += ["", "[[timing.port]]", f'name = "{pattern}"', f'modes = ["{mode}"]',
                      f"{direction}_ns = [{minimum / 1000:.3f}, {maximum / 1000:.3f}]"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


rows_direction = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/checks/budgets", help="folder of make report-budgets")
    parser.add_argument("--constraints", default="flow", help="folder of the levels' flow settings")
    parser.add_argument("--table", help="before-and-after table to write (TSV)")
    args = parser.parse_args()

    skews = clock_skews(f"{args.constraints}/klamath_uoc/config.mk")
    budgets = derive(args.source, skews)
    table = []
    for level in PARTITIONS:
        modes_rows = {}
        for mode in MODES:
            keys = sorted(key for key in budgets if key[0] == level and key[1] == mode)
            if not keys:
                fail(f"no groups of {level} in {mode}")
            groups = [key[2] for key in keys]
            rows = []
            for key in keys:
                entry = budgets[key]
                group = key[2]
                rows_direction[key] = entry["direction"]
                maximum = rounded(entry, "max", mode, budgets, level, group)
                minimum = rounded(entry, "min", mode, budgets, level, group)
                if minimum > maximum:
                    fail(f"{level} {mode} {group}: minimum {minimum} above maximum {maximum}")
                rows.append((group, port_pattern(group, groups), maximum, minimum))
                table.append([level, mode, group, entry["direction"], entry["pins"], entry["old_max"], number(maximum),
                              entry["old_min"], number(minimum),
                              "-" if entry["max"] is None else f"{entry['max']:.1f}",
                              "-" if entry["min"] is None else f"{entry['min']:.1f}"])
            modes_rows[mode] = rows
            write_sdc(f"{args.constraints}/{level}/constraints/{level}.{mode}.sdc", level, mode, rows)
        write_toml(f"{args.constraints}/{level}/constraints/{level}.budgets.toml", level, modes_rows)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\t".join(["level", "mode", "group", "direction", "pins", "max_before", "max_after",
                                    "min_before", "min_after", "outside_max", "outside_min"]) + "\n")
            for row in table:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"write_budgets: {len(table)} groups of {len(PARTITIONS)} partitions in {len(MODES)} modes")


if __name__ == "__main__":
    main()
