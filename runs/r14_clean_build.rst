.. ---------------------------------------------------------------------------
.. r14_clean_build.rst  run R14, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
Run R14: make signoff from a clean checkout
==============================================

1 What the run used
===================

Run R14 is ``make signoff`` in a fresh clone of commit 307a50f with an
empty build folder: synthesis of both levels, the partition through its
tree stage, then the partition to its final stage and its sign-off run
(6 threads) beside the top to its ECO stage (12 threads), then the top's
final stage, the hand-off views, the top's sign-off run and the own checks.
Both sign-off runs were made with ``--record``. The clone had no lock
folder beside it, so its lock checks read N/A.

A first start of the target stopped in synthesis: the command that the
partition's side was to run after its final stage had been passed to the
sub-makes on their command line, and the synthesis scripts of the flow
read it. The target now runs the partition's sign-off through a target of
its own (``upper-signoff``), and a failed build stops it (commit 307a50f).

2 Timeline
==========

The table gives the end of each stage (15 cores, 47 GB).

=========================  ======  ============================================
Stage                      End     Note
=========================  ======  ============================================
start                      21:12
partition tree stage       21:19   synthesis of both levels included
top global route           22:01   placed 21:30, tree 21:45
partition global route     22:17
partition detailed route   22:52   0 markers
partition ECO and final    23:30   every net routed again
partition sign-off         23:52   beside the top's detailed route
top detailed route         00:00   1 h 54 min, 0 markers, peak 35.1 GB
top final and views        00:10
=========================  ======  ============================================

The build took 2 h 58 min. The top's detailed route went through the same
marker counts as run R13's (35,568, 6,932, 5,718 and so on to 0), and the
partition's sign-off run gave exactly run R13's figures, so the flow repeats
at these thread counts from synthesis on.

3 Results
=========

The partition's full run read SIGNOFF OPEN with 23 checks passed; open:
mutants (25 of 30 with the bench of that commit), slack (setup -13.7 ps and
output setup -21.8 ps at SS) and electrical (7 slew pins at SS, worst
0.40 ns), as in run R13.

The top's full run read SIGNOFF OPEN with 22 checks passed; open: mutants
(24 of 30 with the bench of that commit), rtl, ir (VDD_Q 2.99%, VSS 2.56%),
slack (setup -10.6 ps at SS in func and func_qoff, hold -1.7 ps at FF),
electrical (7 slew pins at SS, 1 at TT) and levels (the partition's run is
OPEN). Its figures equal run R13's partial run, and it is the top's
recorded run in runs/signoff.csv. The top's run took 62 minutes.

4 Own checks
============

The target then ran the own checks on the final databases and the two
sign-off runs, and ended with ``failed: flat-timing ir-sum``:

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
flat-timing         fail    setup -10.6 ps at SS in func (24 endpoints),
                            hold -1.7 ps at FF (1 endpoint); the partition's
                            registers clocked 4.4 ps after the top's at SS
ir-sum              fail    on sign-off's figures (3.32% and 2.89% at peak)
ir-distributed      pass    sums within 2.4% at peak and 3% at 1.25 times
check-scan          pass    every chain shifts at its listed length
check-xprop         pass    no control output unknown in 400 cycles
check-domain-off    pass    clamps hold with VDD_Q off, upper queues served
                            after two power-ups
check-slvt          pass    20.8% partition, 25.1% top, 24.5% together
check-floorplan     pass
==================  ======  ===================================================

The two failures are the timing misses above and the sign-off ir figures
that stand in a 'tool:' row. The -bad twins of the own checks were not run
in this target; ``make ci`` runs three of them.
