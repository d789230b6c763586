=============================
Surat-FDI specification
=============================

1 Design
========

Surat-FDI is the receive RS(544,514) FEC symbol deinterleaver of one 800G
Ethernet port. The port has four physical lanes of 212.5 Gb/s, and each
physical lane carries eight bit-multiplexed PCS lanes of 26.5625 Gb/s. The 32
PCS lanes form two 400G flows of 16 lanes. The block finds the alignment
marker of each PCS lane, puts the lanes in order, removes up to 120 ns of skew
between the physical lanes and rebuilds each flow as a pair of interleaved
codewords for the FEC decoder on its east edge. Ports, registers, data formats
and the outcomes of requests that meet are given in the Surat-FDI interface
and are not repeated here.

The design has two levels. The lane partition ``fdi_lane`` is hardened once
and placed four times, as ``u_lane0`` (north) to ``u_lane3`` (south). The top
``fdi_top`` contains the four partitions, sixteen SRAMs and the top logic. The
planned size is 23,000 cells for the partition and 19,000 cells for the top
logic, 111,000 placed cells in all.

1.1 Data flow
-------------

Data passes through the units in the order given below.

=====  ========  ==============================  =================================================
Stage  Level     Unit                            Function
=====  ========  ==============================  =================================================
1      fdi_lane  ``fdi_lane_ingress``            input register on rx_clk, six-entry elastic
                                                 buffer (EB) into core_clk
2      fdi_lane  ``fdi_lane_demux``              bit j of a 256-bit word goes to stream j mod 8,
                                                 32 bits a cycle each
3      fdi_lane  ``fdi_marker_search`` (8)       48 common marker bits compared at
                                                 ``MARKER_POSITIONS`` offsets a cycle
4      fdi_lane  ``fdi_lane_lock`` (8)           lock, marker parity, lane number, marker bit
                                                 errors
5      fdi_lane  ``fdi_lane_align`` (8)          bit-slip of 0 to 31 bits and delay of 0 to 3
                                                 words, markers at bit 0 of one word
6      fdi_lane  ``fdi_lane_order``              8x8 crossbar of lane words in PCS lane order
7      fdi_top   ``fdi_deskew``                  sixteen ``fdi_sram_128x64``, four per physical
                                                 lane, write and read pointer per lane
8      fdi_top   ``fdi_reorder``                 4x4 select of the 256-bit read words into group
                                                 order
9      fdi_top   ``fdi_deinterleave`` (2)        one per flow, 10-bit symbols of 16 lanes into
                                                 48-symbol beats of codewords A and B
10     fdi_top   ``fdi_error_counters``          32 marker bit-error counters and degraded-lane
                                                 flags
11     fdi_top   ``fdi_ahb_regs``                AHB-Lite slave on hclk, register file on
                                                 core_clk
=====  ========  ==============================  =================================================

The far end puts the eight PCS lanes of one group on each physical lane, in
any stream order and at any bit offset. Group g holds PCS lanes 8g to 8g+7.
Flow 0 is groups 0 and 1 and flow 1 is groups 2 and 3. Within a flow the
symbols of codewords A and B alternate and are dealt round-robin to the 16
lanes, so even lanes carry A and odd lanes carry B. A partition whose markers
name lanes of more than one group, or one lane twice, reports a group error
and does not lock. The top starts the deskew only when the four partitions
name four different groups. A far end that sends one group twice therefore
gets GROUP_CONFLICT and no valid output. Each marker is the first 120 bits of
its lane's share of a codeword pair and is passed on as data.

The kit cells that the RTL uses sit behind wrappers, as listed below.

=====================  ================================================
Wrapper                Contents
=====================  ================================================
``fdi_sram_128x64``    fakeregfile_128x64, both clock pins on core_clk
``fdi_clock_gate``     ICG cell, test enable on ``scan_en``
``fdi_sync``           two-stage synchronizer
``fdi_reset_sync``     asynchronous assertion, release after two edges
``fdi_clock_mux``      scan clock select at a clock root
=====================  ================================================

The SRAM's behavioural model is written by the project, because the model in
the PDK has the wrong ports.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below. Each clock is asynchronous to the others.

==============  ==================  ==============  ===========  ==========================================
Clock           Top port            Partition port  Period (ns)  Used by
==============  ==================  ==============  ===========  ==========================================
rx_clk0 to 3    ``rx_clk0`` to 3    ``rx_clk``      1.2045       partition input register, EB write side
core_clk        ``core_clk``        ``core_clk``    1.0          all other partition logic, SRAMs, top
                                                                 datapath, register file
hclk            ``hclk``            none            2.0          AHB-Lite slave
scan_clk        ``scan_clk``        both clocks     5.0          every register, shift mode only
==============  ==================  ==============  ===========  ==========================================

In ``func``, scan_clk may toggle, and it reaches no register.

The rx period is 830.08 MHz (212.5 Gb/s over 256 bits) at +100 ppm, rounded
down. The four lanes come from one far-end transmitter. They share one rate
within +/-100 ppm of nominal, the phase of each lane is free, and the skew
between lanes is static and at most 120 ns.

2.2 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``func`` both
``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, and the six
``fdi_clock_mux`` at the clock roots of the top (``u_clock_mux_rx0`` to
``u_clock_mux_rx3``, ``u_clock_mux_core`` and ``u_clock_mux_hclk``) select
scan_clk. The partitions then see scan_clk on both of their clock ports.

2.3 Resets
----------

Each domain has an asynchronous reset (``rx_rst_n0`` to ``rx_rst_n3``,
``core_rst_n`` and ``hresetn``). It reaches the logic of its domain through an
``fdi_reset_sync``, which asserts at once, releases after two edges of the
domain's clock and is held released while ``scan_mode`` is 1. A domain that
must react to another domain's reset takes a synchronized copy of it.
Each partition takes ``rx_rst_n`` onto core_clk and ``core_rst_n`` onto
rx_clk, and the register slave takes ``core_rst_n`` onto hclk and ``hresetn``
onto core_clk. All other registers reset synchronously or not at all, because
no ASAP7 scan flop has an asynchronous reset. The effect of a reset of one
domain alone is given in the Surat-FDI interface, section 6.

A synchronous reset only reaches a clock-gated register while its clock runs.
The enable of each clock gate therefore includes its domain's reset.

2.4 Register handshake
----------------------

