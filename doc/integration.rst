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

Chip-level timing reads the top's views with the partition's views once, for
all four instances. The views come from the layouts listed below, both
made by one ``make signoff RELEASE=1`` at the commit that the README names
for release 1.1. Both levels pass the sign-off command, under the release
bars too, and every project check passes; the open items are listed in
section 12.

=========  ==============  =====================================================  ==================
Level      Layout run      Sign-off verdict                                       Sign-off run
=========  ==============  =====================================================  ==================
fdi_lane   release-10      SIGNOFF PASS, also under the release bars              release-10-lane
fdi_top    release-10      SIGNOFF PASS, also under the release bars              release-10
=========  ==============  =====================================================  ==================

2 Hand-off views
================

``make views`` builds any final stage or abstract that is missing and then
collects the views of each level from its final database into
``build/views/fdi_top`` and ``build/views/fdi_lane``. ``make signoff`` runs it
after the build. The views are not kept in the repository. Each view, how it
is made and what it rests on are listed below (LEVEL stands for the level's
name).

=============  ==================================  =========================================  ==========================================
View           Files                               Made by                                    Rests on
=============  ==================================  =========================================  ==========================================
Layout         ``LEVEL.gds``                       the flow's final stage (6_final.gds)       the top's merges the partition's final
                                                                                              GDS. The SRAM (fakeregfile_128x64) is a
                                                                                              platform stand-in without layout, so its
                                                                                              cells are empty.
Abstract       ``LEVEL.lef``                       ``write_abstract_lef`` with                pins and supply pins of the final
                                                   ``-bloat_occupied_layers``, in the         database. Every layer that the level uses
                                                   typical view's session                     is blocked over its whole area.
Timing         ``LEVEL_slow.lib``,                 ``write_timing_model``, one session a      the final database and SPEF, the
               ``LEVEL_typical.lib``,              corner (SS, TT, FF)                        functional SDC without
               ``LEVEL_fast.lib``                                                             ``set_driving_cell`` and with ``scan_en``
                                                                                              left free, so the scan arcs stay. Clocks
                                                                                              are propagated with no source latency.
                                                                                              The partition's views also leave out
                                                                                              ``set_load`` and take the clocks' slews at
                                                                                              the partition pins of the top's tree. At
                                                                                              both levels the data inputs' hold values
                                                                                              are taken at an ideal edge and their
                                                                                              setup values at a bound of 100, 75 and
                                                                                              60 ps (SS, TT, FF), which each data input
                                                                                              carries as its ``max_transition``
                                                                                              (``view_merge.py``). A scalar value has no
                                                                                              slew axis, so whatever drives the pins
                                                                                              must hold them to that bound.
                                                                                              The top's views rest on the partition's
                                                                                              view of the same corner and on the SRAM's
                                                                                              typical-only view, so they are estimates.
Netlist        ``LEVEL.v``, ``LEVEL_pg.v``         ``write_verilog`` on 6_final.odb, in a     ``LEVEL.v`` leaves out the cells that have
                                                   session of its own, ``LEVEL_pg.v`` with    supply pins only (taps, fill and decaps).
                                                   ``-include_pwr_gnd``                       ``LEVEL_pg.v`` keeps every cell.
Parasitics     ``LEVEL.spef``                      the flow's final extraction (OpenRCX,      one RC corner, the only one the flow
                                                   first model of the platform's rules)       extracts. Sign-off extracts its own slow,
                                                                                              typical and fast corners.
Constraints    ``LEVEL_MODE_CORNER.sdc``, MODE     the project's SDC of the mode, with the    the final database and SPEF of the level,
               ``func`` or ``shift``, CORNER       final tree's arrivals in place of          at the corner's libraries (section 2.1)
               ``slow``, ``typical`` or ``fast``   ``at_mean_arrival``
=============  ==================================  =========================================  ==========================================

2.1 Constraints
---------------

The project's SDCs count each port budget from the mean clock arrival at the
level's registers, through ``at_mean_arrival`` of the sign-off command
(Surat-FDI specification, section 8). The hand-off SDCs stand alone. Each is
the project's SDC of its mode, with every ``at_mean_arrival`` call replaced
by numbers that were measured on the final database with its SPEF, in an
OpenROAD session of the corner's libraries.

