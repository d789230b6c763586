==============================
Surat-FDI design review
==============================

1 Findings
==========

The plan of Surat-FDI was reviewed against the requirements before design
work began. The review worked concrete cases through the plan, recomputed its
budgets and kept only faults that a failing case could show. Rows R1 to R12
are its findings. Rows S1 to S4 are four further cases found in a second
review of the plan. Rows L1 and on are faults of the plan that layout showed,
each reviewed as a change of the architecture. The fixes stand in the Surat-FDI specification and the
Surat-FDI interface.

Each finding is listed below with its failing case, severity, fix and the
test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A marker at a bit offset above 0 also needs the next raw word, which an
       idle EB cycle delays by one cycle. ``lane_marker`` and each event the
       top can see therefore move by a cycle between relocks, and eight
       relocks seldom give one latency.
     - high
     - ``lane_anchor`` is launched five edges after the EB read of the raw
       word holding the start of the latest marker, whatever ``lane_valid``
       does, and the first beat is timed from the latest anchor.
     - bench run test=latency, with an idle EB cycle after the marker word,
       and ``scripts/latency.py``
   * - R2
     - ``core_rst_n`` alone clears the core side of the register handshake
       while the request toggle stays flipped. After release the held write
       (for example a shortened marker period) is carried out a second time.
     - high
     - While the core domain is in reset its side follows the synchronized
       request toggle, and the hclk side ends the access in flight with
       ERROR.
     - bench run test=reset_core, with a write just before reset and a read
       in the first cycle after release
   * - R3
     - Counters clocked through a gate enabled by their update never see the
       synchronous reset. They keep stale values after ``core_rst_n`` and stay
       unknown after power-up in a four-state simulation.
     - high
     - The enable of each clock gate includes its domain's reset.
     - bench run test=reset_core (counter read in the first cycle after
       release), four-state reset simulation
   * - R4
     - With one feed point a bump and the two rails alternating on one 50 um
       array, each rail's bumps are 71 um apart and the drop is about 5%, over
       the top's share of 2.0%.
     - high
     - The budget is split 0.5% partition and 2.5% top. Each rail has a separate
       50 um lattice, offset by 25 um from the other, each bump feeds the
       mesh across its 16 um pad, and the M8 and M9 straps are derived at
       1.6 W/mm2 or more.
     - signoff ir check at both levels
   * - R5
     - A read pointer returned to rx_clk reaches the write side up to 9.0 ns
       after the write, while a slot is written again every 7.23 ns. A full
       check fires in steady traffic and drops words, which RTL simulation
       without wire delay does not show.
     - medium
     - No read pointer returns. The write side writes every cycle, the faster
       read side reads whenever the synchronized pointer is ahead, and the
       read side flags an overflow.
     - bench runs test=workload and test=reset_rx, EB overflow case of bench
       run test=errors_align (core side held off)
   * - R6
     - At +100 ppm a codeword takes 12.7987 cycles, 0.0013 under the limit. A
       window over 1,000 codewords that starts on a B start and ends on an A
       start reads 12.810 for a design that keeps up.
     - medium
     - The figure is measured from an A start to a later A start over at
       least 1,000 pairs and divided by twice the number of pairs.
     - bench run test=workload (``FIGURE codeword_cycles``) and the goal
       ``bench_codeword_cycles``
   * - R7
     - Two physical lanes that carry the same group each lock, the deskew
       starts and one flow delivers valid beats with all codewords wrong. One
       lane number seen twice in a partition passes in the same way.
     - medium
     - A partition locks only on eight distinct lane numbers of one group,
       and the top starts the deskew only on four distinct groups
       (GROUP_CONFLICT otherwise).
     - bench run test=errors_align, with a duplicated group and a duplicated lane
       number
   * - R8
     - In the worst lane order 1,024 reorder bits and about 230 other nets
       cross the die's midline north-south, against about 920 M5 and M7 tracks
       in the top logic strip.
     - medium
     - A north-south corridor on M7 over the SRAM columns, the write channel
       and the east third of the partition column, with the reorder register
       at mid-height and the crossing in a separate cycle.
     - global route of the top with the worst lane order, placed timing of
       the top
   * - R9
     - A partition pitch of 72.5 um is not a whole number of M4 tracks, so
       three copies sit 12 to 40 nm off the top's tracks. Column B was 8.30 um
       wide for an 8.36 um SRAM, and the crossing over the macros used M5 to
       M7, where only M6 runs east-west.
     - medium
     - Pitch of 73.44 um (34 x 2.16 um), copies placed on track with
       ``place_macro``, column B 8.36 um wide with a 1 um halo on its pin
       face, crossing on M6.
     - floorplan check (``scripts/check_floorplan.py``) in CI
   * - R10
     - The testbench cannot see the EB read, and the port-to-port delay moves
       by one cycle between relocks with the synchronizer phase. A count from
       the ports gives two adjacent values on a correct design.
     - medium
     - ``scripts/latency.py`` probes the EB read and the east edge, and the
       testbench only checks that its delays lie in a one-cycle window. No
       locked goal rests on a testbench latency figure.
     - ``scripts/latency.py``, bench run test=latency
   * - R11
     - At 1 ps resolution both rx half-periods round to 602 ps, so +100 ppm and
       -100 ppm both become +586 ppm, faster than the SDC period, and the
       workload misstates the throughput.
     - medium
     - The testbench runs at 1 fs resolution with the exact periods
       (1,204.585 ps and 1,204.826 ps).
     - bench runs test=workload and test=latency
   * - R12
     - The rx_clk trees and the partition's part of core_clk lie inside
       ``fdi_lane``, whose nets must stay at or below M5. Clock routing on M4
       to M7 fails there.
     - low
     - Clocks route on M4 and M5 inside the partition and on M4 to M7 at the
       top.
     - signoff routing check of ``fdi_lane``
   * - S1
     - An exact marker check unlocks lanes at bit error rates that the FEC
       corrects. At 2.4e-4 some lane of 32 unlocks every 5 s with all 120 bits
       checked, and every 3 minutes with only the 48 common bits.
     - high
     - Once locked, a marker is bad only when more than 8 of its 120 bits
       differ from the expected marker. Acquisition still needs exact common
       bits and good parity.
     - bench run test=errors_marker, ``tests/test_model.py``
   * - S2
     - ``hresetn`` alone clears the request toggle, address and data while the
       core side may be sampling them. A core edge can then take a mix of old
       and cleared bits, which corrupts a register write, or see the cleared
       toggle as a new request.
     - high
     - The request toggle, address, write flag and data are held until the
       core side reports through a synchronizer that its handshake is
       cleared, and no new request is taken before.
     - bench run test=reset_ahb, with ``hresetn`` asserted during a write,
       and ``scripts/request_hold.py``, which checks the request registers of
       the slave alone at every hclk edge while ``hresetn`` meets a write at
       48 points. The bench run passes without the hold, because a zero-delay
       simulation cannot show a core edge that samples bits in flight. The
       hold bench fails without it
   * - S3
     - An access in the first hclk cycle after ``hresetn`` rises meets the
       slave while its synchronized reset is still asserted. It is lost but
       answered OKAY. A testbench that ties ``ahb_hready`` to
       ``ahb_hreadyout`` hides this.
     - medium
     - Address phases are captured by a register reset only by the port, and
       ``ahb_hreadyout`` stays low until the internal reset ends. The access
       is then carried out once.
     - bench run test=reset_ahb, with an access in the first cycle after
       release
   * - S4
     - In continuous traffic the last four beats of the previous pair (A10,
       B10, A11, B11) need the word before the marker, which needs the raw
       marker word. They leave on edges 9 to 12, so the marker's first beat
       cannot leave at edge 12 and the plan has no spare cycle.
     - medium
     - The first beat leaves 8 edges after the latest anchor, 13 edges after
       the EB read, checked at later markers in continuous traffic as well as
       after relocks.
     - ``scripts/latency.py``, bench run test=latency
   * - L1
     - Clock nets with double width on M4 and M5 are 0.048 um wide, which is
       not in those layers' width tables (0.024, 0.12, 0.216 um). Every via
       on such a wire makes a non-rectangular shape. The partition's first
       detailed route still had 96 RectOnly violations on M4 after 14
       passes, all on clock nets.
     - medium
     - Clock nets keep the minimum width and get double spacing, on M4 and
       M5 in the partition and M4 to M7 at the top. The next legal width
       (0.12 um on M4 and M5) would take five tracks a net on the partition's
       crowded horizontal layers.
     - partition detailed route and ``signoff run`` drc and routing
   * - L2
     - Scan chains stitched by location after placement join neighbours that
       the tree then hangs on different leaves, and the rx_data inputs need
       about 117 ps of delay at FF because their budget counts from the rx
       clock's edge at the port. With the platform's delay cells barred,
       hold repair took 2,408 buffers in the partition and 16,311 at the top,
       and both missed their utilization band.
     - medium
     - Chains are stitched again after the tree in clock-leaf order and end
       on the flop nearest their scan output, and hold repair takes the
       delay cells (``runs/record_closure_hold.rst``, section 1).
     - ``lane-route-4`` (504 hold cells, 60.95%), ``top-route-5`` and
       ``scripts/utilization.tcl``
   * - L3
     - In shift, scan_clk reaches the hclk and rx registers 330 to 470 ps
       before the core_clk registers, because their trees are short. That
       skew fails output hold at the AHB ports and the rx chains' scan
       outputs, scan-in hold and the port skew in shift.
     - high
     - The tree stage adds delay ahead of the scan input of the hclk and rx
       clock muxes until each group's mean arrival in shift matches the
       core_clk registers', then repairs hold in shift.
     - ``top-route-5`` (``4_2_cts_shift``), ``signoff run`` slack and clocks,
       ``scripts/flat_timing.py`` in shift
   * - L4
     - The partition's timing view hid about 13 ps of hold at FF against
       flat timing: the view's SDC kept the output load, the model writes one
       clock-to-output arc from the late path, and its clock pin is lumped.
       The flat script itself read 18 ps too much, because it kept only the
       top's half of every net that crosses a partition pin.
     - high
     - The view is written without the output load and with the top's clock
       slew, the top's SDCs give the view twice the early derate, and the
       flat script joins every boundary net into one network
       (``runs/record_closure_hold.rst``, section 2).
     - ``scripts/flat_timing.py`` and ``signoff run`` slack on ``top-route-5``
   * - L5
     - The SRAM clock pins, fed beside their nearest leaf buffer, arrive
       about 20 ps after the top's registers and set one end of the flat
       core_clk skew.
     - low
     - Each SRAM clock buffer moves to the clock net within 30 um whose
       arrival brings its pin nearest the registers' mean. The flat skew is
       measured with the joined boundary nets.
     - ``scripts/flat_timing.py --check clock_tree`` on ``top-route-5``
   * - L6
     - A repair on the routed top moved cells beside untouched ones, and
       detailed routing stopped on a pin that had lost its access point
       (DRT-1231) after sweeping the whole die. With the retry, its first
       pass left 21,383 violations. The router does skip wired nets in its
       first passes (16 violations after 40% of the die with 50 nets
       unrouted, ``drt-probe-1``), but pin access on the routed top drops
       access points of untouched pins, and the retry then unroutes clock
       leaf and scan-enable nets (8,719 violations at 60%).
     - medium
     - Most repair moves before detailed routing: shift hold on global-route
       parasitics (L9) and the drivers of the write nets that cross their
       SRAM (L8). The ECO also takes the wires off the nets of every cell
       beside a placed or resized one, and answers DRT-1231 by unrouting that
       cell's nets and routing again. Routing only the changed nets, with
       every other net held as fixed wiring, is not written.
     - ECO stage (``make top-eco``); on ``top-route-5`` the repair
       converged (``top-eco-2``), and with the retry the routing passed pin
       access but left 21,383 violations after its first pass
       (``top-eco-3``); ``drt-probe-1`` traced them to the unrouted nets, so
       the finding stays open
   * - L7
     - A partition chain ended far from the scan ports on the partition's
       east edge, so its scan output missed its output budget in func by
       18.9 ps through u_lane0 to the top's south edge, and 13 nets missed
       the slew limit once extracted.
     - low
     - Each chain ends on the flop nearest its scan output (L2). Slew is
       repaired with a 15% margin.
     - ``signoff run`` slack and electrical on ``top-route-5``
   * - L8
     - The two SRAM columns face opposite ways with all pins on one edge, so
       583 write nets run from a driver on the far side of their own macro
       round or over it. Global route estimates 4.7 fF of wire on such a net
       on average (30 nets, ``top-route-6``), while the extraction of
       ``top5-full`` gave the net of the worst slew pin 17.1 fF. Where the
       driver was a delay cell from hold repair (415 of the 583), the slew
       reached 0.525 ns: 32 of the 36 cells over the 0.32 ns limit in
       ``top5-full`` drove such a net.
     - medium
     - In the session after global route, ahead of its hold repair, each
       write net that crosses its SRAM from a delay cell gets a BUFx2 beside
       that cell, which drives the crossing, and hold repair then sees the
       buffer's delay (``flow/fdi_top/sram_crossing.tcl``; 422 buffers). Put
       in before detailed routing instead (``top-route-6``), the buffers
       cleared the slew pins on delay cells but left hold at -0.6 ps at FF.
     - ``signoff run`` electrical and slack on ``top-route-7`` (no slew
       pin on a delay cell, hold met at FF)
   * - L9
     - The tree step repairs shift hold on placement parasitics. On the
       routed top one scan-input path missed by 8.8 ps, and flat timing
       read a path into a partition's rx chain 3.9 ps worse than the
       partition's view.
     - medium
     - A session after global route repairs shift hold on global-route
       parasitics with 10 ps of margin (211 delay cells on ``top-route-6``).
       Slew is not repaired again there: a slew repair in that session
       buffered delay cells before SRAM write pins and broke their hold by
       35 ps.
     - ``signoff run`` slack in shift: met on ``top-route-6``; on
       ``top-route-7`` one endpoint misses by 7.5 ps through the partition's
       rx_clk arcs, which the views wrote with an ideal clock edge (their
       fix has no layout yet); ``scripts/flat_timing.py`` on
       ``top-route-7`` misses shift hold at SS by 23.7 ps on the same
       cause, so the finding stays open
   * - L10
     - Long nets lose more between global route and extraction than the
       repair allows for. The scan outputs of u_lane0 cross the die to the
       top's south edge: scan_out[44] read +42.8 ps at global route
       and -20.5 ps in the final report (``top-route-6``). The partition's
       own output buffers drive lane_locked[0] to four loads up to 130 um
       away (0.395 ns of slew), and five other pins ended 0.2 to 10 ps over
       the slew limit.
     - medium
     - After global route, setup is repaired with 60 ps in hand (low-Vt
       swaps and two buffers), each partition output with a load over
       100 um away gets a BUFx4 at the pin (6 nets), and slew is repaired to
       25% below the limit. A cell of the top that drives partition inputs
       more than 100 um away gets a BUFx4 beside it (no layout yet).
     - ``signoff run`` on ``top-route-7``: setup +16.7 ps, 3 slew pins left
       (worst 0.366 ns on a net to three partitions), so the finding stays
       open
   * - L11
     - The routed top of ``release-1`` ended a few ps short after the
       flow's last repair: 12 pins 1 to 7 ps over the 320 ps slew limit at
       SS (a BUFx5 from placement that drives 52 pins, and two port buffers
       of scan outputs) and one direct scan hop 0.6 ps short of hold at FF.
       A repair that adds or moves cells there needs detailed routing again.
     - medium
     - The final stage swaps cells for their twins in the other threshold
       flavour, which have the same outline and pin shapes: LVT drivers for
       nets with a pin within 3% of the slew limit, and an RVT launching
       register for hold paths under 1 ps, each kept only if hold or setup
       through the cell stays in hand (25 swaps). The swaps are chosen in a
       session of their own, because OpenRCX reorders the wires it
       extracts: a database written after it lost shapes (20,618 spacing
       violations and 9 shapes missing from the GDS in the sign-off run
       of commit 25c0deb).
     - ``signoff run`` slack and electrical on the final layout of
       ``release-1`` (``runs/record_release.rst``, section 8)
   * - L12
     - The timing views give each data input scalar setup and hold values,
       taken at the input transition of the session that writes them, which
       was an ideal edge. The partition's input delay cells react strongly
       to the slew at the pin (HB4xp67 at SS: 100 ps behind an ideal edge,
       203 ps behind 316 ps). On ``release-1`` the top drove 112 partition
       pins over 100 ps at SS, up to 316 ps, and flat timing read setup
       -11.5 ps on ``scan_in[42]`` into ``u_lane0`` where the top's
       sign-off on the view read over +100 ps on the same path.
     - high
     - Each view is written twice in its corner's session: hold values with
       an ideal edge at the data inputs (the earliest data), setup values
       with the edge at a bound of 100, 75 and 60 ps at SS, TT and FF (the
       latest), and ``flow/fdi_lane/view_merge.py`` joins them and gives
       each data input the bound as its ``max_transition``. The top's repair
       and the sign-off's slew check then hold the pins to the bound, within
       which the view is pessimistic for both checks.
     - ``scripts/flat_timing.py`` on ``release-1`` (the miss) and on
       ``release-2`` (the rebuild with the bounded views, routed; its
       sign-off and flat timing were not run). Flat timing passes on
       ``release-4`` (func setup +7.5 ps at SS) and on ``release-5``
       (+34.1 ps) (``runs/record_release.rst``, sections 13 and 14)
   * - L13
     - With the bounded views, the routed top of ``release-2`` read setup
       -22.5 ps at SS into ``u_lane0/scan_in[9]``, a net from the south edge
       through four RVT repeaters, and hold -3.4 ps at FF, where the final
       stage's swaps repaired only slew and the launching register of a
       hold path.
     - medium
     - The final stage also swaps the RVT cells of each setup path under
       10 ps to LVT from its start, and the launching register and then the
       later cells of each hold path under 1 ps to RVT, each kept only if
       the other check through the cell stays in hand. On a copy of the
       routed layout: setup +14.5 ps, hold -1.3 ps left on an SRAM write
       pin behind an RVT delay cell, which has no slower twin.
     - ``flow/fdi_top/vt_swap.tcl`` on a copy of ``release-2``'s routed
       database (``runs/record_release.rst``, section 11); ``release-2``
       was not finished (its build folder was lost). On ``release-4`` the
       step ran on the routed top (one slew swap); on ``release-5`` it
       found nothing to swap, with setup +20.0 ps and hold +7.1 ps
       before it (``runs/record_release.rst``, sections 13 and 14)
   * - L14
     - The recording run of ``release-2`` read two input port buffers over
       the slew limit at SS (``input2161/A`` 0.350 ns, ``input2160/A``
       0.330 ns, ports ``scan_in[58]`` and ``scan_in[57]``), and hold
       -1.3 ps at FF at an SRAM write pin after the final swaps. On the
       placed top, 322 of 2,271 port buffers stood more than 10 um from
       their pins, the two above 177 um away: global placement pulls each
       buffer towards its loads, and the port's own wire, driven by the
       SDC's cell, had no repair. Global route's step ended at hold -0.1 ps
       with an 8 ps margin asked.
     - medium
     - Port buffers more than 10 um from their pins go back to them at
       placement, ahead of the setup repair, and again at global route.
       After the hold and slew repairs of global route, both are repaired
       again on a fresh global route while hold reads under half its
       margin (at most two rounds).
     - Placement of ``release-3`` (commit ``073499b``): 322 buffers moved,
       none left beyond 20 um (``runs/record_release.rst``, section 12).
       ``release-5``: the same 322 at placement and 46 at global route;
       no port buffer over the slew limit and no port without a buffer in
       the sign-off, which passes (section 14)
   * - L15
     - The routed top of ``release-4`` stopped in the final stage's swap
       step: the pins near the slew limit are read from the timer's report,
       which prints a flat register's name with its brackets unescaped
       (``u_deskew.read_data[200]$_DFF_P_/QN``), and the database did not
       find that name.
     - low
     - A name that is not found as printed is looked up again with the
       brackets of its instance part escaped. A pin still not found stops
       the step, as before.
     - On the routed database of ``release-4``, the lookup found that pin
       and ``u_lane1/scan_in[13]`` (``runs/record_release.rst``,
       section 13)
   * - L16
     - The guides of detailed routing come from the fresh global route at
       the end of the shift session, not from the routes on which slew and
       hold were repaired. On ``release-4`` that fresh route read one slew
       violation, ``u_lane1/scan_in[13]`` at 106 ps against the partition
       view's 60 ps bound at FF (a 92 um net from a BUFx12), and shift hold
       +0.4 ps where the incremental route had read +9.3 ps.
     - medium
     - A third session of global route routes the shift session's database
       afresh with the same options and, where it finds a slew violation or
       shift hold under half the margin, repairs slew with the SRAM input
       nets held, then shift hold, and routes the changes incrementally, so
       that the guides are those the repairs were judged on.
     - Global route of ``release-4`` at commit ``ff25aff``: FLW-1015 read
       1 slew violation and shift hold +0.4 ps, FLW-1016 0 violations and
       +10.1 ps (``runs/record_release.rst``, section 13)
   * - L17
     - The top's recording run of ``release-4`` failed electrical on one
       pin, ``_60355_/A`` at 0.333 ns against 0.32 ns at SS in both modes:
       a BUFx3 (LVT) from placement at the top edge drives one inverter
       207 um below it, the longest net of the die. Global route's estimate
       read no violation there with its 25% margin, and the driver has no
       faster twin of the same footprint for the final swaps. 24 nets of
       the placed top span more than 150 um.
     - medium
     - The first slew repair after global route cuts wires at 150 um
       (``-max_wire_length``), ahead of the hold repair.
     - Trial ``release-4-wire``: global route setup +19.8 ps and hold
       +8.0 ps, no router violation, and on the extracted layout no slew
       violation, setup +20.0 ps and hold +7.1 ps before any swap
       (``runs/record_release.rst``, section 13). ``release-5`` at commit
       ``3865e7e``: no pin over the slew limit in the sign-off (worst
       0.304 ns at SS), SIGNOFF PASS fdi_top, also under the release bars
       (section 14)
   * - L18
     - The partition's routed utilization read 61.12% against at most 61%
       in every release. Its placement repair built the scan-enable tree
       (5,450 SE pins) from 143 BUFx24 and 10 BUFx16f, 66 um2 or 0.8 points
       of the partition, and the top's from 252 BUFx24 and 31 BUFx16f
       (120 um2). The scan enable is held in both modes and shifts at 5 ns,
       so its tree needs slew, not drive.
     - low
     - The placement repair of both levels bars BUFx10 to BUFx24 for its
       own session. On the placements of ``release-5`` the repair then
       takes BUFx8 and smaller: 40 um2 less at the partition and 77 um2
       less at the top, with a worst SE pin slew of 123 ps and 118 ps at SS
       against 272 ps (the 15% margin under 0.32 ns).
     - ``release-6`` at commit ``25a08e0``: the partition's repair
       inserted 168 buffers (4,801 um2 placed, 4,841 in ``release-5``),
       SIGNOFF PASS fdi_lane, also under the release bars, and utilization
       60.58% on the routed partition, inside its band; the top's routed
       utilization 50.90% (51.23% in ``release-5``)
       (``runs/record_release.rst``, section 15)
   * - L19
     - The top's hand-off views of ``release-6`` failed their SDC check
       (setup -391.5 ps written against +15.7 ps in the flow) on a path
       into the SI pin of ``u_deinterleave1.g_slot[4].even_entry[110]``,
       whose net did not list that pin. Chain 8 kept its head flop when
       the tree stage stitched the chains again; the head's SI was taken
       off its old net, the port buffer's output, whose dead drivers were
       then removed before the SI was connected to its new net, the same
       net. ``scan_in[8]`` was left unconnected and chain 8 cut.
     - high
     - Each SI moves to its new net before the old net's dead drivers are
       removed, and not at all when the two are one net. After stitching,
       each chain is read back from the database, and a break stops the
       flow (FLW-1017 to FLW-1020).
     - Trial ``release-6-stitch`` at commit ``5f6cf4c``: the tree stage on
       the placed top of ``release-6`` stitched all 32 chains and passed
       the check. Trial ``release-6-stitch-old``, the check with the old
       order: FLW-1018 on chain 8 (``runs/record_release.rst``,
       section 15). Release 1.0 holds no such pin. Not yet shown on a
       routed top
   * - L20
     - The top's routed utilization read 50.9% to 51.2% in every release
       against at most 49%. Its clock tree held 1,219 leaf buffers of 6 to
       10 registers each and 1,045 dummy loads (``release-6``), because
       the tree builder clusters by its sink buffer's capacitance limit
       unless a cluster size is given. The SRAMs' 1,024 wmask_in pins,
       tied high, had a tie cell each, and each rx_data port had a port
       buffer 5.2 um from the partition pin, ahead of its delay cells.
     - medium
     - The top's tree builder takes clusters of up to 30 registers within
       50 um and no dummy loads, one tie cell drives each group of 16
       wmask_in pins, and the rx_data ports have no port buffer.
     - Trial ``top-tree-1`` (clusters and ties): 337 leaf buffers, 34
       dummy loads, 4,852 delay cells against 5,673, utilization 49.17%
       at global route against 50.90%. Trial ``top-tree-4`` (all four
       changes): 48.92% at global route, setup -3.4 ps on the long
       scan-input net of review finding L13, hold +8.0 ps, shift hold
       +10.0 ps. Routed (``top-tree-4-route``): 0 router violations,
       48.92% (utilization check passed), setup +10.8 ps and hold +7.4 ps
       after three swaps (``runs/record_top_clock_tree.rst``). Release run
       ``release-8`` at ``70b070e`` repeats these figures from an empty
       build folder and passes the utilization check with 48.92%
       (``runs/record_release.rst``, section 17); its top is not signed
       off (finding L21)
   * - L21
     - With leaves of up to 30 registers, the top's clock slew at TT read
       82.8 ps against the specification's 60 ps at 55 of 10,172 register
       clock pins, on 8 leaf nets of 30 registers (``release-8``). The
       leaf BUFx8 drives its net at 36 to 41 ps. The rest is the wire:
       the worst net is routed with 40.6 um of M2, 35.5 um of M3 and
       8.4 um of M4. Global route gives M4 to M7 only to clock nets that
       drive no register clock pin, so every leaf net routes as a signal,
       while the tree stage times clock wires as M5 (``cts_setup.tcl``)
       and so does not see the slew. No session of the flow holds clock
       pins to 60 ps, and none reads the TT corner.
     - medium
     - Fixed. A session of the tree stage
       (``cts_leaf.tcl``) reads each leaf's worst clock pin at TT on a
       global route and splits each leaf over 49 ps into two halves, each
       with a driver of the leaf's master at its centroid on the leaf's
       parent net. The 49 ps allow for the 10.6 ps by which global route
       read a leaf under its extracted layout on ``release-9``. Larger or
       SLVT drivers gained at most 8 ps, smaller clusters cost
       utilization over the band, and a reroute of the leaf nets on M4 to
       M7 hurt short gated nets (``runs/record_release.rst``, sections 17
       and 18; ``runs/record_top_clock_leaves.rst``). Release run
       ``release-10``: 74 leaves split, 0 of 10,172 pins over 60 ps,
       worst 53.5 ps at TT, and the top's sign-off passes (SIGNOFF PASS,
       29 checks, and 30 under the release bars) with every project check
     - ``release-8`` (the miss, ``runs/record_release.rst``, section 17);
       ``release-10`` (the fix, section 19; first in ``top-leaf-split``,
       ``runs/record_top_clock_leaves.rst``)
