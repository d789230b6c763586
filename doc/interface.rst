===============================
Surat-FDI interface
===============================

Surat-FDI takes four 212.5 Gb/s physical lanes from a SerDes quad on its west
edge and delivers two 400G flows of RS(544,514) codewords to the FEC decoder
on its east edge. This document gives every port and register of the top
``fdi_top`` and of the lane partition ``fdi_lane``, and the outcome wherever
two requests can meet on one address or resource. Cycle counts are in core_clk
cycles unless a row says otherwise.

1 Data formats
==============

1.1 Bit order
-------------

Bit 0 of every bus is the first bit in time. A 256-bit ``rx_dataN`` word
carries bit ``j`` of stream ``j mod 8``, so each of the eight streams receives
32 bits a cycle, with stream bit ``i`` taken from ``rx_dataN[8*i + s]``. The far
end places the eight PCS lanes of one group on the eight streams in any order,
and each PCS lane may start at any bit offset.

1.2 Lane words
--------------

A lane word is 32 consecutive bits of one PCS lane. The partition output
``lane_data[255:0]`` holds eight lane words, sorted so that bits
``32*k + 31 : 32*k`` carry PCS lane ``8*g + k`` of group ``g = lane_group``. In a
word flagged by ``lane_marker`` all eight lane words start with their marker.

1.3 Alignment markers
---------------------

Each PCS lane carries a 120-bit marker once a marker period. The marker is
sent as fifteen bytes, CM0 CM1 CM2 UP0 CM3 CM4 CM5 UP1 UM0 UM1 UM2 UP2 UM3
UM4 UM5, byte 0 first and each byte least significant bit first. CM0 to CM5
are common to all 32 PCS lanes. UM3 to UM5 are the complement of UM0 to UM2
(good parity). UM0 to UM2 identify the PCS lane. The values of the 32 markers
stand in the table of section 7 and in the package ``fdi_marker_pkg``.

Each marker is the first 120 bits of its lane's share of a codeword pair and
is carried through to the east edge as data.

1.4 Marker period
-----------------

The marker period is counted in lane words of one PCS lane. Its reset value
is 87,040 words (4,096 codeword pairs of 680 bits). A period written over AHB
must be a multiple of 85 words (4 codeword pairs, 2,720 bits), so that every
marker starts a codeword pair on a lane word boundary, and at least 340 words.

1.5 Flows, codewords and beats
------------------------------

Flow F carries PCS lanes ``16*F`` to ``16*F + 15`` (groups ``2F`` and ``2F+1``).
Its flow lane ``l`` is PCS lane ``16*F + l``. The 10-bit symbols of codewords A
and B alternate, A0 B0 A1 B1 and so on, and are dealt round-robin to the 16
flow lanes. Symbol ``c`` of codeword A therefore travels on flow lane
``2*(c mod 8)`` and symbol ``c`` of B on flow lane ``2*(c mod 8) + 1``, each at
symbol position ``c div 8`` of that lane's 680-bit share of the pair. Symbol
bit ``b`` of a lane symbol at position ``p`` is lane bit ``10*p + b``.

An east-edge beat carries 48 symbols of one codeword: beat ``n`` (0 to 11)
carries symbols ``48*n`` to ``48*n + 47`` with symbol ``48*n + j`` in bits
``10*j + 9 : 10*j``. Beat 11 carries symbols 528 to 543 in bits 159 to 0 and
zeros above. Beats of A and B alternate, A0 B0 A1 B1 up to B11. The output has
no backpressure, and a flow's output carries a beat in at most 94% of cycles
at full line rate.

2 Top-level ports
=================

The top's ports are listed below by edge. All outputs are driven from
registers.

.. list-table:: fdi_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clkN`` (N = 0 to 3)
     - in
     - 1
     -
     - recovered clock of physical lane N, 830.08 MHz +/-100 ppm
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - reset of lane N's rx_clk domain, active low
   * - ``rx_dataN``
     - in
     - 256
     - rx_clkN
     - lane N's bits, section 1.1
   * - ``fecF_data`` (F = 0, 1)
     - out
     - 480
     - core_clk
     - one beat of flow F, section 1.5
   * - ``fecF_valid``
     - out
     - 1
     - core_clk
     - ``fecF_data`` carries a beat
   * - ``fecF_start``
     - out
     - 1
     - core_clk
     - the beat is beat 0 of its codeword
   * - ``fecF_tag``
     - out
     - 1
     - core_clk
     - 0 for codeword A, 1 for codeword B
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core_clk domain, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 500 MHz or any lower frequency
   * - ``hresetn``
     - in
     - 1
     - async assert, hclk release
     - AHB reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``pm_lane_locked[3:0]``
     - out
     - 4
     - core_clk
     - partition N has all eight PCS lanes locked
   * - ``pm_flow_locked[1:0]``
     - out
     - 2
     - core_clk
     - flow F is aligned and delivering codewords
   * - ``pm_lane_degraded[3:0]``
     - out
     - 4
     - core_clk
     - a PCS lane carried by physical lane N is degraded, 0 while partition N is not locked
   * - ``scan_clk``
     - in
     - 1
     -
     - 200 MHz scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan: clock roots take scan_clk, resets held released
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in[95:0]``, ``scan_out[95:0]``
     - in, out
     - 96
     - scan_clk
     - chains 0 to 31 are the top's own, chains ``32 + 16*N + k`` are chain k of partition N

