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

The routed top (release run `release-10`, commit `f4b92cf`): the four partitions in the west column,
SRAM columns A and B, and the top's cells by unit.

## Status

Release 1.1 is commit `f4b92cf`, release run `release-10`
(`runs/record_release.rst`, section 19): `make signoff RELEASE=1` from an
empty build folder. Both levels pass the sign-off command, under the
release bars too, and every project check passes. The commits after
`f4b92cf` change only documents. Release 1.0 (`3865e7e`, `release-5`) is
the release before it; since then the RTL changed once (`500f89d`, the
relock and the report of the marker at which a stream unlocks), and the
top's tree stage gained a session (`flow/fdi_top/cts_leaf.tcl`) that reads
each clock leaf's worst pin at TT on a global route and splits the leaves
over 49 ps (74 of them), which fixes the clock slew at TT of review finding
L21. The layouts of `release-10` are those of `release-9` (partition) and
of run `top-leaf-split` (top), with the same final netlists.

- `SIGNOFF PASS fdi_lane` (27 checks), and under the release bars
  `SIGNOFF PASS fdi_lane` (28 checks), with setup +60.1 ps and hold
  +2.4 ps.
- `SIGNOFF PASS fdi_top` (29 checks), and under the release bars
  `SIGNOFF PASS fdi_top` (30 checks): clock slew at TT 53.5 ps against the
  specification's 60 ps, setup +18.4 ps, hold +5.7 ps (shift, SS).
- Every project check on the final netlists and parasitics passes: flat
  timing in both modes at SS and FF, clock trees (flat core_clk skew
  69.7 ps), Gray buses, utilization (60.06% and 48.78%, both in band), the
  SLVT share, the four-state reset simulations, latency and scan shift
  through every chain.

The release runs between the two releases (sections 15 to 18) brought the
partition's utilization into its band (`release-6`), fixed a cut scan chain
(`release-7`, review finding L19) and the top's shift hold, utilization
(48.92%) and flat skew (`release-8`, review finding L20), and laid out the
RTL change (`release-9`), but none gave a top that passes the sign-off.
`release-1` passed both levels' sign-off but missed flat timing by
11.5 ps, and `release-4` failed the top's slew check on one 207 um net,
which global route now cuts (review finding L17).