An AHB access crosses from hclk to the register file on core_clk by toggle
handshake. The hclk side holds the address, write flag and write data and
flips a request toggle. The core side synchronizes the toggle, carries out the
access and flips an acknowledge toggle that returns with the read data.
``ahb_hreadyout`` stays low while the request is away. An unmapped address or
a size other than 32 bits is answered with ERROR on the hclk side alone.

A reset of either side must not replay, lose or fake an access. The rules
below cover the three cases.

* While the core domain is in reset, the core side of the handshake follows
  the synchronized request toggle. An access in flight ends with ERROR, and
  no access is carried out twice after release.
* When ``hresetn`` asserts, the request toggle, address, write flag and write
  data are held until the core side reports, through a synchronizer, that its
  copy of the handshake has been cleared. They clear only then, and no new
  request is taken before. An access in flight is thus carried out whole or
  not at all, and a core edge cannot sample a mix of old and cleared bits.
* An address phase in the first hclk cycle after ``hresetn`` rises is taken
  by a capture register that is reset by the raw port alone. The AMBA fabric
  releases HRESETn synchronously to HCLK, so this is safe. ``ahb_hreadyout``
  stays low until the slave's internal reset has ended, and the access is
  then carried out once.

3 Lane partition
================

The partition's ports are listed in the Surat-FDI interface, section 3. The
west edge carries the SerDes side and the east edge carries all other ports.

3.1 Elastic buffer
------------------

The EB has six entries of 256 bits. The write side writes every rx_clk cycle
while neither domain is in reset and has no full flag. Its write pointer has
12 states in a cyclic Gray code, and the entry is the state modulo 6. The
pointer crosses to core_clk through ``fdi_sync`` and is decoded into a
register of its own (``write_count_sync``). The read side reads whenever that
decoded write pointer is ahead of its read pointer, and its read register is
edge 0 of the latency plan. Because the read side runs faster (1.0 against
0.83 words a ns), the decoded pointer advances at most once a core cycle and
one read a cycle keeps up.

The occupancy follows from the delay between a write and its read, which the
table below adds up.

=================================================  =========
Step                                               ns, worst
=================================================  =========
Gray pointer crossing, set_max_delay               0.7
wait for the next core_clk edge (first stage)      1.0
second synchronizer stage                          1.0
decoded write pointer (``write_count_sync``)       1.0
read register takes the entry                      1.0
**Write to read**                                  **4.7**
=================================================  =========

The read register takes an entry three core edges after the first stage
takes its pointer. A first stage that resolves to the old pointer takes it
one edge later, which the 1.0 ns wait already covers. An entry is therefore
read at most 4.7 ns, or 3.9 rx periods, after its write, and at most four
entries hold unread data at any time. Six entries rewrite a slot 7.23 ns
after its last write, which leaves about 2.5 ns of margin. The 12 pointer
states let the read side tell a full buffer from an empty one, and it flags
``sts_eb_overflow`` when the decoded write pointer is more than six ahead of
the read pointer. An overflow unlocks the partition's streams.

No read pointer returns to rx_clk. The return trip (0.7 ns crossing, up to
one rx period to the first stage, one more for the second, and one to the
next write) adds 4.3 ns, so the write side would see a slot free only 9.0 ns
after its write. That is later than the 7.23 ns after which the slot is
written again, so a full check would fire in steady traffic and drop words.
RTL simulation has no wire delay and would not show it.

Each EB entry is clocked through an ``fdi_clock_gate`` whose enable is the
write of that entry or the domain's reset.

3.2 Marker search
-----------------

Each of the eight searchers keeps the last three 32-bit words of its stream
and compares the 48 common marker bits (lane bits 0 to 23 and 32 to 55) at
``MARKER_POSITIONS`` bit offsets a cycle, with an exact match. The parameter
is accepted from 8 to 32. Below 32, a searcher steps its offsets by
``MARKER_POSITIONS`` after each marker period without a hit, so lock time
scales as 32 / ``MARKER_POSITIONS`` while throughput does not change. The
parameter sets the partition's size more than any other. Its default is 32,
and after the first synthesis it is set within the range to the value whose
cell count comes nearest 23,000. The top instantiates the partition without a
parameter override. Once a stream is locked, its searcher registers are
clock-gated.

3.3 Lock and marker errors
--------------------------

A stream locks when it sees two markers one marker period apart at the same
offset, both with exact common bits, good parity (UM3 to UM5 the complement of
UM0 to UM2) and the same valid lane number. Once locked, the stream checks
the marker at each predicted position. At each marker it counts the bits of
all 120 that differ from the expected marker of its lane, 32 bits a cycle over
the four words of the marker, and reports the count on ``lane_err_count``. A
marker is bad when more than 8 bits differ (``MARKER_ERROR_LIMIT``), and four
bad markers in a row unlock the stream.

The limit comes from the bit error rates that the FEC corrects. A locked
stream must not unlock at those rates, while a misaligned or foreign marker,
which differs in about 60 of 120 bits, must still be bad. The table below
gives the mean time between unlocks of any of the 32 lanes. It takes random
bit errors at rate p, four bad markers in a row, and 9,537 markers a second on
each lane.

==================================  ===========  =================  =======================
Rule                                p            P(bad marker)      Mean time to an unlock
==================================  ===========  =================  =======================
more than 8 of 120 bits             15/5440      7.3e-11            3.6e27 years
more than 8 of 120 bits             2.4e-4       2.7e-20            2.0e65 years
any of 120 bits                     2.4e-4       0.028              5.2 s
any of the 48 common bits           2.4e-4       0.011              3.2 minutes
==================================  ===========  =================  =======================

The rate 15/5440 is the RS correction limit (15 symbols of 544) taken as
random bit errors, and 2.4e-4 is the usual pre-FEC bit error rate. An exact
check unlocks some lane every few seconds to minutes at 2.4e-4, while the
limit of 8 makes unlocks from bit errors negligible. A random 120-bit word
comes within 8 bits of a given marker with a probability of 6.8e-25, and the
stand-in markers of section 11 differ from one another in at least 25 bits.

The partition locks when all eight streams are locked with eight distinct
lane numbers of one group, and the starts of its eight markers lie in at most
four consecutive raw lane words. This holds for every spread up to 96 bit
times and for none above 127. Otherwise it raises ``sts_group_error`` and
stays unlocked. The partition checks the spread at the first marker after its
last stream locks, and raises ``lane_locked`` with that marker's word or the
next marker's, within two marker periods of the last stream's lock.
``cfg_relock``, an EB overflow and the synchronized rx reset also unlock the
streams.

