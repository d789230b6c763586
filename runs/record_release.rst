==========================================
Release run from a clean checkout
==========================================

Run ``release-1`` is ``make signoff RELEASE=1`` on a fresh clone of commit
d96ffb3, with ``build/`` an empty folder and nothing else on the machine
(15 cores of an Intel Xeon at 2.0 GHz, 48 GB). It started at 13:53 UTC on
2026-12-21 and went on in a second session on the same build folder
(sections 5 to 9). From 15:40 to 17:05 two jobs of four threads each (the
testbench runs of section 4 of the record of the surviving mutants) ran
beside it, and from 17:50 a niced ``make ci``. The partition was rebuilt, recorded and signed off under the
release bars, and the top was built through global routing into detailed
routing. The run was then stopped, because the session that held it
ended, so the release is not complete and the design is not signed off.

1 Partition
===========

The rebuilt partition is the layout of ``lane-route-5``. Its final netlist
is byte for byte the same (MD5 ad1140880a60aab8e5909300efbb312d), and the
recording run left ``runs/signoff.csv`` unchanged. The verdicts are given
below.

.. code-block:: text

   signoff run signoff/fdi_lane.toml -j 8 --record                 (1,871 s)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff run signoff/fdi_lane.toml --release -j 8 --out build/signoff_release/fdi_lane   (1,733 s)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release run's figures are given in the table below.

.. csv-table:: Partition figures of ``release-1``
   :header-rows: 1

   Figure, Limit, Value
   setup slack (worst of modes and corners), 0 ps, +109.3 ps (func SS)
   hold slack (worst of modes and corners), 0 ps, +3.8 ps (shift FF)
   static IR drop, 0.5%, 0.248%
   utilization, 58% +/- 3 points, 61.12%
   lines and branches, 90%, 100% and 100%
   mutants over all modules and in control logic, "85%, 70%", "28 of 30, 19 of 20"
   router violations and DRC, 0, 0 and 0
   power (workload at TT), none, 19.37 mW