The RTL of both levels was frozen at commit `1b7edb6` and changed once
after the freeze, at `500f89d`, for failing tests
(`runs/record_rtl_freeze.rst`). The figures below name the run that gave
them, and the records in `runs/` give the commands.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under the release bars SIGNOFF PASS, 28 checks, record 16 of 16 | `release-10`; also `release-5` and `release-9` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks, record 16 of 16. Release 1.0: the same counts | `release-10`; `release-5` |
| Setup at SS with OCV, partition | 0 ps | +60.1 ps (every mode and corner); +114.5 ps before the RTL change, +109.3 ps in release 1.0 | `release-10`; `release-8`; `release-5` |
| Hold at SS and FF, partition | 0 ps | +2.4 ps (worst of all); +4.6 ps before the RTL change, +3.8 ps in release 1.0 | `release-10`; `release-8`; `release-5` |
| Setup, top (every mode and corner) | 0 ps | +18.4 ps (func SS; estimate: SRAM view typical only); +22.3 ps in release 1.0 | `release-10`; `release-5` |
| Hold, top, func | 0 ps | +27.0 ps (SS), +16.4 ps (TT), +6.7 ps (FF); +24.2 ps (SS) and +7.1 ps (FF) in release 1.0 | `release-10`; `release-5` |
| Hold, top, shift | 0 ps | +5.7 ps (SS), +10.1 ps (TT), +7.9 ps (FF) in the sign-off; flat +14.0 ps (SS), +5.7 ps (FF). Release 1.0: +24.2 ps (SS), +4.1 ps (FF) | `release-10`; `release-5` |
| Port skew, top | 50 ps func, 250 ps shift | 27.6 ps (core_clk, SS) and 27.8 ps (scan_clk, SS) | `release-10` |
| Slew, top | 320 ps | no pin over its limit in any mode or corner; nearest to its limit u_lane3/scan_in[6], 85.3 ps against the partition view's 100 ps (SS) | `release-10` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 527.4 ps and 69.7 ps (SS), 321.2 ps and 53.1 ps (FF) | `release-10` |
| Clock slew at register pins, top | 60 ps at TT | 53.5 ps, 0 of 10,172 pins over (63.6 ps on 15 pins in `release-9`) | `release-10`; `release-9` |
| rx_clk insertion and skew, flat | 350 ps, 80 ps | 241.9 ps and 29.1 ps (SS), 140.5 ps and 17.7 ps (FF), worst of the four | `release-10` |
| Gray-bus spread and delay | 150 ps, 700 ps | 68.6 ps and 110.8 ps (SS), 34.4 ps and 54.6 ps (FF), worst partition copy | `release-10` |
| Flat timing across the hierarchy | 0 ps | func: setup +34.0 ps, hold +27.0 ps (SS), setup +254.2 ps, hold +5.7 ps (FF); shift: setup +174.3 ps, hold +14.0 ps (SS), setup +422.6 ps, hold +5.7 ps (FF) | `release-10` (`release-1`: setup -11.5 ps) |
| Latency | at most 13 cycles, equal over eight relocks | 13 on the RTL and on the final netlists, over 9 locks and 16 later markers | `release-10` |
| Throughput | at most 12.8 cycles a codeword | 12.799 (bench `workload`) | `release-10` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.223% (VDD), 0.213% (VSS); top 2.250% (VDD), 1.631% (VSS), an estimate at the workload's power at TT (240.2 mW), in which each SRAM counts its Liberty power plus 3 mW (`power.macro_mw` of `signoff/fdi_top.limits.toml`) and each partition the power of its own sign-off run | `release-10` |
| DRC, LVS | no class beyond a stock block's | both levels pass (258 rules of the deck) | `release-10` |
| Utilization | partition 58%, top 46% (+/- 3 points) | partition 60.06%, top 48.78% (both met). Release 1.0: 61.12% and 51.23% | `release-10`; `release-5` |
| Die area | 8,660 um2 partition, 60,930 um2 top | 8,573 um2 and 60,326 um2 | `release-10` |
| Channels between partitions | at most 10 um | 5.94 um | `release-5` |
| SLVT share | at most 25% | 0% at both levels | `scripts/vt_share.py`, `release-10` |
| Partition cells | about 23,000 planned, 46,000 ceiling | 35,042 at synthesis, 35,378 in the final netlist | `release-10` |
| Top cells (own logic) | about 19,000 planned, 38,000 ceiling | 37,831 at synthesis, 44,916 placed | `release-10` |
| Power (workload, TT) | none | partition 19.1 mW; top 240.2 mW with the four partitions and the SRAMs (estimate) | `release-10` |
| Coverage | 90% lines and branches | partition 100% and 100%; top 100% and 99.3% | `release-10` |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 20 of 20, 90.0% and 95.0% by the top's bench alone, which binds at a release; top 29 of 30 and 19 of 20 | `release-10` |
| Four-state reset simulation | no unknown control output, every reset register known | passes on the RTL and on the final netlists of both levels, with 217 reset registers known in the partition and, at the top with the four partitions, 860 on the RTL and 857 on the netlists | `scripts/reset_sim.py`, `release-10` |
| Scan shift simulation | every chain | 16 partition chains (5,451 flops); 96 top chains (31,968 flops, longest 452), on the final netlists | `release-10` |

Both levels synthesize to about twice their planned cell counts, so their
outlines grew at RTL freeze: the partition to 127.008 x 67.5 um and the top
to 206.496 x 292.14 um (Surat-FDI specification, section 6).
`MARKER_POSITIONS` moves the partition's count by under 2%. It is set to 16,
the value nearest the plan, and the count is reported as it is
(`runs/record_marker_positions.rst`).

![Routed top](runs/fdi_top_routed.png)

The routed top (`release-10`, commit `f4b92cf`), M2 to M7.

![Routed partition](runs/fdi_lane_routed.png)