- The call picks the register clock pin nearest the mean arrival. Its
  rising arrival, early and late, is written as ``arrival_early(CLOCK)`` and
  ``arrival_late(CLOCK)`` in the SDC's header, beside the mean and the pin.
  The header also names the database and the SPEF, with their SHA-256.
- An input delay adds the arrival to its budget, and an output delay takes it
  off. ``-max`` uses the late arrival and ``-min`` the early one, because
  OpenSTA times a reference pin at the data path's own side.
- A clock that no register of the level takes has no offset. This is
  rx_clkN at the top, whose registers are in the partition's view.
- The SDC propagates every clock, because the offsets hold only with the
  built tree.
- The shift SDCs set case analysis 0 on the SE pin of every clock gate (ICG),
  so that the registers behind the gates are timed in a plain ``sta``
  session. OpenSTA passes no clock edge through an ICG whose SE is held at 1.
- Every other line, and every reason comment of an exception, is kept as
  written.

The arrivals differ by corner, so each mode has one SDC for each library
corner. The writer stops when a call cannot be resolved, that is when it
returns no reference pin for a clock that registers of the level take, when
it fails, or when it is not written as
``set_input_delay {*}[at_mean_arrival CLOCK] -max|-min VALUE`` (or
``set_output_delay``).

Each written SDC is checked in a fresh ``sta`` session on the hand-off
netlist and SPEF, without the sign-off command. Its worst setup and worst
hold slack must match those of the project's SDC on the final database
within 0.01 ps, and it must time the same number of endpoints.

3 Clocks
========

The chip must provide the clocks listed below. They are asynchronous to one
another, and no clock group is declared between them.

=============  ===============  =====================  ==========  ====================================
Port           Frequency        Source                 Edge        Requirement
=============  ===============  =====================  ==========  ====================================
``rx_clkN``    830.08 MHz       CDR of SerDes lane N   west        +/-100 ppm, one rate for all four
                                                                   lanes, any phase
``core_clk``   1.0 GHz          switch core PLL        north       enters above the write channel
``hclk``       500 MHz or any   fabric                 north
               lower frequency
``scan_clk``   200 MHz          test pin               south       shift only
=============  ===============  =====================  ==========  ====================================

The port budgets count from the mean clock arrival at the block's
registers, so the chip's trees must be balanced to the block's insertion.
The insertion and skew of each clock from its port are listed below, at SS
unless a corner is named. The flat figures count the top's registers, the
SRAM clock pins and the partitions' registers together. The mean arrival at
each corner is also written in the header of each hand-off SDC. The limits
are the specification's, and the split of the flat limits between the levels
is given in the Surat-FDI specification, section 7.1.

=============================  ===============  ==============  ==============  =================================
Clock, scope                   Insertion (ps)   Skew (ps)       Limit (ps)      Run
=============================  ===============  ==============  ==============  =================================
core_clk, flat                 527.4            69.7            600, 100        release-10 (clock tree check)
core_clk, flat, FF             321.2            53.1            100             release-10 (clock tree check)
rx_clkN, flat                  241.9            29.1            350, 80         release-10 (clock tree check)
rx_clkN, flat, FF              140.5            17.7            80              release-10 (clock tree check)
hclk, top registers            88.9 to 95.1     6.2                             release-10 (final report)
scan_clk in shift, top         727.0 (mean)     27.8 at the     250 at port     release-10 (sign-off)
                                                port registers  registers
core_clk, partition alone      218.7 (mean)     31.3            300, 50         release-10-lane (final
                                                                                report)
rx_clk, partition alone        182.2 (mean)     25.3            300, 80         release-10-lane (final
                                                                                report)
=============================  ===============  ==============  ==============  =================================

4 Port timing
=============

The top's port budgets are given below, each from the mean clock arrival.
Each input is assumed driven by BUFx4_ASAP7_75t_R, and each output loaded
with 5 fF, so the chip must buffer each port close to the block. The
minimum delay of each budget is 0 ns, so the block's hold timing assumes
that an input changes no earlier than its clock edge, and an output may
change right after the edge. The timing views' setup values hold for an
input transition of up to 100 ps at SS (75 ps at TT, 60 ps at FF), which
each data input of the view carries as its ``max_transition``.

