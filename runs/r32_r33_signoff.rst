.. ---------------------------------------------------------------------------
.. r32_r33_signoff.rst  runs R32 and R33, make signoff of the repaired RTL
.. ---------------------------------------------------------------------------

=====================================================================
Runs R32 and R33: the layout of the repaired scheduler RTL
=====================================================================

1 What was run
==============

Commit 5847876 mends two faults of the top's RTL, each found by a bench case
that fails on the RTL before it and passes after it:

- A memory BIST start sampled at the second edge after a SET_UPPER beat that
  changes the upper half's state hung both the BIST and the power sequence.
  The power control called the state settled only with the enable matching
  it, so the start waited for the sequence, while the sequence, held by the
  registered start, waited for the test. Settled is now state ON or OFF: the
  test runs on the banks whose rail is on, and the sequence follows once
  ``mbist_start`` falls (interface datasheet, section 8). The mbist run's
  new starts 1 and 2 cycles after a SET_UPPER of each value failed before
  (``memory BIST (started 1 cycles after SET_UPPER 1) not done within 39720
  cycles``).
- A visit slot kept one pending add, so a second doorbell to a queue whose
  visit waited for the splitter held ``in_ready`` low until the visit
  folded the first add. The slot now sums any number of adds, and the
  visit's carry check covers remaining length, pending sum and new length
  together. The hazards run's new part failed before (``a beat waited 237
  cycles behind adds to a waiting visit, expected at most 32``).

The partition's RTL did not change. Run R32 was ``make signoff`` of commit
dcc4d5f, which also carried two layout changes for the slew at the
partition's inputs (design review, IF-10); it stopped at global route on
both levels. Run R33 is ``make signoff`` from a fresh clone of commit
71461d7, which takes both changes back, with an empty build folder, started
at 20:22 and ended at 23:37 (3 h 15 min), in one pass with no stage run by hand. Its
flow is run R31's, apart from the slew and capacitance check added to
``make flat-timing``. Six threads built the partition beside the top's
twelve, and ``signoff run`` 1.6d judged both levels.

After the run, at commit fa574db on run R33's final databases:
``make check-domain-off`` and ``make check-domain-off-bad`` in the form
that holds the whole partition unknown while VDD_Q is off. The hand-off
set, ``make release-check`` and ``make boundary-compare`` were not made
from this run. ``make pictures-routed picture-plan`` was run on it, and the
routed pictures in this folder are now run R33's.

2 Run R32
=========

Both levels stopped at global route, one cause each.

- The partition's input buffers had been placed at their pins, inside the
  west core edge, before global placement. The strip along that edge then
  overflowed: ``[ERROR GRT-0116] Global routing finished with congestion``
  after 50 iterations, 27 overflows on M4 to M6 at x = 17 to 24 um among the
  cursor write data, link write and BIST read nets.
- The partition's timing views had carried the kit's 320 ps limit on every
  input pin, so the top's ``repair_design`` buffered the nets into the
  partition's pins (68 buffers in 43 nets at global route). One of its
  repeaters could not be legalized within the 60 by 40 um reach:
  ``[ERROR DPL-0036] Detailed placement failed`` on ``wire24516``.

Both changes were taken back for run R33, so that the run changes only the
RTL against run R31. IF-10 stays open.

3 Run R33 timeline
==================

====================================  ===========  ============================================
Stage (top unless named)              Ended        Figures (top repair figures include the margins)
====================================  ===========  ============================================
partition through its tree            20:25        views written from the tree stage
placement                             20:32
tree (cts)                            20:46        after repair setup -5.4 ps, hold +6.5 ps; 1,584
                                                   hold buffers
global route                          20:59        after repair setup +11.5 ps, hold +7.9 ps; no
                                                   overflow
partition to its final stage          20:57        partition sign-off SIGNOFF FAIL on goals alone
                                                   at 21:05
detailed route                        21:46        43 min 42 s at 12 threads, peak 37.0 GB, no
                                                   violation
ECO, func                             22:01        before repair -62.5 / -11.2 ps; 20 slew pins (3
                                                   resized, 5 buffers), 157 resized and 9 buffers
                                                   for setup, 6 hold buffers; after +10.9 / +5.3 ps
ECO, shift and func_qoff              22:04        shift hold +5.3 ps; func_qoff setup +14.5 ps
ECO route                             22:35        2,445 nets in one attempt (30 min 16 s, peak
                                                   37.9 GB)
slew                                  22:39        no slew or capacitance violation, no repair
swap                                  22:44        32 setup swaps and 1 hold swap; after +3.9 /
                                                   +5.2 ps
final, GDS, views                     22:49        final func WNS +15.0 ps
top sign-off                          23:18        SIGNOFF FAIL on levels and goals, ir open
                                                   on drop/VDD_Q
own checks                            23:37        flat timing fails on slew alone, the other
                                                   seven pass (section 5)
====================================  ===========  ============================================

4 Sign-off figures
==================