3 Partition ports
=================

The partition ``fdi_lane`` has the ports below. All outputs are driven from
registers.

.. list-table:: fdi_lane ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data[255:0]``
     - in
     -
     - rx_clk
     - SerDes side, as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     -
     - core clock and the raw core reset
   * - ``lane_data[255:0]``
     - out
     - 256
     - core_clk
     - eight lane words in PCS lane order, section 1.2
   * - ``lane_valid``
     - out
     - 1
     - core_clk
     - ``lane_data`` holds a word; only while ``lane_locked``
   * - ``lane_marker``
     - out
     - 1
     - core_clk
     - the valid word starts with the eight markers
   * - ``lane_anchor``
     - out
     - 1
     - core_clk
     - one-cycle strobe, launched exactly five core_clk edges after the EB read register takes the raw word holding the start of the latest of the eight markers; only while ``lane_locked``
   * - ``lane_group[1:0]``
     - out
     - 2
     - core_clk
     - the group named by the eight markers; valid while ``lane_locked``
   * - ``lane_locked``
     - out
     - 1
     - core_clk
     - all eight PCS lanes locked, eight distinct lane numbers of one group, and the markers aligned
   * - ``lane_err_count[55:0]``
     - out
     - 56
     - core_clk
     - bits ``7*k + 6 : 7*k`` count the marker bits of slot k that differ from PCS lane ``8*g + k``'s marker (0 to 120)
   * - ``lane_err_valid``
     - out
     - 1
     - core_clk
     - one-cycle strobe at each marker whose word the partition sent while locked, the marker at which a stream unlocks included, unless ``cfg_relock`` or ``sts_eb_overflow`` is high two or more cycles before the strobe, or a reset comes before it; ``lane_err_count`` is valid with it
   * - ``cfg_marker_period[16:0]``
     - in
     - 17
     - core_clk
     - marker period in lane words, from the register file
   * - ``cfg_relock``
     - in
     - 1
     - core_clk
     - one-cycle request: unlock all eight lanes and search again
   * - ``sts_lane_locked[7:0]``
     - out
     - 8
     - core_clk
     - stream s is locked to a marker
   * - ``sts_group_error``
     - out
     - 1
     - core_clk
     - level: the locked streams name lanes of more than one group or one lane twice, or the starts of the eight markers span more than four raw lane words
   * - ``sts_eb_overflow``
     - out
     - 1
     - core_clk
     - one-cycle strobe: the EB read side saw the pointers more than six apart
   * - ``sts_marker_bad``
     - out
     - 1
     - core_clk
     - one-cycle strobe: a locked stream saw a bad marker
   * - ``sts_lock_lost``
     - out
     - 1
     - core_clk
     - one-cycle strobe: a locked stream unlocked after four bad markers in a row
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - chains 0 to 3 are on rx_clk, 4 to 15 on core_clk

4 Operation
===========

4.1 Lock
--------

Each stream's searcher compares the 48 common marker bits at
``MARKER_POSITIONS`` bit offsets a cycle, and must match them exactly. Below 32
positions it steps its offsets by ``MARKER_POSITIONS`` after each marker period
without a hit. A stream locks when it sees two markers one marker period
apart at the same offset, both with good parity and the same lane number. A
searcher checks one candidate at a time. A hit with good parity and a valid
lane number holds it until the next period's check, so a copy of a marker in
the data can delay the lock by one marker period.

