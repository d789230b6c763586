=====================================
Clock slew at TT on the top's leaves
=====================================

Review finding L21: with tree leaves of up to 30 registers, the top's
clock slew at the register clock pins read 63.6 ps at TT against the
specification's 60 ps in ``release-9`` (15 pins on 3 leaves), after
82.8 ps in ``release-8``. This record follows the fix that the flow now
makes in the tree stage, ``flow/fdi_top/cts_leaf.tcl``, and its first
layout, run ``top-leaf-split``.

1 Reading the slew in the flow
==============================

An OpenROAD session on ``release-9``'s final database read the TT cell
views (LVT and RVT), the SRAM's typical view and the partition's typical
view, the functional SDC and the flow's own SPEF, and took
``slew_max`` of every register clock pin (``all_registers -clock_pins``,
10,196 pins):

.. code-block:: text

   over 60: 15 worst 63.552761

That is the sign-off's figure and count exactly (63.553 ps, 15 pins). The
worst leaves, each a BUFx8 (LVT) with 30 registers:

.. code-block:: text

   worst pin  box (um)      driver output  leaf net
   63.6 ps    13.8 x 42.4   42.7 ps        clknet_leaf_1_u_deinterleave1.g_slot[2].u_even_gate.gated_clk
   61.6 ps    14.8 x 35.6   38.3 ps        clknet_leaf_4_u_deinterleave0.g_slot[1].u_even_gate.gated_clk
   60.3 ps    15.0 x 59.4   38.6 ps        clknet_leaf_31_core_clock_regs
   59.7 ps    14.0 x 44.0   42.2 ps        clknet_leaf_1_u_deinterleave0.g_slot[3].u_even_gate.gated_clk
   (49 leaves over 50 ps, all of 30 registers)

2 A stronger driver of the same footprint
=========================================

In the same session, the drivers of the 13 leaves over 55 ps took their
SLVT twins (same outline and pins, so the parasitics stand). Each leaf
gained 2.4 to 3.1 ps: the worst read 60.5 ps, and 3 pins stayed over
60 ps. The wire's share of the slew dominates, as with the larger drivers
of ``release-8`` (section 17 of ``runs/record_release.rst``), so this was
not kept.

3 Global route against the extracted layout
===========================================

A split of the slow leaves into halves, each with its own driver at its
centroid, took every leaf under 50 ps on global-route parasitics of
``release-8``, but the 138 splits that needed cost 0.10 points of
utilization, over the band then. ``release-9`` left 0.25 points, so the
split is tried again, now before the route stage's repairs, which then time
the split tree. Its threshold comes from comparing, for each leaf, the
worst pin at TT on a fresh global route of ``release-9``'s global-route
database with the worst pin on its extracted layout:

.. code-block:: text

   171 leaves over 40 ps once extracted
   global route minus extracted: mean +0.8 ps, standard deviation 3.6 ps,
   lowest -10.6 ps (the global route read 10.6 ps under the layout)
   split over   leaves split   worst leaf left whole, extracted
   50 ps        56             54.7 ps
   49 ps        68             54.7 ps
   48 ps        84             54.5 ps

The step splits every leaf whose worst pin reads over 49 ps on the global
route, the limit less 11 ps.

4 The tree-stage session
========================

``cts_leaf.tcl`` runs after the shift-mode session of the tree stage. It
reads the TT views as above, runs pin access and a global route with the
route stage's settings, reads each leaf's worst pin, and splits each leaf
over 49 ps whose driver is a buffer and whose loads are 8 or more register
clock pins: the sinks are halved at the median along the longer side of
their box, the old driver moves to the centroid of the half it keeps, a
new buffer of the same master (``clkleaf_split_N``) takes the other half
from its centroid, and both hang on the leaf's parent net, so the tree
keeps its depth. The new and moved buffers are legalized with every other
cell held, and a fresh global route reads the result.

On ``release-9``'s tree (``4_2_cts_shift.odb``), 8 threads, 5 minutes:

.. code-block:: text

   [INFO FLW-1030] Global route at TT before the split: worst 102.4 ps on clknet_4_8__leaf_u_error_counters.g_group[0].group_clk, 88 pins over 60 ps.
   [INFO FLW-1031] Leaf clknet_leaf_36_core_clock_regs (30 pins, 76.5 ps) split.
   ...
   [INFO FLW-1032] 74 leaves split at 49.0 ps.
   [INFO FLW-1033] Global route at TT after the split: worst 53.0 ps on clknet_leaf_5_u_deinterleave0.g_slot[1].u_odd_gate.gated_clk, 0 pins over 60 ps.

The worst net before the split is not a leaf of the register tree but a
five-pin net of an error-counter group clock; it is the tree as the tree
stage leaves it, before the route stage's slew repair, and its second
global route in the same session read it under 53 ps without any change to
it. The slew at the pins of such nets is judged on the extracted layout
below.

5 Run ``top-leaf-split``
========================

The flow of commit ``8d92600`` on a copy of ``release-9``'s build folder:
the tree-stage session above on ``release-9``'s tree, then the route stage,
detailed routing, the final stage and the hand-off views, as ``make
top-final top-abstract views`` runs them, then ``make signoff-checks``
(the sign-off command on both levels and every project check) and a second
sign-off run of the top with the pending row taken out. The partition is
``release-9``'s. The stages up to the tree are those of ``66aca50``, which
the head's flow has not changed, so a release run should repeat them.