The release bars count only the top's testbench, so the partition's own
testbench (commit 25003e6, after this run's commit) is not in the mutant
figures.

2 Top
=====

The top was built on the partition's views of this run, whose rx_clk arcs
take the top's clock slew (commit be15f78), with the long-net buffers of
commit 7227bdc. It is the first top built with both. Every stage up to
global routing printed the same lines as a run of the same commit that an
earlier session began and could not finish. The lines of the tree and
global route stages are given below.

.. code-block:: text

   [INFO FLW-0973] u_clock_mux_rx1.u_mux: 26 shift delay buffers, -5.3 ps short of the core_clk registers' mean of 933.4 ps.
   [INFO FLW-0973] u_clock_mux_rx2.u_mux: 30 shift delay buffers, -6.6 ps short of the core_clk registers' mean of 933.4 ps.
   [INFO FLW-0977] 431 delay cells on write nets that cross their SRAM now drive a BUFx2 beside them.
   [INFO FLW-0980] After the stock repair: 1 slew, 0 capacitance violations; setup 25.3 ps, hold 8.0 ps.
   [INFO FLW-0981] After the second repair: 1 slew, 0 capacitance violations; setup 60.4 ps, hold 2.1 ps.
   [INFO FLW-0982] Shift hold before repair 0.1 ps; 0 slew violations.
   [INFO FLW-0983] Shift hold after repair 9.2 ps; 0 slew violations.
   [INFO FLW-0984] 5 partition outputs with loads over 100 um away now drive a BUFx4 at the pin.
   [INFO FLW-0985] 37 nets to partition inputs over 100 um away now start with a BUFx4.

Global routing left no overflow (23.25% of the resources used, 629,984 um of
wire), with 49,374 placed cells. The one slew pin left at global route is
``wire9697/A``, estimated at 327 ps against 320 ps. These slacks are the
flow's estimates from global routing, before extraction. The shift session
repaired hold to +9.2 ps on the view that now takes the top's rx_clk slew,
against a miss of 7.5 ps in ``top7-full`` that the earlier view hid.

Detailed routing started at 17:29 and left 21,079 violations after its
first pass and 2,555 after its second, the same counts as the run of the
same commit that an earlier session began. The run was stopped at 19:30,
with 2,042 violations at 70% of the third pass.

.. csv-table:: Stages of ``release-1`` (wall time, UTC 2026-12-21)
   :header-rows: 1

   Level, Stage, From, To, Minutes
   fdi_lane, synthesis to global route, 13:53, 14:14, 21
   fdi_lane, detailed route (8 threads), 14:14, 15:21, 67
   fdi_lane, final report and GDS, 15:21, 15:26, 5
   fdi_lane, views of three corners, 15:26, 15:32, 6
   fdi_lane, sign-off with --record (beside the top's build), 15:35, 16:02, 27
   fdi_lane, sign-off with --release (by hand; see section 3), 16:02, 16:31, 29
   fdi_top, synthesis and floorplan, 15:32, 15:39, 7
   fdi_top, placement with scan stitching, 15:39, 16:04, 25
   fdi_top, clock trees in both modes, 16:04, 16:55, 51
   fdi_top, global route with repairs in both modes, 16:55, 17:29, 34
   fdi_top, detailed route (12 threads), 17:29, stopped, -

3 Wall time
===========

The partition took 99 minutes from the clean checkout to its views, 67 of
them in detailed routing on eight threads. Commit d96ffb3 starts the partition's release run
after the project checks, once the top's views are built. Here it was
started by hand with the same command as soon as the recording run ended,
which is what commit 6761e51 now does within ``make signoff RELEASE=1``.

At the speed of this machine, the top's detailed route takes about two
hours (the first pass about 25 minutes), its final report and views about half an
hour, and the top's sign-off run, its release run and the project checks
about two hours after that. The whole release then needs about seven and a
half hours, more than one session holds. ORFS redoes a stage only when its
inputs change, so a later session on the same build folder goes on from
the top's detailed route.

4 Not run in the first session
==============================

The top's detailed route, final report, GDS and views, the hand-off views
of ``make views``, the top's sign-off and release runs, and every project
check on the final netlists (flat timing, clock trees, Gray buses, latency,
scan shift, reset simulation, SLVT share, utilization) were not reached.

5 Second session: the build goes on
===================================

At 20:05 UTC the clone moved to commit 58ba29e, and ``make signoff
RELEASE=1`` ran again on the kept build folder. The commits after d96ffb3
change no input of any build stage: the stage hashes stayed the same, and
ORFS went on from the top's global route. They changed the sign-off
recipe (the partition's release run beside the top's build), the
partition's sign-off configuration (its own testbench as an extra bench)
and documents.

The partition's two runs were made again under that configuration, beside
the top's detailed route:

.. code-block:: text

   signoff run signoff/fdi_lane.toml -j 8 --record                 (20:05 to 20:31)
   SIGNOFF PASS fdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff run signoff/fdi_lane.toml --release -j 8 --out build/signoff_release/fdi_lane   (20:31 to 20:59)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The recorded figures are those of section 1, and ``runs/signoff.csv`` did
not change. The mutants read 93.3% and 95.0% by the design's own bench
alone, which binds at a release; mutant 17 survives.

The top's detailed route ran from 20:06 to 22:46 (2 h 42 min on 12
threads, eight of the cores shared with the partition's runs until 20:59)
and left 0 violations. The counts after passes 0 to 6 were 21,079, 2,555,
2,026, 49, 3, 3 and 0. The final report of the flow read:

.. code-block:: text

   corner   check    worst (ps)   tns (ps)
   slow     setup          19.8        0.0
   slow     hold            7.8        0.0
   fast     setup         259.1        0.0
   fast     hold           -0.6       -0.6
   cells        49449
   utilization  50.2%

6 The top's sign-off on the routed layout
=========================================

The top's recording run (``signoff run signoff/fdi_top.toml -j 8
--record``) started at 23:31 on the final layout and its views. Of the
checks that it finished, 25 passed, among them LVS, routing, IR drop,
clocks, equivalence, crossings, bench, coverage, gate simulation and the
RTL comparison. Two were open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 701 s
         fail slew/func/SS: 12 pins over; worst _58490_/B 0.3272 ns (at most 0.32), _58510_/B 0.3271 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 707 s
         fail hold/func/FF: -0.000593 ns (at least 0), u_deinterleave0.fec_data[472]$_SDFF_PP0_/QN to
              u_deinterleave0.g_slot[2].odd_entry[232]$_DFF_P_/SI; 1 of 22792 endpoints miss, by 0.000593 ns in all
         fail hold/shift/FF: the same endpoint, by the same 0.593 ps

The shift-mode hold at SS that missed by 7.5 ps in ``top7-full`` and the
three slew pins of that run (worst 0.366 ns) are gone: the partition views
with the top's rx_clk slew and the long-net buffers did what they were made
for. The run was stopped at 00:14, before its DRC and mutant checks ended,
once the cause of both misses was known:

- Ten of the twelve slew pins are B pins of OA21x2 cells on one net, which
  ``place7756``, a BUFx5 (RVT) from placement, drives to 52 sinks. The
  extracted net holds 22.7 fF of wire and 233 resistor segments. The flow's
  estimate at global route counted no violation there. The other two are the
  port buffers of ``scan_out[50]`` and ``scan_out[53]`` (BUFx2, RVT), at
  326 ps and 322 ps.
- The hold miss is a direct scan hop inside ``u_deinterleave0``: the QN pin
  of one register drives the SI pin of the next, with no cell between, and
  the two registers hang on different clock branches (launch at 287.7 ps,
  capture at 322.3 ps at FF).

7 Threshold-voltage swaps
=========================

A repair that adds or moves cells on the routed top needs detailed routing
again, which the ECO stage has not yet done without breaking other nets
(``runs/record_top_long_nets.rst``, section 1). The misses above are a few
ps each, and the kit's RVT and LVT cells of one name have the same outline
and pin shapes. The final stage therefore now swaps cells for their twins
of the other flavour. The pin-shape check is in the script, so the routing
stays valid:

- the driver of each net with a pin within 3% of the 320 ps limit takes its
  LVT twin, where hold through it stays above 1 ps;
- the launching register of each hold path under 1 ps takes its RVT twin,
  where setup through it stays above 10 ps and hold improves.

The first version (commit 9708340) chose and applied the swaps in the final
report's own session, after extracting the layout. A probe on a copy of the
routed top read:

.. code-block:: text

   [INFO FLW-0990] Before the swaps: 12 slew violations; setup 19.8 ps, hold -0.6 ps.
   [INFO FLW-0988] 54 pins within 3% of the slew limit.
   [INFO FLW-0994] Slew driver place7756: BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L (hold through it 148.2 ps).
   ... 23 more drivers: 16 partition-input BUFx4 and 7 port BUFx2 ...
   [INFO FLW-0997] Hold start u_deinterleave0.fec_data\[472\]$_SDFF_PP0_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
                   (hold -0.6 to 9.0 ps, setup 288.5 ps through it).

After it the final report read setup +19.8 ps and hold +10.0 ps at SS, and
hold +1.4 ps at FF, with no slew violation. The count of 13 in FLW-0998
comes from the design limit that the step sets and restores: with it, pins
of the SRAMs and partitions, which carry no library limit, are counted too.

The top's sign-off run on that layout (commit 25c0deb, from 00:37) passed
slack and electrical, but failed LVS (9 wires and vias of the database
missing from the GDS) and routing (20,618 spacing violations on M2 to M7),
which had both passed on the same route before the swaps. The cause is the
order of steps: OpenRCX reorders the wires that it extracts, and the stock
final report writes the database before it extracts, while the swap step
extracted first. A DEF written from the routed database before and after
``extract_parasitics`` shows it: 74.4 MB against 43.4 MB, with the wires of
the first net that differs redrawn. The run was stopped at 01:17.

Commit 93e9444 splits the step. ``flow/fdi_top/vt_swap.tcl`` chooses the
swaps in a session of its own on ``5_route.odb`` and writes them to
``6_vt_swap.tcl`` without writing a database, and
``flow/fdi_top/final_swap_apply.tcl`` applies that list with ``swapMaster``
in the final report, before the stock step writes the final database. It
chose the same 25 swaps.

8 The top's recording run on the final layout
=============================================

Commit 93e9444 rebuilt only the top's final stage (01:04 to 01:14; the
stage hashes of every earlier stage stayed the same). Its final report read
setup +19.8 ps and hold +10.0 ps at SS, setup +259.1 ps and hold +1.4 ps at
FF. The top's recording run then ran on it alone:

.. code-block:: text

   signoff run signoff/fdi_top.toml -j 14 --record                 (01:14 to 01:44)
   PASS  slack        42 of 42 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1426 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures of this run are given below. The timing excerpts of
``runs/timing/fdi_top`` come from it.

.. csv-table:: Top figures of ``release-1`` (recording run, commit 93e9444)
   :header-rows: 1

   Figure, Limit, Value
   setup slack (worst of modes and corners), 0 ps, +15.0 ps (func SS; estimate: SRAM view typical only)
   hold slack at SS / TT / FF, 0 ps, "+10.0 ps, +7.5 ps, +1.4 ps (func and shift)"
   slew, 320 ps, 307.8 ps at SS (_58490_/B); 0 pins over
   port skew of core_clk at SS (func) and scan_clk (shift), "50 ps, 250 ps", "21.6 ps, 21.7 ps"
   clock slew at TT, 60 ps, 51.3 ps
   static IR drop, 2.5%, "2.25% (VDD), 1.64% (VSS); estimate: SRAM power from Liberty"
   lines and branches, 90%, "100% and 99.3%"
   mutants over all modules and in control logic, "85%, 70%", "29 of 30, 19 of 20 (14 and 96 survive)"
   DRC, no class beyond a stock block's, "pass (126 of 630 windows)"
   power (workload at TT), none, 245.0 mW with the four partitions and the SRAMs (estimate)
   cell area, none, "7,805.7 um2"

The top's row is now in ``runs/signoff.csv``.

9 Third session: the release run, the views and the project checks
===================================================================

The second session left the top's release run, the hand-off views of the
final layout and the project checks unrun. The third session ran them on the
same build folder at commit ba85df6, whose changes after 93e9444 are in
documents only (no stage hash changed, and ``make top-abstract views``
rebuilt no stage). The three ran side by side from 02:16 UTC on 2026-12-22.

.. code-block:: text

   signoff run signoff/fdi_top.toml --release -j 8 --out build/signoff_release/fdi_top   (02:16 to 03:00)
   PASS  slack        42 of 42 items passed, 444 s
   PASS  electrical   13 of 13 items passed, 438 s
   PASS  drc          3 of 3 items passed, 2656 s
   PASS  mutants      2 of 2 items passed, 2689 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make top-abstract views`` (02:16 to 02:49) wrote the views of both levels
and checked each stand-alone SDC against the original's slack (every
``VIEWS CHECK`` line passed). The project checks ran as
``make -k -j 2 check-flat-timing check-clock-tree check-gray-bus
check-vt-share check-utilization-lane check-utilization-top check-reset-rtl
check-reset-netlist check-latency check-scan-lane check-scan-top`` (run
``checks-9``):

.. csv-table:: Project checks of ``release-1`` (``checks-9``)
   :header-rows: 1

   Check, Limit, Result
   flat timing func SS, 0 ps, "FAIL: setup -11.5 ps (TNS -11.5 ps, one endpoint), hold +10.0 ps"
   flat timing func FF, 0 ps, "setup +200.8 ps, hold +1.4 ps"
   flat timing shift SS and FF, 0 ps, "setup +121.0 and +383.0 ps, hold +10.0 and +1.4 ps"
   core_clk flat insertion and skew, "600 ps, 100 ps", "586.3 ps and 89.6 ps (SS), 359.0 ps and 61.9 ps (FF)"
   rx_clkN flat insertion and skew, "350 ps, 80 ps", "238.6 ps and 19.5 ps (SS), 140.2 ps and 13.4 ps (FF), worst of the four"
   Gray-bus spread and delay, "150 ps, 700 ps", "write_gray 47.2 and 87.3 ps (SS), 24.5 and 44.3 ps (FF), each partition copy; AHB toggles 107.2 and 91.1 ps delay (SS)"
   SLVT share, 25%, 0% at both levels
   utilization, "58% and 46%, +/- 3 points", "FAIL: partition 61.12%, top 50.99%"
   channels between partitions, 10 um, 5.94 um
   four-state reset simulation, pass, "pass on the RTL and on the final netlists of both levels"
   latency, 13 edges, "13 on the RTL and on the final netlists, 9 locks and 16 later markers"
   scan shift, every chain, "pass: 16 partition chains (5,450 flops), 96 top chains (31,964 flops, longest 452)"

The flat timing miss is one scan input path in functional mode, where the
sign-off on the partition's view reads more than +100 ps (section 10).
Utilization misses at both levels, as listed since ``top-route-5``.

10 The flat setup miss and the bounded views
============================================

The failing path of ``checks-9`` (flat, func, SS):

