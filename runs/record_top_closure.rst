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