Once locked, a stream checks the marker at each predicted position. A marker
is bad when more than 8 of its 120 bits differ from the expected marker of
the stream's lane number, and four bad markers in a row unlock the stream.
Each marker's bit-error count is reported on ``lane_err_count`` whether it is
good or bad. ``lane_err_valid`` pulses at every marker whose word the
partition sent while locked, unless ``cfg_relock`` or ``sts_eb_overflow`` is
high two or more cycles before the strobe, or a reset comes before it. This
includes the fourth bad marker in a row, at which its stream unlocks, and the
marker at which a slipped or rewired stream ends the partition's lock. That
marker's eight counts are reported and added to the lanes' ERR_COUNT.
The limit of 8 follows from the correctable error rate in the
specification's section on lock, so that bit errors the FEC corrects never
unlock a lane.

The partition locks when all eight streams are locked with eight distinct
lane numbers of one group, and the starts of its eight markers lie in at most
four consecutive raw lane words. This holds for every spread up to 96 bit
times and for none above 127. Otherwise it raises ``sts_group_error``. The
partition checks the spread at the first marker after its last stream locks,
and raises ``lane_locked`` with that marker's word or the next marker's,
within two marker periods of the last stream's lock. The bit-slip and word
delay of each stream then put all eight markers at bit 0 of one output word.

``cfg_relock`` unlocks all eight streams in the next cycle and restarts the
search, also when a stream is part way through locking.

4.2 Deskew and flow lock
------------------------

The top writes each locked partition's valid words into its four SRAMs and
keeps the address of each marker word. When all four partitions are locked,
report four different groups, and hold the marker word of one marker period,
reading starts at the marker addresses, and a word is read when all four
lanes have written it. A word is never read in the cycle in which it is
written. A lane that would overwrite an unread word, or a marker that has no
partner in the other lanes within 128 words, sets DESKEW_ERROR, drops both
flow locks and restarts the deskew at the next marker of all four lanes. So
does a marker of one lane that is read in a word in which another lane has no
marker, as happens when MARKER_PERIOD is written while the flows run
(section 5.1).
Four locked partitions that do not name four different groups set
GROUP_CONFLICT and the deskew does not start. Until all four partitions are
locked, a stored marker word that ages out is dropped without an error, since
partitions that lock at different times are normal at bring-up. A
deinterleaver buffer overflow, which only a partition that breaks its output
timing can cause, also sets DESKEW_ERROR and restarts the deskew.

``pm_flow_locked[F]`` rises with the first beat of flow F after the deskew
starts and falls when the deskew stops or a partition unlocks. The output's
valid stays low while a flow is not locked. Between an EB overflow, which
needs an rx clock far faster than its rating, and the fall of
``pm_flow_locked``, the flows' beats are not defined.

4.3 Latency
-----------

The first beat of the codeword pair that starts with a marker leaves the
east-edge register exactly 8 edges after the edge that launches the latest
of the four partitions' ``lane_anchor`` strobes for that marker, which is 13
core_clk edges after the EB read register takes the slowest lane's marker
word. This holds at every marker, after a relock and in continuous traffic.

5 Registers
===========

The register file lives on core_clk and is reached over AHB-Lite. Every
register is 32 bits wide, at a byte address that is a multiple of 4. Fields
not listed read 0 and ignore writes. An access to an address not listed, or
with ``ahb_hsize`` other than 3'b010, gets an ERROR response and changes
nothing. A write to a read-only register gets OKAY and changes nothing.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0FD1_0001
     - identification
   * - 0x004
     - CONTROL
     - WO, reads 0
     - 0
     - [3:0] RELOCK: 1 sends ``cfg_relock`` to partition N; [8] COUNTER_CLEAR: 1 clears every error counter and degraded flag
   * - 0x008
     - MARKER_PERIOD
     - RW
     - 87040
     - [16:0] marker period in lane words
   * - 0x00C
     - DEGRADE_THRESHOLD
     - RW
     - 0xFFFF
     - [15:0] error count at which a PCS lane is degraded, 0 disables the flags
   * - 0x010
     - STATUS
     - RO
     - 0
     - [3:0] partition N locked; [5:4] flow F locked; [6] deskew running; [15:8] group of partition N in bits ``8+2N+1 : 8+2N``, valid only while partition N is locked
   * - 0x014
     - ERROR
     - W1C
     - 0
     - [3:0] EB_OVERFLOW of partition N; [7:4] GROUP_ERROR of partition N; [11:8] LOCK_LOST of partition N; [12] GROUP_CONFLICT; [13] DESKEW_ERROR
   * - 0x018
     - DEGRADED
     - RO
     - 0
     - [31:0] bit i is 1 while ERR_COUNT_i is at or above a non-zero DEGRADE_THRESHOLD, compared every cycle
   * - 0x01C
     - STREAM_LOCK
     - RO
     - 0
     - bits ``8N+7 : 8N`` are ``sts_lane_locked`` of partition N
   * - 0x080 + 4*i (i = 0 to 31)
     - ERR_COUNT_i
     - RO
     - 0
     - [15:0] marker bit errors of PCS lane i since the last clear, saturating at 0xFFFF

