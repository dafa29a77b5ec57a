#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import yaml

# stage: (variables.yaml stage, ORFS targets, outputs, outputs of the stage before)
STAGES = {
    "synth": ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
              ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"], []),
    "floorplan": ("floorplan", ["do-floorplan"],
                  ["2_floorplan.odb", "2_floorplan.sdc"], ["1_synth.odb", "1_synth.sdc"]),
    "place": ("place", ["do-place"],
              ["3_place.odb", "3_place.sdc"], ["2_floorplan.odb", "2_floorplan.sdc"]),
    "cts": ("cts", ["do-cts"],
            ["4_cts.odb", "4_cts.sdc"], ["3_place.odb", "3_place.sdc"]),
    "grt": ("grt", ["do-5_1_grt"],
            ["5_1_grt.odb"], ["4_cts.odb", "4_cts.sdc"]),
    "route": ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
              ["5_route.odb", "5_route.sdc"], ["5_1_grt.odb"]),
    # A timing ECO on the routed database, which writes 5_route.odb again from the router's own output.
    "eco": ("route", ["run"], ["5_route.odb", "5_route.sdc"], ["5_3_fillcell.odb", "5_1_grt.sdc"]),
    "finish": ("final", ["do-finish", "do-gds"],
               ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"], ["5_route.odb", "5_route.sdc"]),
    "abstract": ("generate_abstract", ["CORNERS=slow", "run", "--",
                                       "CORNERS=fast", "run", "--",
                                       "CORNERS=typical", "run"],
                 ["LEVEL.lef", "LEVEL_slow.lib", "LEVEL_fast.lib", "LEVEL_typical.lib"], ["SOURCE.odb"]),
}


SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
# A script of the repository's that a hashed script runs in a session of its own (exec openroad ... SCRIPT)
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT_PATH = re.compile(r"(\$(?:::)?env\(\w+\)/[\w./-]+\.tcl)")
ENV_NAME = re.compile(r"\$(?:::)?env\((\w+)\)")


def checkout_places(work):
    # Longest first, so that a build folder inside the repository is replaced whole
    build = os.path.dirname(os.path.dirname(os.path.abspath(work)))
    places = {}
    for path, mark in ((REPOSITORY, "<repo>"), (os.path.realpath(REPOSITORY), "<repo>"),
                       (build, "<build>"), (os.path.realpath(build), "<build>")):
        places.setdefault(path, mark)
    return sorted(places.items(), key=lambda place: -len(place[0]))


def relocated(text, places):
    for path, mark in places:
        text = text.replace(path, mark)
    return text


# A database or netlist keeps the path of the checkout that wrote it, in the RTL's source attributes, and a
# later stage may read it from another checkout that shares the build folder. Such a checkout is found by the
# path of its RTL or of a level's flow folder and counts as the repository too, its build folder as the build
# folder.
OTHER_CHECKOUT = re.compile(rb"(/[\w.+-]+(?:/[\w.+-]+)*?)(?:/build)?/(?:rtl/(?:klamath_uoc|uoc_)\w*\.sv|"
                            rb"flow/(?:uoc_bank|uoc_fill|klamath_uoc)/)")


def digest_file(path, places):
    # The whole file is read at once, so that no path is split between two blocks
    with open(path, "rb") as handle:
        content = handle.read()
    pairs = [(os.fsencode(place), mark.encode()) for place, mark in places]
    for root in set(OTHER_CHECKOUT.findall(content)):
        pairs += [(root + b"/build", b"<build>"), (root, b"<repo>")]
    pairs.sort(key=lambda pair: -len(pair[0]))
    return hashlib.sha256(relocated(content, pairs)).hexdigest()


def sourced_files(path, lookup, work, seen):
    # Scripts that a hashed script sources or runs, and theirs in turn. A path under the stage's own work folder is
    # written by the stage itself. Any other path that cannot be resolved or found stops the stage.
    found = []
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    own = os.path.abspath(path).startswith(REPOSITORY + os.sep)
    words = []
    for line in lines:
        match = SOURCE_LINE.match(line)
        if match:
            words.append(match.group(1).strip("\"{}"))
        elif own and not line.lstrip().startswith("#"):
            words += SCRIPT_PATH.findall(line)
    for word in words:
        if "$" in ENV_NAME.sub("", word):
            sys.exit(f"stage.py: cannot resolve '{word}' sourced in {path}")
        target = ENV_NAME.sub(lambda name: lookup(name.group(1)), word)
        target = os.path.abspath(target)
        if target in seen:
            continue
        if target.startswith(work + os.sep):
            continue
        if not os.path.isfile(target):
            sys.exit(f"stage.py: {target}, sourced in {path}, is missing")
        seen.add(target)
        found.append(target)
        found += sourced_files(target, lookup, work, seen)
    return found


