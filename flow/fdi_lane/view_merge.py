#!/usr/bin/env python3
# =============================================================================
# view_merge.py
# One timing view from two write_timing_model runs of one corner
# =============================================================================
"""Merge the partition's two timing models of one corner into its view.

write_timing_model gives each input pin scalar setup and hold values, taken
at the input transition of the session, so the view has no axis for the
slew that the top delivers at the pin. The partition's input delay cells
react strongly to that slew: HB4xp67 at SS takes 100 ps behind an ideal
edge and 203 ps behind 316 ps. A view written at an ideal edge therefore
reads setup too early by the difference.

The view is therefore written twice in one session: once with an ideal edge
at every data input, whose hold values are the earliest data can arrive, and
once with the edge at the bound, whose setup values are the latest. This
script takes the first model, replaces its setup values by those of the
second, and gives every data input the bound as its max_transition, which
the top's repair and the sign-off's slew check then hold it to. Both models
must agree everywhere else, or the script fails.
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*input\s*;\s*$')
NUMBER = re.compile(r'-?\d+\.\d+')
# Arcs that do not depend on the data inputs can still differ in the last
# digits between the two sessions (about 1e-4 ps at the top)
TOLERANCE = 0.01


def alike(text, other):
    """True if both texts match apart from numbers within the tolerance."""
    if len(text) != len(other):
        return False
    for line, other_line in zip(text, other):
        if NUMBER.sub("#", line) != NUMBER.sub("#", other_line):
            return False
        for a, b in zip(NUMBER.findall(line), NUMBER.findall(other_line)):
            if abs(float(a) - float(b)) > TOLERANCE:
                return False
    return True


def blocks(lines):
    """Yields (kind, key, text) in file order: kind is 'text' or 'timing'.
    A timing block's key is (pin, related_pin, timing_type)."""
    pin = None
    pin_depth = None
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None and line.strip() == "timing() {":
            start = index
            level = 0
            related = kind = None
            while True:
                text = lines[index]
                level += text.count("{") - text.count("}")
                related = related or (RELATED.match(text) and RELATED.match(text).group(1))
                kind = kind or (TIMING_TYPE.match(text) and TIMING_TYPE.match(text).group(1))
                index += 1
                if level == 0:
                    break
            if kind is None:
                sys.exit(f"view_merge: timing block of pin {pin} without timing_type")
            # Clock tree arcs have no related pin
            yield "timing", (pin, related or "", kind), lines[start:index]
            continue
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        yield "text", pin, [line]
        index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("hold_model", help="model written with an ideal edge at the data inputs")
    parser.add_argument("setup_model", help="model written with the bound at the data inputs")
    parser.add_argument("bound", type=float, help="input transition bound in ps")
    parser.add_argument("clocks", help="comma-separated clock ports, which keep their own slew")
    parser.add_argument("output")
    arguments = parser.parse_args()
    clocks = set(arguments.clocks.split(","))

    with open(arguments.hold_model) as source:
        hold = list(blocks(source.read().splitlines(keepends=True)))
    with open(arguments.setup_model) as source:
        setup = list(blocks(source.read().splitlines(keepends=True)))
    if len(hold) != len(setup):
        sys.exit(f"view_merge: the models differ in structure ({len(hold)} and {len(setup)} blocks)")

    merged = []
    replaced = 0
    bounded = 0
    for (kind, key, text), (other_kind, other_key, other_text) in zip(hold, setup):
        if kind != other_kind or key != other_key:
            sys.exit(f"view_merge: the models differ at {key} and {other_key}")
        if kind == "timing" and key[2] in ("setup_rising", "setup_falling"):
            merged.extend(other_text)
            replaced += 1
            continue
        if kind == "timing" and key[2] in ("hold_rising", "hold_falling"):
            merged.extend(text)
            continue
        if not alike(text, other_text):
            # Anything else that differs would be an arc that depends on the
            # data inputs' slew, which one scalar value cannot hold
            sys.exit(f"view_merge: the models differ in {key}: {text[0].strip()!r}")
        merged.extend(text)
        if kind == "text" and key is not None and key not in clocks:
            match = DIRECTION.match(text[0])
            if match:
                merged.append(f"{match.group(1)}max_transition : {arguments.bound:.1f};\n")
                bounded += 1

    if replaced == 0 or bounded == 0:
        sys.exit(f"view_merge: nothing merged ({replaced} setup arcs, {bounded} bounded pins)")
    with open(arguments.output, "w") as target:
        target.writelines(merged)
    print(f"view_merge: {replaced} setup arcs taken at {arguments.bound:.1f} ps, "
          f"{bounded} data inputs bounded to it, in {arguments.output}")


if __name__ == "__main__":
    main()