The eight counts of each ``lane_err_valid`` strobe are added to the counters
of the PCS lanes that carry them, except under GROUP_CONFLICT as given in
section 5.1. The ERROR bits are set by their events and cleared by writing 1.
GROUP_ERROR is set while a partition reports it.

5.1 Requests that meet
----------------------

The outcomes below hold wherever two requests meet in one cycle.

.. list-table:: Outcomes of requests that meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - COUNTER_CLEAR and a marker error for a counter in one cycle
     - the clear wins: the counter reads 0 and that marker's count is lost
   * - AHB write to DEGRADE_THRESHOLD in the cycle a counter is compared
     - that cycle compares with the old threshold, later cycles with the new one
   * - AHB write to a counter in the cycle it is updated
     - the write is ignored (RO), the update is kept
   * - W1C write to ERROR in the cycle an event sets the same bit
     - the event wins: the bit stays set
   * - RELOCK while a stream is locking
     - the stream restarts its search; the partial lock is discarded
   * - RELOCK between a marker word and its ``lane_err_valid``
     - no strobe, and the marker is not counted; a ``cfg_relock`` in the cycle just before the strobe leaves the strobe and its count
   * - Marker counts of one PCS lane from two partitions that name the same group (GROUP_CONFLICT), in one cycle
     - added once, from the lower-numbered partition
   * - Write to MARKER_PERIOD while streams are locked
     - Each stream counts its lane words from its last marker. The count is cleared by a relock (``cfg_relock`` or an EB overflow) and never runs past the period's end. The new period takes effect two core cycles after the write, and a locked stream then expects its next marker at the new spacing from its last one. A stream whose count is already at or past the new period's end expects a marker on its next raw word, finds bad markers and unlocks after four. The flows may stop with DESKEW_ERROR before software relocks, and software must still relock after changing MARKER_PERIOD.
   * - AHB access while core_rst_n is asserted, and the access in flight when it asserts
     - ERROR, nothing changes
   * - AHB access that the slave has already answered with ahb_hreadyout high when core_rst_n asserts
     - completes with OKAY and its read data
   * - AHB access that starts within three hclk cycles after core_rst_n rises
     - ERROR while the slave's synchronized copy of core_rst_n is still asserted, which is the register file's own reset; nothing changes
   * - AHB access in the first hclk cycle after the slave's copy of core_rst_n is released (at most three hclk cycles after core_rst_n rises)
     - carried out once, as any other access (hreadyout low until it completes)
   * - AHB access in the first hclk cycle after hresetn rises
     - accepted: hreadyout stays low until the slave's internal reset has ended, then the access is carried out once
   * - SRAM read and write of one address
     - never in one cycle: a word is read at the earliest in the cycle after its write

6 Resets
========

Each domain has its own reset, and a reset of one domain alone behaves as
below. No port accepts a transfer while the logic behind it is in reset. Each
reset must be held asserted for at least four edges of every clock that takes
it (rx_rst_nN for rx_clkN and core_clk, core_rst_n for core_clk, rx_clkN and
hclk, hresetn for hclk and core_clk).

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rx_rst_nN``
     - partition N ignores ``rx_dataN`` and its EB write side holds empty. A synchronized copy clears the EB read side and the lock of its eight streams. Both flows stop (valid low) until lane N relocks and the deskew realigns. The other partitions keep their lock.
   * - ``core_rst_n``
     - all core_clk logic clears, registers and counters included. A synchronized copy holds every EB write side empty. The AHB slave ends an access in flight with ERROR and answers every access with ERROR until the core domain is out of reset. An access that the slave has already answered with ``ahb_hreadyout`` high when core_rst_n asserts completes with OKAY and its read data. While in reset, the core side of the register handshake follows the synchronized request toggle, so no access is carried out twice after release.
   * - ``hresetn``
     - the AHB slave clears. The request toggle, address, write flag and data are held until the core side's handshake copy has been cleared, so an access in flight is either carried out whole or not at all. Register contents and traffic are untouched.

7 Marker values
===============

The markers below are carried by ``fdi_marker_pkg``, generated with this table
by ``tools/marker_table.py``. CM0 to CM5 are the 400GBASE-R common bytes. The
lane bytes are stand-ins with at least nine bits of distance between lanes,
and must be replaced by the 800GBASE-R values of IEEE 802.3 Clause 172 before
tape-out.

.. include:: marker_table.rst
