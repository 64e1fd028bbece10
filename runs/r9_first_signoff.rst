.. ---------------------------------------------------------------------------
.. r9_first_signoff.rst  run R9, partition to GDS and its first sign-off
.. ---------------------------------------------------------------------------

===================================================
Run R9: the partition's first full sign-off run
===================================================

1 Partition
===========

Run R9 took the partition (RTL of commit 0f6052c) from scan stitching to GDS
with signal routing up to M6, SLVT recovery after the global-route repair and
chains that end on registers with a reset. Detailed routing converged to 2
violations in 20 iterations, against a plateau of about 140 in run R8, which
routed up to M7 and was stopped at iteration 15. The full ``signoff run`` then
gave SIGNOFF FAIL, with the checks below failing.

===========  ==================================================================
Check        Result in run R9
===========  ==================================================================
slack        setup -14.8 ps at SS (50 endpoints, ``link_write1_enable`` into
             the write queue of L4), output setup -6.0 ps, hold -1.5 ps in func
             and -7.9 ps in shift at FF
electrical   503 slew misses at SS behind one INVx1 that power recovery had
             downsized on a net of 24 loads
lvs, drc     15,667 shapes of the database missing from the GDS and 6,895
             V1 enclosure markers; 2 shorts of VDD and VSS to cursor pins
routing      49 shorts between the M6 straps and the M6 cursor pins on the
             west edge, 2 M4 spacing markers at SRAM pins
ir           0.466% on VDD and 0.450% on VSS (0.4% allowed) at L4
sdc          no budget given for ``scan_in`` and ``scan_out`` in func
structure    ``test_mode`` unread in the partition
mutants      20 of 30 (85% needed), control 19 of 20
===========  ==================================================================

Placement, grid, macros, size, parasitics, corners, crossings, equiv, rtl,
exceptions, clocks, constrained, bench, coverage, gatesim and power passed.

2 Causes and fixes
==================

The DEF was written after extraction, which drops the router's patches, so
the GDS lost them. It is now written first. The M6 straps ran to the die
edge through the cursor pins, so the partition's core now starts 0.54 um
inside its west edge, with the M7 straps moved to keep the supply pins where
they were. The weak driver came from power recovery, which is now followed
by electrical repair. The global-route repair takes a 20 ps setup margin and a
10 ps hold margin, and the link inputs keep their 30 ps hold budget in shift
as in func. M5 straps of the partition are 0.24 um wide, for the SRAM current.
These changes make run R10.

3 Top clock tree
================

The top's first tree put a chain of 198 delay buffers (4.6 ns) ahead of every
register, because the tree builder balanced the registers against the
partition's own clock tree, which its timing view gives as 175 ps of
insertion delay. Setup before repair was -4.5 ns. The tree is now built
without macro insertion delay, and the partition's clock gate takes its clock
from the port net, so that the partition's registers arrive near the top's.
Before repair the top then read -120 ps of setup and -43 ps of hold.