def stage_variables(flow_home, stage):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    names = []
    for name, entry in table.items():
        stages = entry.get("stages")
        if stages is None or "All stages" in stages or stage in stages:
            names.append(name)
    return names


def variable_values(make, names):
    # One make run prints every value; print-% writes "NAME: value" lines.
    result = subprocess.run(make + ["print-" + name for name in names],
                            capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True)
        versions.append(result.stdout.strip())
    return versions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--work", required=True, help="WORK_HOME of the level")
    parser.add_argument("--vars", default="", help="own variables that the stage reads")
    parser.add_argument("--source", default="6_final", help="database that the abstract is written from")
    parser.add_argument("--force", action="store_true")
    if "--" not in sys.argv:
        sys.exit("usage: stage.py LEVEL STAGE [options] -- ORFS make command")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    make = sys.argv[split + 1:]
    flow_home = os.environ["FLOW_HOME"]
    orfs_stage, targets, outputs, upstream = STAGES[args.stage]
    outputs = [name.replace("LEVEL", args.level) for name in outputs]
    upstream = [name.replace("SOURCE", args.source) for name in upstream]
    results = os.path.join(args.work, "results", "asap7", args.level, "base")
    stamp_path = os.path.join(args.work, "stamps", args.stage + ".json")

    # INPUTS
    # A stage depends on the values of the variables it reads, the content of every file they name,
    # the outputs of the stage before it and the tool versions. Dates play no part. The checkout's and the build
    # folder's paths are replaced by <repo> and <build>, in file contents too, so that a clone elsewhere reruns nothing.
    names = stage_variables(flow_home, orfs_stage) + args.vars.split()
    values = variable_values(make, names)
    places = checkout_places(args.work)
    inputs = {"command": relocated(" ".join(make), places),
              "tools": [relocated(version, places) for version in tool_versions()]}
    extra = {}

    def lookup(name):
        if name in values:
            return values[name]
        if name not in extra:
            extra[name] = variable_values(make, [name]).get(name, "")
        if not extra[name]:
            sys.exit(f"{args.level} {args.stage}: a sourced path names {name}, which has no value")
        return extra[name]

    work = os.path.abspath(args.work)
    seen = set()
    for name in sorted(values):
        inputs["var " + name] = relocated(values[name], places)
        for word in values[name].split():
            if os.path.isfile(word):
                inputs["file " + relocated(word, places)] = digest_file(word, places)
                for path in sourced_files(word, lookup, work, seen):
                    inputs["source " + relocated(path, places)] = digest_file(path, places)
    for name in upstream:
        path = os.path.join(results, name)
        if not os.path.isfile(path):
            sys.exit(f"{args.level} {args.stage}: {path} is missing; run the stage before it")
        inputs["upstream " + name] = digest_file(path, places)
    digest = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()

    # COMPARE WITH THE LAST RUN
    previous = {}
    if os.path.isfile(stamp_path):
        with open(stamp_path) as handle:
            previous = json.load(handle)
    have_outputs = all(os.path.isfile(os.path.join(results, name)) for name in outputs)
    if not args.force and have_outputs and previous.get("digest") == digest:
        print(f"{args.level} {args.stage}: up to date")
        return
    earlier = previous.get("inputs", {})
    changed = sorted(key for key in set(inputs) | set(earlier) if earlier.get(key) != inputs.get(key))
    reason = "no earlier run" if not previous else "changed: " + ", ".join(changed[:8])
    print(f"{args.level} {args.stage}: running ({reason})", flush=True)

    # RUN
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    for name in outputs:
        if os.path.isfile(os.path.join(results, name)):
            os.remove(os.path.join(results, name))
    # Views are written one corner a session, since several loaded corners mix their clock-to-output.
    # The stage's targets run one after the other (-j1): under 'make -j2 signoff' the ORFS make took the
    # jobserver and started do-5_3_fillcell beside do-5_2_route, before the routed database existed.
    for part in " ".join(targets).split(" -- "):
        command = make + ["-j1"] + part.split()
        print(" ".join(shlex.quote(word) for word in command), flush=True)
        status = subprocess.run(command).returncode
        if status != 0:
            sys.exit(f"{args.level} {args.stage}: failed ({status})")
    for name in outputs:
        if not os.path.isfile(os.path.join(results, name)):
            sys.exit(f"{args.level} {args.stage}: {name} was not written")
    os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
    outputs_digest = {name: digest_file(os.path.join(results, name), places) for name in outputs}
    with open(stamp_path, "w") as handle:
        json.dump({"digest": digest, "inputs": inputs, "outputs": outputs_digest}, handle, indent=1)


if __name__ == "__main__":
    main()