The routed partition (`release-10`, commit `f4b92cf`).

## Open items

No sign-off item is pending at the head, so `signoff/pending` is gone;
the points below are open all the same.

- The top's final stage repairs its last slew and hold misses by
  threshold-voltage swaps of the same footprint (review finding L11). A
  first version that extracted and wrote the database in one session broke
  the routing (`release-1-vt1`); the swaps are now chosen in a session of
  their own. On `release-5` the step found no pin to repair and made no
  swap.
- The ECO stage (`make top-eco`) is not needed by the current flow and does
  not converge. The router does route only the unwired nets in its first
  pass (16 violations after 40% of the die with 50 nets unrouted,
  `drt-probe-1`), but pin access on the routed top drops the access point of
  an untouched pin (DRT-1231), and the retry then unroutes that cell's clock
  leaf and scan-enable nets (8,719 violations at 60% of the first pass). The
  21,383 violations of `top-eco-3` came from what the ECO unrouted, not from
  a full reroute as first read (`runs/record_top_long_nets.rst`, section 1).
- The clock-leaf split (review finding L21) rests on a threshold taken from
  one layout: global route read a leaf's worst clock pin at TT up to
  10.6 ps under the extracted layout on `release-9`, and the step splits
  at 49 ps, the limit less 11 ps. On `release-10` the worst leaf left
  whole read 53.5 ps once extracted. A layout whose routing differs more
  could still put a leaf over 60 ps; no step of the flow reads TT after
  detailed routing, so the sign-off is the first to see it.
- Utilization at the top is inside its band (48.78%, `release-10`;
  48.75% in `release-9`), after four attempts that missed it (hold margin, chains
  stitched by clock leaf, delay cells for hold, scan-enable trees) and the
  fifth, the tree's clusters of L20. About 3,050 delay cells still delay
  the rx_data inputs, whose budget counts from the rx clock's edge at the
  port while the partitions' registers take the clock about 140 ps later
  at FF (`runs/record_closure_hold.rst`), and the band's upper edge is
  0.22 points away.
- The flow's sessions choose the register that the port budgets of shift
  mode count from themselves, and on `release-7` that register's arrival
  read about 10 ps later than the sign-off's at TT and FF; so rx_data
  inputs that the flow read at +3.2 ps failed the sign-off at -6.5 ps.
  In the head's flow no input is within 25 ps of its shift hold bound,
  but the flow does not model the difference (`runs/record_release.rst`,
  section 17).
- The project checks of `make signoff` run one after another, since the
  make file is `.NOTPARALLEL`; in `release-5` the top's release run and
  scan shift simulation were therefore also started by hand beside them,
  with the same commands (`runs/record_release.rst`, section 14).
- Partition mutant 19 and top mutants 14 and 97 survive within the bars
  (the draws of the RTL of `500f89d`), and none changes a port of the top
  in an RTL simulation (`runs/record_bench_survivors.rst`, sections 1 and
  6).
- The top's testbench checks the report of the marker at which a stream
  unlocks only through the ERR_COUNT registers, since it may not reach
  inside the design; the partition's own testbench checks each
  `lane_err_valid` strobe. `relock_period` covers one change of
  MARKER_PERIOD (from its reset value to 340) at one rx rate (+100 ppm),
  not a change while the streams are locked.
- The lane bytes of the marker table are stand-ins. The standard's marker
  table (IEEE 802.3, Clause 172) was not found in the documentation at hand,
  so they could not be checked (`doc/interface.rst`, section 7).
- Two sessions of the top's flow give message FLW-1032: the floorplan's
  merge of write-mask tie cells and the tree stage's count of split leaves
  (`flow/fdi_top/floorplan.tcl`, `flow/fdi_top/cts_leaf.tcl`). The log
  lines differ in their text, and the release's stages are kept as they ran.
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
the record, so they need a run of their own. In `release-10` (15 cores)
the build and both recording runs took 3 h 16 min from an empty build
folder and the whole target 5 h 5 min; it runs outside CI
(`runs/record_release.rst`, section 19). The stages are also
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