3.4 Alignment, order and anchor
-------------------------------

Each ``fdi_lane_align`` applies a bit-slip and a word delay so that all eight
markers start bit 0 of one output word, and ``fdi_lane_order`` sorts the eight
lane words by PCS lane number. The path from the EB read register to
``lane_data`` has two register stages (align and output). Every stream forms
an aligned word from the raw word that holds its first bit and the raw word
after it, also when the marker starts at bit 0, so aligned word n leaves
exactly two edges after the EB read of the raw word that follows the one
holding its first bit. A marker at bit 0 would allow its word one edge
earlier, but the first beat's fixed schedule rests on every partition
delivering words 0 and 1 at the same offset from its anchor, and a word that
arrives one edge early fills the deinterleaver's buffer a word ahead.

``lane_marker`` flags the output word that starts with the eight markers. Its
cycle moves between relocks, because a marker at bit offset s > 0 needs one
or two more raw words, and these arrive one or two cycles later depending on
idle EB cycles (about one cycle in six). The partition therefore raises
``lane_anchor``, a one-cycle strobe, exactly five edges after the EB read
register takes the raw word that holds the start of the latest of the eight
markers, whatever ``lane_valid`` does in between. The lock units predict the
marker positions from their period counters, so this event is known at the
read edge. The anchor carries the latency reference across the boundary.

3.5 Marker period
-----------------

The marker period is counted in lane words of one PCS lane. A codeword pair
is 2 x 544 x 10 = 10,880 bits, or 680 bits on each of the 16 lanes of a flow.
The standard spacing of 4,096 codeword pairs gives

   4,096 x 680 / 32 = 87,040 words (104.86 us at 26.5625 Gb/s),

which is the reset value of MARKER_PERIOD (parameter ``MARKER_PERIOD_WORDS``)
and fits its 17-bit field. A shortened period written over AHB must meet two
rules.

* It is a multiple of 85 words. Since 680 is not a multiple of 32, the
  smallest number of pairs that fills whole lane words is four (2,720 bits, 85
  words), and only then does each marker start a pair at bit 0 of a word.
* It is at least 340 words. A period above twice the deskew depth (256 words)
  leaves a marker at most one partner within 128 words in another lane and at
  most one marker of each lane in the deskew memory, and 340 is the smallest
  multiple of 85 above 256.

The testbench writes a short period so that a run stays under 50,000 cycles,
while the netlist keeps the standard value.

4 Top level
===========

The top's ports are listed in the Surat-FDI interface, section 2. Each
physical lane enters on the west edge level with its partition, flow 0 leaves
on the north half of the east edge and flow 1 on the south half, the AHB and
port-manager ports are on the north edge and the scan ports on the south
edge.

4.1 Deskew
----------

Each physical lane has four SRAMs of 128 words by 64 bits, bank k holding
bits 64k+63 to 64k of the lane's 256-bit word. The SRAMs are written straight
from the partition's output register, at the lane's write pointer, whenever
``lane_valid`` is high. The address of each lane's marker word is kept. When
all four partitions are locked, name four different groups and hold the
marker word of one marker period, reading starts with each lane's read
pointer at its marker address. A word is read when all four lanes have
written it, at the earliest in the cycle after its write.

The depth is 128 words. A word of one physical lane lasts 256 bits at
212.5 Gb/s, or 1.2047 ns, so the depth is

   128 x 1.2047 ns = 154 ns.

The skew of 120 ns is 99.6 words, so the earliest lane holds at most 100
unread words and 28 words (34 ns) remain as margin. The four lanes share one
rate, so the skew does not drift. A lane that would overwrite an unread word,
or a marker without a partner in the other lanes within 128 words, is an
alignment error (DESKEW_ERROR). Both flows then stop until the deskew starts
again at the next marker of all four lanes.

4.2 Reorder and deinterleave
----------------------------

``fdi_reorder`` selects, for each group, the physical lane that carries it,
and its register sits at mid-height with the north-south crossing in a separate
cycle. Each ``fdi_deinterleave`` takes the 16 lanes of its flow, cuts each
lane into 10-bit symbols and fills 48-symbol beats of A (even lanes) and B
(odd lanes). Beats of A and B alternate, each codeword takes twelve beats and
the last beat carries 16 symbols. The deinterleaver's lane buffers are
clock-gated. The output has no backpressure.

4.3 Counters and registers
--------------------------

``fdi_error_counters`` adds each marker's 7-bit count to the 16-bit
saturating counter of the PCS lane that carries it, and compares the counters
with DEGRADE_THRESHOLD. The counters are clock-gated, with the reset and the
clear in the gate's enable. ``fdi_ahb_regs`` holds the register file of the
Surat-FDI interface, section 5, on core_clk.

5 Latency and throughput
========================

5.1 Latency
-----------

Latency is counted in core_clk edges, from the edge at which the EB read
register takes the slowest lane's raw marker word (edge 0) to the edge that
launches the first beat of that marker's codeword pair from the east-edge
register. The first beat of each marker's pair leaves exactly 8 edges after
the latest of the four ``lane_anchor`` strobes, which is edge 13. This holds
at each marker, after a relock and in continuous traffic, and the
specification's limit is 13.

The first beat (A0) needs the first 60 bits of each even lane, so aligned
words 0 and 1 are needed and with them raw words M+1 and M+2. At 83% valid
these arrive within three cycles of the marker word. The word just before the
marker holds lane bits 648 to 679 of the previous pair. It needs raw word M,
and the last four beats of the previous pair (A10, B10, A11, B11) need it, so
these beats leave on edges 9 to 12 and A0 can only follow at edge 13. The
schedule has no spare cycle, and the table below gives it.

=========  ==========================================================  ==================
Edge       Marker pair, slowest lane                                   East-edge register
=========  ==========================================================  ==================
0          EB read register takes raw marker word M
1 to 2     raw words M+1 and M+2 with no idle cycle, word before the
           marker leaves the partition (edge 2 at the latest)
3          last raw word for aligned words 0 and 1, one idle EB cycle
4          bit-slip and word delay
5          lane order and partition output register, ``lane_anchor``
6          SRAM write
7          SRAM read
8          read data register
9          reorder register                                            A10 of previous pair
10         symbol cut                                                  B10
11         beat assembly                                               A11
12         A0 ready and held                                           B11
13         east-edge output register                                   A0, ``fecF_start``
=========  ==========================================================  ==================

