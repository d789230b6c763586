===================================
First sign-off run of the top
===================================

Run ``top-signoff-1``: ``signoff run signoff/fdi_top.toml --only
structure,placement,macros,routing,slack,crossings,clocks,electrical -j 12``
on the GDS of ``top-route-3`` (layout of commit b0f1e94), against the
partition's views of ``lane-route-2``. Detailed routing of the top ended with
no router violation after seven passes in 75 minutes on twelve threads
(21,655, 2,675, 1,893, 38, 5, 5, 0). Drc, lvs, ir, power, bench on the
netlist, equivalence and levels were left out of this run, and the clocks
check had not finished when the run was stopped.

.. code-block:: text

   PASS  placement, macros, routing
   FAIL  structure    16 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[17] ...
   FAIL  crossings    79 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 66 pins over; worst _60421_/Y 0.3929 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.011681 ns, u_lane0/lane_data[128] to
                      u_deskew.g_lane[0].g_bank[2].u_sram.u_macro/wdata_in[0]; 9 endpoints
                      hold/shift/SS: -0.30156 ns, u_ahb_regs.request_toggle to
                      u_ahb_regs.u_request_sync.stage1; 40 endpoints
                      output_hold/shift/SS: -0.19359 ns, u_ahb_regs.ahb_hrdata[4] to ahb_hrdata[4]
                      removal/shift/SS: -0.10161 ns, hresetn to u_ahb_regs.u_reg_bus_reset.stage1

The flow's own final report gave setup +0.3 ps and hold +4.7 ps at SS and
-11.7 ps at FF. The shift misses are of the kind the partition had: in shift
one scan_clk reaches every domain, so the AHB slave's crossings become
paths of one clock, and the AHB ports keep their functional budgets against
it. They call for entries and exceptions with reasons, or hold repair in
shift, as the partition's did. The flat clock-tree check on the same layout
gave core_clk 539.0 ps insertion and 124.0 ps skew at SS, over the 100 ps
limit, and rx_clkN 223.3 ps and 18.0 ps.
