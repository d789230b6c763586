=====================
Closure of the top
=====================

1 Full run on the first routed top
==================================

Run ``top-old-full``: ``signoff run signoff/fdi_top.toml -j 6`` on the
layout of ``top-route-3`` (commit b0f1e94), with the crossing entries, the
allowed unread AHB inputs and the shift-mode exceptions of commit b545109.
Every check ran.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, parasitics,
         corners, lvs, crossings, routing, bench, rtl, coverage, macros,
         power, gatesim, constrained, sdc, drc, mutants, goals
   OPEN  electrical   slew/func/SS: 66 pins over; worst _60421_/Y 0.3929 ns (at most 0.32)
   OPEN  slack        hold/func/SS: -0.050689 ns, hresetn to u_ahb_regs.ahb_hreadyout/D
                      setup/shift/SS: -2.556 ns, core_rst_n to u_lane3/core_rst_n
                      output_hold/shift/SS: -0.19359 ns, u_ahb_regs.ahb_hrdata[4] to ahb_hrdata[4]
                      hold/shift/SS: -0.039949 ns, scan_in[13] to u_deinterleave1...odd_entry[223]/SI
   FAIL  clocks       port_skew/shift/SS/scan_clk: 0.33123 ns (at most 0.25),
                      u_ahb_regs.request_data[0]/CLK at 0.4284, mean 0.7597
   FAIL  exceptions   a comment read against a line that moved while the run was going
   FAIL  levels       pending row left after the check passed
   ERROR record       no row for fdi_top in runs/signoff.csv yet

The IR check of the same run failed to start, because the bump feed points
had already been regenerated for the new grid. The earlier run
``top-layout-1`` on the same GDS gave the drop below.

.. code-block:: text

   OPEN  ir   drop/VDD: 4.7833 % (at most 2.5), 33.5 mV at u_deskew.g_lane[3].g_bank[0].u_sram.u_macro
              drop/VSS: 4.318 % (at most 2.5), 30.2 mV at u_deskew.g_lane[2].g_bank[1].u_sram.u_macro

2 Causes
========

Drop. The worst 12.5 um tiles of the VDD drop map lay over the two SRAM
columns (26 to 33 mV), the logic beside them read 14 to 19 mV, and the rest
of the top 12 mV or less. An SRAM draws 4.3 mA through two M5 straps and the
M6 straps that cross it. M7 pairs stood every 21.6 um, so that current ran
up to 11 um along M6 (1.3 ohm/um) to reach M7.

Flat skew. Per group at SS, flat: the top's registers 467 to 525 ps, the
SRAM pins 525 to 539 ps and the partitions' registers 415 to 466 ps. The tree
builder balanced each partition pin against the view's longest clock tree
path, 245 ps on the falling edge, while the registers' mean rising insertion
is 192 ps.

Shift. In shift, scan_clk reached the hclk registers at 460 ps and the
partitions' rx registers at 334 to 473 ps, against 815 ps for the top's
core_clk registers. The hclk and rx trees are short, and that skew gave the
output hold misses at the AHB ports, the rx chains' scan outputs and the
port skew of the clocks check. The setup and recovery misses of core_rst_n
in shift came from the reset ports counting from the mean arrival with a
2.0 ns budget under a 700 ps bound.

Hold in func. The SDC now keeps hresetn's hold check into the address-phase
registers, which the fabric releases on an hclk edge, and the layout of
``top-route-3`` had not been repaired for it.

3 Fixes
=======

- Grid: M7 pairs every 10.8 um instead of 21.6 um, and M8 and M9 straps of
  1.4 um every 5 um per rail instead of 1.6 um every 10 um (specification,
  section 7.2).
- Tree: after the tree is built, buffers ahead of each partition's core_clk
  pin until the pin's arrival plus the view's mean rising insertion meets the
  mean of the top's registers (1 or 2 BUFx4 a partition).
- Shift: the reset ports count from the clock's edge, as in function. An ECO
  stage on the routed top adds buffers ahead of the scan input of the hclk
  and rx muxes until each group's mean arrival meets that of the core_clk
  registers, then repairs hold in shift, and in a second session with the
  functional SDC repairs slew and hold and routes the changes.
- Extraction: the final report sets each via layer's resistance from the
  platform's values, which the technology LEF leaves at zero, so the flow's
  SPEF is nearer sign-off's.

4 Second routed top
===================

Run ``top-route-4`` rebuilt the top from synthesis with the fixes above
(layout of commit 367560a). The tree step added one or two BUFx4 ahead of
each partition's core_clk pin. Global route had no overflow, with setup
+17.7 ps and hold -21.5 ps at SS after its repair. Detailed routing ended
with no violation after seven passes in 90 minutes on twelve threads
(21,136, 6,399, 1,615, 40, 5, 5, 0), against 75 minutes for ``top-route-3``:
the denser M7 grid left fewer M7 tracks. The flow's final report, now with
via resistance in its extraction, gave setup -15.8 ps at SS on one endpoint
and hold -0.9 ps (SS) and -5.8 ps (FF).

