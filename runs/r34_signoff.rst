.. ---------------------------------------------------------------------------
.. r34_signoff.rst  run R34, make signoff with the frozen core outline
.. ---------------------------------------------------------------------------

=====================================================================
Run R34: the repaired scheduler RTL in the frozen outline
=====================================================================

1 What was run
==============

Run R34 is ``make signoff`` from a fresh clone of commit 7afd1c1 with an
empty build folder, started at 00:42 and ended at 04:31 (3 h 49 min), in one
pass with no stage run by hand. Against run R33 (commit 71461d7) it holds
the frozen core outline of commit 224d613, the domain-off check of commit
fa574db and documents. Its outline is 280.908 by 182.250 um of core, which
gives run R31's dies again: 298.188 by 199.530 um at the top and 73.548 by
182.250 um for the partition. Six threads built the partition beside the
top's twelve, and ``signoff run`` 1.6d judged both levels.

The checkout still held the pending rows of both die areas, which run R33
had missed. The partition's sign-off beside the top's routing therefore
ended SIGNOFF FAIL on goals alone: its die area passed (13,404 um2 against
13,405) and the check asked for the row to be removed, since nothing failed
under it. Both rows were removed in commit fbff66d. At 02:51, while the top
was in its ECO, the run's ``signoff/pending`` was replaced by that of
commit fbff66d and ``signoff run -j 6 signoff/ferret_upper.toml --record``
was run again on the partition's final database, unchanged; it gave
SIGNOFF PASS at 02:59, and the top's sign-off, which the run started at
03:35, read that report and the new list. Nothing else of the checkout was
changed. The in-run report of the partition is the only figure of the run
that this replaces; its figures are identical.

The top's ``drop/VDD_Q`` 'tool:' row was tried again in this run and is
unchanged (2.0614%).

After the run, in its build folder, from 04:38 to 05:30:
``make release-check`` (partition SIGNOFF PASS, 29 checks; top SIGNOFF
FAIL, 29 checks passed, ir failed on drop/VDD_Q, since the release bars
take no pending row); ``make HANDOFF_BUILT=1 handoff-sdc handoff-set
handoff-readback``, every level, mode and corner PASS
(runs/handoff_readback_r34.txt; ``scan_out[18]`` and ``scan_out[19]``
stay unconstrained in the top's shift mode); ``make boundary-compare``
(the view reads setup out of the partition up to 16.5 ps better than flat
timing in func at SS, 15.6 ps at TT, 17.1 ps at FF, and shift paths up to
68.3 ps better; func_qoff lists no boundary path); ``make clock-report``
(core_clk at SS: 10,932 top registers 280.7 to 350.7 ps, skew 70.0 ps;
macros 332.1 to 374.2 ps, the partition's clock pin at 374.2 ps); and
``make pictures-routed picture-plan``, whose pictures in this folder are
now run R34's.

2 Timeline
==========

====================================  ===========  ============================================
Stage (top unless named)              Ended        Figures (top repair figures include the margins)
====================================  ===========  ============================================
synthesis, both levels                00:47        top 91,303 cells, 10,690.5 um2; partition
                                                   11,165 cells
partition through its tree            00:47        views written from the tree stage
placement                             00:53
tree (cts)                            01:06        after repair setup +12.0 ps, hold +7.3 ps;
                                                   1,532 hold buffers
global route                          01:18        after repair setup +6.1 ps, hold +8.5 ps;
                                                   453 hold buffers; no overflow
partition to its final stage          02:23        partition sign-off SIGNOFF FAIL on goals
                                                   alone (the stale row, section 1)
detailed route                        02:26        65 min at 12 threads, peak 37.2 GB, no
                                                   violation
ECO, func                             02:41        before repair -35.0 / -26.0 ps; 35 nets for
                                                   slew (11 resized, 5 buffers), 145 resized and
                                                   5 buffers for setup, 22 hold buffers; after
                                                   +15.2 / +5.1 ps
ECO, shift and func_qoff              02:47        shift hold +6.2 ps; func_qoff setup +11.0 ps
ECO route                             03:20        2,516 nets (171 changed cells and their
                                                   neighbours), peak 37.4 GB
slew                                  03:24        no slew or capacitance violation, no repair
swap                                  03:28        40 setup swaps, no hold swap; after +8.1 /
                                                   +5.3 ps
final, GDS, views                     03:35
top sign-off                          04:00        SIGNOFF OPEN, ir open on drop/VDD_Q
own checks                            04:31        flat timing fails on slew alone, the other
                                                   seven pass (section 4)
====================================  ===========  ============================================

3 Sign-off figures
==================

From build/signoff/NAME/report.json of the run (the partition's from its
second run, section 1).

=================================  ==================  ==================
Figure                             ferret_upper        ferret_drs
=================================  ==================  ==================
Verdict                            SIGNOFF PASS        SIGNOFF OPEN (ir on
                                   (28 passed)         the 'tool:' row; 28
                                                       passed)
Setup, worst (func, SS)            +5.3 ps             +15.6 ps
Hold, worst                        +10.5 ps (FF)       +6.0 ps (FF, every mode)
Die area                           13,404 um2 (limit   59,497 um2 (limit
                                   13,405)             59,500)
Placed cells                       13,096              94,379
Cell area                          1,534.4 um2         12,116.7 um2
Power on the workload              31.2 mW             90.4 mW
Clock latency, mean at registers   167.6 ps (SS)       303.2 ps (SS)
Clock skew                         28.0 ps             65.5 ps
IR, worst rail                     VSS 0.259%          VDD_Q 2.061% (open);
                                                       VSS 1.811%, VDD
                                                       1.247%
=================================  ==================  ==================

The partition's figures equal run R31's, whose partition was built from
the same RTL in the same outline.

4 Own checks
============

``make signoff`` ran them on the final databases after the top's sign-off.

- ``make flat-timing``: FAIL on slew alone in all nine modes and corners.
  Setup +15.6 ps (SS, func and func_qoff), hold +6.0 ps (FF, func_qoff);
  no capacitance violation. Pins over the 320 ps limit, all first cells of
  the partition's inputs: 36 at SS (worst ``u_upper/input44/A``,
  487.8 ps), 16 at TT and 11 at FF (design review, IF-10).
- ``make ir-sum``: PASS, VDD_Q 2.319% at peak and 2.899% at 1.25 times,
  VSS 2.070% and 2.588%.
- ``make ir-distributed``: PASS, VDD_Q 0.139%, VSS 0.805%.
- ``make check-scan``: PASS, 20 chains, longest 645.
- ``make check-xprop``: PASS.
- ``make check-domain-off``: PASS, 1,010 registers and 6 macros unknown at
  each of 2 power-ups, 65 requests and 41 status words checked.
- ``make check-slvt``: PASS, 20.9% partition, 22.6% top, 22.4% combined.
- ``make check-floorplan``: PASS, 334 clamps within 10 um of their pins.

5 Result
========

The die areas are back within their locked limits. The layout of the
repaired RTL is signed off at the partition, and the top is SIGNOFF OPEN
on the same 'tool:' row as release 1.0. Flat
timing's slew check stays failed; commit d86f8d0 drives each partition
input from a BUFx4 at its pin (design review, IF-10), which this run does
not hold.
