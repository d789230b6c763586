#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "sim" / "fakeregfile_128x64.sv"
NETLIST = ROOT / "build" / "fdi_lane" / "results" / "asap7" / "fdi_lane" / "base" / "3_place.odb.v"
TOP_NETLIST = ROOT / "build" / "fdi_top" / "results" / "asap7" / "fdi_top" / "base" / "6_final.v"
LANE_NETLIST = ROOT / "build" / "fdi_lane" / "results" / "asap7" / "fdi_lane" / "base" / "6_final.v"
WORK = ROOT / "build" / "fdi_lane" / "scan_shift"
TOP_WORK = ROOT / "build" / "checks" / "scan_shift"

# Top scan ports: its own chains first, then 16 for each partition
PARTITION = "fdi_lane"
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
TOP_CHAINS = 32
LANE_CHAINS = 16

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ScanError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
CONSTANT = re.compile(r"^(\d+)'[bh][0-9a-fA-FxXzZ]+$")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bus_bits(pin, body):
    """Bit pins of a concatenation, most significant first."""
    nets = []
    for item in body.split(","):
        item = item.strip()
        constant = CONSTANT.match(item)
        nets += [None] * int(constant.group(1)) if constant else [net_name(item)]
    return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets) if net}


class Netlist:
    def __init__(self, path, blocks=()):
        text = path.read_text()
        self.blocks = set(blocks)
        self.cells = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
            # Partition buses are written as concatenations of single bits
            if master in self.blocks:
                for pin, bits in BUS_PIN.findall(body):
                    pins.update(bus_bits(pin, bits))
            name = net_name(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        # A port that only renames a net acts as a buffer
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(net_name(source), []).append(net_name(target))
        if not self.cells:
            raise ScanError(f"no cell instances found in {path}")

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master))

    def instances(self, master):
        return sorted(name for name, (cell, _) in self.cells.items() if cell == master)

    def next_links(self, net, port):
        """Scan inputs, partition scan inputs and the scan output reached from
        a net through buffers, inverters and assignments, each with its
        inversion parity."""
        found = []
        seen = {(net, 0)}
        queue = deque([(net, 0)])
        while queue:
            current, parity = queue.popleft()
            if current == port:
                found.append(("port", port, parity))
                continue
            steps = [(alias, parity) for alias in self.aliases.get(current, [])]
            for name, pin in self.loads.get(current, []):
                master, pins = self.cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), parity))
                elif pin == "A" and "Y" in pins and PASS_THROUGH.match(master):
                    steps.append((pins["Y"], parity))
                elif pin == "A" and "Y" in pins and INVERTER.match(master):
                    steps.append((pins["Y"], parity ^ 1))
            for step in steps:
                if step not in seen:
                    seen.add(step)
                    queue.append(step)
        return found

    def trace(self, chain, scan_in, scan_out, enter=None):
        """Flops of one chain in shift order, and the chain's inversion parity.
        A partition on the way is passed to enter, which gives its flops, its
        parity and the partition pin that the chain leaves by."""
        net = f"{scan_in}[{chain}]"
        port = f"{scan_out}[{chain}]"
        if net not in self.loads and net not in self.aliases:
            raise ScanError(f"chain {chain}: {net} drives nothing")
        flops = []
        visited = set()
        parity = 0
        while True:
            links = self.next_links(net, port)
            if len(links) != 1:
                where = flops[-1] if flops else net
                names = ", ".join(name if kind != "block" else "/".join(name)
                                  for kind, name, _ in links) or "nothing"
                raise ScanError(f"chain {chain}: after {where} the shift path reaches {names}")
            kind, name, step_parity = links[0]
            parity ^= step_parity
            if kind == "port":
                return flops, parity
            if kind == "block":
                instance, pin = name
                if enter is None or name in visited:
                    raise ScanError(f"chain {chain}: reaches {instance}/{pin} unexpectedly")
                visited.add(name)
                inner, inner_parity, exit_pin = enter(chain, instance, pin)
                flops += [f"{instance}/{flop}" for flop in inner]
                parity ^= inner_parity
                net = self.cells[instance][1].get(exit_pin)
                if net is None:
                    raise ScanError(f"chain {chain}: {instance}/{exit_pin} is not connected")
                continue
            if name in visited:
                raise ScanError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            flops.append(name)
            parity ^= 1
            net = self.cells[name][1].get("QN")
            if net is None:
                raise ScanError(f"chain {chain}: {name} has no QN connection")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def cell_models(work):
    """The kit's models read every input through the delayed nets of their
    timing checks, which Icarus leaves undriven, so a copy without the specify
    blocks drives each delayed net from its pin. Flop outputs get 1 ns of
    delay, because the clock tree has none and a flop behind more buffers
    would otherwise take its neighbour's new value."""
    def drive(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "wire " + ", ".join(
            name if "__" in name else f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    def delay_outputs(match):
        module = match.group(0)
        if re.match(r"module\s+(SDF|DFF|ASYNC_DFF)", module):
            module = re.sub(r"^(\s*)buf\s*\((Q|QN)\s*,", r"\1buf #1 (\2,", module, flags=re.M)
        return module

    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [CELL_MODELS / "empty.v"]
    missing = [str(path) for path in sources if not path.exists()]
    if len(sources) < 6 or missing:
        raise ScanError(f"cell models missing in {CELL_MODELS}")
    models = []
    for source in sources:
        text = source.read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)
        text = re.sub(r"module\s.*?endmodule", delay_outputs, text, flags=re.S)
        text = "`timescale 1ns / 1ps\n" + text
        for flavour in ("R", "L", "SL"):
            target = work / f"{source.stem}_{flavour}.v"
            if flavour == "R":
                target.write_text(text)
            else:
                target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return models


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(command, log, timeout, cwd):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise ScanError(f"{command[0]} could not start: {error}")
    return result.returncode


# Top testbench, written to the work folder
TOP_BENCH = """\
`timescale 1ns / 1ps

module scan_shift_top_tb;

  parameter int    CHAINS  = 96;
  parameter int    CYCLES  = 600;
  parameter string PATTERN = "pattern.hex";
  parameter string TRACE   = "trace.txt";

  logic scan_clk = 1'b0;

  always #2.5 scan_clk = !scan_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks stay low, so every register shifts on scan_clk alone
  fdi_top dut (
    .rx_clk0    (1'b0),
    .rx_clk1    (1'b0),
    .rx_clk2    (1'b0),
    .rx_clk3    (1'b0),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   (256'd0),
    .rx_data1   (256'd0),
    .rx_data2   (256'd0),
    .rx_data3   (256'd0),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .ahb_hsel   (1'b0),
    .ahb_haddr  (12'h000),
    .ahb_htrans (2'b00),
    .ahb_hwrite (1'b0),
    .ahb_hsize  (3'b010),
    .ahb_hwdata (32'h0000_0000),
    .ahb_hready (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] pattern [CYCLES];
  integer            trace;

  initial begin
    $readmemh(PATTERN, pattern);
    trace = $fopen(TRACE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      $fdisplay(trace, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge scan_clk);
    $fdisplay(trace, "%0d %b", CYCLES, scan_out);
    $fclose(trace);
    $finish;
  end

endmodule
"""


def simulate(bench, netlists, chains, cycles, work, timeout, seed):
    rng = random.Random(seed)
    pattern = [[rng.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(work / "pattern.hex", "w") as out:
        for word in pattern:
            value = sum(bit << chain for chain, bit in enumerate(word))
            out.write(f"{value:0{(chains + 3) // 4}x}\n")

    top = re.search(r"^module\s+(\w+)", bench.read_text(), flags=re.M).group(1)
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image),
               f"-P{top}.CHAINS={chains}", f"-P{top}.CYCLES={cycles}",
               f'-P{top}.PATTERN="{work / "pattern.hex"}"',
               f'-P{top}.TRACE="{work / "trace.txt"}"',
               str(bench)] + [str(path) for path in netlists] + [str(path) for path in cell_models(work)]
    if run(command, work / "iverilog.log", timeout, work) != 0:
        raise ScanError(f"Icarus could not compile the netlist, see {work / 'iverilog.log'}")
    trace = work / "trace.txt"
    if trace.exists():
        trace.unlink()
    if run(["vvp", "-n", str(image)], work / "vvp.log", timeout, work) != 0 or not trace.exists():
        raise ScanError(f"the simulation ended without a trace, see {work / 'vvp.log'}")

    outputs = {}
    for line in trace.read_text().splitlines():
        cycle, bits = line.split()
        outputs[int(cycle)] = bits[::-1]
    if len(outputs) != cycles + 1:
        raise ScanError(f"the trace holds {len(outputs)} of {cycles + 1} samples")
    return pattern, outputs


def compare(chain, length, parity, pattern, outputs, cycles):
    """Bit t - length of the pattern must leave the chain at sample t. The
    first rising edge comes before the first sample and shifts in the 0 that
    scan_in starts with. Every flop starts unknown, so all samples before
    that 0 must be X."""
    errors = []
    for cycle in range(min(length, cycles + 1)):
        expected = "x" if cycle < length - 1 else str(parity)
        seen = outputs[cycle][chain]
        if seen != expected:
            errors.append(f"sample {cycle}: {seen}, expected {expected} before the pattern")
    for cycle in range(length, cycles + 1):
        expected = str(pattern[cycle - length][chain] ^ parity)
        seen = outputs[cycle][chain]
        if seen != expected:
            errors.append(f"sample {cycle}: {seen}, expected {expected}")
    return errors


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def lane_chains(netlist, count, failures):
    chains = {}
    for chain in range(count):
        try:
            chains[chain] = netlist.trace(chain, "scan_in", "scan_out")
        except ScanError as error:
            failures.append(str(error))
    on_chains = {flop for flops, _ in chains.values() for flop in flops}
    off_chains = [flop for flop in netlist.scan_flops() if flop not in on_chains]
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops are on no chain, {off_chains[0]} first")
    return chains


def top_chains(top, lane, count, failures):
    """Top chains 0 to 31 stay in the top. Chain 32 + 16N + k runs through
    chain k of partition N, which is traced once in the partition's netlist."""
    found = top.instances(PARTITION)
    if found != list(PARTITIONS):
        raise ScanError(f"the top holds {PARTITION} instances {', '.join(found) or 'none'}, "
                        f"expected {', '.join(PARTITIONS)}")
    if count != TOP_CHAINS + LANE_CHAINS * len(PARTITIONS):
        raise ScanError(f"the top has {TOP_CHAINS + LANE_CHAINS * len(PARTITIONS)} chains, not {count}")

    lane_failures = []
    inner = lane_chains(lane, LANE_CHAINS, lane_failures)
    failures += [f"{PARTITION} {failure}" for failure in lane_failures]

    def enter(chain, instance, pin):
        index = chain - TOP_CHAINS
        expected = (PARTITIONS[index // LANE_CHAINS], f"scan_in[{index % LANE_CHAINS}]") if index >= 0 else None
        if (instance, pin) != expected:
            raise ScanError(f"chain {chain}: reaches {instance}/{pin}, expected "
                            f"{'/'.join(expected) if expected else 'no partition'}")
        k = index % LANE_CHAINS
        if k not in inner:
            raise ScanError(f"chain {chain}: chain {k} of {PARTITION} is broken")
        flops, parity = inner[k]
        return flops, parity, f"scan_out[{k}]"

    chains = {}
    for chain in range(count):
        try:
            chains[chain] = top.trace(chain, "scan_in", "scan_out", enter)
        except ScanError as error:
            failures.append(str(error))
    on_chains = {flop for flops, _ in chains.values() for flop in flops}
    off_chains = [flop for flop in top.scan_flops() if flop not in on_chains]
    for instance in PARTITIONS:
        off_chains += [f"{instance}/{flop}" for flop in lane.scan_flops() if f"{instance}/{flop}" not in on_chains]
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops are on no chain, {off_chains[0]} first")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist in Icarus")
    parser.add_argument("--level", choices=("fdi_lane", "fdi_top"), default="fdi_lane")
    parser.add_argument("--netlist", type=Path, help="stitched gate netlist of the level "
                        "(placed partition, or the top's final netlist)")
    parser.add_argument("--lane-netlist", type=Path, default=LANE_NETLIST,
                        help="partition netlist linked into the top (fdi_top only)")
    parser.add_argument("--chains", type=int, help="number of scan_in and scan_out bits (16 or 96)")
    parser.add_argument("--max-length", type=int, default=600, help="longest chain allowed")
    parser.add_argument("--extra", type=int, default=48, help="cycles compared beyond the longest chain")
    parser.add_argument("--work", type=Path, help="folder for models, pattern and logs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    args = parser.parse_args()
    top_level = args.level == "fdi_top"
    args.netlist = (args.netlist or (TOP_NETLIST if top_level else NETLIST)).resolve()
    args.lane_netlist = args.lane_netlist.resolve()
    args.work = (args.work or (TOP_WORK if top_level else WORK)).resolve()
    args.chains = args.chains or (TOP_CHAINS + LANE_CHAINS * len(PARTITIONS) if top_level else LANE_CHAINS)

    failures = []
    try:
        netlists = [args.netlist] + ([args.lane_netlist] if top_level else [])
        for path in netlists:
            if not path.exists():
                raise ScanError(f"missing netlist {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        started = time.time()

        # Chains from the netlist
        if top_level:
            print(f"top {args.netlist}\npartition {args.lane_netlist}")
            top = Netlist(args.netlist, blocks=[PARTITION])
            lane = Netlist(args.lane_netlist)
            chains = top_chains(top, lane, args.chains, failures)
            bench = args.work / "scan_shift_top_tb.sv"
            bench.write_text(TOP_BENCH)
            netlists.append(SRAM_MODEL)
        else:
            print(f"partition {args.netlist}")
            chains = lane_chains(Netlist(args.netlist), args.chains, failures)
            bench = BENCH
        for chain, (flops, _) in chains.items():
            if len(flops) > args.max_length:
                failures.append(f"chain {chain} holds {len(flops)} flops, over {args.max_length}")
            if not flops:
                failures.append(f"chain {chain} holds no flop")
        traced = time.time()

        # Shift
        longest = max((len(flops) for flops, _ in chains.values()), default=0)
        cycles = longest + args.extra
        pattern, outputs = simulate(bench, netlists, args.chains, cycles, args.work, args.timeout, args.seed)

        print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  result")
        for chain in range(args.chains):
            if chain not in chains:
                print(f"{chain:>5} {'-':>6} {'-':>8}  not traced")
                continue
            flops, parity = chains[chain]
            errors = compare(chain, len(flops), parity, pattern, outputs, cycles)
            print(f"{chain:>5} {len(flops):>6} {'yes' if parity else 'no':>8}  "
                  f"{'PASS' if not errors else f'FAIL ({len(errors)} samples)'}")
            if errors:
                failures.append(f"chain {chain}: {len(errors)} wrong samples, {errors[0]}")
        print(f"{sum(len(flops) for flops, _ in chains.values())} flops on {len(chains)} of "
              f"{args.chains} chains, longest {longest}, {cycles} shift cycles")
        print(f"trace {traced - started:.0f} s, build and simulation {time.time() - traced:.0f} s")
    except ScanError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    if failures:
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