Other beats leave as soon as their data is present. Only the first beat of a
marker's pair is held for its fixed edge.

5.2 Throughput
--------------

Each flow carries 680 bits a pair on each lane, which takes 25.6 ns at
26.5625 Gb/s. A codeword therefore arrives every 12.8 core cycles at nominal
rate and every 12.8 / 1.0001 = 12.7987 cycles at +100 ppm, against the
specification's limit of 12.8. A pair fills 24 beats, so the output carries a
beat in 24 / 25.6 = 94% of cycles.

The margin is 0.0013 cycles a codeword, so the figure must be measured with
care. A and B starts alternate about 1 and 24.6 cycles apart, and a window
that starts on one tag and ends on the other misstates the mean by about
0.01 over 1,000 codewords. The workload run therefore measures from one
codeword A start to a later A start, over at least 1,000 pairs, and divides
by twice the number of pairs. It prints ``FIGURE codeword_cycles X`` for the
slower flow.

6 Floorplan
===========

The outline was frozen with the RTL. The top is 206.496 um wide and 292.14 um
tall, and the partition is 127.008 um wide and 67.5 um tall. The four
partitions stack north to south along the west edge, facing the SerDes, and
the SRAMs and the top's logic lie east of them, facing the decoder. The
regions of the top are listed below, in die coordinates.

==================  ====================  ==============================================================
Region              x (um)                Contents
==================  ====================  ==============================================================
West strip          0 to 5.184            port buffers, rx_data delay cells, the four rx clock muxes
Partition column    5.184 to 132.192      four partitions of 127.008 x 67.5 um, R0, on a 73.44 um pitch
Write channel       132.192 to 141.968    deskew write control, hold buffers for column A, core_clk
                                          trunk
SRAM column A       141.968 to 150.328    eight SRAMs, R0, pins facing west
SRAM column B       150.368 to 158.728    eight SRAMs, MY, pins facing east
Top logic           158.728 to 206.496    read registers, reorder, deinterleavers (flow 0 north),
                                          counters and register file (north end)
==================  ====================  ==============================================================

The core of each level keeps 1.08 um (20 sites) free at its west and east
edges for the pins. The partition's core leaves one row at the north and
south edges for the rails, and the top's core leaves 2.16 um (8 rows), so that
its core is exactly the height of the partition stack. Signals route on M2
to M5 inside the partition and on M2 to M7 at the top. M8 and M9 carry only
the supply.

6.1 Partition pitch
-------------------

Rows are 0.27 um tall and M4 tracks are 0.048 um apart. The smallest step
that is a whole number of both is 2.16 um (8 rows, 45 tracks). The pitch is

   34 x 2.16 um = 73.44 um (272 rows, 1,530 M4 tracks),

so every copy has the same row and track phase, and its pins sit on the same
M4 tracks as the top ports and SRAM pins that they meet. A partition is 250
rows (67.5 um) tall, which leaves plain channels of 73.44 - 67.5 = 5.94 um
(22 rows), within the specification's limit of 10 um. The four copies span

   3 x 73.44 + 67.5 = 287.82 um (1,066 rows),

which is the height of the top's core. The die adds 2.16 um at each end, so
it is 287.82 + 2 x 2.16 = 292.14 um (1,082 rows) tall. Each copy is placed
exactly, in R0, with its west edge at x = 5.184 um (12 x 0.432 um), as given
below.

==========  ================  ======================
Instance    y (um)            Neighbour to the south
==========  ================  ======================
u_lane0     222.48 to 289.98  u_lane1, 5.94 um
u_lane1     149.04 to 216.54  u_lane2, 5.94 um
u_lane2     75.60 to 143.10   u_lane3, 5.94 um
u_lane3     2.16 to 69.66     core edge
==========  ================  ======================

The widths of both levels are multiples of 0.432 um, the smallest step that
is a whole number of 0.054 um sites (8) and 0.048 um M5 tracks (9).

6.2 SRAM columns
----------------

The SRAM (fakeregfile_128x64) is 8.36 x 33.6 um with its pins on M4 along
one side. Lane N's four SRAMs are two in each column, level with partition N.
Two of them take 67.2 um, within the partition's 67.5 um, and the pair is
placed 0.144 um above the partition's south edge, which puts the SRAM pins on
M4 tracks. The banks are ranked by the mean height of the 64 ``lane_data``
pins that feed them, and the two highest take the upper slots, so each SRAM
sits level with its own write bus and the bus runs straight east.

The SRAMs write whole words, so their ``wmask_in`` pins are tied high, one
tie cell to each group of 16 pins.

Column A (R0) faces its pins west to the write channel, which is 9.776 um
wide. Column B is mirrored (MY), so its pins face east to the top logic, and
the two columns stand 0.04 um apart. The macros keep the halos listed below.

=============================  ====================================================
Keep-out                       Extent
=============================  ====================================================
rows around every macro        0.54 um in x and y, partitions and SRAMs
column B pin face              soft placement blockage 1 um deep over each SRAM pair,
                               open to hold buffers added by repair
power grid                     no halo, the macro grids join the macro pins directly
=============================  ====================================================

Within the rows that remain, the write channel keeps 8.7 um for buffers and
the pocket between two SRAM pairs keeps 73.44 - 67.2 - 2 x 0.54 = 5.16 um.

The SRAM obstructs M1 to M4, and M5 and M7 run north-south, so the 128 bits
bound for column B and the 128 read bits of column A cross the macros on M6.
Over the 67.2 um of a lane's SRAMs, M6 offers 67.2 / 0.064 = 1,050 tracks for
these 256 nets.

6.3 Reorder corridor
--------------------

The reorder is the only place where the four lanes' buses meet. In the worst
lane order 512 bits cross the die's midline in each direction, with about 230
other north-south nets, about 1,250 in all. The top owns a corridor on M7
over the SRAM columns, the write channel and the east third of the partition
column, in addition to M5 and M7 over the top logic strip. The partitions
route only up to M5. The track counts are given below. The M5 straps take
2 x 0.12 / 4.32 = 6% of M5 over the top logic, and the M7 pairs take
2 x 0.544 / 10.8 = 10% of M7.

