======================================
Partition detailed routing (fdi_lane)
======================================

Runs ``lane-route-1`` and ``lane-route-2``, ``make lane-route`` on the RTL of
1b7edb6 (``MARKER_POSITIONS`` = 16). Global route and repair on four threads,
detailed route on eight.

1 First run
===========

``lane-route-1`` (commit 19f4780) took the placement of ``lane-place-4``
through the clock trees with a hold margin of 15 ps and the clock rule of the
plan, double width and spacing on M4 and M5. Global route was steered off M2
first (see section 3). Detailed routing fell steadily and then stalled.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15348.
   ...
   [INFO DRT-0199]   Number of violations = 123.     (pass 10)
   [INFO DRT-0199]   Number of violations = 96.      (pass 13)

The router's report after pass 10 held 123 violations, all of type Rect Only
on M4, three at each of 41 spots, and every one on a clock net
(``clknet_*_core_clk_regs``, the gated EB entry clocks, ``rx_clk``). The
M4 and M5 width tables allow 0.024, 0.12 and 0.216 um, so a 0.048 um wire is
not a legal width, and each via on it leaves a notched shape. The run was
stopped after pass 13.

2 Second run
============

``lane-route-2`` (commit 89e20ec) kept the minimum width on clock nets with
double spacing (review finding L1). Its hold margin was 8 ps instead of 15,
because a histogram of hold slack at FF before repair showed that most of the
repaired endpoints were scan-in pins that already had 0 to 15 ps.

.. csv-table:: Hold slack at FF before repair, by endpoint pin (lane-route-1 placement)
   :header-rows: 1

   Slack (ps), SI pins, D pins
   below 0, 106, 273
   0 to 5, "1,164", 0
   5 to 10, 442, 0
   10 to 15, 920, 16
   15 and more, "2,818", "5,161"

Detailed routing then converged in five passes and 31 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12486.
   [INFO DRT-0199]   Number of violations = 1421.
   [INFO DRT-0199]   Number of violations = 1153.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

.. csv-table:: Before and after
   :header-rows: 1

   Figure, lane-route-1, lane-route-2
   Hold buffers after the tree, "3,652", "2,408"
   Cells (taps left out) and utilization after the tree, "38,736, 63.2%", "37,492, 62.1%"
   Setup / hold at SS after global route (ps), "+86.0 / +35.0", "+85.2 / +27.3"
   Hold at FF after global route (ps), +13.9, +8.2
   core_clk insertion (mean) and skew at SS (ps), "236, 48", "245, 47"
   rx_clk insertion (mean) and skew at SS (ps), "199, 17", "202, 19"
   Detailed route violations, 96 after 14 passes (stopped), 0 after 5 passes
   Detailed route time, over 60 min (stopped), 31 min

3 Global-route layer adjustments
================================

The partition routes on M2 to M5 and its data flows west to east, so M2 and
M4 carry the horizontal demand. With the stock adjustment of 0.25 on each
layer, M2 took 63% of its tracks and M5 under 5%. Three global routes of the
same clock-tree database were compared before the first run.

.. csv-table:: Global route demand by layer (tracks, usage of the adjusted capacity)
   :header-rows: 1

   Adjustment M2 / M3 / M4 / M5, M2, M3, M4, M5, Wire (um)
   "0.25 / 0.25 / 0.25 / 0.25", "126,179 (62.9%)", "102,716 (35.0%)", "81,540 (36.1%)", "9,719 (4.5%)", "249,798"
   "0.4 / 0.3 / 0.15 / 0.15", "104,922 (67.5%)", "102,383 (37.8%)", "102,028 (40.5%)", "11,290 (4.7%)", "250,395"
   "0.5 / 0.4 / 0.2 / 0.2", "94,757 (71.4%)", "102,066 (45.4%)", "111,162 (48.7%)", "15,280 (7.0%)", "252,245"

None overflowed. The last, which moves a quarter of the M2 demand onto M4 for
1% more wire, went into ``flow/fdi_lane/global_route_setup.tcl``. Whether it
was needed for the second run's convergence was not tested apart from the
clock rule.
