#!/usr/bin/env python3
"""flow/scripts/budget_views.py on a two-pin view: each of the four bounds, free ports, and failures on bad input."""
import os
import re
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "scripts", "budget_views.py")

VIEW = '''/* register clock latency: 210.00 ps mean over 10 registers */
/* register clock latency midway, derated, at clock slews 10 20 40 ps: 195.00 200.00 205.00 */
library (part) {
  cell (part) {
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_slews) {
          values("50.00000, 60.00000", "55.00000, 300.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_slews) {
          values("100.00000, 900.00000", "110.00000, 120.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_slew_load) {
          values("400.00000, 1000.00000", "20.00000, 30.00000");
        }
        rise_transition(clock_slew_load) {
          values("5.00000, 6.00000", "7.00000, 8.00000");
        }
      }
    }
  }
}
'''

FUNC_SDC = '''create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay {*}$outside -max 700 [get_ports {data_in*}]
set_input_delay {*}$outside -min 30 [get_ports {data_in*}]
set_output_delay {*}$outside -max 600 [get_ports {data_out*}]
set_output_delay {*}$outside -min 100 [get_ports {data_out*}]
'''

SHIFT_SDC = FUNC_SDC.replace("-period 1250", "-period 10000").replace("-min 30", "-min 40") \
    .replace("-max 700", "-max 5000")

TOP_SDC = '''set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
'''


def values(text, pin, table):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(table):]
    rows = re.findall(r'"([^"]*)"', block[block.index("values("):block.index(");")])
    return [[float(value) for value in row.split(",")] for row in rows]


class BudgetViews(unittest.TestCase):
    def run_script(self, corner, func_sdc=FUNC_SDC, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("part.lib", VIEW), ("func.sdc", func_sdc), ("shift.sdc", SHIFT_SDC),
                               ("top.sdc", TOP_SDC)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            out = os.path.join(folder, "out.lib")
            result = subprocess.run([sys.executable, SCRIPT, "--view", paths["part.lib"], "--corner", corner,
                                     "--sdc", paths["func.sdc"], paths["shift.sdc"], "--top-sdc", paths["top.sdc"],
                                     "--out", out, *extra], capture_output=True, text=True)
            text = open(out).read() if os.path.exists(out) else ""
            return result, text

    def test_slow(self):
        result, text = self.run_script("slow")
        self.assertEqual(result.returncode, 0, result.stderr)
        # setup at least 1250 - 40 - 200 - 700 = 310, from the functional budget only
        self.assertEqual(values(text, "data_in", "timing_type : setup_rising"), [[310, 900], [310, 310]])
        # clock to output at least (200 + 1250 - 40 - 600) / 1.05
        bound = (200 + 1250 - 40 - 600) / 1.05
        self.assertEqual(values(text, "data_out", "cell_rise"), [[round(bound, 5), 1000], [round(bound, 5)] * 2])
        # hold and transitions stay
        self.assertEqual(values(text, "data_in", "timing_type : hold_rising"), [[50, 60], [55, 300]])
        self.assertEqual(values(text, "data_out", "rise_transition"), [[5, 6], [7, 8]])
        self.assertTrue(text.startswith("/* register clock latency: 210.00"))

    def test_fast(self):
        result, text = self.run_script("fast")
        self.assertEqual(result.returncode, 0, result.stderr)
        # hold at least 200 + 40 - 10 = 230, the larger minimum budget of the two modes
        self.assertEqual(values(text, "data_in", "timing_type : hold_rising"), [[230, 230], [230, 300]])
        # clock to output at most (200 + 10 - 100) / 0.95
        bound = round((200 + 10 - 100) / 0.95, 5)
        self.assertEqual(values(text, "data_out", "cell_rise"), [[bound, bound], [20, 30]])
        self.assertEqual(values(text, "data_in", "timing_type : setup_rising"), [[100, 900], [110, 120]])

    def test_free_ports(self):
        result, text = self.run_script("slow", extra=("--free-inputs", "data_in*"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(values(text, "data_in", "timing_type : setup_rising"), [[100, 900], [110, 120]])
        bound = round((200 + 1250 - 40 - 600) / 1.05, 5)
        self.assertEqual(values(text, "data_out", "cell_rise"), [[bound, 1000], [bound, bound]])
        result, text = self.run_script("fast", extra=("--free-outputs", "data_out"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(values(text, "data_out", "cell_rise"), [[400, 1000], [20, 30]])
        self.assertEqual(values(text, "data_in", "timing_type : hold_rising"), [[230, 230], [230, 300]])

    def test_unmatched_free_port_fails(self):
        result, _ = self.run_script("slow", extra=("--free-inputs", "scan_en"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no pin matches the free port scan_en", result.stderr)

    def test_unparsed_delay_fails(self):
        result, _ = self.run_script("slow", FUNC_SDC.replace("{*}$outside", "-clock clk", 1))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed port delay", result.stderr)


if __name__ == "__main__":
    unittest.main()