=====================================  ==========  =====  ======  ===========
Region                                 Width (um)  Layer  Tracks  Less straps
=====================================  ==========  =====  ======  ===========
Top logic strip (core)                 46.688      M5     972     918
Top logic strip (core)                 46.688      M7     729     656
East third of the partition column     42.336      M7     661     594
Write channel                          9.776       M7     152     137
SRAM columns                           16.760      M7     261     235
**Total**                                                 2,775   2,540
=====================================  ==========  =====  ======  ===========

The crossing uses about half of the tracks left by the straps. The strip
alone would leave about 1,570 tracks for the 1,250 crossing nets and its own
logic's wiring. Global route of ``top-place-3`` (partitions then 135.648 um
wide) put 156 midline crossings on M7 in the corridor and 837 nets across the
SRAM columns on M6. Global route of ``top-route-4`` had no overflow, and its
detailed route ended with no violation.

6.4 Utilization
---------------

Utilization counts standard cells and taps, fillers left out. The
partition's is its cells over its core. The top's is its own cells and the
SRAMs over its core less the four partition footprints. The targets are 58%
for the partition and 46% for the top, each within 3 points, and each outline
was sized from its target as given below.

=====================================================  =====================
Partition step                                         Value
=====================================================  =====================
placed cell area of the frozen RTL (sizing input)      4,842 um2
core needed at 58%                                     8,348 um2
core height, 248 rows of 0.27 um                       66.96 um
core width, 8,348 / 66.96                              124.67 um
die width with the pin margins, 124.67 + 2 x 1.08      126.83 um
rounded up to 0.432 um                                 294 x 0.432 = 127.008 um
core, 124.848 x 66.96 um                               8,359.8 um2
die, 127.008 x 67.5 um                                 8,573.0 um2
=====================================================  =====================

=====================================================  =====================
Top step                                               Value
=====================================================  =====================
own cells and SRAMs (``top-place-3``)                  11,307 um2
of which SRAMs, 16 x 8.36 x 33.6 um                    4,494 um2
area needed beside the partitions at 46%               24,580 um2
partition footprints, 4 x 127.008 x 67.5 um            34,292 um2
core width, (24,580 + 34,292) / 287.82                 204.55 um
die width with the pin margins, 204.55 + 2 x 1.08      206.71 um
nearest multiple of 0.432 um                           478 x 0.432 = 206.496 um
core, 204.336 x 287.82 um, less the partitions         24,520 um2
die, 206.496 x 292.14 um                               60,325.7 um2
=====================================================  =====================

Rounding the top's width down leaves 11,307 / 24,520 = 46.1%. The
specification's limits on die area are 8,660 um2 for the partition and
60,930 um2 for the top, the outline's area plus 1%, rounded up to 10 um2.
Each admits one more 0.432 um step of width and one more row of height
(8,637 um2 and 60,508 um2).

The measured figures are listed below. Hold repair after the clock trees adds
buffers on scan-in paths between neighbouring flops, which takes both levels
above their bands once routed.

=========  ==================  =====================  ===========  ================
Level      Stage               Cells and SRAMs (um2)  Utilization  Run
=========  ==================  =====================  ===========  ================
fdi_lane   detailed placement  4,835                  57.8%        ``lane-place-4``
fdi_lane   routed              5,195                  62.1%        ``lane-route-2``
fdi_top    detailed placement  11,306                 46.1%        ``top-place-4``
fdi_top    routed              8,770 + 4,494          54.09%       ``top-route-4``
=========  ==================  =====================  ===========  ================

6.5 Pins
--------

Every signal pin of the partition is on M4, 0.192 x 0.024 um, on the west or
east edge, with at least one free track between neighbours. Its supply pins
are its M5 straps. The pin bands are listed below, from south (y = 0) to
north (y = 67.5 um), with the mid height at 33.75 um.

=====  ===============  ==============================================================
Edge   y (um)           Pins
=====  ===============  ==============================================================
west   1.0 to 32.75     ``rx_data`` of streams 4 to 7, one band of 32 bits per stream
west   33.45 to 34.05   ``rx_clk``, ``rx_rst_n``
west   34.75 to 66.5    ``rx_data`` of streams 0 to 3
east   1.0 to 14.0      ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
east   14.5 to 32.75    ``lane_data[127:0]``
east   33.15 to 34.35   ``lane_valid``, ``lane_marker``, ``lane_anchor``, ``lane_group``,
                        ``lane_locked``, ``core_clk``, ``core_rst_n``
east   34.75 to 52.5    ``lane_data[255:128]``
east   53.0 to 66.5     ``cfg_*``, ``sts_*``, ``lane_err_valid``, ``lane_err_count``
=====  ===============  ==============================================================

The top's pins on the west and east edges are on M4 and those on the north
and south edges on M5, as listed below.

=====  ===========================  ===============================================================
Edge   Position (um)                Pins
=====  ===========================  ===============================================================
west   on the track of the          ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``
       partition pin fed
east   y = 147.07 to 289.98         flow 0, ``fec0_data[479:240]``, strobes, ``fec0_data[239:0]``
east   y = 2.16 to 145.07           flow 1, in the same order
north  x = 135.968 to 137.968       ``core_clk``, ``core_rst_n``, above the write channel
north  x = 159.968 to 204.496       ``pm_*``, ``hclk``, ``hresetn``, ``ahb_*``
south  x = 132.968 to 134.968       ``scan_clk``, ``scan_mode``, ``scan_en``
south  x = 135.468 to 158.468       ``scan_in`` and ``scan_out`` 32 to 95 (partition chains)
south  x = 159.968 to 204.496       ``scan_in`` and ``scan_out`` 0 to 31 (top chains)
=====  ===========================  ===============================================================

Every input and output of the top gets a port buffer beside its pin, except
``rx_dataN``. Each of those nets runs 5.2 um to its partition pin, and the
delay cells that its hold needs start at the port.

7 Clock trees and power grid
============================

7.1 Clock trees
---------------

Inside the partition, core_clk enters at mid height on the east edge and
rx_clk at mid height on the west edge. The tree builder uses LVT buffers
(BUFx4, BUFx8 and BUFx12, BUFx12 at the root) with sink clustering, and the
clock gates are swapped to LVT before the tree is built.

