#!/usr/bin/env python3
# =============================================================================
# reset_sim.py
# Four-state reset simulation of fdi_top and fdi_lane
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "checks" / "reset"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
BENCH = ROOT / "tests" / "reset" / "reset_tb.sv"
SRAM_MODEL = ROOT / "sim" / "fakeregfile_128x64.sv"
DESIGNS = {"fdi_top": ROOT / "design.json", "fdi_lane": ROOT / "designs" / "fdi_lane.json"}

# Yosys keeps the PDK cells and the SRAM as instances, and Icarus takes their models
BLACK_BOXES = """\
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module INVx2_ASAP7_75t_R (output Y, input A); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2); endmodule
(* blackbox *) module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in,
  input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in,
  output [63:0] rdata_out); endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{command[0]} could not start: {error}")
    return result.returncode, Path(log).read_text(errors="replace")


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def elaborate_rtl(level, work, timeout):
    """Icarus 13 cannot compile the RTL's unpacked array parameters and some
    of its casts, so Yosys elaborates the RTL with the synthesis front end and
    Icarus simulates the result in four states."""
    design = json.loads(DESIGNS[level].read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing RTL: {' '.join(missing)}")
    stubs = work / "black_boxes.v"
    stubs.write_text(BLACK_BOXES)
    model = work / f"{level}_rtl.v"
    script = (f"read_verilog {stubs}; read_slang --top {level} {' '.join(map(str, files))}; "
              f"hierarchy -top {level}; proc; opt_clean; write_verilog -noattr {model}")
    code, log = run(["yosys", "-q", "-p", script], work / f"{level}_yosys.log", timeout)
    if code != 0 or not model.exists():
        raise CheckError(f"Yosys could not elaborate {level} (exit {code}), see {work / f'{level}_yosys.log'}")
    return [model]


def cell_models(work):
    """The PDK models route every input through the delayed nets of their
    timing checks, which Icarus leaves undriven. A copy without the specify
    blocks and with each delayed net driven from its pin is simulated."""
    def drive(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "wire " + ", ".join(
            name if "__" in name else f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    models = []
    for source in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = source.read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)
        # The netlist uses LVT and SLVT cells, whose logic is the RVT cell's
        for suffix in ("L", "SL"):
            models_file = work / f"{source.stem}_{suffix}.v"
            models_file.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(models_file)
        plain = work / source.name
        plain.write_text(text)
        models.append(plain)
    if not models:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    return models


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(level, netlists, args):
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)
    if netlists:
        missing = [str(path) for path in netlists if not path.exists()]
        if missing:
            raise CheckError(f"missing netlist: {' '.join(missing)}")
        sources = list(netlists) + cell_models(work)
        what = "netlist " + " ".join(str(path) for path in netlists)
    else:
        sources = elaborate_rtl(level, work, args.timeout) + cell_models(work)
        what = "RTL"
    sources += [SRAM_MODEL, BENCH]

    image = work / f"{level}.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", str(image),
               f"-Preset_tb.LANE_ONLY={1 if level == 'fdi_lane' else 0}",
               f"-Preset_tb.RUN_CYCLES={args.cycles}",
               f"-Preset_tb.RESET_CYCLES={args.reset_cycles}"] + [str(path) for path in sources]
    code, log = run(command, work / "iverilog.log", args.timeout)
    if code != 0:
        raise CheckError(f"Icarus could not compile {level} (exit {code}), see {work / 'iverilog.log'}")

    code, log = run(["vvp", "-n", str(image)], work / "vvp.log", args.timeout)
    verdicts = [line for line in log.splitlines() if line.startswith("RESET ")]
    passed = [line for line in verdicts if line.startswith("RESET PASS")]
    failed = [line for line in verdicts if line.startswith("RESET FAIL")]
    if code != 0 or not (passed or failed):
        raise CheckError(f"simulation of {level} ended with exit {code} and no verdict, see {work / 'vvp.log'}")
    print(f"{level:9} {what}")
    for line in verdicts:
        print(f"  {line}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation in Icarus")
    parser.add_argument("--level", choices=("fdi_top", "fdi_lane", "both"), default="both")
    parser.add_argument("--netlist", type=Path, nargs="+",
                        help="gate netlists of the level instead of its RTL (the top needs the partition's too)")
    parser.add_argument("--cycles", type=int, default=50, help="core_clk cycles checked after release")
    parser.add_argument("--reset-cycles", type=int, default=8, help="hclk cycles with every reset asserted")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--work", type=Path, default=SCRATCH, help="folder for models and logs")
    args = parser.parse_args()
    args.work = args.work.resolve()

    levels = ["fdi_top", "fdi_lane"] if args.level == "both" else [args.level]
    if args.netlist and len(levels) > 1:
        print("RESET ERROR: --netlist needs --level fdi_top or fdi_lane")
        return 2
    try:
        results = [simulate(level, args.netlist, args) for level in levels]
    except CheckError as error:
        print(f"RESET ERROR: {error}")
        return 2
    if all(results):
        print("RESET PASS")
        return 0
    print("RESET FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
