#!/usr/bin/env python3
# =============================================================================
# stage_hash.py
# Content hashes of the inputs of each ORFS stage
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

import yaml


def read_variables(path, flow_home):
    variables = {}
    pattern = re.compile(r'^export (\w+)="(.*)"$')
    with open(path) as dump:
        for line in dump:
            match = pattern.match(line.rstrip("\n"))
            if match:
                value = match.group(2).replace("${FLOW_HOME}", flow_home)
                variables[match.group(1)] = value
    return variables


# ORFS fills RESULTS_V, RESULTS_DEF and RESULTS_GDS with the result files
# that exist, so they are state of the build, not inputs
def derived(name):
    return name == "DESIGN_CONFIG" or (name.startswith("RESULTS_") and name != "RESULTS_DIR")


def stage_variables(variables, stage, known):
    for name in sorted(variables):
        if derived(name):
            continue
        stages = known.get(name, {}).get("stages")
        if stages is None or "All stages" in stages or stage in stages:
            yield name


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="vars.sh written by the ORFS target vars")
    parser.add_argument("stamps", help="folder of the stage stamps")
    parser.add_argument("--stage", nargs="+", action="append", required=True,
                        metavar=("NAME", "FILE"),
                        help="stage name and its extra input files, in flow order")
    arguments = parser.parse_args()

    flow_home = os.environ["FLOW_HOME"]
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as source:
        known = yaml.safe_load(source)
    variables = read_variables(arguments.dump, flow_home)
    work_home = os.path.realpath(variables["WORK_HOME"])

    os.makedirs(arguments.stamps, exist_ok=True)
    previous = ""
    for stage, *extra in arguments.stage:
        lines = [f"previous {previous}"]
        for name in stage_variables(variables, stage, known):
            value = variables[name]
            lines.append(f"variable {name}={value}")
            for word in value.split():
                real = os.path.realpath(word)
                if os.path.isfile(real) and not real.startswith(work_home + os.sep):
                    lines.append(f"file {word} {file_digest(real)}")
        for path in extra:
            lines.append(f"file {path} {file_digest(path)}")
        text = "\n".join(lines) + "\n"
        previous = hashlib.sha256(text.encode()).hexdigest()

        stamp = os.path.join(arguments.stamps, f"{stage}.sha256")
        listing = os.path.join(arguments.stamps, f"{stage}.inputs")
        old = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if old != previous:
            with open(listing, "w") as out:
                out.write(text)
            with open(stamp, "w") as out:
                out.write(previous + "\n")
            print(f"{stage}: inputs changed", file=sys.stderr)


if __name__ == "__main__":
    main()