At the top, core_clk enters on the north edge above the write channel, and
its tree runs south along the write channel to each partition's ``core_clk``
pin, the SRAMs and the top's registers. The partition pins and the 24 clock
gates hang on a macro tree and the registers on a register tree, whose
leaves take up to 30 registers within 50 um, with no dummy loads. Left to
size its clusters by its sink buffer's capacitance, the tree builder made
leaves of 6 to 10 registers and balanced them with about 1,000 dummy loads,
1.5 points of the top's utilization (review finding L20). The tree
builder balances a partition pin against the longest clock tree path of its
view, falling edge included, which leaves the partition's registers ahead of
the top's. Buffers (BUFx4) are therefore added ahead of each partition's
``core_clk`` pin after the tree is built, until the pin's arrival plus the
midpoint of the view's rising minimum and maximum insertion meets the mean
arrival of the top's registers at the slow corner. In ``top-route-4`` this
took one or two buffers a partition. The 32 SRAM clock pins are taken off the
tree before it is built, and each then gets a BUFx8 of its own beside the
macro, fed from the net that feeds the nearest register leaf buffer. A pin loads 25 fF, as much
as a leaf's registers, so a shared leaf would clock the SRAM late.

Global route gives the top's clock layers only to clock nets that drive no
register clock pin, so the leaf nets route as signals, mostly on M2 and
M3, while the tree builder times clock wires as M5. After the tree, a
session at TT (``flow/fdi_top/cts_leaf.tcl``) routes the top globally,
reads each leaf's worst register clock pin, and splits each leaf over 49 ps
into two halves, each driven by a buffer of the leaf's master at its
centroid and fed from the leaf's parent net, so the tree keeps its depth.
The 49 ps leave 11 ps for the difference between global route and the
extracted layout (review finding L21). In release run ``release-10`` it
split 74 leaves, and the worst register clock pin read 53.5 ps at TT
against 60 ps.

Each rx_clkN enters on the west edge on the track of its partition's
``rx_clk`` pin, so its top tree is the clock mux and the wire to one pin. In
shift, scan_clk reaches each domain through its own clock mux. The hclk and
rx_clkN trees are much shorter than core_clk's, so the clock-tree stage of
the top (``flow/fdi_top/cts_shift.tcl``, after the stock tree is built) adds
BUFx2 delay cells ahead of the scan input of the hclk and rx muxes, in
batches, until each group's mean arrival at the slow corner is within 10 ps of
that of the core_clk registers. The cells take the clock routing rule, so
detailed routing sees them once, and the functional clocks pass the muxes
unchanged. In ``release-1`` the stage placed 20 cells ahead of the hclk mux
and 22, 26, 30 and 31 ahead of the rx0 to rx3 muxes, and each group ended
within 9.6 ps of the core_clk registers' mean of 933.4 ps (FLW-0973 lines of
that run). An earlier version did this in an ECO stage on the routed top
(``top-eco-1``), whose detailed routing did not converge (review finding L3
covers the move).

Clock nets route on M4 and M5 inside the partition and, above the
leaves, on M4 to M7 at the top, at minimum width with double spacing, because double width is not a
legal width on those layers (review finding L1). Each tree uses one
threshold voltage, and the six clock muxes are LVT as well.

The limits are counted flat across the hierarchy, and they are split between
the levels as given below.

=========  =========  ==========  =========  =====  ========================================
Clock      Quantity   Limit (ps)  Partition  Top    Top path
=========  =========  ==========  =========  =====  ========================================
core_clk   insertion  600         300        300    north port to the partition pins
core_clk   skew       100         50         50     balance of partition pins and top sinks
rx_clkN    insertion  350         300        50     west port, clock mux, partition pin
rx_clkN    skew       80          80         0      one pin
=========  =========  ==========  =========  =====  ========================================

The measured figures at SS are listed below. The flat figures come from
``scripts/flat_timing.py`` on the final netlists and parasitics of
``top-route-4`` and ``lane-route-2``.

========  =====================  ==============  =========  ==================
Clock     Scope                  Insertion (ps)  Skew (ps)  Run
========  =====================  ==============  =========  ==================
core_clk  partition, mean        245             47         ``lane-route-2``
rx_clk    partition, mean        202             19         ``lane-route-2``
core_clk  flat, worst            567.8           102.9      ``top-route-4``
rx_clkN   flat, worst            223.3           18.0       ``top-route-4``
========  =====================  ==============  =========  ==================

The flat core_clk skew misses the limit by 2.9 ps. The SRAM read clocks
arrive last and the partitions' registers first. At FF the flat figures are
349.2 ps and 69.9 ps.

7.2 Power grid
--------------

The partition has M1 and M2 rails on every row boundary and M5 straps in
VDD and VSS pairs. Each strap is 0.12 um wide, the two of a pair are 0.072 um
apart, and a pair stands every 5.4 um and runs the full height. The straps
are the partition's supply pins. A cell is then at most 2.7 um of rail from a
strap, and the pairs take 0.312 / 5.4 = 6% of M5.

The top's grid is listed below. VDD and VSS straps alternate, and each rail
has its own pitch. Its supply pins are on M9.

========  ==========  ===================  ===============  =====  =================================
Layer     Width (um)  Pitch per rail (um)  VDD to VSS (um)  Share  Covers
========  ==========  ===================  ===============  =====  =================================
M1, M2    0.018       0.54                 0.27             rails  top rows
M5        0.12        4.32                 2.16             6%     core outside the partitions,
                                                                   SRAMs (M4 pins)
M6        0.288       4.32                 2.16             13%    whole core, partitions (M5 pins)
M7        0.544       10.8                 5.4              10%    whole core
M8        1.4         5.0                  2.5              56%    whole die
M9        1.4         5.0                  2.5              56%    whole die
========  ==========  ===================  ===============  =====  =================================

The grid connects M1 to M2, M2 to M5 and each layer from M5 to the next one
up. The V6 cuts are placed on a 0.078 um pitch and the V8 cuts on a 0.228 um
pitch, because the array that the grid generator draws by default breaks the
deck's cut spacing. Each partition's M5 pins join the M6 straps that cross
them, and each SRAM's M4 pins join the M5 straps that cross it. M8 and M9
carry no signal.

The 3% static drop is split between the levels, because the drops of the two
levels add. The partition keeps 0.5% and the top 2.5%, from the bumps to each
cell and partition pin. Each SRAM counts its Liberty power plus 3 mW.