======================================  =================  =================
Figure                                  ``top-route-3``    ``top-route-4``
======================================  =================  =================
static drop VDD / VSS (limit 2.5%)      4.78% / 4.32%      2.26% / 1.65%
worst VDD drop                          33.5 mV, SRAM      15.8 mV
slew over 0.32 ns at SS                 66 pins, 0.393 ns  13 pins, 0.337 ns
func hold, worst (SS / FF)              -50.7 / -42.2 ps   -0.9 / -5.8 ps
shift output hold, worst                -193.6 ps          -203.9 ps
======================================  =================  =================

5 ECO attempt
=============

Run ``top-eco-1`` applied the ECO stage to ``top-route-4``. The shift
session added 124 BUFx2 ahead of the scan inputs of the hclk and rx muxes
(25, 21, 25, 25 and 28), which brought each group's mean arrival at SS to
within 8 ps of the core_clk registers' 800.6 ps, and 76 hold buffers, after
which its own view showed hold +5.4 ps in shift. The functional session
swapped one cell's Vt for setup (-14.3 to +0.2 ps) and showed hold +15.4 ps
(SS) and +5.4 ps (FF). Detailed routing of the changes then swept the whole
die and stopped after 34 minutes, in its fourth pass with five violations
left, on a pin of a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_deskew.read_data\[665\]$_DFF_P_/D does not have access point

The session wrote no database, so the shift and functional misses of
``top-route-4`` stand. The known remedy is to take that net's wires off as
well and route again, which costs another sweep of about 35 minutes.

6 Full run and project checks on the second routed top
======================================================

Run ``top4-full``: ``signoff run signoff/fdi_top.toml -D
layout=build/fdi_top/results/asap7/fdi_top/base -j 4`` on ``top-route-4``.
Every check ran.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, crossings, lvs,
         macros, parasitics, corners, bench, power, coverage, rtl, ir, routing,
         exceptions, constrained, sdc, gatesim, drc, mutants, levels, goals
   PASS  ir     2.26% (VDD) and 1.65% (VSS) at most, against 2.5%
   ERROR record runs/signoff.csv has no row for fdi_top
   OPEN  electrical   slew/func/SS: 13 pins over; worst _44642_/A2 0.3369 ns (at most 0.32)
   OPEN  slack        output_setup/func/SS: -0.018923 ns, u_lane0/scan_out[13] to scan_out[45]
                      hold/func/SS: -0.000878 ns, scan_in[48] to u_lane1/scan_in[0]
                      hold/func/FF: -0.005791 ns, 4 endpoints
                      output_hold/shift/SS: -0.20389 ns, u_ahb_regs.ahb_hrdata[5] to ahb_hrdata[5]; 46 endpoints
                      hold/shift/SS: -0.035127 ns, scan_in[13] to u_deinterleave1...odd_entry[211]/SI; 16 endpoints
   FAIL  clocks       port_skew/shift/SS/scan_clk: 0.3381 ns (at most 0.25),
                      u_ahb_regs.ahb_hrdata[3]/CLK at 0.4598, mean 0.7979

The project's checks on the final netlists of ``top-route-4`` and
``lane-route-2`` gave the figures below.

=======================  ===================================================  ======
Check                    Figure                                               Result
=======================  ===================================================  ======
flat clock tree          core_clk 567.8 ps insertion, 102.9 ps skew at SS     miss
                         (69.9 ps at FF); rx_clkN 223.3 ps and 18.0 ps
flat timing, func SS     setup +17.6 ps, hold +0.2 ps                         pass
flat timing, func FF     hold -34.5 ps, partition registers to SRAM write     miss
                         pins
flat timing, shift       hold -174.0 ps (SS), -165.7 ps (FF)                  miss
Gray bus                 45.2 ps spread, 85.9 ps delay at SS in every copy    pass
scan shift               96 chains, 31,964 flops, longest 452                 pass
reset simulation         no control output unknown after reset                pass
latency                  13 edges at nine locks and 16 later markers          pass
SLVT share               0% of 62,275 top cells                               pass
utilization              54.09% against 46% +/- 3 points; channels 5.94 um    miss
=======================  ===================================================  ======

The flat session first failed func hold at SS by 268.2 ps, on the
partition's own crossings, which the top's SDC cannot name. The script now
gives every partition copy its SDC's crossing exceptions. Flat timing
shows what the partition's view hides at the fast corner: the SRAM write
pins take their clock 78 ps after the partitions' output registers, and the
SRAM asks 50 ps of hold, so the write data miss by 34.5 ps where sign-off
through the view reads 5.8 ps.
