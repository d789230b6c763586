#!/usr/bin/env python3
# =============================================================================
# latency.py
# EB read to east edge latency over eight relocks
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"

# EB read register of each partition, in fdi_lane_ingress: raw_data loads the
# word read from the buffer at the edge where raw_valid rises with it.
PROBES = {
    "EB_READ_VALID": "bench.dut.u_lane{n}.u_ingress.raw_valid",
    "EB_READ_DATA":  "bench.dut.u_lane{n}.u_ingress.raw_data",
}
WIDTHS = {"EB_READ_VALID": 1, "EB_READ_DATA": 256}
PARTITION = "bench.dut.u_lane{n}"

# functional stand-ins for the kit cells that the RTL instantiates
CELL_MODELS = """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module INVx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

# two-state stand-ins for the kit's UDPs, which Verilator cannot read
UDP_MODELS = """\
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule
module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule
module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""

LINE = re.compile(r"LATENCY flow (\d) pair (-?\d+) eb_edge (\d+) beat_edge (\d+) count (-?\d+) (\w+)")
MISSING = re.compile(r"LATENCY flow (\d) pair (-?\d+) no EB read seen (\w+)")


def stop(message):
    print(f"latency: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Gate netlists
# -----------------------------------------------------------------------------

def kit_models(out):
    """Copy of the kit's cell models that Verilator can build. The specify
    blocks go, each delayed net of a timing check is driven from its pin, and
    the UDPs become small modules. LVT and SLVT names get the RVT logic."""
    def drive(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "wire " + ", ".join(
            name if "__" in name else f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    count = 0

    def name_instance(match):
        nonlocal count
        count += 1
        if match.group(2) not in re.findall(r"^module (\w+)", UDP_MODELS, flags=re.M):
            stop(f"no two-state model of the kit primitive {match.group(2)}")
        return f"{match.group(1)}{match.group(2)} udp_{count} ("

    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in sources if not path.exists()]
    if len(sources) < 6 or missing:
        stop(f"kit cell models missing in {KIT_MODELS}")
    text = ""
    for source in sources:
        text += source.read_text() + "\n"
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*`(timescale|celldefine|endcelldefine).*$", "", text, flags=re.M)
    text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)
    text = re.sub(r"^(\s*)(altos_\w+)\s*\(", name_instance, text, flags=re.M)
    flavours = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) for suffix in ("L", "SL")]
    models = out / "kit_models.v"
    models.write_text(UDP_MODELS + "\n".join(flavours))
    return models


def netlist_modules(path):
    text = path.read_text()
    return text, set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))


def flop_pins(text, register):
    """Instance and output pin of each flop bit of an RTL register in a flat
    netlist, found by the name that synthesis keeps (u_ingress.raw_valid$_DFF_P_)."""
    pattern = re.compile(r"^\s*(\w+)\s+\\?(" + re.escape(register) + r"(?:\[(\d+)\])?(?:\$_\w+_)?)\s+\((.*?)\);",
                         flags=re.S | re.M)
    bits = {}
    for master, instance, index, body in pattern.findall(text):
        bit = int(index) if index else 0
        pins = set(re.findall(r"\.(\w+)\s*\(", body))
        output = "Q" if "Q" in pins else "QN" if "QN" in pins else None
        if output is None:
            stop(f"{instance} is a {master} with neither Q nor QN connected")
        if bit in bits:
            stop(f"{register}[{bit}] matches more than one instance")
        bits[bit] = (instance, output)
    return bits


def netlist_probes(lane_text, top_text, out):
    """Probe expressions built from the partition netlist. A probe that is
    not found stops the check, because the latency would go unmeasured."""
    if top_text is not None:
        for n in range(4):
            if not re.search(rf"^\s*fdi_lane\s+\\?u_lane{n}\s*\(", top_text, flags=re.M):
                stop(f"the top netlist has no fdi_lane instance u_lane{n}")
    lines = []
    for name, path in PROBES.items():
        register = path.split(".", 3)[3]
        pins = flop_pins(lane_text, register)
        width = WIDTHS[name]
        absent = [bit for bit in range(width) if bit not in pins]
        if width == 1 and len(pins) != 1:
            stop(f"probe missing: {register} is not a flop of the partition netlist")
        if absent or len(pins) != width:
            stop(f"probe missing: {len(absent)} of the {width} bits of {register} are not flops of the partition "
                 f"netlist" + (f", bit {absent[0]} first" if absent else ""))
        for n in range(4):
            terms = []
            for bit in reversed(range(width)):
                instance, pin = pins[bit]
                reference = f"{PARTITION.format(n=n)}.\\{instance} .{pin}"
                terms.append(f"(~{reference})" if pin == "QN" else reference)
            lines.append(f"`define {name}_{n} {{{', '.join(terms)}}}\n")
    (out / "latency_probes.svh").write_text("".join(lines))


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="EB read to east edge latency over eight relocks")
    parser.add_argument("--limit", type=int, default=13, help="largest count allowed (core_clk edges)")
    parser.add_argument("--expect", type=int, help="count that every marker must show")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, help="seconds for the simulation (300 for RTL, 1800 with a netlist)")
    parser.add_argument("--bench", default="tb", help="folder of the testbench sources")
    parser.add_argument("--lane-netlist", type=Path, help="gate netlist of fdi_lane for all four partitions")
    parser.add_argument("--top-netlist", type=Path, help="gate netlist of fdi_top (needs --lane-netlist)")
    parser.add_argument("--out", help="work folder (build/bench/latency, build/latency_netlist with a netlist)")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.environ["TMPDIR"] = "/tmp"
    if args.top_netlist and not args.lane_netlist:
        stop("--top-netlist needs --lane-netlist, because the top netlist holds the partitions as instances")
    gates = args.lane_netlist is not None
    timeout = args.timeout or (1800 if gates else 300)
    out = Path(args.out or ("build/latency_netlist" if gates else "build/bench/latency"))
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())
    rtl = list(design["files"])

    # probe paths, named here only
    if gates:
        netlists = [args.lane_netlist] + ([args.top_netlist] if args.top_netlist else [])
        for path in netlists:
            if not path.is_file():
                stop(f"missing netlist {path}")
        lane_text, lane_modules = netlist_modules(args.lane_netlist)
        if "fdi_lane" not in lane_modules:
            stop(f"{args.lane_netlist} defines no module fdi_lane")
        replaced = {"fdi_lane"}
        top_text = None
        if args.top_netlist:
            top_text, top_modules = netlist_modules(args.top_netlist)
            if "fdi_top" not in top_modules:
                stop(f"{args.top_netlist} defines no module fdi_top")
            replaced.add("fdi_top")
        rtl = [name for name in rtl
               if not set(re.findall(r"^\s*module\s+(\w+)", Path(name).read_text(), flags=re.M)) & replaced]
        netlist_probes(lane_text, top_text, out)
        models = [str(kit_models(out))] + [str(path) for path in netlists]
        print(f"latency: partition {args.lane_netlist}, top {args.top_netlist or 'RTL'}")
    else:
        with open(out / "latency_probes.svh", "w") as probes:
            for name, path in PROBES.items():
                for n in range(4):
                    probes.write(f"`define {name}_{n} {path.format(n=n)}\n")
        (out / "cell_models.sv").write_text(CELL_MODELS)
        models = [str(out / "cell_models.sv")]

    # build
    started = time.time()
    bench = [str(Path(args.bench) / Path(name).name) for name in design["bench"]["files"]]
    sources = models + ["sim/fakeregfile_128x64.sv"] + rtl + bench
    sources += ["tests/latency/latency_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1fs", "-O3", "--top-module", "fdi_latency_tb", "--Mdir", str(out / "obj"),
               "-o", "latency_sim", f"-I{out}"] + sources
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        text = build.stdout + build.stderr
        (out / "build.log").write_text(text)
        lookups = [line for line in text.splitlines() if "Can't find definition" in line]
        for name, path in PROBES.items():
            for n in range(4):
                probe = path.format(n=n)
                if any(f"'{part}'" in line for line in lookups for part in probe.split(".")[2:]):
                    stop(f"probe missing: {probe} (see {out}/build.log)")
        errors = [line for line in text.splitlines() if "%Error" in line]
        stop(f"harness does not build: {errors[0] if errors else 'see ' + str(out / 'build.log')}")
    built = time.time()

    # simulate
    try:
        run = subprocess.run([str(out / "obj" / "latency_sim"), "+test=latency", f"+seed={args.seed}",
                              "+period_ns=1.0"], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"simulation did not finish within {timeout} s")
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    if gates:
        print(f"latency: build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    if "BENCH PASS" not in log:
        reason = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
        stop(f"simulation did not finish: {reason[0] if reason else 'no BENCH PASS'} (see {out}/run.log)")

    # counts
    for line in log.splitlines():
        missing = MISSING.search(line)
        if missing:
            stop(f"flow {missing.group(1)} pair {missing.group(2)}: no EB read of its marker word was probed")
    samples = [LINE.search(line) for line in log.splitlines()]
    samples = [(int(m.group(1)), int(m.group(2)), int(m.group(5)), m.group(6)) for m in samples if m]
    landings = sorted({pair for flow, pair, count, kind in samples if kind == "landing"})
    later = [s for s in samples if s[3] == "continuous"]
    if len(landings) < 9:
        stop(f"only {len(landings)} locks measured, the first lock and eight relocks are needed")
    if not later:
        stop("no marker in continuous traffic was measured")

    print(f"{'pair':>6} {'flow 0':>7} {'flow 1':>7}  kind")
    for pair in sorted({s[1] for s in samples}):
        counts = {flow: count for flow, p, count, kind in samples if p == pair}
        kind = next(kind for flow, p, count, kind in samples if p == pair)
        print(f"{pair:>6} {counts.get(0, '-'):>7} {counts.get(1, '-'):>7}  {kind}")

    counts = sorted({count for flow, pair, count, kind in samples})
    print(f"latency: {len(landings)} locks, {len({s[1] for s in later})} later markers, counts {counts}")
    if len(counts) != 1:
        stop(f"counts differ between markers: {counts}")
    if args.expect is not None and counts[0] != args.expect:
        stop(f"count {counts[0]}, expected {args.expect}")
    if counts[0] > args.limit:
        stop(f"count {counts[0]} is over the limit of {args.limit}")
    print(f"latency: PASS {counts[0]} core_clk edges from EB read to the first beat")


if __name__ == "__main__":
    main()
