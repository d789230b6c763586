# Surat-FDI

Surat-FDI is the receive RS(544,514) FEC symbol deinterleaver of an 800G
Ethernet port with four 212.5 Gb/s lanes, in ASAP7 at a 1.0 GHz core clock.
Four copies of the hardened lane partition `fdi_lane` take 256 bits a cycle
each from the SerDes, pass them through an elastic buffer into the core clock,
find, lock and align the alignment markers of eight PCS lanes, and order
them. The top `fdi_top` deskews the four physical lanes in sixteen 128x64
SRAMs, reorders them into groups and rebuilds two 400G flows of interleaved
codewords A and B as 480-bit beats for the FEC decoder.

![Placed top](runs/fdi_top_small.png)

The placed top (run `top-place-4`): four partitions on the west, SRAM columns
A and B, and the top logic on the east.

## Status

The design is not signed off. The partition `fdi_lane` passes the sign-off
command (`SIGNOFF PASS fdi_lane`, run `lane-signoff-2`) on its routed GDS. The
top `fdi_top` is routed to GDS on the partition's own views with no router
violation (run `top-route-3`), and a first partial `signoff run` of it
(`top-signoff-1`: placement, macros, routing, structure, crossings, clocks,
electrical and slack) passes placement, macros and routing and fails the
others, as listed under open items. Its full sign-off run is open.
The figures below name the run that gave them. The partition's layout comes
from commit `89e20ec` (RTL of `1b7edb6`, unchanged since), its sign-off run
from `cc8bf21`, and the top's layout from `b0f1e94`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `lane-signoff-2` |
| Setup at SS with OCV, partition | 0 ps | +113.5 ps (sign-off, every mode and corner) | `lane-signoff-2` |
| Hold at SS and FF, partition | 0 ps | +0.7 ps (sign-off, worst of both) | `lane-signoff-2` |
| Setup at SS with OCV, top | 0 ps | setup passes in every mode and corner, against the partition's views (estimate) | `top-signoff-1` |
| Hold at SS and FF, top | 0 ps | -11.7 ps at FF in func (9 endpoints); shift misses on the AHB crossings, output hold and hresetn removal | `top-signoff-1` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 539.0 ps and 124.0 ps (SS), 323.8 ps and 82.5 ps (FF), skew missed | `scripts/flat_timing.py` on `top-route-3` |
| rx_clk insertion and skew, flat | 350 ps, 80 ps | 223.3 ps and 18.0 ps (SS) | `scripts/flat_timing.py` on `top-route-3` |
| Gray-bus spread and delay | 150 ps, 700 ps | 41.3 ps and 85.9 ps on the routed partition (SS) | `scripts/gray_bus.tcl` on `lane-route-2` |
| Latency | at most 13 cycles, equal over eight relocks | 13 on the RTL, on the placed netlists of both levels and on the partition's final netlist, over 9 locks and 16 later markers | `scripts/latency.py` |
| Throughput | at most 12.8 cycles a codeword | 12.7985 (bench `workload`) | `lane-signoff-2` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.225% (VDD), 0.216% (VSS); top open | `lane-signoff-2` |
| DRC, LVS | no class beyond a stock block's | partition passes; top not run yet (its detailed route has no router violation) | `lane-signoff-2`, `top-route-3` |
| Utilization | partition 58%, top 46% | partition 57.8% placed, 62.5% routed (miss); top 46.6% placed, 53.4% at global route | `lane-route-2`, `top-grt-3` |
| Channels between partitions | at most 10 um | 5.94 um | `top-place-4` |
| SLVT share | at most 25% | 0% in the partition | `scripts/vt_share.py` |
| Partition cells | about 23,000 planned, 46,000 ceiling | 35,248 at synthesis, 37,506 routed | `lane-signoff-2` |
| Top cells (own logic) | about 19,000 planned, 38,000 ceiling | 37,938 at synthesis, 62,659 at global route with about 20,000 hold buffers | `top-grt-3` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 100% and 99.3% | `lane-signoff-2`, `record_coverage` |
| Mutants | 85% of all, 70% of control | partition 26 of 30 and 19 of 20 | `lane-signoff-2` |
| Four-state reset simulation | no unknown control output | passes on the RTL of both levels and on the partition's final netlist | `scripts/reset_sim.py` |
| Scan shift simulation | every chain | 16 partition chains (5,450 flops) on its final netlist; top open | `scripts/scan_shift.py` |

Both levels synthesize to about twice their planned cell counts, so their
outlines grew: the partition from the planned 95 x 67.5 um to
127.008 x 67.5 um, and the top from 152 x 293 um to 206.496 x 292.14 um.
`MARKER_POSITIONS` moves the partition's count by under 2%; it is set to 16,
the value nearest the plan, and the count is reported as it is
(`runs/record_marker_positions.rst`).

![Routed partition](runs/fdi_lane_routed.png)

The routed partition (run `lane-route-2`).

## Open items

Each miss stands in `signoff/pending` with its figure.

- The top's full `signoff run`. The partial run `top-signoff-1` shows hold
  at FF 11.7 ps short in func, shift-mode misses where the AHB crossings and
  ports become paths of one clock, 79 crossings without an entry, 16 unread
  AHB inputs without a reason, and slew over 0.32 ns on 66 pins. About
  20,000 hold buffers, mostly on scan-in paths between neighbouring flops,
  take the top's utilization from 46.6% to 53.4%. Ordering the chains by
  clock leaf after the tree would remove most of them.
- Flat core_clk skew is 124.0 ps at SS against 100 ps: the top balanced its
  tree to the partition view's mean insertion, and the partition's own
  spread adds to the top's.
- Flat timing and the Gray-bus delay across the hierarchy, and the scan
  shift, reset and latency checks on the top's final netlist, are not run
  yet.
- The partition's utilization is 62.5% routed against 58%, because 2,408
  hold buffers and the clock trees came after placement at 57.8%.
- Five partition mutants survive within the bars (`runs/record_lane_signoff.rst`).
- RTL freeze is not declared, because the top has not been through sign-off.
- The lane bytes of the marker table are stand-ins until checked against
  IEEE 802.3, Clause 172 (`doc/interface.rst`, section 7).
- The hresetn hold of the AHB request (review case S2) cannot be shown by a
  zero-delay simulation, so the bench run passes with or without it.
- Figures that rest on the SRAM's typical-only timing view are estimates.

## Use

The tools are those of the machine: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and
the sign-off command `signoff`, which the project needs and which is the only
judge of sign-off.

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,coverage` on the partition, the model's tests, the
partition's flow through global placement with its CI checks and floorplan
rules, and `signoff run --early` on the placed partition and on the top's
synthesized netlist.

`make signoff` builds both levels from the RTL to GDS, the partition's views
in between and the top's views after, then runs `signoff run` on the
partition and the top and every project check, and fails at the end if any
check failed. It takes hours and runs outside CI. The stages are also
available one by one: `make lane-place`, `lane-cts`, `lane-route`,
`lane-final`, `lane-abstract` (LEF and Liberty of each corner in
`build/fdi_lane/views`), `top-place`, `top-cts`, `top-grt`, `top-route`,
`top-final`, `top-abstract`, `top-congestion` (global route of the placed
top and its congestion map) and `top-power-sources` (bump feed points for the
top's IR-drop run). The project checks are described in `scripts/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model |
| `flow/` | ORFS configurations, hooks and SDCs by level and mode |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and the latency script |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | model tests and test inputs |
