#!/usr/bin/env python3
"""scripts/write_budgets.py on small tables: budgets of a path between two partitions split its slack, a path
from the top keeps the plain allowance, the clocks' moves to their aims count at both ends, and bad input fails."""
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "write_budgets.py")

GROUPS = "partition\tgroup\tdirection\tpins\tbudget_{side}\tslack\tslack_pin\tmargin\tmargin_pin\toutside\toutside_pin\n"
REFERENCES = ("partition\tclock_pin\tview_latency\treference\ttop_mean\toffset\tperiod\tsetup_uncertainty"
              "\thold_uncertainty\n")
PINS = "partition\tpin\tdirection\tarrival\tslack\tsource\n"


def sdc(level):
    return f"create_clock -name clk -period 1250 [get_ports clk]\n# BUDGETS\nset_input_delay 0 [all_inputs]\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


class WriteBudgets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="write_budgets_")
        self.source = os.path.join(self.folder, "budgets")
        self.flow = os.path.join(self.folder, "flow")
        write(f"{self.flow}/klamath_uoc/config.mk", "export PARTITION_CLOCK_SKEW = u_fill 60 u_bank0 20\n")
        for level in ("uoc_bank", "uoc_fill"):
            for mode in ("func", "shift"):
                write(f"{self.flow}/{level}/constraints/{level}.{mode}.sdc", sdc(level))
            write(f"{self.flow}/{level}/constraints/{level}.budgets.toml", "include = \"x\"\n[[timing.port]]\n")
        self.fill_offset = 60.0

    def tearDown(self):
        shutil.rmtree(self.folder)

    def tables(self, pins_ss=None, drop_pins=False):
        # u_fill's bank_wr_data[0] drives u_bank0's wr_data[0]; the top drives u_bank0's req_tag[0] and takes
        # u_fill's walk_busy. Times in ps after each instance's reference.
        for mode, period in (("func", 1250), ("shift", 10000)):
            for corner, side in (("SS", "max"), ("FF", "min")):
                if side == "max":
                    rows = [("u_bank0", "wr_data", "input", 500), ("u_bank0", "req_tag", "input", 600),
                            ("u_fill", "bank_wr_data", "output", 300), ("u_fill", "walk_busy", "output", 200)]
                    pins = pins_ss or [("u_bank0", "wr_data[0]", "input", 500, "u_fill/bank_wr_data[0]"),
                                       ("u_bank0", "req_tag[0]", "input", 600, "-"),
                                       ("u_fill", "bank_wr_data[0]", "output", 400, "-"),
                                       ("u_fill", "walk_busy", "output", 300, "-")]
                else:
                    rows = [("u_bank0", "wr_data", "input", 150), ("u_bank0", "req_tag", "input", 40),
                            ("u_fill", "bank_wr_data", "output", 50), ("u_fill", "walk_busy", "output", 30)]
                    pins = [("u_bank0", "wr_data[0]", "input", 150, "u_fill/bank_wr_data[0]"),
                            ("u_bank0", "req_tag[0]", "input", 40, "-"),
                            ("u_fill", "bank_wr_data[0]", "output", 100, "-"),
                            ("u_fill", "walk_busy", "output", 80, "-")]
                text = GROUPS.format(side=side)
                for instance, group, direction, outside in rows:
                    text += f"{instance}\t{group}\t{direction}\t1\t0\t10.0\tp\t0.0\tp\t{outside}\tp\n"
                write(f"{self.source}/{mode}.{corner}.tsv", text)
                text = REFERENCES
                for instance, offset in (("u_bank0", 20.0), ("u_fill", self.fill_offset)):
                    text += f"{instance}\t300\t200\t500\t480\t{offset}\t{period}\t40\t10\n"
                write(f"{self.source}/{mode}.{corner}.references.tsv", text)
                if not drop_pins:
                    text = PINS
                    for instance, pin, direction, arrival, source in pins:
                        text += f"{instance}\t{pin}\t{direction}\t{arrival}\t0\t{source}\n"
                    write(f"{self.source}/{mode}.{corner}.pins.tsv", text)

    def run_script(self):
        return subprocess.run([sys.executable, SCRIPT, "--source", self.source, "--constraints", self.flow,
                               "--table", os.path.join(self.folder, "table.tsv")],
                              capture_output=True, text=True)

    def budgets(self, level):
        with open(f"{self.flow}/{level}/constraints/{level}.func.sdc") as handle:
            text = handle.read()
        found = {}
        for side, value, pattern in re.findall(r"-(max|min) (-?\d+) \[get_ports \{([^}]*)\}\]", text):
            found[(pattern, side)] = int(value)
        return found

    def test_split_between_partitions(self):
        self.tables()
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        bank, fill = self.budgets("uoc_bank"), self.budgets("uoc_fill")
        # D = 500 - 400 = 100, slack 1210 + 100 - 300 - 500 = 510: each end gets (510 + 25) / 2 = 267.5 more.
        self.assertEqual(fill[("bank_wr_data*", "max")], 570)
        self.assertEqual(bank[("wr_data*", "max")], 770)
        self.assertGreaterEqual(fill[("bank_wr_data*", "max")] + bank[("wr_data*", "max")], 1210 + 100 + 25)
        # The top's own paths keep the plain allowances of 25 and 15 ps.
        self.assertEqual(bank[("req_tag*", "max")], 625)
        self.assertEqual(fill[("walk_busy*", "max")], 225)
        self.assertEqual(bank[("req_tag*", "min")], 25)
        # Hold: D = 150 - 100 = 50, the sum may be at most 10 + 50 - 15 = 45: each end 77.5 below.
        self.assertEqual(fill[("bank_wr_data*", "min")], -30)
        self.assertEqual(bank[("wr_data*", "min")], 70)
        self.assertLessEqual(fill[("bank_wr_data*", "min")] + bank[("wr_data*", "min")], 10 + 50 - 15)

    def test_tight_path_keeps_allowance(self):
        # The output's own arrival grows from 400 to 460 ps, so the top's time D falls to 40 ps and the path's
        # slack to 1210 + 40 - 300 - 500 = 450; then to 1,100 ps, where D = -600 and the slack is -190 ps, and
        # each end keeps its 25 ps.
        self.tables(pins_ss=[("u_bank0", "wr_data[0]", "input", 500, "u_fill/bank_wr_data[0]"),
                             ("u_bank0", "req_tag[0]", "input", 600, "-"),
                             ("u_fill", "bank_wr_data[0]", "output", 460, "-"),
                             ("u_fill", "walk_busy", "output", 300, "-")])
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        # D = 40: need = 1210 + 40 + 25 - 800 = 475, so 237.5 each.
        self.assertEqual(self.budgets("uoc_fill")[("bank_wr_data*", "max")], 540)
        self.tables(pins_ss=[("u_bank0", "wr_data[0]", "input", 500, "u_fill/bank_wr_data[0]"),
                             ("u_bank0", "req_tag[0]", "input", 600, "-"),
                             ("u_fill", "bank_wr_data[0]", "output", 1100, "-"),
                             ("u_fill", "walk_busy", "output", 300, "-")])
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        # D = -600: need = 1210 - 600 + 25 - 800 = -165, below 2 x 25: each end keeps 25.
        self.assertEqual(self.budgets("uoc_fill")[("bank_wr_data*", "max")], 325)
        self.assertEqual(self.budgets("uoc_bank")[("wr_data*", "max")], 525)

    def test_moves_count_at_both_ends(self):
        # u_fill landed 5 ps before its aim: its launch and reference move 5 ps later. The input's outside time
        # grows by 5, the output's too, and so does D; the sum still covers P + D + A.
        self.fill_offset = 55.0
        self.tables()
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        fill, bank = self.budgets("uoc_fill"), self.budgets("uoc_bank")
        self.assertGreaterEqual(fill[("bank_wr_data*", "max")] + bank[("wr_data*", "max")], 1210 + 105 + 25)
        self.assertEqual(fill[("walk_busy*", "max")], 230)

    def test_missing_pins_table_fails(self):
        self.tables(drop_pins=True)
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("pins.tsv", result.stderr)

    def test_driver_without_row_fails(self):
        self.tables(pins_ss=[("u_bank0", "wr_data[0]", "input", 500, "u_fill/bank_wr_data[9]"),
                             ("u_bank0", "req_tag[0]", "input", 600, "-"),
                             ("u_fill", "bank_wr_data[0]", "output", 400, "-"),
                             ("u_fill", "walk_busy", "output", 300, "-")])
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has no output", result.stderr)


if __name__ == "__main__":
    unittest.main()