.. code-block:: text

   Startpoint: scan_in[42] (input port clocked by core_clk)
   Endpoint: u_lane0/u_order.lane_data[126]$_DFF_P_
    400.0  938.8 v input external delay
     26.1  964.9 v scan_in[42] (in)
     44.8 1009.7 v wire5635/Y (BUFx16f_ASAP7_75t_R)
     43.2 1052.9 v lane_feed_116192/Y (BUFx4_ASAP7_75t_L)
    333.7 1386.5 v u_lane0/hold3795/Y (HB4xp67_ASAP7_75t_R)
     50.0 1436.5 v u_lane0/scan_port_scan_in_10/Y (BUFx2_ASAP7_75t_R)
      2.3 1438.9 v u_lane0/u_order.lane_data[126]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
          1427.4   data required time
          -11.5   slack (VIOLATED)

The sign-off's own session of the same layout, read again with
``report_checks`` (probe ``probe-9``), gives the path through the view's
setup value of 22.6 ps at the pin, with the pin driven at 316.2 ps of slew,
and scan_in[47] on the same kind of path +124.3 ps against +2.7 ps flat.
``write_timing_model`` gives each data input a scalar setup and hold value,
taken at the session's input transition, an ideal edge. In the partition
alone at SS, the delay cell at that pin takes 100.0 ps behind an ideal edge,
133.7 ps behind 100 ps, 168.9 ps behind 200 ps and 202.9 ps behind 316 ps.
The top drove 112 of the 1,184 partition data pins over 100 ps at SS, 19 of
them over 300 ps: ``cfg_marker_period``, ``cfg_relock``, ``core_rst_n`` and
``scan_mode`` of each partition and the scan inputs of ``u_lane0`` and
``u_lane2``, all long nets from the north and south edges.

Fix (commit 4c8bee4, review finding L12): each view is written twice in its
corner's session, hold values with an ideal edge at the data inputs and
setup values with the edge at a bound of 100, 75 and 60 ps at SS, TT and FF.
``flow/fdi_lane/view_merge.py`` joins the two models and gives each data
input the bound as its ``max_transition``; it refuses two models that differ
anywhere else by more than 0.01 ps. The top's repair and the sign-off's slew
check then hold each pin to the bound, within which the view is pessimistic
for both checks. The hold values are those of ``release-1``'s views
unchanged (the merged slow view's hold values equal the old view's). Read
with the bounded slow view, ``release-1``'s top shows every pin over the
bound as a slew violation, the largest 316 ps; its setup slack stays +15.0
ps, since the old layout breaks the bound that the values assume. The same
merge serves the top's own hand-off views, whose data inputs get the same
bounds.

Since the top's flow reads the partition's views from synthesis on, the top
is rebuilt from synthesis (run ``release-2``, started at 03:14 on the same
build folder with ``make signoff RELEASE=1``; the partition's layout is
unchanged and only its views were written again).

11 Release-2: the top rebuilt on the bounded views
==================================================

``make signoff RELEASE=1`` at commit 4c8bee4 on the same build folder, from
03:14 UTC on 2026-12-22. The partition's stages were unchanged and only its
views were written again; its recording run gave SIGNOFF PASS fdi_lane (27
checks) with the same figures (03:14 to 03:39). The top was rebuilt from
synthesis:

.. code-block:: text

   [INFO FLW-0981] After the second repair: 1 slew, 0 capacitance violations; setup 17.1 ps, hold -0.1 ps.
   [INFO FLW-0983] Shift hold after repair 4.1 ps; 1 slew violations.
   [INFO FLW-0985] 12 nets to partition inputs over 100 um away now start with a BUFx4.
   global route: 0 overflow, 23.25% of the resources, 629,801 um, 49,457 cells
   detailed route: 21,302 / 2,499 / 1,946 / 35 / 0 violations, 2 h 11 min on 12 threads
   [INFO FLW-0990] Before the swaps: 4 slew violations; setup -22.5 ps, hold -3.4 ps.
   [INFO FLW-0998] After 12 swaps: 4 pins over the design's 320 ps slew limit; setup -22.5 ps, hold -1.3 ps.

The recording run on that final layout was stopped when the session
landed, after these lines:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 459 s
           fail slew/func/SS: 2 pins over; worst input2161/A 0.3497 ns (at most 0.32), input2160/A 0.3296 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed, 464 s
           fail setup/func/SS: -0.020381 ns (at least 0), scan_in[41] to u_lane0/scan_in[9]; 2 of 22804 endpoints miss, by 0.03018 ns in all
           fail hold/func/FF: -0.001315 ns (at least 0), u_lane2/lane_data[253] to u_deskew.g_lane[2].g_bank[3].u_sram.u_macro/wdata_in[61]; 1 of 22792 endpoints miss, by 0.001315 ns in all
   PASS  lvs, mutants, coverage, bench, crossings, equiv, rtl (and the other checks that had ended)

The setup miss is the scan input net of section 10 in a new form: the pin
now takes 30 ps of slew, within the bound, but the net runs from the south
edge through four RVT repeaters, and the view's setup value at the bound
costs 8.4 ps more than at the pin's real slew. The swaps of the final stage
repaired only slew and the launching register of a hold path. The commit
that follows 4c8bee4 and daa1c1f extends them (review finding L13): the RVT cells of each setup
path under 10 ps go to LVT from the path's start, and the launching register
and then the later cells of each hold path under 1 ps go to RVT, each kept
only if the other check through the cell stays in hand. On a copy of the
routed database (probe ``probe-9``):

.. code-block:: text

   [INFO FLW-1001] Setup cell wire5732: BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L (u_lane0/scan_in[9] -22.5 to -13.1 ps, hold through it 193.2 ps).
   [INFO FLW-1001] Setup cell lane_feed_1116471: BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (u_lane0/scan_in[9] -22.5 to 23.0 ps, hold through it 180.4 ps).
   [INFO FLW-0997] Hold cell _54431_: OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_R (u_error_counters.degraded[6]$_SDFF_PP0_/D 0.3 to 3.7 ps, setup 233.2 ps through it).
   [INFO FLW-0998] After 20 swaps: 4 pins over the design's 320 ps slew limit; setup 14.5 ps, hold -1.3 ps.

