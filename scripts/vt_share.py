#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b")
# Taps, fillers and decaps carry no logic, so they stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_from_database(database):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        script.write_text(
            f"read_db {database}\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "  puts \"MASTER [[$inst getMaster] getName]\"\n"
            "}\n")
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)],
                                 capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"vt share: openroad could not read {database}\n{result.stderr[-2000:]}")
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]


def masters_from_netlist(netlist):
    masters = []
    for line in netlist.read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\s+\S", line)
        if match:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="a level's .odb or flat Verilog netlist")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"vt share: no file {args.design}")
        print("VT FAIL")
        return 1
    if args.design.suffix == ".odb":
        masters = masters_from_database(args.design)
    else:
        masters = masters_from_netlist(args.design)

    flavours = Counter()
    physical = 0
    for master in masters:
        match = CELL.fullmatch(master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavours[match.group(2)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"vt share: no standard cell found in {args.design}")
        print("VT FAIL")
        return 1
    share = 100.0 * flavours["SL"] / total
    for key in ("L", "R", "SL"):
        print(f"vt share: {FLAVOURS[key]:4} {flavours[key]:7} {100.0 * flavours[key] / total:6.2f}%")
    print(f"vt share: {total} standard cells ({physical} taps, fillers and decaps left out), "
          f"SLVT {share:.2f}% against at most {LIMIT_PCT:.0f}%")
    verdict = share <= LIMIT_PCT
    print("VT PASS" if verdict else "VT FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