From build/signoff/NAME/report.json of the run.

=================================  ==================  ==================
Figure                             ferret_upper        ferret_drs
=================================  ==================  ==================
Verdict                            SIGNOFF FAIL        SIGNOFF FAIL
                                   (goals)             (levels, goals; ir
                                                       open)
Setup, worst (func, SS)            +15.6 ps            +15.0 ps
Hold, worst                        +8.5 ps (FF)        +6.0 ps (FF, every mode)
Die area                           13,484 um2 (limit   59,819 um2 (limit
                                   13,405)             59,500)
Placed cells                       12,995              94,762
Cell area                          1,521.4 um2         12,162.8 um2
Power on the workload              31.2 mW             90.6 mW
Clock latency, mean at registers   183.9 ps (SS)       302.5 ps (SS)
Clock skew                         31.6 ps             67.6 ps
IR, worst rail                     VSS 0.266%          VDD_Q 2.084%
DRC, routing                       clean               clean
Lines, branches covered            100%, 100%          100%, 99.7%
Mutants caught                     86.7%, 100% ctrl    90.0%, 95.0% ctrl
=================================  ==================  ==================

The SRAM views are typical only, so every slack through a macro, and power
and IR drop, are estimates.

Goals. The outline was derived from the synthesized area at every build.
The repaired RTL adds 251 um2 of top cells (10,690.5 against 10,439.0 um2
from synthesis), which took the core from 182.250 to 183.330 um high, four
rows more. Both dies grew with it, over the locked limits: the partition to
73.548 by 183.330 um (13,484 um2 against 13,405) and the top to 298.188 by
200.610 um (59,820 um2 against 59,500). Commit 224d613 freezes the core at
280.908 by 182.250 um, the outline of the frozen RTL; on this run's
synthesis the outline script then gives run R31's dies again. The layout
of that commit has not been built.

5 Own checks
============

========================  ======  =========================================================================
Check                     Result  Figures
========================  ======  =========================================================================
flat-timing               FAIL    setup and hold pass in all nine mode and corner runs: func SS setup
                                  +15.0 ps, hold +6.1 ps at FF (func_qoff); slew fails in all nine: 21
                                  pins over 320 ps at SS (``u_upper/input213/A`` 622.0 ps, then
                                  ``input212`` 560.2, ``input211`` 523.2, ``input214`` 499.1 ps), 9 at
                                  TT, 6 at FF (``input213/A`` 560.6 ps), all partition input cells or
                                  the hold buffers behind them; no capacitance violation
ir-sum                    PASS    VDD_Q 2.084% + 0.257% = 2.341% at peak (2.926% at 1.25 times); VSS
                                  1.751% + 0.266% = 2.017% (2.521%); limits 2.4% and 3%
ir-distributed            PASS    stand-in for the top's ir: VDD_Q 0.139%, VSS 0.677%; sums 0.396% and
                                  0.943% at peak, 0.495% and 1.179% at 1.25 times
check-scan                PASS    every chain of both final netlists shifts at its listed length (20
                                  chains, longest 645); pm_q_on_req high through shift and capture
check-xprop               PASS    no control output unknown in 400 cycles after a cold start
check-domain-off          PASS    the earlier form: clamps hold with VDD_Q off; upper queues served after
                                  two power-ups
check-slvt                PASS    SLVT 20.8% (partition), 23.0% (top), 22.7% combined (28% allowed)
check-floorplan           PASS    both final databases, the clamp rule included (334 clamps within
                                  10 um of their pins); utilization 0.648 and 0.510
========================  ======  =========================================================================

The domain-off rows: the run's own ``check-domain-off`` (commit 71461d7)
forced only the partition's outputs unknown. At commit fa574db, on the same
final databases, the check holds every register and macro word of the
partition unknown while VDD_Q is off and reads ``PASS domain_off: 1449
cycles after reset, 65 requests, 41 status words checked, 1010 registers
and 6 macros unknown at each of 2 power-ups``, and ``check-domain-off-bad``
catches all three bad cases (an open clamp, a buffer before a clamp, and a
partition register without its reset, which fails at ``cycle 791:
dma_req_valid is x``).

6 Before and after
==================

=====================================  ==============  ==============
Figure                                 Run R31         Run R33
=====================================  ==============  ==============
Top cells from synthesis (area)        10,439 um2      10,690.5 um2
Core                                   280.908 x       280.908 x
                                       182.250 um      183.330 um
Partition setup, hold                  +5.3, +10.5 ps  +15.6, +8.5 ps
Top setup, hold                        +13.6, +5.8 ps  +15.0, +6.0 ps
Top placed cells                       92,211          94,762
Flat timing setup, hold                +3.8, +5.8 ps   +15.0, +6.1 ps
=====================================  ==============  ==============

7 Not checked here
==================

The hand-off set, its read-back, ``make release-check``,
``make boundary-compare`` and ``make clock-report`` were not made from run
R33; those of the integration datasheet come from run R31.