Still open on this layout: hold -1.3 ps at FF (an estimate: the SRAM's view
is typical only) from ``u_lane2/lane_data[253]`` through an RVT delay cell,
which has no slower twin, to an SRAM write pin; and the two input port
buffers over the slew limit, which the port's assumed driver feeds and no
swap reaches. The final stage, the sign-off, the views and the project
checks of ``release-2`` are still to run; the routed database
(``5_route.odb``) is kept in the build folder, and the next run of
``make signoff RELEASE=1`` starts from the final stage.

12 Release-3: a new build folder
================================

On 2026-12-22 from 14:14 UTC the build folder of ``release-2`` was gone
(the machine had been replaced), so the release started again from an
empty folder, at commit ``5220120`` in a fresh clone. The partition's
stages repeated at their pinned thread counts (14:14 to 15:33, detailed
route on eight threads from 14:25), and its sign-off on the rebuilt
layout gave the same figures as before:

.. code-block:: text

   signoff run signoff/fdi_lane.toml -j 8 --out build/signoff_probe/fdi_lane   (15:46 to 16:12)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.1093 hold_slack_ns=0.003835 timed_endpoints=22545 ...
   SIGNOFF PASS fdi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's placement (same stage inputs as ``release-2``, so the same cell
names) showed why two input port buffers of ``release-2`` failed the slew
limit: global placement had pulled 322 of the 2,271 port buffers more than
10 um from their pins and 48 more than 50 um, the farthest ``input2161``
of ``scan_in[58]`` at 177.4 um and ``input2160`` of ``scan_in[57]`` at
176.7 um, with the port's wire between pin and buffer driven by the SDC's
BUFx4 alone. Commit ``6906064`` moves such buffers back at global route and
repeats the hold and slew repair there while hold reads under half its
margin (``release-2`` ended that step at -0.1 ps of an 8 ps margin).
Commit ``073499b`` also moves them at placement, ahead of the setup
repair (review finding L14). Its placement (15:57 to 16:12):