.. code-block:: text

   route stage  After the second repair: 0 slew, 0 capacitance violations; setup 24.6 ps, hold 3.0 ps.
                Hold round 1: 3.0 to 8.0 ps; 0 slew violations; setup 24.6 ps.
                (release-9: setup 21.2 ps, hold 3.3 to 8.1 ps)
   shift        Shift hold after repair 8.3 ps; fresh route 7.8 ps, no repair needed
   detailed route  0 violations, 39 min 41 s on 14 threads
   final        0 swaps; setup 18.4 ps, hold 27.0 ps (SS), 6.7 ps (FF)
   TT session on the final database and SPEF: 0 pins over 60 ps, worst 53.5 ps
                (clknet_leaf_3_u_deinterleave0.g_slot[1].u_even_gate.gated_clk, a leaf left whole)

The first sign-off run of the top (``signoff run signoff/fdi_top.toml -j 8``):

.. code-block:: text

   FAIL  clocks       13 of 14 items passed, 1223 s
           fail pending/slew/*/TT: nothing fails under the pending row fdi_top:clocks:slew/*/TT: remove the row
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 7265.6, recorded as 7866.2 (within 157)
           fail power_mw: 240.23, recorded as 245.16 (within 4.9)
   SIGNOFF FAIL fdi_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every clock-slew item passes (clock_slew_ps 53.47), and the pending row is
removed. The record item compares with release 1.0's figures in
``runs/signoff.csv``, which only a release run rewrites; ``release-9``'s
own figures (7,256.0 um2, 240.2 mW) lie outside the same windows.

The second run (``signoff run signoff/fdi_top.toml -j 8 --record --out
build/signoff_dev2/fdi_top``), with the row taken out. ``--record`` wrote
the figures to the copy's ``runs/signoff.csv``, which is not committed, so
the record item did not compare them:

.. code-block:: text

   PASS  clocks       13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run in the same ``make signoff-checks`` read
``SIGNOFF PASS fdi_lane: 27 passed``.

Figures of the first run (``report.json``): setup +18.4 ps (func SS),
hold +27.0 ps (func SS), +16.4 ps (func TT), +6.7 ps (func FF), +5.7 ps
(shift SS), +10.1 ps (shift TT), +7.9 ps (shift FF); port skew 27.8 ps;
clock slew 53.47 ps; IR drop 2.250%; power 240.2 mW; 44,916 placed cells;
cell area 7,265.6 um2; 0 router violations.

The worst shift hold, +5.7 ps at SS, is the port path from
``scan_in[28]`` to the SI pin of ``u_deinterleave0.g_slot[1].even_entry[195]``,
whose capture register hangs on a gated leaf left whole (clock at 794.3 ps).
In ``release-9`` the worst was also a scan-input port path, +25.6 ps, from
``scan_in[26]``. The port budgets count from the registers' mean clock
arrival, and the input's launch there moved from 687.4 ps to 680.4 ps; the
split leaves' earlier clock is the likely cause, which was not traced, and
neither were the other 13 ps of the change. The sign-off's mean scan_clk arrival at SS
moved from 734.2 ps to 727.0 ps, core_clk's from 469.3 ps to 464.5 ps, and
the register clock skew from 72.3 ps to 67.0 ps.

The project checks of the same ``make signoff-checks``:

.. code-block:: text

   FLAT RESULT func slow setup_wns 34.0 setup_tns 0.0 hold_wns 27.0 hold_tns 0.0 unconstrained 0
   FLAT RESULT func fast setup_wns 254.2 setup_tns 0.0 hold_wns 5.7 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift slow setup_wns 174.3 setup_tns 0.0 hold_wns 14.0 hold_tns 0.0 unconstrained 0
   FLAT RESULT shift fast setup_wns 422.6 setup_tns 0.0 hold_wns 5.7 hold_tns 0.0 unconstrained 0
   FLAT PASS
   CLOCK RESULT core_clk slow sinks 24719 skew 69.7 insertion 527.4
   CLOCK RESULT core_clk fast sinks 24719 skew 53.1 insertion 321.2
   CLOCK RESULT rx_clk1 slow sinks 1810 skew 29.1 insertion 241.7       (the worst skew of the four)
   CLOCK PASS
   GRAY RESULT u_lane0/u_ingress.write_gray slow bits 4 spread 68.6 delay 110.8   (the worst copy)
   GRAY PASS
   UTIL RESULT fdi_top utilization 48.78 target 46.0 band 3.0 cells 7467.6 srams 4494.3 core 58812.0 partitions 34292.2
   UTIL PASS: fdi_top
   VT RESULT fdi_top given cells 44916 slvt 0 share 0.00%
   RESET PASS   (RTL and final netlists of both levels; 857 reset registers known at the top)
   latency: PASS 13 core_clk edges from EB read to the first beat      (RTL)
   latency: PASS 13 core_clk edges from EB read to the first beat      (final netlists: 9 locks, 16 later markers)
   SCAN PASS    5451 flops on 16 of 16 chains, longest 452              (partition)
   SCAN PASS    31968 flops on 96 of 96 chains, longest 452             (top)

``make signoff-checks`` itself ended with exit status 2, from the first
sign-off run of the top above; every project check passed.

The split cost 9.6 um2 of cell area against ``release-9`` (7,265.6 against
7,256.0 um2 in the sign-off) and 0.03 points of utilization.

6 Open
======

``top-leaf-split`` is not a release run: the top was built from
``release-9``'s tree on, in a copy of its build folder, and did not run
under the release bars. A release run at the head, from an empty build
folder, is next. The split's threshold rests on the spread of one layout
(section 3); no step of the flow reads the clock slew at TT after detailed
routing, so a leaf left whole could still end over 60 ps on a layout whose
routing differs more.
