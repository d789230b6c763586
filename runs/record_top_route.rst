=============================================
Top clock trees and routing (fdi_top)
=============================================

The top was taken from synthesis through clock-tree synthesis, global route
and the start of detailed routing against the stand-in partition views, and
then rebuilt from synthesis through global route against the routed
partition's own views (``lane-route-2``). All
runs used four threads, the SS and FF corners with 5% OCV and the
specification's uncertainty. Runs on the stand-in set ``LANE_ABSTRACT`` to
the folder that ``flow/fdi_top/lane_standin.py`` writes, and runs on the real
views left it at its default.

1 Flow
======

Scan chains are stitched by location right after global placement, 31 chains
of 325 or 326 flops on core_clk and one chain of 77 flops on hclk, and
``repair_design`` buffers ``scan_en`` during placement. Before the tree the
SRAM clock pins are taken off the clock net. The tree builder puts the four
partitions' ``core_clk`` pins and the 24 clock gates on its macro tree and
the registers on a register tree, which it delays by the insertion that the
partition's view gives in its clock tree path arcs. After the tree each of
the 32 SRAM clock pins gets a BUFx8 of its own beside it, fed from the net
that feeds the nearest register leaf buffer. Timing is repaired with the
SDC read again after the tree, and the clock nets get a rule of double
spacing on M4 to M7. The repaired netlist is routed globally once more from
scratch, so that the overflow of the guides given to detailed routing is in
the log.

An ad hoc query of the stand-in's global-route database found the following.
No chain ends on a synchronizer's first stage. All 1,544 clock nets carry the
rule. The clock buffers, the six clock muxes and the 24 clock gates are LVT,
and RVT appears only among the tree builder's dummy loads (119 of 945). Each
``rx_clkN`` mux drives the ``rx_clk`` pin of its partition alone.

2 Stand-in views
================

2.1 Causes and fixes
--------------------

The first tree (``top-cts-1``) showed three faults before its repair ran.

.. code-block:: text

   scan_in[31] -> u_ahb_regs.ahb_hrdata[15]/SI      path delay   -520.0 ps
   core_rst_n  -> u_lane3/core_rst_n                path delay   -265.9 ps
   u_ahb_regs.cfg_marker_period[0] -> u_lane3       core_clk     -151.4 ps

Once the tree exists, ``at_mean_arrival`` adds the registers' mean arrival
(534 ps) to every port delay. The reset ports' 700 ps bounds ignore clock
latency, so they kept 166 ps for a reset that crosses the die. The resets
now take their delay from the clock's edge. Chain 31 holds the AHB slave's
flops but its ports were budgeted on core_clk, so they fell under the
crossing bound. They now stand on hclk.

The stand-in's timing arcs were the partition's port budgets, which count
from its registers, while its new clock tree path arcs told the tree builder
that those registers sit 240 ps behind the pin. Setup and clock-to-output
arcs now move by the insertion, as in the partition's own views, and hold
stays at the budget. With ideal clocks the partition pins then take the
insertion as negative latency during the placement repair. The first tree
also stopped at the resizer's cap of 20% new buffers (RSZ-0060), so the
hold repair after the tree may now add up to 40%.

2.2 Results
-----------

The figures of the stand-in runs are listed below (SS unless a corner is
named). Run ``top-cts-3`` was built from commits 65301a8 and 4db996c, and
``top-grt-2`` from 43f8baf.

.. csv-table:: Stand-in runs
   :header-rows: 1

   Figure, Placement, After the tree (top-cts-3), Global route (top-grt-1), Global route again (top-grt-2)
   Setup WNS / TNS (ps), "+25.4 / 0", "+4.7 / 0", "+0.7 / 0", "+3.8 / 0"
   Setup at FF (ps), -, +221.6, +226.4, +235.1
   Hold at SS / FF (ps), - (ideal clocks), "+14.8 / -18.7 (TNS -303.8)", "+16.7 / +13.8", "+15.0 / +5.9"
   core_clk flat arrival and skew at SS (ps), -, "468 to 551, 82.6", "459 to 526, 66.3", "456 to 529, 72.8"
   core_clk flat arrival and skew at FF (ps), -, "273 to 338, 64.8", -, -
   rx_clkN at SS: pin and with the view (ps), -, "26.9, 221.9", -, -
   hclk arrival and skew at SS (ps), -, "104 to 105, 1.1", -, -
   Hold buffers added, -, "16,336", 714, -
   Overflow, -, -, 0 in the log, "0 (M3 42.9%, M2 27.8%)"
   Cells and utilization, "47,327, 46.6%", "59,330, 52.4%", "60,047, 52.6%", "60,047, 52.6%"
   Run time, 9.4 min, 6.7 min, 17.0 min (7.6 min pin access), 17.1 min

``flat`` counts the top's registers, the SRAM clock pins and each partition
pin plus the insertion of its view, so the spread inside a partition (about
30 ps on the routed partition) comes on top of the skew column. ORFS's global
route prints overflow only for its first route, and its congestion file
from ``top-grt-1`` listed five gcells one track over after the incremental
routes, which the log did not confirm or deny. ``top-grt-2`` routes the
repaired netlist again and prints no overflow on any layer.

