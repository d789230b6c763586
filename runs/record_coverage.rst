====================================
Testbench coverage and mutants
====================================

Runs ``top-coverage-1`` and ``lane-coverage-1``, testbench at commit f187a4e,
RTL at 1b7edb6 with ``MARKER_POSITIONS`` = 16. Both come from ``make
ci-bench``, which runs ``signoff run signoff/fdi_top.toml --only
lock,design,bench,coverage,mutants -j 8`` and then ``signoff run
signoff/fdi_lane.toml --only lock,design,coverage -j 8``. The partition's
mutants come from ``signoff run signoff/fdi_lane.toml --only mutants -j 8``.
The figures before are from ``--only coverage`` and ``--only mutants`` runs of
both configurations at commit d040d51.

The top's ten runs already covered 99.7% of the RTL's lines and 98.6% of its
branches. The partition's configuration had never produced a figure. Its bench
did not build, because the SRAM model was missing from its files, and with the
model listed the workload run failed at once:

.. code-block:: text

   %Error-MODMISSING: rtl/fdi_sram_128x64.sv:16:3: Cannot find file containing module: 'fakeregfile_128x64'
   BENCH FAIL flow 0: lost lock at pair 0

The sign-off passes the period of the first clock in the design's list, which
for the partition is rx_clk, and the testbench took it as the core_clk period.
A core clock of 1.2045 ns cannot keep up with the EB. The partition's runs now
carry ``+period_clock=rx_clk``, under which the testbench checks the given
period against the far end's rate and keeps core_clk at 1.0 ns. The partition
is judged on the top's eleven runs, through ``dut.u_lane0``.

The new run ``lock_rules`` checks the lock rules of the Surat-FDI
specification, section 3.3, that no run reached:

* the marker that completes a lock carries nine to 24 bit errors in its pad
  bytes, which no lock rule reads, and three bad markers after it leave every
  stream locked,
* four bad markers with their errors in the pad bytes alone, and four markers
  that read as zeros, each unlock every stream and set LOCK_LOST,
* lane codes one bit from a PCS lane's, with good parity, lock no stream,
* marker starts 128 to 160 bit times apart give GROUP_ERROR and no lock,
* one PCS lane twice on each of the 28 stream pairs of every partition, one
  pair a round, and a lane of another group, give GROUP_ERROR and no lock,
* three holds of core_clk (8.8, 9.6 and 10.4 ns) give EB_OVERFLOW and a relock.

Each check was seen to fail on an RTL copy with the fault it looks for, outside
the repository. The run takes 60 us of simulated time (4.5 s).

Coverage before and after is given below.

.. csv-table:: Coverage
   :header-rows: 1

   Configuration, Lines before, Branches before, Lines after, Branches after
   fdi_top, 99.7% (753 of 755), 98.6% (288 of 292), 100% (755 of 755), 99.3% (290 of 292)
   fdi_lane, no figure (bench did not build), no figure, 100% (355 of 355), 100% (135 of 135)

The mutant draws are the sign-off's, unchanged. Their results are given below.

.. csv-table:: Mutants caught
   :header-rows: 1

   Configuration, Draw, Before, After
   fdi_top, all modules, 28 of 30, 29 of 30
   fdi_top, control logic, 18 of 20, 19 of 20
   fdi_lane, all modules, not run (bench did not build), 27 of 30
   fdi_lane, control logic, not run, 19 of 20

``lock_rules`` catches the top's ``difference_locked`` stuck at 1 (u_lane3
stream 1) and the ``conflict_now`` term of streams 1 and 7 in u_lane1, and the
partition's two ``lane_found`` stuck at 1 and its ``bad_run`` clear on the lock
condition. The survivors below change no port of the top in an RTL simulation.

.. csv-table:: Survivors
   :header-rows: 1

   Configuration, Mutant, Why no port changes
   fdi_top, SRAM write clock inverted (rtl/fdi_sram_128x64.sv:16), "The write moves half a cycle earlier, which only a read of the same address at the next edge could see. The deskew never reads a word in the cycle of its write, and in an overrun, the one case where it would, the read pipeline is cleared before the word is marked valid."
   fdi_top, ``read_valid`` stuck at 1 as the enable of ``reg_rdata`` (rtl/fdi_ahb_regs.sv:450), "The read registers change only after ``access_valid``, and ``read_valid`` follows one cycle later, so ``reg_rdata`` takes the same values. It differs only after a flush or core reset, and every later access reloads it before its acknowledge."
   fdi_lane, ``write_reset ? '0 : rx_word`` bit 95 (rtl/fdi_lane_ingress.sv:112), "EB entries written in reset are written again before the read side can reach them."
   fdi_lane, ``position`` reset value 8 (rtl/fdi_lane_lock.sv:71), "Only the point in the period at which an unlocked searcher steps its offsets moves. The specification fixes no lock time finer than that."
   fdi_lane, ``marker_bad`` (rtl/fdi_lane_lock.sv:252) and ``sts_marker_bad`` (rtl/fdi_lane.sv:370), "``sts_marker_bad`` has no load at the top (``marker_bad_unused``), and the testbench may not reach inside the design."

Two branches of the top are not covered. ``rtl/fdi_error_counters.sv:133``
(the counter holds) cannot be reached in functional mode, because the
counters' clock gate opens only for the reset, the clear or an update, each of
which takes an earlier branch. ``rtl/fdi_error_counters.sv:134`` (the counter
saturates at 0xFFFF) needs 65,535 counted bit errors on one lane. With four
bad markers unlocking a stream, at most 368 errors count in four markers, so
saturation takes about 710 markers, or 290 us at the shortest legal period of
340 words, five times the longest run.

``make ci-bench`` took 12 min 28 s at ``-j 8``, on a machine with a load of 12
to 15 from other flows. The top's command took 9 min 44 s, set by its mutants
(584 s), with bench and coverage running beside them. The partition's coverage
took 2 min 40 s after it, and is the part to move if CI needs the time. The
testbench's runs take 22 s of simulation together, within the bench's limit
of 40 s.

Gate simulation, which repeats every run on the netlists, was not run with the
new run. The specification's run table (section 10.1) does not yet list
``lock_rules``.
