#!/usr/bin/env python3
"""Write the partitions' port budgets from the time that the routed top takes outside each partition.

Reads the tables of scripts/budget_slack.tcl (make report-budgets) and rewrites the BUDGETS section of each
partition's SDC in both modes and its budgets.toml.

A path from one partition into another has a budget at each end, and each end's outside time holds the other
end's real time. Each budget is its outside time plus an allowance, and where the path has more slack than the
allowance, half of the rest goes to each end, so that the two partitions together are granted the path's slack
less one allowance, not the whole slack each (doc/budgets.rst, Paths between partitions).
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


def level_of(instance):
    level = next((name for name, instances in PARTITIONS.items() if instance in instances), None)
    if level is None:
        fail(f"unknown partition {instance}")
    return level


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def moves(references, skews):
    # How far each instance's reference moves from where its clock landed to its aim, the top registers' mean
    # plus its intended skew
    return {instance: skews.get(instance, 0.0) - float(row["offset"]) for instance, row in references.items()}


def pair_times(source, mode, corner):
    # The top's own time on each path between two partitions: the input's arrival after its reference less the
    # driving output's after its own, per pair of groups, with the instances at either end.
    rows = read_table(f"{source}/{mode}.{corner}.pins.tsv")
    by_pin = {f"{row['partition']}/{row['pin']}": row for row in rows}
    pairs = {}
    for row in rows:
        if row["source"] == "-":
            continue
        driver = by_pin.get(row["source"])
        if row["direction"] != "input" or driver is None or driver["direction"] != "output":
            fail(f"{mode} {corner}: {row['partition']}/{row['pin']} has no output {row['source']} as its driver")
        key = (level_of(driver["partition"]), group_of(driver["pin"]),
               level_of(row["partition"]), group_of(row["pin"]))
        pairs.setdefault(key, []).append(
            (float(row["arrival"]) - float(driver["arrival"]), driver["partition"], row["partition"]))
    return pairs


def counterparts(pairs):
    # The instances at the other end of each group's paths between partitions
    ends = {}
    for (driver_level, driver_group, receiver_level, receiver_group), times in pairs.items():
        for _, driver, receiver in times:
            ends.setdefault((driver_level, driver_group, "output"), set()).add(receiver)
            ends.setdefault((receiver_level, receiver_group, "input"), set()).add(driver)
    return ends


def derive(source, skews):
    # The latest outside time at SS and the earliest at FF of each port group, over every instance of the
    # partition. At SS each instance's reference moves from where its clock landed to its aim, since the next
    # top is balanced to the aim. On a path between partitions the other end's move counts too: a later
    # launch arrives later at the input, and a later capture leaves the output more time.
    budgets = {}
    for mode in MODES:
        for corner, side in (("SS", "max"), ("FF", "min")):
            references = {row["partition"]: row for row in read_table(f"{source}/{mode}.{corner}.references.tsv")}
            move = moves(references, skews)
            ends = counterparts(pair_times(source, mode, corner))
            for row in read_table(f"{source}/{mode}.{corner}.tsv"):
                instance = row["partition"]
                level = level_of(instance)
                entry = budgets.setdefault((level, mode, row["group"]), {
                    "direction": row["direction"], "pins": int(row["pins"]), "max": None, "min": None,
                    "old_max": None, "old_min": None, "from": {}, "extra_max": MAX_ALLOWANCE,
                    "extra_min": MIN_ALLOWANCE})
                entry[f"old_{side}"] = row[f"budget_{side}"]
                if row["outside"] == "-":
                    continue
                outside = float(row["outside"])
                if side == "max":
                    if instance not in move:
                        fail(f"{mode} {corner}: no reference of {instance}")
                    others = [move[other] for other in ends.get((level, row["group"], row["direction"]), ())]
                    if row["direction"] == "output":
                        outside += move[instance] - (min(others) if others else 0.0)
                    else:
                        outside += (max(others) if others else 0.0) - move[instance]
                    if entry["max"] is None or outside > entry["max"]:
                        entry["max"] = outside
                        entry["from"]["max"] = row["outside_pin"]
                elif entry["min"] is None or outside < entry["min"]:
                    entry["min"] = outside
                    entry["from"]["min"] = row["outside_pin"]
    split(source, skews, budgets)
    return budgets


def split(source, skews, budgets):
    # For a path from output O of one partition into input I of another, with T_O and T_I their outside times
    # and D the top's own time between the pins, partition O may take P - B_O and partition I may take P - B_I
    # of the period P less the setup uncertainty, so the path closes with an allowance A where
    # B_O + B_I >= P + D + A. Each budget is its outside time plus an extra of at least A, and of half of what
    # the sum needs beyond the two outside times where that is more. On the same path T_O + T_I = P + D - S, so
    # the extra is A or half of S + A, S being the path's slack. Hold at FF goes the same way, with the hold
    # uncertainty H in place of P and the minimum budgets below the outside times: B_O + B_I <= H + D - A.
    for mode in MODES:
        for corner, side in (("SS", "max"), ("FF", "min")):
            references = {row["partition"]: row for row in read_table(f"{source}/{mode}.{corner}.references.tsv")}
            move = moves(references, skews) if side == "max" else {}
            for (driver_level, driver_group, receiver_level, receiver_group), times in pair_times(
                    source, mode, corner).items():
                output = budgets.get((driver_level, mode, driver_group))
                receiving = budgets.get((receiver_level, mode, receiver_group))
                if output is None or receiving is None:
                    fail(f"{mode} {corner}: no group row for {driver_level}/{driver_group} or "
                         f"{receiver_level}/{receiver_group}")
                if output["direction"] != "output" or receiving["direction"] != "input":
                    fail(f"{mode}: {driver_group} into {receiver_group} is not an output into an input")
                if output[side] is None or receiving[side] is None:
                    continue
                moved = [time + move.get(driver, 0.0) - move.get(receiver, 0.0) for time, driver, receiver in times]
                instances = {driver for _, driver, _ in times} | {receiver for _, _, receiver in times}
                limits = set()
                for instance in instances:
                    row = references.get(instance)
                    if row is None or "period" not in row:
                        fail(f"{mode} {corner}: no period and uncertainties for {instance}")
                    if side == "max":
                        limits.add(float(row["period"]) - float(row["setup_uncertainty"]))
                    else:
                        limits.add(float(row["hold_uncertainty"]))
                if len(limits) != 1:
                    fail(f"{mode} {corner}: {driver_group} and {receiver_group} have different periods or uncertainties")
                limit = limits.pop()
                if side == "max":
                    need = limit + max(moved) + MAX_ALLOWANCE - output["max"] - receiving["max"]
                    extra = max(MAX_ALLOWANCE, need / 2)
                else:
                    need = output["min"] + receiving["min"] - (limit + min(moved) - MIN_ALLOWANCE)
                    extra = max(MIN_ALLOWANCE, need / 2)
                for entry in (output, receiving):
                    entry[f"extra_{side}"] = max(entry[f"extra_{side}"], extra)
                    entry.setdefault("pair", set()).add(
                        f"{driver_level}/{driver_group}>{receiver_level}/{receiver_group}")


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
        return STEP * math.ceil((value + entry["extra_max"]) / STEP)
    return STEP * math.floor((value - entry["extra_min"]) / STEP)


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
                              "-" if entry["min"] is None else f"{entry['min']:.1f}",
                              f"{entry['extra_max']:.1f}", f"{entry['extra_min']:.1f}",
                              ",".join(sorted(entry.get("pair", ()))) or "-"])
            modes_rows[mode] = rows
            write_sdc(f"{args.constraints}/{level}/constraints/{level}.{mode}.sdc", level, mode, rows)
        write_toml(f"{args.constraints}/{level}/constraints/{level}.budgets.toml", level, modes_rows)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\t".join(["level", "mode", "group", "direction", "pins", "max_before", "max_after",
                                    "min_before", "min_after", "outside_max", "outside_min", "extra_max",
                                    "extra_min", "pair"]) + "\n")
            for row in table:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"write_budgets: {len(table)} groups of {len(PARTITIONS)} partitions in {len(MODES)} modes")


if __name__ == "__main__":
    main()