Nearly all of the 16,336 hold buffers after the tree sit on scan inputs. A
scan flop's QN reaches its neighbour's SI in about 27 ps at FF, against a
hold need of about 31 ps with the 15 ps margin, and neighbours along a chain
often hang on different leaves up to 77 ps apart. The gated deinterleaver
flops arrive about 75 ps before the ungated registers at FF, and 16 SI
endpoints between the two stayed at -18.7 ps after the tree. Global route
repair cleared them.

Detailed routing (``top-route-1``) was stopped in its first pass, at 90%
with 19,341 violations after 24 minutes, when the partition's views had
appeared. Its clock nets still had double width, which the partition's
detailed route showed to leave RectOnly violations at vias.

2.3 Left open on the stand-in
-----------------------------

The slew check of the stand-in's tree found the ``scan_clk`` and
``scan_mode`` nets unbuffered (1.8 ns of slew at the clock muxes), because
their case analysis hid them from ``repair_design``. The placement hook now
frees them too. No final stage was run on the stand-in, which has no GDS.

3 Routed partition's views
==========================

3.1 Changes
-----------

The top was rebuilt from synthesis with the default ``LANE_ABSTRACT``
(commit bc8220f). The partition's GDS is taken from its own results folder,
since its views folder holds none. The placement hook now frees ``scan_clk``
and ``scan_mode`` for ``repair_design`` as well, which left 2 slew
violations after placement instead of 28. The hold margin is 8 ps, as in the
partition, because the margin was set for views that were not yet the routed
partition's. The clock rule is double spacing at minimum width (review
finding L1).

The view's clock tree path arcs at SS are 165 ps (rise) and 183 ps (fall)
at their least and 220 ps and 245 ps at their most for core_clk, and 153 ps
to 177 ps (rise) for rx_clk. Its rx_data hold arcs are 52 to 92 ps at SS and
51 to 69 ps at FF, so every rx_data bit needs hold buffers between the west
edge and its partition. ``report.tcl`` adds the largest arc to the partition
pins.

3.2 Results
-----------

The runs on the routed partition's views are listed below (SS unless a
corner is named).

.. csv-table:: Runs on the routed partition's views, commit bc8220f
   :header-rows: 1

   Figure, Placement (top-place-5), After the tree (top-cts-4), Global route (top-grt-3)
   Setup WNS / TNS (ps), "+7.7 / 0", "+7.5 / 0", "+27.8 / 0"
   Setup at FF (ps), -, +227.3, +256.3
   Hold at SS / FF (ps), - (ideal clocks), "+8.9 / -24.0 (TNS -12,702)", "+4.0 / -9.7 (TNS -48.4)"
   core_clk flat arrival and skew at SS (ps), -, "498 to 553, 54.5", "509 to 568, 58.5"
   core_clk flat arrival and skew at FF (ps), -, "288 to 332, 43.3", "297 to 351, 53.7"
   rx_clkN at SS: pin and with the view (ps), -, "40.3, 233.4", "41.0 to 42.2, 234.1"
   hclk arrival and skew at SS (ps), -, "99 to 100, 1.1", "102 to 104, 1.6"
   Hold buffers added, -, "16,525", "3,288"
   Overflow, -, -, "0 (M3 44.5%, M5 34.3%, M2 29.3%)"
   Cells and utilization, "47,115, 46.6%", "59,364, 52.4%", "62,659, 53.4%"
   Run time, 9.9 min, 8.4 min, 35.1 min (20.4 min hold repair)

Synthesis took 65 s and the floorplan 61 s. At placement the worst path runs
from the register file's ``cfg_relock[3]`` into ``u_lane3``, and rx_clk has
226 ps to spare. Before the tree's repair the worst hold at FF was -88.2 ps,
on the rx_data bits. After it the SRAM write data from the partitions still
missed by up to 24 ps at FF, where each pin asks for 50 ps of hold against a
write clock that the partition's outputs lead by only 15 ps:

.. code-block:: text

   157.1  u_lane0/core_clk
   173.4  u_lane0/lane_data[239]             330.5
    41.3  three hold buffers                 371.8
          u_deskew.g_lane[0].g_bank[3] wclk  346.4 with pessimism, hold 50.0
          slack                              -24.0

Global-route repair added 3,288 hold buffers and cleared them. The routed
netlist was routed again from scratch without overflow, and its parasitics
left 9.7 ps of hold at FF on a few endpoints (TNS -48.4 ps). Detailed routing
(``top-route-2``) was then started, and it was stopped at the end of the
time given to this work, 70% into its first pass with 9,008 violations after
19 minutes (the stand-in's first pass stood at 13,397 at the same point).

4 Open items
============

- Flat skew is not shown within 100 ps. With the view's largest arc the
  spread is 58.5 ps at SS, but with its least rising arc (165 ps) the
  earliest partition register would be 451 ps, which makes 108 ps. A flat
  run over both netlists and SPEFs is needed to settle it.
- Hold repair adds about 20,000 buffers, most of them on scan inputs between
  neighbouring flops and on the rx_data bits, and brings utilization from
  46.6% to 53.4%. Ordering the chains by clock leaf after the tree would
  remove most of the first kind.
- Detailed routing of the top on the routed partition, the final stage and
  the GDS merge were not finished, so there is no DRC count, final report or
  GDS of the top.
- The tree builder balances the gated deinterleaver branches coarsely. On
  the stand-in their flops were clocked up to 75 ps before the ungated
  registers at FF, and on the routed partition's views the top's registers
  spread over 39 ps at SS.
