===================================================
Leaf clusters, dummy loads and tie cells at the top
===================================================

The top's routed utilization stayed at 50.9% to 51.2% through five releases
against at most 49%. The trials below rebuild the top from synthesis on the
partition views of ``release-6`` (the same as ``release-7``'s), each in a
build folder of its own on four threads, and are judged at global route,
where ``release-6`` read the same 50.90% as on its routed layout.

1 Cause
=======

A census of the buffers on the final database of ``release-6`` by the
prefix of their instance names, and of the clock tree by level, showed a
tree far larger than its 10,164 registers need:

.. code-block:: text

   BUFx8  clkbuf_leaf   1219      leaf buffers, 6 to 10 registers each
   BUFx12 clkbuf         283
   BUFx8  clkload        332      dummy loads, no output net
   BUFx4  clkload        434      dummy loads, no output net
   TIEHIx1              1036      1,024 of them on wmask_in, one a pin
   HB4xp67 hold         5673

Without ``-sink_clustering_size`` and ``-sink_clustering_max_diameter`` the
tree builder clusters the sinks by its sink buffer's capacitance limit
(CTS-0090). That gave 455 clusters for the 4,459 registers of the register
tree and 39 for each gated branch of 256, and the H-tree then balanced the
unequal leaves with 1,045 dummy loads. With about 40 um2 of dummy loads and
215 um2 of leaf buffers, the tree alone held 3.3% of the area that the
top's utilization counts. The SRAMs write whole words, and the flow's tie
repair gave each of their 1,024 wmask_in pins a tie cell of its own.

2 Trials
========

``top-tree-1`` gives the tree builder clusters of up to 30 registers within
50 um (``-sink_clustering_size 30 -sink_clustering_max_diameter 50``), and
one tie cell drives each group of 16 wmask_in pins (960 tie cells fewer,
FLW-0924 in the trial, FLW-1032 at the commit). ``top-tree-2`` also bars dummy loads
(``-dont_use_dummy_load``) and was stopped after the tree stage.
``top-tree-3`` is ``top-tree-1`` with the SRAM clock feeds aimed 35 ps
ahead of the registers' mean instead of at it, to save the delay cells on
the SRAM write data.

.. code-block:: text

   register tree   CTS-0019 Total number of sinks after clustering: 455   (release-6)
                   CTS-0019 Total number of sinks after clustering: 150   (top-tree-1)
   gated branch    39 clusters of 256 registers (release-6), 9 (top-tree-1)

The tree stage's own report (SS, after hold repair) and the utilization of
scripts/utilization.tcl on each database are listed below.

.. list-table:: Tree stage and global route
   :header-rows: 1

   * - Run
     - Hold buffers at the tree stage
     - Register skew (SS)
     - SRAM clock pins (SS)
     - Utilization, tree stage
     - Utilization, global route
   * - ``release-6``
     - 5,379
     - 75.6 ps
     - 527.9 to 583.8 ps
     - 50.28%
     - 50.90%
   * - ``top-tree-1``
     - 4,662
     - 80.3 ps
     - 538.4 to 558.8 ps
     - 48.63%
     - 49.17%
   * - ``top-tree-2``
     - 4,749
     - 80.2 ps
     - 538.1 to 557.9 ps
     - 48.57%
     - (not run)
   * - ``top-tree-3``
     - 4,605
     - 81.1 ps
     - 428.6 to 565.1 ps
     - (not read)
     - 49.10%

On the global-route database of ``top-tree-1`` the leaf buffers fell from
1,219 to 337, the BUFx8 dummy loads from 332 to 34 and the BUFx4 ones from
434 to none, and the delay cells from 5,673 to 4,852. Larger leaves put more
chain neighbours on one leaf, so the hold chains on scan inputs fell from
802 cells to 212. Timing at global route was no worse than at the head:

.. code-block:: text

   release-6   [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup -2.3 ps, hold 1.0 ps.
   top-tree-1  [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup 4.8 ps, hold 5.6 ps.
   top-tree-1  [INFO FLW-0983] Shift hold after repair 9.9 ps; 0 slew violations.
   top-tree-1  [INFO FLW-1015] Fresh route: 0 slew violations; shift hold 7.8 ps, setup 311.5 ps.
   top-tree-1  global route: 0 overflow, 22.94% of the resources

The SRAM feeds of ``top-tree-3`` can only choose among the clock nets of
their own tree within 30 um. With the shallower tree the nearest choices
lay 50 ps either side of the new target, so some pins landed 52 ps early
and others stayed 55 ps late (FLW-0954), the SRAM pins spread over 136 ps,
and the write data kept nearly all its delay cells (4,605 against 4,662).
That change was not kept.

3 The partition's tree
======================

The partition's tree has the same leaves of 6 to 10 registers. With the
same clustering (``lane-tree-1``), its tree stage read 4,862 um2 of cells
against 5,032 um2 at the head, and 58.2% against 60.2% in its own report,
with core_clk skew at SS down from 45.1 ps to 30.2 ps. But the rx tree's
leaves grew as well, its skew at SS rose from 16.3 ps to 30.3 ps and its
latest register at FF from 115.5 ps to 137.0 ps. The partition's fast view
then asked 12 ps more hold of the rx_data inputs on average:

.. code-block:: text

   hold arc at the 256 rx_data pins, fast view   min / mean / max
   release-7                                     45.9 / 51.7 / 57.4 ps
   lane-tree-1                                   37.2 / 63.7 / 75.1 ps

The top meets that hold with delay cells on each of the 1,024 rx_data nets,
so the partition's gain would come back at the top, and the partition is
inside its band already. Its tree was left as it is.

4 The rx_data port buffers
==========================

Each rx_data pin lies 5.2 um from its partition pin, and hold repair puts
about three delay cells on each of the 1,024 nets, so the port buffer
there is only one more cell. ``top-tree-4`` is ``top-tree-2`` with the
1,024 rx_data port buffers removed before the placement repair.

The first attempt passed the list of instances to ``remove_buffers`` as one
argument, and the command removed every buffer of the design (``Removed
4136 buffers``), the scan ports' buffers among them. The chain check of the
tree stage stopped it:

.. code-block:: text

   [ERROR FLW-1019] Chain 0: u_reorder.group_data\[597\]$_DFF_P_/SI does not follow u_deskew.read_data\[769\]$_DFF_P_.

The net of that SI also held the port ``scan_out[2]``, whose buffer was
gone. With the names passed one by one and each rx_data net read back, the
command removed 1,024 buffers (FLW-1025).

.. code-block:: text

   [INFO RSZ-0032] Inserted 4867 hold buffers.                                  (tree stage)
   utilization 48.32% at the tree stage, against 48.57% for top-tree-2
   [INFO FLW-0981] After the second repair: 0 slew, 0 capacitance violations; setup -3.4 ps, hold 1.6 ps.
   [INFO FLW-1014] Hold round 1: 1.6 to 8.0 ps; 0 slew violations; setup -3.4 ps.
   [INFO FLW-0983] Shift hold after repair 10.0 ps; 0 slew violations.
   [INFO FLW-1016] After the repair on the fresh route: 0 slew violations; shift hold 10.0 ps, setup 324.0 ps.
   global route: 0 overflow, 22.88% of the resources
   UTIL RESULT fdi_top utilization 48.92 target 46.0 band 3.0 cells 7500.1 srams 4494.3 core 58812.0 partitions 34292.2

The worst setup path at global route is ``scan_in[46]`` into ``u_lane0``,
the long scan-input net over the partition column that the final stage's
swaps repair (review finding L13; -2.3 ps at this point in ``release-6``).

The trial went on through detailed routing and the final stage in its own
build folder (``top-tree-4-route``). Detailed routing ended with no
violation after 35 minutes on 14 threads. The final stage's swaps first
stopped with STA-0511: ``vt_swap.tcl`` looked an endpoint up as a pin, and
this endpoint was the port ``scan_out[44]``. With ports looked up as well
(commit ``f82f827``) the step read and repaired:

.. code-block:: text

   [INFO FLW-0990] Before the swaps: 0 slew violations; setup -11.1 ps, hold 7.4 ps.
   [INFO FLW-1001] Setup cell wire16524: BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L (u_lane0/scan_in[14] -11.1 to 3.9 ps, ...)
   [INFO FLW-1001] Setup cell lane_feed_416435: BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (u_lane0/scan_in[14] -11.1 to 20.1 ps, ...)
   [INFO FLW-1001] Setup cell place9081: BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L (scan_out[44] -5.5 to 26.9 ps, ...)
   [INFO FLW-0998] After 3 swaps: 0 pins over the design's 320 ps slew limit; setup 10.8 ps, hold 7.4 ps.
   UTIL RESULT fdi_top utilization 48.92 target 46.0 band 3.0 cells 7500.1 srams 4494.3 core 58812.0 partitions 34292.2
   UTIL PASS: fdi_top                                   (scripts/utilization.tcl on the routed database)

The GDS merge then failed, because the trial's build folder held the
partition's views but not its GDS. Copying the GDS in changed the stage
inputs, and the make file started the top again from synthesis; that run
was stopped, and the trial has no GDS. The sign-off command did not run on
it, and neither flat timing nor the clock-tree check did.

5 Open
======

The head's flow holds the changes of ``top-tree-4``: tree clusters of up to
30 registers within 50 um, no dummy loads, shared write-mask ties and no
rx_data port buffers. Its routed top reads 48.92%, inside the band by 0.08
points, with the flow's own setup +10.8 ps and hold +7.4 ps in functional
mode after the swaps. It has had no sign-off and no release run, and how
the rx_data changes bear on the shift-mode hold that ``release-7`` missed
on those inputs is not known (``runs/record_release.rst``, section 16).
About 3,050 delay cells remain on the rx_data inputs, whose budget counts
from the rx clock's edge at the port (``runs/record_closure_hold.rst``).

Release run ``release-8`` (``runs/record_release.rst``, section 17) built
the head's flow from an empty folder and repeated ``top-tree-4-route``
message for message: utilization 48.92% (check passed), flat core_clk
skew 90.5 ps. Its sign-off found what these trials did not look at: with
leaves of 30 registers, clock slew at TT reads 82.8 ps against 60 ps at 55
pins on 8 leaves (review finding L21). Trial ``top-leaf-20``, leaves of up
to 20 registers, read the worst leaf at 64.3 ps at TT on global-route
parasitics, but 49.14% utilization at global route, and was not kept.
