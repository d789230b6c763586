==============================
Surat-FDI integration notes
==============================

1 Block
=======

Surat-FDI is the receive FEC symbol deinterleaver of one 800G port. It sits
between the port's SerDes quad on its west edge and the RS(544,514) decoder
on its east edge, and is placed once for each port. The hard block ``fdi_top``
is 206.496 um wide and 292.14 um tall and contains four copies of the hardened
lane partition ``fdi_lane`` and sixteen SRAMs. Its ports and registers are
given in the Surat-FDI interface, and its design in the Surat-FDI
specification.

The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF and SDC)
are built by the repository's Makefile. Chip-level timing reads the top's
views with the partition's views once, for all four instances.

2 Clocks
========

The chip must provide the clocks listed below. They are asynchronous to one
another, and no clock group is declared between them.

=============  ===============  =====================  ==========  ====================================
Port           Frequency        Source                 Edge        Requirement
=============  ===============  =====================  ==========  ====================================
``rx_clkN``    830.08 MHz       CDR of SerDes lane N   west        +/-100 ppm, one rate for all four
                                                                   lanes, any phase
``core_clk``   1.0 GHz          switch core PLL        north       enters above the write channel
``hclk``       500 MHz          fabric                 north
``scan_clk``   200 MHz          test pin               south       shift only
=============  ===============  =====================  ==========  ====================================

Each ``rx_clkN`` enters level with partition N. The block's insertion is at
most 600 ps for core_clk and 350 ps for rx_clk, and the chip's trees must be
balanced to it, because the port budgets count from the mean clock arrival at
the block's registers. The throughput figure of the specification assumes
core_clk at 1.0 GHz.

3 Resets
========

Each domain has an active-low reset, as listed below. Each is
synchronized inside the block. All registers other than the reset
synchronizers reset synchronously, so a reset must stay asserted for at least
four edges of each clock that takes it, with those clocks running.

==============  =====================  ===========================================
Port            Taken by               Assertion and release
==============  =====================  ===========================================
``rx_rst_nN``   rx_clkN, core_clk      asynchronous, may be held while lane N's
                                       CDR is out of lock
``core_rst_n``  core_clk, rx_clkN,     asynchronous
                hclk
``hresetn``     hclk, core_clk         asserted asynchronously, released
                                       synchronously to hclk
==============  =====================  ===========================================

Any reset may be applied alone, in any order and in mid-traffic. The effect
of each is given in the Surat-FDI interface, section 6. No port accepts a
transfer while the logic behind it is in reset, and the AHB slave answers
ERROR while the core domain is in reset.

4 Port timing
=============

The block's port budgets are given below. Each input is assumed driven by
BUFx4_ASAP7_75t_R, and each output loaded with 5 fF, so the chip must
buffer each port close to the block.

=============  =========  ========  ==========  =============================================
Ports          Clock      Kind      Delay (ns)  Share left to the chip
=============  =========  ========  ==========  =============================================
``rx_data*``   rx_clkN    input     0.42        SerDes launch and wire, 420 ps after the edge
``fec*``       core_clk   output    0.45        wire and decoder setup, 450 ps
``ahb_*``      hclk       both      1.0         fabric paths, 1.0 ns each way
``pm_*``       core_clk   output    0.55        wire and port-manager setup, 550 ps
=============  =========  ========  ==========  =============================================

The minimum delay of each budget is 0 ns. The block's hold timing therefore
assumes that an input changes no earlier than its clock edge, and an output
may change right after the edge.

5 SerDes side
=============

Each physical lane N delivers 256 bits a cycle on ``rx_dataN``, launched by
``rx_clkN``. Bit 0 is the first bit in time, and bit j belongs to stream
j mod 8, so bit i of stream s is ``rx_dataN[8*i + s]``. The far end places
the eight PCS lanes of one group on the eight streams in any order and at any
bit offset, and may carry any group on any physical lane. The four physical
lanes must carry four different groups, and their skew must be static and at
most 120 ns. The SerDes must deliver the data in its true polarity, because
the block has no inversion.

6 FEC decoder side
==================

Flow 0 leaves on the north half of the east edge and flow 1 on the south
half. Each flow delivers one 480-bit beat of 48 symbols a cycle at most, with
``fecF_valid``, ``fecF_start`` on beat 0 and ``fecF_tag`` (0 for codeword A,
1 for B). Beats of A and B alternate, and beat 11 carries 16 symbols with
zeros above. The symbol and bit order is given in the Surat-FDI interface,
section 1.5.

