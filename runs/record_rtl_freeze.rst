==========
RTL freeze
==========

The RTL of both levels is frozen at commit 1b7edb6, the last commit that
changed ``rtl/``. Later RTL changes need a reason from a report, a review
finding or a failing test, and are listed here with it.

The reports read before the freeze are listed below. None of them calls for
an RTL change.

==============================  =========================================  ===============================
Report                          Result                                     Run
==============================  =========================================  ===============================
partition sign-off              SIGNOFF PASS, every check                  ``lane-signoff-2``
top structure                   no latch, loop or undriven net; 16 unread  ``top-old-full``
                                AHB inputs listed with their reason
top crossings                   every crossing listed, structure proved    ``top-old-full``
top equivalence and RTL match   final netlist equals synthesis and RTL     ``top-old-full``
top gate simulation             bench passes on both netlists              ``top-old-full``
coverage, lines and branches    top 100% and 99.3%, partition 100%, 100%   ``top-coverage-1``,
                                                                           ``lane-coverage-1``
mutants                         top 29 of 30 and 19 of 20                  ``top-coverage-1``
scan shift, top final netlist   96 chains, 31,964 flops                    ``scripts/scan_shift.py``
reset simulation, top netlist   no control output unknown after reset      ``scripts/reset_sim.py``
latency, final netlists         13 edges at nine locks and 16 markers      ``scripts/latency.py``
==============================  =========================================  ===============================

The timing, drop and utilization misses of the top are layout work and leave
the RTL as it is. The unreachable branch of the error counters (line 133) and
the branch that needs 290 us of traffic (line 134) stay uncovered, as
recorded in ``record_coverage.rst``.
