# Surat-FDI

Surat-FDI is the receive RS(544,514) FEC symbol deinterleaver of an 800G
Ethernet port with four 212.5 Gb/s lanes, in ASAP7 at a 1.0 GHz core clock.
Four copies of the hardened lane partition `fdi_lane` take 256 bits a cycle
each from the SerDes, pass them through an elastic buffer into the core clock,
find, lock and align the alignment markers of eight PCS lanes, and order
them. The top `fdi_top` deskews the four physical lanes in sixteen 128x64
SRAMs, reorders them into groups and rebuilds two 400G flows of interleaved
codewords A and B as 480-bit beats for the FEC decoder.

![Floorplan of the top](runs/fdi_top_small.png)

The routed top (run `release-4`, commit `ff25aff`): the four partitions in the west column,
SRAM columns A and B, and the top's cells by unit.

## Status

The design is not signed off. The latest release run, `release-4`
(`make signoff RELEASE=1` from a clean checkout of commit `4a641de` with
`build/` empty, continued on the same build folder from the top's global
route at commit `ff25aff`), ends with the partition passing under the
release bars and the top failing one check on one pin
(`runs/record_release.rst`, section 13):

- The partition `fdi_lane` passes under the release bars
  (`SIGNOFF PASS fdi_lane`, 28 checks, record 16 of 16), with the same
  figures as in every release since `release-1`.
- The top's recording run gives `SIGNOFF FAIL fdi_top`: 28 checks pass,
  among them slack (42 of 42: setup +8.9 ps, hold +7.1 ps), LVS, routing,
  DRC, IR drop, clocks and mutants, and electrical fails on one pin,
  `_60355_/A` at 0.333 ns against 0.32 ns at SS: a BUFx3 from placement
  drives one inverter 207 um away, the longest net of the die, which
  global route's estimate had passed (review finding L17). The top's
  release run did not start, since it follows a passing recording run.
- Flat timing across the hierarchy now passes on `release-4`: setup
  +7.5 ps and hold +21.2 ps at SS, hold +7.0 ps at FF, and shift in both
  corners. The miss of `release-1` (-11.5 ps, review finding L12) is
  closed by the partition views' slew bound.
- Commit `1168ad0` cuts wires at 150 um in global route's first slew
  repair. The trial `release-4-wire` routed the top of that commit from
  `release-4`'s clock trees with no router violation, and its extracted
  layout read no slew violation, setup +20.0 ps and hold +7.1 ps before any
  swap. Its final stage and sign-off have not been run; the next release
  run makes them.
- Utilization misses its band at both levels, listed after three attempts.
- On this machine the whole release takes about four hours from an empty
  build folder (detailed routing on fourteen threads since `4a641de`).

Earlier: `release-1` (commits `d96ffb3` to `ba85df6`, layout of `93e9444`)
passed both levels' sign-off under the release bars but missed flat timing
by 11.5 ps; `release-2` and `release-3` were cut short by the end of their
sessions and a change of machine (`runs/record_release.rst`, sections 1 to
12). Figures in the table name the run that gave them.