Each rail has a lattice of bumps on a 50 um pitch, and the two lattices are
offset by 25 um in both directions. The VSS bumps are centred at 12.5 + 50i um
and the VDD bumps at 37.5 + 50i um in both x and y, which gives each rail 4
columns and 6 rows, 24 bumps in all. The analysis feeds each bump at points
2 um apart along every M9 strap of its rail under its 16 um pad rather than
at one point, since a point feed concentrates the current into the mesh and
overstates the drop. Each pad covers three or four straps of its rail, and
the feed points (864 on VSS, 624 on VDD) are generated from the floorplan
into the top's power configuration.

The M8 and M9 straps are derived as follows, at VDD = 0.7 V.

1. Each bump feeds a 50 x 50 um cell of its rail. At 1.6 W/mm2 the cell draws
   2,500 um2 x 1.6 W/mm2 / 0.7 V = 5.7 mA.
2. The mesh is treated as a sheet of effective resistance R_eff, loaded
   evenly at current density J and fed at a disc of radius a in a cell of
   equal area (radius R = 50 / sqrt(pi) = 28.2 um). The drop from the feed to
   the cell edge is

      dV = R_eff x J / 2 x (R^2 ln(R/a) - (R^2 - a^2) / 2).

   With a 16 um pad taken as a disc of a = 9.0 um, the bracket is 549 um2 and
   dV = R_eff x J x 275 um2.
3. 1.0% of the supply (7 mV) is given to the mesh, and the remaining 1.5% to
   the vias, the M5 to M7 straps and the rails below it. At 1.6 W/mm2 (J =
   2.29 A/mm2) this needs R_eff below 11 ohm/sq.
4. The PDK gives no resistance for M8 and M9. The sign-off analysis takes
   0.401 ohm/sq for both. For straps of width w on a pitch p per rail,
   R_eff = 0.401 x p / w.
5. Straps of 1.4 um on a 5.0 um pitch per rail, with VDD and VSS straps
   2.5 um apart, give p / w = 3.6 and R_eff = 1.43 ohm/sq. The width stays
   within the layers' 2.0 um maximum, and the 1.1 um gap keeps to the 1.0 um
   spacing of wide metal. The straps take 2 x 1.4 / 5.0 = 56% of each layer.

The resulting mesh drop is given below for the floor of 1.6 W/mm2 and for
denser cases.

=========================================  =============  ============  ==========
Case                                       Density        Current a     Mesh drop
                                           (W/mm2)        bump (mA)
=========================================  =============  ============  ==========
floor of the derivation                    1.6            5.7           0.13%
SRAMs (1.1) and register clock pins        2.2            7.9           0.18%
average of the routed top, partitions in   4.1            14.6          0.34%
bump cells over the SRAM columns           4.6            16.6          0.37%
=========================================  =============  ============  ==========

The SRAMs alone draw 16 x 3 mW = 48 mW, and the register clock pins draw
about as much again. The first drop analysis of the routed top
(``top-layout-1``, on the layout of ``top-route-3``) gave 248 mW over the
0.0603 mm2 die, partitions included, which is the third row. Over the SRAM
columns a bump cell holds 838 um2 of SRAM at 10.7 W/mm2, which gives the last
row.

The same analysis put the SRAM pins 4.8% below the supply, against 2.5%,
with the logic beside the SRAM columns near 2.7% and the rest of the top
under 1.8%. An SRAM draws 4.3 mA through two M5 straps and the M6 straps
that cross it, and with M7 pairs every 21.6 um the current ran up to 11 um
along M6 (1.3 ohm/um) to reach M7. M7 pairs therefore stand every 10.8 um,
which halves that run and doubles the M7 to M8 connections, and the M8 and M9
straps above replace 1.6 um straps on a 10 um pitch (R_eff = 2.5 ohm/sq).
The static drops measured by the sign-off command are listed below.

=========  =====  ================  ================  ==================
Level      Limit  VDD               VSS               Run
=========  =====  ================  ================  ==================
fdi_lane   0.5%   0.225%            0.216%            ``lane-signoff-3``
fdi_top    2.5%   4.78% (old grid)  4.32% (old grid)  ``top-layout-1``
fdi_top    2.5%   2.26%             1.65%             ``top4-full``
=========  =====  ================  ================  ==================

The first top row is the layout of ``top-route-3`` and the second that of
``top-route-4``.

8 Constraints
=============

Each level has one SDC for each mode, arranged by clock and then by
interface. Port delays count from the mean clock arrival
(``at_mean_arrival``). Setup uncertainty is 3% of each period and hold
uncertainty is 10 ps. Timing uses derates of 5% early and late on cells and
nets and 10% on the SRAM, which has only a typical view. Figures that rest on
that view are estimates.

The top's port budgets are given below. Each port is driven by
BUFx4_ASAP7_75t_R and loaded with 5 fF.

=============  =========  ======  ==========
Ports          Clock      Kind    Delay (ns)
=============  =========  ======  ==========
``rx_data*``   rx_clkN    input   0.42
``fec*``       core_clk   output  0.45
``ahb_*``      hclk       both    1.0
``pm_*``       core_clk   output  0.55
=============  =========  ======  ==========

The partition's budgets follow from these and from the SRAM pins, and stand
in its SDC with their derivation. ``rx_data`` takes about 450 ps of input
delay (420 ps at the top plus the west strip). The ``lane_*`` outputs drive
SRAM data pins and top registers and take about 400 ps of output delay, which
covers the SRAM setup with its derate and the wire to column B. The ``cfg_*``
inputs come from registers of the register file.

Each crossing has ``set_max_delay -ignore_clock_latency`` of at most 0.7 ns
and ``set_false_path -hold``, and no clock group is declared. The crossings
are listed below.

=================  ============  ===========================================  =============================
From               To            Signals                                      Scheme
=================  ============  ===========================================  =============================
rx_clkN            core_clk      EB write pointer, Gray code of 12 states     synchronizer
rx_clkN            core_clk      EB entries                                   qualified by the pointer
hclk               core_clk      request toggle, then address and write data  synchronizer, then qualified
core_clk           hclk          acknowledge toggle, then read data           synchronizer, then qualified
core_clk           hclk          handshake cleared after ``hresetn``          synchronizer
rx_clkN, core_clk  core_clk,     synchronized copy of the other's reset       reset synchronizer
                   rx_clkN
hclk, core_clk     core_clk,     synchronized copy of the other's reset       reset synchronizer
                   hclk
