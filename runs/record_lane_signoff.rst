=================================
Partition sign-off (fdi_lane)
=================================

Run ``lane-signoff-2``: ``signoff run signoff/fdi_lane.toml -j 8 --record`` on
the GDS of ``lane-route-2`` (commit 89e20ec for the layout, 851e29f for the
testbench and configuration). Verdict ``SIGNOFF PASS fdi_lane``: 26 checks
passed and none failed. The figures went into ``runs/signoff.csv``.

1 First run
===========

``lane-signoff-1`` (commit a9cbf29) failed two checks besides ``record``.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail hold/shift/FF: -0.01685 ns (at least 0), u_ingress.write_gray[0]$_SDFF_PN0_/QN
         to u_ingress.u_pointer_sync.stage1[0]$_DFF_P_/D; 128 of 10917 endpoints miss
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 1548 crossings with no [[crossing]] entry

The configuration listed no crossing. Four entries now name the Gray write
pointer (synchronizer), the EB entries read under the synchronized pointer
(qualified) and the two raw resets. In shift both trees carry scan_clk, so
the EB's two crossings from rx_clk to core_clk became paths of one clock
with a hold check. Their captures are never observed in shift: the
synchronizer's first stage is off the chains, and ``raw_data`` loads SI. The
shift SDC waives their hold, with that reason. The scan shift simulation,
which starts every flop unknown so that these paths carry X, still shifts
every chain exactly (``SCAN PASS``, 16 chains, 5,450 flops, on
``6_final.v``).

2 Result
========

The main items of the passing run are listed below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     lines 100 % (355 of 355), branches 100 % (135 of 135)
   PASS  mutants      all 26 of 30 caught, control 19 of 20 caught
   PASS  ir           drop/VDD 0.225 % (at most 0.5), drop/VSS 0.216 %
   PASS  drc          note: 13084 markers lie in 13 rules that stock blocks break too
   PASS  lvs          note: asap7 has no LVS deck: metal and vias traced to the cells' pins
   PASS  rtl          note: 10 of 16705 compare points rest on 20000 random cycles
   figures: setup_slack_ns=0.11345 hold_slack_ns=0.000682 cell_area_um2=5194.5
            power_mw=19.49 synth_cells=35248 wire_length_um=1.8301e+05

The hold slack of 0.7 ps is the tightest figure. The partition's IR drop is
taken with ideal supplies at its 72 M5 pin shapes of each rail, which is the
partition's share of the 3% budget.

3 Open
======

Five mutants survive within the bars: a stuck condition of ``bad_run`` in one
lock unit, one bit of the EB write data's reset value, an inverted
``bad`` in ``marker_bad``, one bit of ``position``'s reset value, and
``sts_marker_bad`` stuck at 1. The project's own checks on this layout are
listed in the README, with the utilization of 62.5% above the 58% target.
