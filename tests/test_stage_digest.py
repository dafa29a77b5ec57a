#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

STAGE_SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "stage.py")

# FAKE ORFS
# The make stand-in answers print-NAME from the design's config.mk and writes the floorplan's outputs.
FAKE_MAKE = r'''
import os
import sys

settings = dict(word.split("=", 1) for word in sys.argv[1:] if "=" in word)
config = settings["DESIGN_CONFIG"]
repository = os.path.dirname(os.path.dirname(os.path.dirname(config)))
values = dict(settings)
with open(config) as handle:
    for line in handle:
        name, _, value = line.partition("=")
        value = value.strip().replace("$(REPOSITORY)", repository)
        values[name.strip()] = value.replace("$(FLOW_HOME)", os.environ["FLOW_HOME"])
results = os.path.join(values["WORK_HOME"], "results", "asap7", values["DESIGN_NAME"], "base")
for word in sys.argv[1:]:
    if word.startswith("print-"):
        name = word[len("print-"):]
        print(name + ": " + values.get(name, ""))
    elif word == "do-floorplan":
        for name in ("2_floorplan.odb", "2_floorplan.sdc"):
            with open(os.path.join(results, name), "w") as handle:
                handle.write("read from " + config + "\n")
'''

VARIABLES = """
TECH_LEF:
  stages: [floorplan]
PRE_FLOORPLAN_TCL:
  stages: [floorplan]
CORE_UTILIZATION:
  stages: [floorplan]
ROUTING_LAYER_ADJUSTMENT:
  stages: [grt]
"""

CONFIG = """DESIGN_NAME = uoc_fill
TECH_LEF = $(FLOW_HOME)/platforms/tech.lef
PRE_FLOORPLAN_TCL = $(REPOSITORY)/flow/scripts/outline.tcl
PIN_PLACEMENT_TCL = $(REPOSITORY)/flow/uoc_fill/pins.tcl
FLOW_SCRIPTS = $(REPOSITORY)/flow/scripts
CORE_UTILIZATION = 54
"""


def write(path, content):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    mode = "wb" if isinstance(content, bytes) else "w"
    with open(path, mode) as handle:
        handle.write(content)


class StageDigest(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp(prefix="stage_digest_")
        self.addCleanup(shutil.rmtree, self.root)
        self.flow_home = os.path.join(self.root, "orfs", "flow")
        write(os.path.join(self.flow_home, "scripts", "variables.yaml"), VARIABLES)
        write(os.path.join(self.flow_home, "platforms", "tech.lef"), "VERSION 5.8 ;\n")
        write(os.path.join(self.flow_home, "make.py"), FAKE_MAKE)

        # Tool versions
        self.tools = os.path.join(self.root, "tools")
        for tool, version in (("openroad", "26Q2"), ("yosys", "Yosys 0.69")):
            write(os.path.join(self.tools, tool), f"#!/bin/sh\necho '{version}'\n")
            os.chmod(os.path.join(self.tools, tool), 0o755)

    def checkout(self, name, shared=None):
        # Each checkout's build folder is a link to a cache folder of its own, as in the real setup, or to that
        # of the checkout named by shared, whose outputs then stay as that checkout wrote them.
        repository = os.path.join(self.root, name, "klamath-uoc")
        write(os.path.join(repository, "flow", "uoc_fill", "config.mk"), CONFIG)
        shutil.copy(STAGE_SCRIPT, os.path.join(repository, "flow", "stage.py"))
        write(os.path.join(repository, "flow", "uoc_fill", "pins.tcl"), "place_pins -hor_layers M4\n")
        write(os.path.join(repository, "flow", "scripts", "outline.tcl"), "source $::env(FLOW_SCRIPTS)/grid.tcl\n")
        write(os.path.join(repository, "flow", "scripts", "grid.tcl"), "make_tracks\n")
        if shared:
            os.symlink(os.path.realpath(os.path.join(shared, "build")), os.path.join(repository, "build"))
            return repository
        cache = os.path.join(self.root, "cache", name, "build")
        os.makedirs(cache)
        os.symlink(cache, os.path.join(repository, "build"))

        # Upstream outputs that name the checkout
        base = os.path.join(cache, "flow", "uoc_fill", "results", "asap7", "uoc_fill", "base")
        write(os.path.join(base, "1_synth.odb"),
              b"\x00ODB\x01" + os.fsencode(repository) + b"/rtl/uoc_fill.sv\x00" + os.fsencode(cache) + b"/flow\x00" * 64)
        write(os.path.join(base, "1_synth.sdc"),
              f"# {repository}/flow/uoc_fill/constraint.sdc\n# {repository}/build/flow/uoc_fill/results\n")
        return repository

    def run_stage(self, repository):
        command = [sys.executable, os.path.join(repository, "flow", "stage.py"), "uoc_fill", "floorplan",
                   "--work", "build/flow/uoc_fill", "--vars", "PIN_PLACEMENT_TCL", "--",
                   sys.executable, os.path.join(self.flow_home, "make.py"), "-C", self.flow_home,
                   "--no-print-directory", f"DESIGN_CONFIG={repository}/flow/uoc_fill/config.mk",
                   f"WORK_HOME={repository}/build/flow/uoc_fill", f"PARTITION_BUILD={repository}/build/flow"]
        environment = dict(os.environ, FLOW_HOME=self.flow_home, PATH=self.tools + os.pathsep + os.environ["PATH"])
        result = subprocess.run(command, cwd=repository, env=environment, capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        return result.stdout

    def digest(self, repository):
        self.run_stage(repository)
        with open(os.path.join(repository, "build", "flow", "uoc_fill", "stamps", "floorplan.json")) as handle:
            return json.load(handle)["digest"]

    def test_clone_elsewhere(self):
        first = self.checkout("first")
        second = self.checkout(os.path.join("second", "deeper"))
        self.assertEqual(self.digest(first), self.digest(second))
        self.assertIn("uoc_fill floorplan: up to date", self.run_stage(second))

    def test_shared_build(self):
        # The upstream database names the first checkout's RTL; the second reads it from the same build folder.
        first = self.checkout("first")
        self.run_stage(first)
        second = self.checkout("second", shared=first)
        self.assertIn("uoc_fill floorplan: up to date", self.run_stage(second))

    def test_content(self):
        first = self.checkout("first")
        second = self.checkout("second")
        write(os.path.join(second, "flow", "scripts", "grid.tcl"), "make_tracks M2\n")
        self.assertNotEqual(self.digest(first), self.digest(second))

    def test_relative_path(self):
        first = self.checkout("first")
        second = self.checkout("second")
        os.rename(os.path.join(second, "flow", "uoc_fill", "pins.tcl"), os.path.join(second, "flow", "uoc_fill.tcl"))
        write(os.path.join(second, "flow", "uoc_fill", "config.mk"),
              CONFIG.replace("flow/uoc_fill/pins.tcl", "flow/uoc_fill.tcl"))
        self.assertNotEqual(self.digest(first), self.digest(second))


if __name__ == "__main__":
    unittest.main()