The output has no backpressure. The decoder must take a beat in any cycle,
including runs of consecutive cycles, and a flow is busy in about 94% of
cycles at full line rate. The alignment markers are delivered as the first
120 bits of each lane's share of a codeword pair, as data.
``fecF_valid`` stays low while the flow is not locked, and
``pm_flow_locked[F]`` rises with the first beat after lock, which is beat 0
of codeword A of a marker's pair.

The first beat of each marker's pair leaves 13 core_clk cycles after the EB
read of the slowest lane's marker word. Seen from the ports, the delay also
includes the elastic buffer's crossing and may differ by one cycle from one
relock to the next.

7 Register access
=================

The AHB-Lite slave takes 32-bit accesses at a 12-bit byte address, and the
register map is given in the Surat-FDI interface, section 5. Each access
crosses to core_clk and back, so ``ahb_hreadyout`` stays low for several hclk
cycles. The fabric must drive ``ahb_hready`` itself, high when no data phase
is pending, and must not tie it to ``ahb_hreadyout``. Software must relock
the partitions after it changes MARKER_PERIOD.

8 Scan
======

The block is full scan with 96 chains of at most 600 flops, as listed below.

================  ============================================  ==========
Ports             Chains                                        Domain
================  ============================================  ==========
0 to 30           top level                                     core_clk
31                top level                                     hclk
32 + 16N + k      partition N, chain k (k = 0 to 3)             rx_clkN
32 + 16N + k      partition N, chain k (k = 4 to 15)            core_clk
================  ============================================  ==========

In test, ``scan_mode`` is held at 1. It switches the six clock roots to
``scan_clk`` and holds the reset synchronizers released. ``scan_en`` is 1
while the chains shift at up to 200 MHz, so a load takes 600 cycles (3 us).
No chain crosses a clock domain, so no lockup latch is needed at the block's
ports.

9 Power
=======

The block has one supply (VDD and VSS, 0.7 V nominal) and takes it from bumps
on M9 over its area. Each rail has a separate bump lattice on a 50 um pitch,
the two lattices are offset by 25 um in both directions, and each pad is
16 um wide. The top's M8 and M9 mesh carries straps of 0.5 um on a 5.12 um
pitch per rail, and joins the partitions' M5 pins through M6 and the SRAMs'
M4 pins through M5. Signals use M1 to M7 only.

The static drop budget is 3% of the supply, with 2.5% from the bumps to each
cell and partition pin and 0.5% inside the partition. The drop from the
package to the bumps is outside this budget. Each SRAM counts 3 mW. A chip
whose bumps do not follow these lattices must rerun the top's drop analysis
with the chip's feed points.

10 Partition placement
======================

The partition ``fdi_lane`` is hardened once and placed four times inside the
top, as ``u_lane0`` (north) to ``u_lane3`` (south). The copies are in R0
orientation in the column from x = 5 um to 100 um, on a pitch of 73.44 um
(34 x 2.16 um, a whole number of 0.27 um rows and 0.048 um M4 tracks), with
plain channels of 5.94 um between them. Each copy is 95 x 67.5 um and routes
on M1 to M5 only. Because the pitch is on the row and track grid, the pins of
each copy lie on the same M4 tracks as the top's west-edge ports and the SRAM
pins that they meet. The top owns M6 and M7 over the partitions, and M7 over
their east third is a routing corridor for the reorder.

11 Open items
=============

The common marker bytes CM0 to CM5 are those of 400GBASE-R (IEEE 802.3,
Clause 119). The lane bytes in the Surat-FDI interface, section 7, are
stand-ins and must be checked against the 800GBASE-R values of IEEE 802.3,
Clause 172, before tape-out. The table is generated by
``tools/marker_table.py`` into ``rtl/fdi_marker_pkg.sv``, so a change needs
no hand edit of the RTL.

Timing figures that rest on the SRAM's typical view are estimates, and so is
the M8 and M9 sheet resistance used to size the mesh.

Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 runs on ``scan_clk``
through the same trees, but it is not timed as a separate mode. Only
``func`` and ``shift`` are signed off.