.. code-block:: text

   [INFO FLW-1013] 322 port buffers moved back to their pins; the farthest was 177.2 um away.
   Top cells (taps included)   47309
   Utilization                 46.6 %
   core_clk  worst setup slack    -23.3 ps      (ideal clocks, before the tree's repair)

After legalization, no port buffer stood more than 20 um from its pin.
The top's clock-tree stage was started at 16:37 and stopped when the
session landed. The top's tree, routes, final stage, sign-off, views and
project checks of ``release-3`` are still to run: about six hours.

13 Release-4: a new machine, routers on fourteen threads
========================================================

On 2026-12-22 from 17:30 UTC the build folder of ``release-3`` was gone
again (the machine had been replaced), so the release started from an
empty folder as ``release-4``, ``make signoff RELEASE=1`` at commit
``4a641de`` in a fresh clone. That commit gives detailed routing fourteen
threads at both levels, pinned (eight at the partition and twelve at the
top before), since at the earlier speed the release took longer than a
session.

The partition repeated exactly: its detailed route on fourteen threads
gave the wire length already in ``runs/signoff.csv`` (185,213 um), and both
of its runs gave the same figures as before (setup +109.3 ps, hold +3.8 ps;
the recording run left ``runs/signoff.csv`` unchanged):

.. code-block:: text

   signoff run signoff/fdi_lane.toml -j 8 --record                 (18:00 to 18:27)
   SIGNOFF PASS fdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/fdi_lane.toml --release -j 8 --out build/signoff_release/fdi_lane
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's stages, from the flow's logs:

.. code-block:: text

   [INFO FLW-1013] 322 port buffers moved back to their pins; the farthest was 177.2 um away.   (placement)
   [INFO FLW-0980] After the stock repair: 0 slew, 0 capacitance violations; setup 13.1 ps, hold 8.0 ps.
   [INFO FLW-1013] 46 port buffers moved back to their pins; the farthest was 15.1 um away.     (global route)
   [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup 26.1 ps, hold 2.7 ps.
   [INFO FLW-1014] Hold round 1: 2.7 to 8.0 ps; 0 slew violations; setup 26.1 ps.
   [INFO FLW-0982] Shift hold before repair -17.5 ps; 22 slew violations.
   [INFO FLW-0983] Shift hold after repair 9.3 ps; 22 slew violations.
   global route: 0 overflow, 23.26% of the resources, 49,535 cells
   detailed route: 15,320 / 1,970 / 1,603 / 48 / 18 / 16 / 16 / 0 violations, 53 min on 14 threads
   [INFO FLW-0990] Before the swaps: 4 slew violations; setup 10.4 ps, hold -0.9 ps.
   [ERROR FLW-0991] Slew pin u_deskew.read_data[200]$_DFF_P_/QN is neither an instance pin nor a port.

.. csv-table:: Stages of ``release-4`` (wall time, UTC 2026-12-22)
   :header-rows: 1

   Level, Stage, From, To, Minutes
   fdi_lane, synthesis to global route, 17:32, 17:42, 10
   fdi_lane, detailed route (14 threads), 17:42, 17:56, 14
   fdi_lane, final report, GDS and views of three corners, 17:56, 18:00, 4
   fdi_top, synthesis and floorplan, 18:00, 18:02, 2
   fdi_top, placement with scan stitching, 18:02, 18:09, 7
   fdi_top, clock trees in both modes, 18:09, 18:32, 23
   fdi_top, global route with repairs in both modes, 18:32, 18:56, 24
   fdi_top, detailed route (14 threads), 18:56, 19:49, 53
   fdi_top, threshold-voltage swaps (stopped), 19:49, 19:57, 8

This machine runs the flow about twice as fast as the one of ``release-3``
(the partition's placement to views took 28 minutes against 79).

Two faults stopped the top at its final stage:

- The swap step reads the pins near the slew limit from the text of the
  timer's report, which prints a flat register's name with its brackets
  unescaped, while the database holds them escaped
  (``u_deskew.read_data\[200\]$_DFF_P_``). The step stopped, as it should
  on a pin it cannot find, rather than skipping it. Commit ``ff25aff``
  looks such a name up again with the instance part escaped; on the routed
  database it found that pin and the partition pin ``u_lane1/scan_in[13]``.
- The shift session of global route read 22 slew violations on its own
  first route and on its last incremental one, and ends with a fresh route,
  whose guides detailed routing follows. A session on that database
  (``probe11``) read the fresh route with the shift constraints: one
  violation, ``u_lane1/scan_in[13]`` at 106 ps against the partition
  view's bound of 60 ps at FF (100 ps at SS), a 92 um net from a BUFx12
  whose wire took the slew from 36 ps to 115 ps at SS, and shift hold
  +0.4 ps where the incremental route had read +9.3 ps. Each fresh route
  of a changed netlist lays many nets differently, so a repair judged on
  one route does not hold on the next. Commit ``ff25aff`` adds a third
  session to global route (``flow/fdi_top/grt_fresh.tcl``): it routes the
  shift session's database afresh with the same options and, where that
  route shows a slew violation or shift hold under half the 10 ps margin,
  repairs slew with the nets at the SRAM input pins held as they are, then
  shift hold, and routes the changes incrementally, so that the guides are
  those that the repairs were judged on. On a copy of the database it read:

.. code-block:: text

   [INFO FLW-1015] Fresh route: 1 slew violations; shift hold 0.4 ps, setup 329.1 ps.
   [INFO FLW-1016] After the repair on the fresh route: 0 slew violations; shift hold 10.1 ps, setup 329.1 ps.

A repair of slew and hold after the shift session's last fresh route in
that same session failed on its incremental start (EST-0104,
inconsistent parasitics state), which is why the step is a session of its
own.

Both changes alter the top's global route and final stages only, so
``make signoff RELEASE=1`` went on from 20:01 on the same build folder at
commit ``ff25aff``: the top's global route, detailed route and final stage
were made again, the partition's runs again beside them.

The second pass (run ``release-4``, commit ``ff25aff``) repeated the
functional and shift sessions of global route exactly, and the new session
read and repaired the fresh route:

.. code-block:: text

   [INFO FLW-1015] Fresh route: 1 slew violations; shift hold 0.4 ps, setup 329.1 ps.
   [INFO FLW-1016] After the repair on the fresh route: 0 slew violations; shift hold 10.1 ps, setup 329.1 ps.
   detailed route: 0 violations after 7 passes, 54 min on 14 threads (20:22 to 21:16)
   [INFO FLW-0990] Before the swaps: 2 slew violations; setup 10.8 ps, hold 7.1 ps.
   [INFO FLW-0992] Slew driver place9561 (BUFx3_ASAP7_75t_L) has no LVT twin of the same footprint, or the swap budget is spent; left as it is.
   [INFO FLW-0994] Slew driver place9597: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L (hold through it 65.7 ps).
   [INFO FLW-0998] After 1 swaps: 1 pins over the design's 320 ps slew limit; setup 10.8 ps, hold 7.1 ps.
   final report: setup +10.8 ps and hold +21.2 ps at SS, setup +251.4 ps and hold +7.1 ps at FF;
                 49,709 cells, utilization 50.3%

The partition's two runs repeated beside it (both passed, same figures).
The top's recording run:

.. code-block:: text

   signoff run signoff/fdi_top.toml -j 8 --record                 (21:36 to 22:09)
   FAIL  electrical   11 of 13 items passed, 269 s
           fail slew/func/SS: 1 pins over; worst _60355_/A 0.3332 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _60355_/A 0.3332 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 271 s
   PASS  lvs, routing, drc, ir, clocks, constrained, exceptions, sdc, bench, coverage,
         gatesim, rtl, mutants, power, macros, levels, goals and the rest
   figures: ... setup_slack_ns=0.008912 hold_slack_ns=0.007121 cell_area_um2=7833.7 power_mw=245.12 ...
   SIGNOFF FAIL fdi_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's figures into the clone's ``runs/signoff.csv``;
since the run failed, that row was not committed, and the committed row
stays that of ``release-1``. The top's release run depends on a passing
recording run and did not start. The project checks (``checks-10``) ran
beside the trial below:

.. code-block:: text

   FLAT RESULT func slow setup_wns 7.5 setup_tns 0.0 hold_wns 21.2 hold_tns 0.0 unconstrained 0
   FLAT RESULT func fast setup_wns 251.3 setup_tns 0.0 hold_wns 7.0 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift slow setup_wns 156.5 setup_tns 0.0 hold_wns 21.2 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift fast setup_wns 420.4 setup_tns 0.0 hold_wns 7.0 hold_tns 0.0 unconstrained 0
   FLAT PASS
   CLOCK RESULT core_clk slow sinks 24715 skew 83.4 insertion 578.4
   CLOCK RESULT core_clk fast sinks 24715 skew 61.0 insertion 356.7
   CLOCK RESULT rx_clk0 slow sinks 1810 skew 19.5 insertion 238.3   (rx_clk1 to 3 within 0.2 ps)
   CLOCK RESULT rx_clk0 fast sinks 1810 skew 13.4 insertion 139.9
   CLOCK PASS

The latency check on the final netlists read ``latency: PASS 13 core_clk
edges from EB read to the first beat`` over 9 locks and 16 later markers,
and Gray buses, SLVT share and the reset simulations passed; utilization
read 61.12% and 51.10% (missed, listed). The scan shift simulations had not
ended when the session landed.

Flat timing, which missed on ``release-1`` by 11.5 ps (review finding L12),
passes: the top built on the views with the slew bound at each data input
no longer drives a partition pin beyond it.

The one slew pin
----------------

A session on the final database (``probe11``) read the net: ``place9561``,
a BUFx3 (LVT) placed at (134, 287) at the top edge, drives one pin,
``_60355_/A`` of an INVx1 at (133, 81), 44.4 fF of wire, on the path from
``u_ahb_regs.cfg_relock[3]`` to ``u_lane3/cfg_relock`` (setup +155.8 ps).
Its half-perimeter, 207 um, is the longest of the die; 24 nets of the
placed top span more than 150 um. Global route's estimate read no slew
violation there with a 25% margin, and the final swaps have no faster twin
of the same footprint for a BUFx3 (LVT). The fix is at global route's
first slew repair, which now cuts wires at 150 um (commit ``1168ad0``,
review finding L17). On a copy of ``release-4``'s global route it took 62
cells and cleared its 22 slew violations.

The trial ``release-4-wire`` made the top's global route of commit
``1168ad0`` in a separate build folder from the clock-tree database of
``release-4``:

.. code-block:: text

   [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup 19.8 ps, hold 2.7 ps.
   [INFO FLW-1014] Hold round 1: 2.7 to 8.0 ps; 0 slew violations; setup 19.8 ps.
   [INFO FLW-0983] Shift hold after repair 7.3 ps; 1 slew violations.
   [INFO FLW-1015] Fresh route: 2 slew violations; shift hold 1.6 ps, setup 317.9 ps.
   [INFO FLW-1016] After the repair on the fresh route: 0 slew violations; shift hold 9.9 ps, setup 317.9 ps.
   detailed route: 15,735 / 2,052 / ... / 6 / 6 / 0 violations, 58 min on 14 threads (21:52 to 22:49,
                   beside the recording run and the project checks)
   [INFO FLW-0990] Before the swaps: 0 slew violations; setup 20.0 ps, hold 7.1 ps.
   [INFO FLW-0998] After 0 swaps: 0 pins over the design's 320 ps slew limit; setup 20.0 ps, hold 7.1 ps.

On the extracted layout of the trial no pin is over the slew limit and no
swap is needed, with setup +20.0 ps and hold +7.1 ps in the swap step's
functional reading at SS and FF. The trial's final stage, views and
sign-off were not run before the session landed; the next release run
from an empty build folder at a commit after ``1168ad0`` makes them.

14 Release run ``release-5``
============================

On 2026-12-22 at 23:34 UTC ``make signoff RELEASE=1`` started on a fresh
clone of commit ``3865e7e``, with ``build/`` an empty folder, on the machine
of ``release-4`` (15 cores, 48 GB). The commit holds the global-route
changes of ``ff25aff`` and ``1168ad0`` (review findings L16 and L17). Beside
the run, until 01:37, the trial ``release-4-wire`` made its final stage and
a partial sign-off (section 13 and below).

The partition repeated exactly, with the same figures as every release
since ``release-1`` (wire length 185,213 um, setup +109.3 ps, hold
+3.8 ps); the recording run left its rows of ``runs/signoff.csv``
unchanged:

.. code-block:: text

   signoff run signoff/fdi_lane.toml -j 8 --record                 (00:05 to 00:16)
   SIGNOFF PASS fdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/fdi_lane.toml --release -j 8 --out build/signoff_release/fdi_lane   (00:16 to 00:30)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's stages, from the flow's logs, repeated those of the trial
``release-4-wire`` line for line:

.. code-block:: text

   [INFO FLW-1013] 322 port buffers moved back to their pins; the farthest was 177.2 um away.   (placement)
   [INFO FLW-0980] After the stock repair: 0 slew, 0 capacitance violations; setup 13.1 ps, hold 8.0 ps.
   [INFO FLW-1013] 46 port buffers moved back to their pins; the farthest was 15.1 um away.     (global route)
   [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup 19.8 ps, hold 2.7 ps.
   [INFO FLW-1014] Hold round 1: 2.7 to 8.0 ps; 0 slew violations; setup 19.8 ps.
   [INFO FLW-0982] Shift hold before repair -4.9 ps; 1 slew violations.
   [INFO FLW-0983] Shift hold after repair 7.3 ps; 1 slew violations.
   [INFO FLW-1015] Fresh route: 2 slew violations; shift hold 1.6 ps, setup 317.9 ps.
   [INFO FLW-1016] After the repair on the fresh route: 0 slew violations; shift hold 9.9 ps, setup 317.9 ps.
   global route: 0 overflow, 23.41% of the resources
   detailed route: 21,344 / 2,544 / 1,978 / 24 / 8 / 6 / 0 violations, 53 min on 14 threads
   [INFO FLW-0990] Before the swaps: 0 slew violations; setup 20.0 ps, hold 7.1 ps.
   [INFO FLW-0998] After 0 swaps: 0 pins over the design's 320 ps slew limit; setup 20.0 ps, hold 7.1 ps.
   final report: setup +20.0 ps and hold +24.2 ps at SS, setup +257.5 ps and hold +7.1 ps at FF;
                 49,947 cells

.. csv-table:: Stages of ``release-5`` (wall time, UTC 2026-12-22 and 23)
   :header-rows: 1

   Level, Stage, From, To, Minutes
   fdi_lane, synthesis to global route, 23:34, 23:45, 11
   fdi_lane, detailed route (14 threads), 23:45, 00:00, 15
   fdi_lane, final report, GDS and views of three corners, 00:00, 00:04, 4
   fdi_top, synthesis and floorplan, 00:04, 00:07, 3
   fdi_top, placement with scan stitching, 00:07, 00:14, 7
   fdi_top, clock trees in both modes, 00:14, 00:41, 27
   fdi_top, global route in three sessions, 00:41, 01:00, 19
   fdi_top, detailed route (14 threads), 01:00, 01:53, 53
   fdi_top, swaps, final report and GDS, 01:53, 01:58, 5
   both, hand-off views, 01:58, 02:16, 18
   fdi_top, recording run (-j 8), 02:17, 02:48, 31

The top's recording run passed:

.. code-block:: text

   signoff run signoff/fdi_top.toml -j 8 --record                 (02:17 to 02:48)
   PASS  electrical   13 of 13 items passed, 254 s      (worst slew place9598/A 0.304 ns at SS)
   PASS  slack        42 of 42 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  ir           2 of 2 items passed, 743 s        (VDD 2.255%, VSS 1.642%)
   PASS  clocks       13 of 13 items passed, 831 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1405 s
   figures: bench_codeword_cycles=12.799 synth_cells=37918 die_area_um2=60326 core_area_um2=58812
            cell_area_um2=7866.2 wire_length_um=5.3271e+05 power_mw=245.16 period_ns=1
            setup_slack_ns=0.022319 hold_slack_ns=0.004095 timed_endpoints=47835 exceptions=20
            excepted_endpoints=261 max_delays_ns=0.7
   SIGNOFF PASS fdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst slacks: setup +22.3 ps at SS (``scan_in[45]`` to
``u_lane0/scan_in[13]``, func), hold +7.1 ps at FF in func
(``rx_data2[38]`` to ``u_lane2/rx_data[38]``) and +4.1 ps at FF in shift
(``scan_in[7]`` to a scan input of ``u_deinterleave1``). The excerpts in
``runs/timing`` were written from this run and the partition's recording
run by ``scripts/timing_excerpt.py``. The run wrote the top's figures into
``runs/signoff.csv``, which is committed from it.

The project checks then ran one after another, as the make file runs its
targets in sequence (``.NOTPARALLEL``), with the top's release run last.
To have the release runs inside the session, the top's release run and the
top's scan shift simulation were also started by hand at 03:05, beside the
sequence, each with its own output folder (``build/hand``), with the same
commands as the make file's targets:

.. code-block:: text

   signoff run signoff/fdi_top.toml --release -j 8 --out build/hand/release_top
   python3 scripts/scan_shift.py --level fdi_top --netlist .../6_final.v --lane-netlist .../6_final.v \
       --work build/hand/scan_top

The top's release run passed:

.. code-block:: text

   signoff run signoff/fdi_top.toml --release -j 8 --out build/hand/release_top   (03:05 to 03:34)
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of the recording run, line for line.

While the top was in detailed routing, the trial ``release-4-wire`` of
section 13 made its final stage (setup +20.0 ps and hold +24.2 ps at SS,
hold +7.1 ps at FF, no swap) and a partial sign-off with four threads
(``--only`` twelve checks, among them electrical, slack, clocks, lvs,
routing and ir): all twelve passed, with setup +22.3 ps and hold +4.1 ps,
the figures that ``release-5`` then gave. Its layout came from the
clock-tree database of ``release-4``, which ``release-5`` repeated, through
the same global route, so it foretold the release and is not part of it.

The project checks on the final netlists and parasitics, from their logs
in ``build/signoff_checks``:

.. code-block:: text

   FLAT RESULT func slow setup_wns 34.1 setup_tns 0.0 hold_wns 24.2 hold_tns 0.0 unconstrained 0
   FLAT RESULT func fast setup_wns 256.7 setup_tns 0.0 hold_wns 6.8 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift slow setup_wns 161.6 setup_tns 0.0 hold_wns 24.2 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift fast setup_wns 422.1 setup_tns 0.0 hold_wns 4.8 hold_tns 0.0 unconstrained 0
   FLAT PASS
   CLOCK RESULT core_clk slow sinks 24715 skew 87.4 insertion 578.7
   CLOCK RESULT core_clk fast sinks 24715 skew 63.7 insertion 355.9
   CLOCK RESULT rx_clk0 slow sinks 1810 skew 19.5 insertion 238.3      (rx_clk1 to 3 within 0.2 ps)
   CLOCK RESULT rx_clk3 fast sinks 1810 skew 13.4 insertion 140.0      (the worst of the four)
   CLOCK PASS
   GRAY RESULT u_lane0/u_ingress.write_gray slow bits 4 spread 47.3 delay 87.3   (the worst copy)
   GRAY RESULT u_lane0/u_ingress.write_gray fast bits 4 spread 24.5 delay 44.3
   GRAY PASS
   VT RESULT fdi_lane given cells 35630 slvt 0 share 0.00%
   VT RESULT fdi_top given cells 49947 slvt 0 share 0.00%
   UTIL FAIL: fdi_lane utilization 61.12% is outside 58.0% +/- 3.0 points
   UTIL FAIL: fdi_top utilization 51.23% is outside 46.0% +/- 3.0 points
   UTIL CHANNEL u_lane1 u_lane0 width 5.940                             (all three channels)
   RESET PASS   (RTL; final netlists: 577 reset bits of the partition, 3,064 at the top)
   latency: PASS 13 core_clk edges from EB read to the first beat      (RTL, and final netlists: 9 locks, 16 later markers)
   SCAN PASS    5450 flops on 16 of 16 chains, longest 452              (partition)
   SCAN PASS    31964 flops on 96 of 96 chains, longest 452             (top: by hand at 03:05, and in the sequence)

Every project check passes except utilization, which misses at both
levels as in every release and stays on the pending list after three
attempts at each level.

The sequence then ran the top's release run of the make file
(``build/signoff_release/fdi_top``, 03:48 to 04:18): ``SIGNOFF PASS
fdi_top: 30 passed``, record 16 of 16, the same figures. ``make signoff
RELEASE=1`` ended at 04:18, 4 h 44 min after it started, with exit status
2 from the two utilization targets, its only failing targets:

.. code-block:: text

   make[2]: *** [flow/signoff.mk:101: check-utilization-lane] Error 1
   make[2]: *** [flow/signoff.mk:106: check-utilization-top] Error 1
   make: *** [flow/signoff.mk:35: signoff] Error 2

Commit ``3865e7e`` is named release 1.0: both levels pass the sign-off
command under the release bars, and every figure of the README's table
comes from this run, except the picture of the routed partition, whose
layout this run repeated. The design is not signed off against every
target, because utilization misses its band at both levels.