=================  ====================  ========  ==========  =============================================
Ports              Clock                 Kind      Delay (ns)  Share left to the chip
=================  ====================  ========  ==========  =============================================
``rx_data*``       rx_clkN               input     0.42        SerDes launch and wire
``fec*``           core_clk              output    0.45        wire and decoder setup
``ahb_*``          hclk                  both      1.0         fabric paths, each way
``pm_*``           core_clk              output    0.55        wire and port-manager setup
``scan_in*``,      the chain's clock     both      0.4         chain ends in function
``scan_out*``
``scan_*`` and     scan_clk              both      2.0         tester, in shift
functional ports
=================  ====================  ========  ==========  =============================================

The raw resets count from the clock's edge, not from the mean arrival. Each
is bounded by ``set_max_delay 0.7 -ignore_clock_latency`` and has no hold
check, except ``hresetn`` into the AHB address-phase registers, which keeps
its hold check because the fabric releases it on an hclk edge.

The partition's budgets follow from the top's and stand in its SDC, as
listed below. They bind the top's use of the partition's views, and so
does the bound on the input transition at each data pin of the partition
(section 2).

=========================  ==========  ========  ==========
Ports                      Clock       Kind      Delay (ns)
=========================  ==========  ========  ==========
``rx_data*``               rx_clk      input     0.45
``cfg_*``                  core_clk    input     0.40
``lane_*``, ``sts_*``      core_clk    output    0.40
``scan_in*``, chains 0-3   rx_clk      input     0.45
``scan_out*``, chains 0-3  rx_clk      output    0.40
scan ports, chains 4-15    core_clk    both      0.40
scan ports in shift        scan_clk    both      2.0
=========================  ==========  ========  ==========

5 Pins
======

Every signal pin lies on the block's edge, as listed below. Pins on the west
and east edges are 0.192 x 0.024 um on M4 tracks, and pins on the north and
south edges 0.024 x 0.192 um on M5 tracks. The counts were read from the
final DEF of release-10.

=====  =====  =====  ==================================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ==================================================================
west   M4     1,032  ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN``, each on the M4 track
                     of the partition pin that it feeds, level with partition N
east   M4     966    ``fec0_*`` on the north half, ``fec1_*`` on the south half, strobes
                     between the two halves of each data bus
north  M5     100    ``core_clk`` and ``core_rst_n`` above the write channel, then
                     ``pm_*``, the AHB-Lite ports, ``hclk`` and ``hresetn`` over the
                     register file
south  M5     195    ``scan_clk``, ``scan_mode`` and ``scan_en``, the partitions' chains
                     (ports 32 to 95) under the write channel and SRAM columns, the
                     top's chains (ports 0 to 31) under the top logic
=====  =====  =====  ==================================================================

The partition has all of its signal pins on M4, on its west edge (``rx_*``)
and its east edge (every other port).

6 Power
=======

The block has one supply (VDD and VSS, 0.7 V nominal). Its supply pins are
listed below.

=========  ======  ===========================================================================
Level      Layer   Supply pins
=========  ======  ===========================================================================
fdi_top    M9      41 vertical straps of each rail, 1.4 um wide on a 5 um pitch, over the
                   whole height, the first VDD strap at x = 2.18 um and the first VSS
                   strap at x = 4.68 um
fdi_top    M8      where the horizontal straps of each rail (1.4 um wide on a 5 um
                   pitch) meet the west and east edges
fdi_lane   M5      24 vertical straps of each rail, 0.12 um wide on a 5.4 um pitch, which
                   the top joins through M6
=========  ======  ===========================================================================

The block takes its supply from bumps on M9 over its area. The drop
analysis of the top assumes the bump pattern below, with each bump fed at
points 2 um apart along every M9 strap of its rail under its pad.
Coordinates are from the block's lower left corner.

=====  =================  ==========  =========  =====  ===========
Rail   First bump (um)    Pitch (um)  Pad (um)   Bumps  Feed points
=====  =================  ==========  =========  =====  ===========
VSS    12.5, 12.5         50          16         24     864
VDD    37.5, 37.5         50          16         24     624
=====  =================  ==========  =========  =====  ===========