reset port         its domain    reset                                        reset synchronizer
=================  ============  ===========================================  =============================

The bits of a Gray pointer must also arrive within 150 ps of one another,
which a project script measures. A multicycle or false path inside one clock
needs a proof or a testbench assertion.

9 Test
======

All registers are on scan chains except the flops of the reset
synchronizers. No chain crosses a clock domain or ends on a synchronizer's
first stage, so no lockup latch is needed. A chain holds at most 600 flops.
Clock gates are ``fdi_clock_gate`` with the test enable on ``scan_en``, and
they are used on the EB entries, the idle marker searchers, the deinterleaver
buffers and the counters.

The chains are listed below.

=========  ===========  ======  ==========  ======================================
Level      Domain       Chains  Flops, max  Sized for
=========  ===========  ======  ==========  ======================================
fdi_lane   rx_clk       4       2,400       input register and EB, about 1,800
fdi_lane   core_clk     12      7,200       remaining partition registers
fdi_top    core_clk     31      18,600      top datapath, counters, register file
fdi_top    hclk         1       600         AHB slave
=========  ===========  ======  ==========  ======================================

The partition stitches its 16 chains to its ``scan_in`` and ``scan_out``
ports, chains 0 to 3 on rx_clk and 4 to 15 on core_clk. The top has 32 + 4 x
16 = 96 scan ports of each direction, with partition N's chain k on port
32 + 16N + k. A load of 600 flops takes 3 us at 200 MHz.

10 Verification and sign-off
============================

10.1 Testbench and model
------------------------

The self-checking testbench ``fdi_tb`` instantiates the top once as ``dut``,
without parameter overrides and without references inside it. It runs at
1 fs resolution. At 1 ps both rx half-periods would round to 602 ps, which
turns +/-100 ppm (1,204.585 ps and 1,204.826 ps) into +586 ppm. Each run is
chosen by a plusarg, as listed below.

=============  =========================================================================
Run            Contents
=============  =========================================================================
workload       four lanes at +100 ppm and full line rate, every symbol checked,
               ``FIGURE codeword_cycles``
latency        eight relocks with 120 ns skew and +/-100 ppm, one with an idle EB cycle
               after the marker word, an exact 96-bit marker spread, port-to-port delay
               within one cycle
reset_rx       ``rx_rst_nN`` alone in mid-traffic, access in the first cycle after release
reset_core     ``core_rst_n`` alone, a write just before it, accesses in each of the
               first six hclk cycles after release
reset_ahb      ``hresetn`` alone during a write, access in the first cycle after release
errors_marker  marker bit errors against the limit and the thresholds, degraded flags,
               bad parity, lock loss and relock, four bad markers on one PCS lane of rx
               lane 0, on the latest stream and on an earlier one, all four counted
errors_align   duplicated group and lane number, EB overflow, skew beyond the deskew
               depth, a W1C write meeting its event
registers      reset values, access types, ERROR on unmapped addresses and sizes
meets          register writes swept across counter updates and a counter clear
positions      relocks with every stream at each of the 32 bit offsets and lane numbers,
               markers in the last words of the first search period after an rx reset
lock_rules     pad-byte errors on the locking marker, unlock on four bad or all-zero
               markers, near-miss lane codes, marker spread of 128 to 160 bits, a lane
               twice in each stream pair, EB overflow and relock
relock_period  MARKER_PERIOD of 340 words written after 2,500 words at the reset value,
               then RELOCK, lock within six marker periods and traffic checked
=============  =========================================================================

The AHB master of the testbench drives ``ahb_hready`` as a fabric does, high
when no data phase is pending. Tying it to ``ahb_hreadyout`` would hide the
fault of section 2.4.

The testbench cannot see edge 0, and from the ports the EB synchronizer moves
the delay by one cycle from one relock to the next. The latency run therefore
only checks that the port-to-port delays take at most two adjacent values.
The latency itself is measured by ``scripts/latency.py``, which probes the EB
read and the east edge over eight relocks and at later markers in continuous
traffic, and fails unless all counts are equal and at most 13.

The hold of the AHB request through ``hresetn`` (section 2.4) cannot be seen
from the ports in a zero-delay simulation, because no core edge there samples
bits in flight. A bench of the register slave alone,
``tests/request/request_hold_tb.sv``, run by ``scripts/request_hold.py``,
therefore checks the request registers at every hclk edge while ``hresetn``
meets a write at 48 points of its handshake.

The reference model ``model/fdi_model.py`` is written from this specification
and the interface, and ``tests/test_model.py`` checks it, including the
throughput figure and the marker error limit of section 3.3.

10.2 Sign-off configuration
---------------------------

Each level has a configuration of its own, as given below.

=========  =======================  ==============================  =====================
Level      Configuration            Locked limits                   Design
=========  =======================  ==============================  =====================
fdi_lane   signoff/fdi_lane.toml    signoff/fdi_lane.limits.toml    designs/fdi_lane.json
fdi_top    signoff/fdi_top.toml     signoff/fdi_top.limits.toml     design.json
=========  =======================  ==============================  =====================

The partition is tested where it stands, by the top's testbench with
``instance`` set to ``dut.u_lane0``. A second testbench of the partition alone
(``tb/fdi_lane_tb.sv``) checks the status strobes that the top leaves
unconnected, ``sts_marker_bad`` among them, and counts for the partition's
coverage and mutants but not at a release. The modes are ``func`` and
``shift``, with one SDC each under ``flow/sdc/``.

Project scripts measure what the sign-off command does not. These are
utilization as defined in section 6.4, channel widths and the other floorplan
and scan targets (``scripts/check_floorplan.py``), flat timing, skew and
insertion across the hierarchy, the Gray-bus spread and delay, the latency
over eight relocks, the SLVT share (at most 25% of cells), a scan shift
simulation through every chain and a four-state reset simulation.

11 Open items
=============

The marker values stand in the Surat-FDI interface, section 7. The common
bytes CM0 to CM5 are those of 400GBASE-R (IEEE 802.3, Clause 119). The lane
bytes are stand-ins with at least nine bits of distance between the UM0 to
UM2 of any two lanes, and they must be checked against the 800GBASE-R values
of IEEE 802.3, Clause 172, before tape-out. Once replaced, the markers must
still differ from one another in more than 8 bits.

The M8 and M9 sheet resistance of section 7.2 is an estimate, and timing
figures that rest on the SRAM's typical view are estimates.