The RTL of both levels is frozen at commit `1b7edb6`
(`runs/record_rtl_freeze.rst`). The figures below name the run that gave
them, and the records in `runs/` give the commands.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS under the release bars, 28 checks, record 16 of 16 | `release-4` (same figures in `release-1` and `lane-signoff-5`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, electrical fails on one pin (missed); `release-1` passed under the release bars with 30 checks | `release-4` (recording run), `release-1` |
| Setup at SS with OCV, partition | 0 ps | +109.3 ps (every mode and corner) | `lane-signoff-5`, `release-1` |
| Hold at SS and FF, partition | 0 ps | +3.8 ps (worst of all) | `lane-signoff-5`, `release-1` |
| Setup, top (every mode and corner) | 0 ps | +8.9 ps (estimate: SRAM view typical only) | `release-4` |
| Hold, top, func | 0 ps | +21.2 ps (SS), +7.1 ps (FF) in the final report; +7.1 ps worst in the sign-off | `release-4` |
| Hold, top, shift | 0 ps | within the sign-off's +7.1 ps worst of modes and corners; flat +21.2 ps (SS), +7.0 ps (FF) | `release-4`, `checks-10` |
| Port skew, top | 50 ps func, 250 ps shift | 21.6 ps (core_clk, SS) and 21.7 ps (scan_clk, SS) | `release-1-vt2` |
| Slew, top | 320 ps | 333.2 ps at SS on `_60355_/A`, one pin over (missed; cause in review finding L17) | `release-4` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 578.4 ps and 83.4 ps (SS), 356.7 ps and 61.0 ps (FF) | `checks-10` |
| rx_clk insertion and skew, flat | 350 ps, 80 ps | 238.3 ps and 19.5 ps (SS), 139.9 ps and 13.4 ps (FF), worst of the four | `checks-10` |
| Gray-bus spread and delay | 150 ps, 700 ps | 47.3 ps and 87.3 ps (SS), 24.5 ps and 44.3 ps (FF) on every partition copy | `checks-10` |
| Flat timing across the hierarchy | 0 ps | func: setup +7.5 ps, hold +21.2 ps (SS), setup +251.3 ps, hold +7.0 ps (FF); shift: setup +156.5 ps, hold +21.2 ps (SS), setup +420.4 ps, hold +7.0 ps (FF) | `checks-10` (`release-1`, `checks-9`: setup -11.5 ps) |
| Latency | at most 13 cycles, equal over eight relocks | 13 on the RTL and on the final netlists of `release-4`, over 9 locks and 16 later markers (also on `top-route-5` and `top-route-7`) | `checks-10` (`checks-5`, `checks-7`) |
| Throughput | at most 12.8 cycles a codeword | 12.799 (bench `workload`) | `release-1` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.248% (VDD), 0.222% (VSS); top 2.25% (VDD), 1.64% (VSS), estimate (SRAM power from Liberty) | `lane-signoff-6`, `release-1-vt2` |
| DRC, LVS | no class beyond a stock block's | both levels pass (top: 126 of 630 windows drawn by the command) | `release-1`, `release-1-vt2` |
| Utilization | partition 58%, top 46% (+/- 3 points) | partition 61.12%, top 51.10% (both missed; 50.99% on `release-1`) | `checks-10` |
| Die area | 8,660 um2 partition, 60,930 um2 top | 8,573 um2 and 60,326 um2 | `release-1` |
| Channels between partitions | at most 10 um | 5.94 um | `checks-9` |
| SLVT share | at most 25% | 0% at both levels | `scripts/vt_share.py`, `checks-10` |
| Partition cells | about 23,000 planned, 46,000 ceiling | 35,248 at synthesis, 35,630 placed | `lane-signoff-5` |
| Top cells (own logic) | about 19,000 planned, 38,000 ceiling | 37,918 at synthesis, 49,449 placed | `release-1` |
| Power (workload, TT) | none | partition 19.4 mW; top 245.0 mW with the four partitions and the SRAMs (estimate; `top5-full` read 167.3 mW, 77.5 mW less, which is four times the partition's 19.4 mW) | `release-1` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 100% and 99.3% | `release-1`, `release-1-vt2` |
| Mutants | 85% of all, 70% of control | partition 28 of 30 and 19 of 20 with the top's testbench (release bars), 29 of 30 and 20 of 20 with its own testbench as well; top 29 of 30 and 19 of 20 | `release-1`, `lane-bench-1`, `release-1-vt2` |
| Four-state reset simulation | no unknown control output, every reset register known | passes on the RTL and on the final netlists of both levels, every reset register bit read on its flop (577 in the partition; 3,064 at the top with the four partitions, 11 removed by synthesis) | `scripts/reset_sim.py`, `checks-9`, `checks-10` |
| Scan shift simulation | every chain | 16 partition chains (5,450 flops); 96 top chains (31,964 flops, longest 452), on the final netlists of `top-route-5` and of `top-route-7` | `checks-5`, `checks-7` |

Both levels synthesize to about twice their planned cell counts, so their
outlines grew at RTL freeze: the partition to 127.008 x 67.5 um and the top
to 206.496 x 292.14 um (Surat-FDI specification, section 6).
`MARKER_POSITIONS` moves the partition's count by under 2%. It is set to 16,
the value nearest the plan, and the count is reported as it is
(`runs/record_marker_positions.rst`).

![Routed top](runs/fdi_top_routed.png)

The routed top (`release-4`, commit `ff25aff`), M2 to M7.

![Routed partition](runs/fdi_lane_routed.png)

The routed partition (`lane-route-5`).

## Open items

Each miss stands in `signoff/pending` with its figure.

- The top's slew check fails on one pin of `release-4` (`_60355_/A`,
  0.333 ns against 0.32 ns at SS), a 207 um net from a BUFx3 whose
  estimate at global route had passed. Global route now cuts wires at
  150 um (commit `1168ad0`, review finding L17); on the trial
  `release-4-wire` the extracted layout has no pin over the limit, but it
  has not been signed off. Slew has had three earlier fixes, each of
  which closed the pins it was made for: threshold-voltage swaps in the
  final stage (L11), port buffers back at their pins (L14), and slew read
  on the fresh route that detailed routing follows (L16).
- Flat timing missed on `release-1` by 11.5 ps (review finding L12) and
  passes on `release-4` (`checks-10`), whose top was built on the views
  with the slew bound at each data input.
- The top's final stage repairs its last slew and hold misses by
  threshold-voltage swaps of the same footprint (review finding L11). A
  first version that extracted and wrote the database in one session broke
  the routing (`release-1-vt1`); the swaps are now chosen in a session of
  their own.
- The ECO stage (`make top-eco`) is not needed by the current flow and does
  not converge. The router does route only the unwired nets in its first
  pass (16 violations after 40% of the die with 50 nets unrouted,
  `drt-probe-1`), but pin access on the routed top drops the access point of
  an untouched pin (DRT-1231), and the retry then unroutes that cell's clock
  leaf and scan-enable nets (8,719 violations at 60% of the first pass). The
  21,383 violations of `top-eco-3` came from what the ECO unrouted, not from
  a full reroute as first read (`runs/record_top_long_nets.rst`, section 1).
- Utilization at both levels after three attempts each (hold margin, chains
  stitched by clock leaf, delay cells for hold), and a fourth at the
  partition (area recovery, 0.14%): the partition 61.12% against at most
  61%, the top 51.10% against at most 49% (`checks-10`; 50.99% in `checks-9`). At the top, about 3,150 hold cells
  delay the rx_data inputs, whose budget counts from the rx clock's edge at
  the port while the partitions' registers take the clock about 117 ps later
  at FF (`runs/record_closure_hold.rst`), and the repairs after global route
  add about 750 cells (49,161 placed cells on `top-route-5`, 49,898 on
  `top-route-7`; `runs/record_top_long_nets.rst`).
- The release is not yet complete in one run. On the machine of
  `release-4`, with detailed routing on fourteen threads, the whole release
  takes about four hours from an empty build folder; earlier machines took
  about 7.5 hours, more than one session.
- Partition mutant 17 and top mutants 14 and 96 survive within the bars, and
  none changes a port of the top in an RTL simulation. Partition mutants 21
  and 108 change only `sts_marker_bad`, which the top leaves unconnected. The
  partition's own testbench (`tb/fdi_lane_tb.sv`) catches them, but at a
  release only the top's testbench counts (`runs/record_bench_survivors.rst`).
- The lane bytes of the marker table are stand-ins. The standard's marker
  table (IEEE 802.3, Clause 172) was not found in the documentation at hand,
  so they could not be checked (`doc/interface.rst`, section 7).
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
merge test of the timing views, the four-state reset simulation of the
RTL, the request-hold bench of the
register slave, the partition's flow through global placement with its CI
checks and floorplan
rules, and `signoff run --early` on the placed partition and on the top's
synthesized netlist.

`make signoff` builds both levels from the RTL to GDS, the partition's views
in between and the top's views after, then runs `signoff run` on the
partition (beside the top's build) and on the top, and every project check,
and fails at the end if any check failed. `make signoff RECORD=1` writes
both levels' figures to `runs/signoff.csv`. `make signoff RELEASE=1` records
them as well and then runs `signoff run --release` on each level, with its
reports in `build/signoff_release`. The release bars compare the figures with
the record, so they need a run of their own. It takes about seven and a
half hours on 15 cores (`runs/record_release.rst`) and runs outside
CI. The stages are also
available one by one: `make lane-place`, `lane-cts`, `lane-route`,
`lane-final`, `lane-abstract` (LEF and Liberty of each corner in
`build/fdi_lane/views`), `top-place`, `top-cts`, `top-grt`, `top-route`,
`top-final` (with the threshold-voltage swaps of `flow/fdi_top/vt_swap.tcl`,
chosen on the routed database and applied before the final database),
`top-eco` (the scripted ECO on the routed top: shift-mode hold
repair, functional slew, hold and setup repair and the routing of the
changes, in the ORFS variant `eco`; sign-off reads it with
`-D layout=build/fdi_top/results/asap7/fdi_top/eco`), `top-abstract`,
`top-image-routed`, `top-image-small`, `top-congestion`
(global route of the placed top and its congestion map) and
`top-power-sources` (bump feed points for the top's IR-drop run). `make views`
collects the hand-off views of both levels in `build/views` (GDS, LEF,
Liberty at three corners, netlists, SPEF and stand-alone SDCs), as described
in `doc/integration.rst`. The project checks are described in
`scripts/README.rst`.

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