The static drop budget is 3% of the supply, shared by the levels because
their drops add. The drop from the package to the bumps is outside it. Each
SRAM counts its Liberty power plus 3 mW. The shares and the drops measured are listed below.

=========  ============================================  ======  ====================  ==============
Level      Share                                         Limit   Drop, VDD / VSS       Run
=========  ============================================  ======  ====================  ==============
fdi_top    bumps to each cell and partition pin          2.5%    2.25% / 1.63%         release-10
fdi_lane   partition pins to each cell                   0.5%    0.223% / 0.213%       release-10-lane
=========  ============================================  ======  ====================  ==============

A chip whose bumps do not follow this pattern must rerun the top's drop
analysis with its own feed points.

7 Keep-outs and layers
======================

The layers of each level are listed below. The limits are the
specification's.

=========  =============  =============  ====================================================
Level      Signals up to  Supply up to   Above the level
=========  =============  =============  ====================================================
fdi_top    M7             M9             none (M9 is the top metal)
fdi_lane   M5             M5             M6 to M9, taken by the top
=========  =============  =============  ====================================================

The abstract of each level blocks every layer that the level uses over its
whole area, so the chip routes nothing over ``fdi_top``. The M8 and M9 mesh
takes 56% of each of those layers. The block has no halo of its own outside
its edge.

Inside the top, the rows stop 0.54 um short of every macro, and SRAM column
B has a soft placement blockage 1 um wide on its pin face.

8 Resets
========

Each domain has an active-low reset, as listed below. Each is synchronized
inside the block. All registers other than the reset synchronizers reset
synchronously, so a reset must stay asserted for at least four edges of each
clock that takes it, with those clocks running.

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

9 SerDes and FEC decoder sides
==============================

Each physical lane N delivers 256 bits a cycle on ``rx_dataN``, launched by
``rx_clkN``. Bit 0 is the first bit in time, and bit j belongs to stream
j mod 8, so bit i of stream s is ``rx_dataN[8*i + s]``. The far end places
the eight PCS lanes of one group on the eight streams in any order and at any
bit offset, and may carry any group on any physical lane. The four physical
lanes must carry four different groups, and their skew must be static and at
most 120 ns. The SerDes must deliver the data in its true polarity, because
the block has no inversion.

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

10 Register access and scan
===========================

The AHB-Lite slave takes 32-bit accesses at a 12-bit byte address, and the
register map is given in the Surat-FDI interface, section 5. Each access
crosses to core_clk and back, so ``ahb_hreadyout`` stays low for several hclk
cycles. The fabric must drive ``ahb_hready`` itself, high when no data phase
is pending, and must not tie it to ``ahb_hreadyout``. Software must relock
the partitions after it changes MARKER_PERIOD.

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

11 Partition placement
======================

The partition ``fdi_lane`` is hardened once and placed four times inside the
top, as ``u_lane0`` (north) to ``u_lane3`` (south). Each copy is 127.008 x
67.5 um, in R0 orientation, with its west edge at x = 5.184 um. The copies
stand on a pitch of 73.44 um (34 x 2.16 um, a whole number of 0.27 um rows
and 0.048 um M4 tracks), with plain channels of 5.94 um between them. Because
the pitch is on the row and track grid, the pins of each copy lie on the same
M4 tracks as the top's west-edge ports and the SRAM pins that they meet. The
top owns M6 and M7 over the partitions, and M7 over their east third is a
routing corridor for the reorder.

12 Open items
=============

Utilization is inside its band at both levels on the layouts of
release-10: 60.06% in the partition and 48.78% at the top, 0.22 points
under the top's upper edge (the specification's 58% and 46%, each +/- 3
points). The tree stage splits the top's clock leaves at a threshold taken
from one layout, and no step of the flow reads clock slew at TT after
detailed routing; the sign-off reads 53.5 ps against 60 ps on release-10.
Shift hold at SS is +5.7 ps, on a scan_in port path. Every figure of this
document meets its limit.

The hand-off carries one RC corner, the only one that the flow extracts.

The SDC check compares the worst setup and hold slack and the number of
timed endpoints of each mode and corner. It does not compare every path.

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
