.. ---------------------------------------------------------------------------
.. r31_signoff.rst  run R31, make signoff of commit 117fd0e, the release run
.. ---------------------------------------------------------------------------

=====================================================================
Run R31: one clean make signoff, the release run of 1.0
=====================================================================

1 What was run
==============

``make signoff`` from a fresh clone of commit 117fd0e with an empty build
folder, started at 02:05 and ended at 05:37 (3 h 32 min), in one pass with
no stage run by hand. The partition ran with 6 threads beside the top with
12, and ``signoff run`` at 1.6d judged both levels. Commit 117fd0e adds to
run R30's flow (commits 0d5e0a2 and 71437fb) one change: both levels'
timing views are written without a driving cell on the data inputs, and
the top's hold margin at the partition's pins goes from 16 to 8 ps
(design review, section 4, IF-8).

After the run, in the same build folder and at the same commit:
``make HANDOFF_BUILT=1 handoff-sdc handoff-set handoff-readback``,
``make release-check``, ``make boundary-compare``, ``make pictures-routed
picture-plan`` and ``make clock-report``.

2 Timeline
==========

====================================  ===========  ============================================
Stage (top unless named)              Ended        Figures (top repair figures include the margins)
====================================  ===========  ============================================
partition through its tree            02:08        views written from the tree stage
tree (cts)                            02:24        after repair setup +11.1 ps, hold +7.2 ps; 1,486
                                                   hold buffers
global route                          02:34        after repair setup +4.5 ps, hold +6.5 ps; no
                                                   overflow
partition to its final stage          03:19        partition sign-off SIGNOFF PASS at 03:26; final
                                                   views at 03:26
detailed route                        03:24        47 min 24 s at 12 threads, peak 37.0 GB, no
                                                   violation
ECO, func                             03:33        before repair -44.8 / -34.7 ps; 38 slew and 1
                                                   capacitance pins (9 resized, 7 buffers), 108
                                                   resized and 1 buffer for setup, 24 hold
                                                   buffers; after +15.0 / +5.1 ps
ECO, shift and func_qoff              03:38        shift hold +5.9 ps; func_qoff setup -29.5 to
                                                   +15.4 ps
ECO route                             04:26        the first attempt stopped at 04:00 on DRT-1231
                                                   (``u_tenant_lists/nonempty[46]`` SE); the second,
                                                   with that net's wires destroyed too, routed 1,984
                                                   nets clean (22 min 58 s, peak 37.0 GB)
slew                                  04:30        no slew or capacitance violation on the routed
                                                   extraction, no repair
swap                                  04:33        before -8.5 / +5.7 ps; 22 setup swaps, no hold
                                                   swap; after +8.4 / +5.7 ps
final, GDS, views                     04:39
top sign-off                          05:04        SIGNOFF OPEN, ir open on drop/VDD_Q alone
own checks                            05:37        all eight pass (section 5)
====================================  ===========  ============================================

3 Sign-off figures
==================

From build/signoff/NAME/report.json of the run. The partition's figures
equal runs R29's and R30's in every row: its stages, scripts and
constraints did not change, and its detailed route repeats at a fixed
thread count.

=================================  ==================  ==================
Figure                             ferret_upper        ferret_drs
=================================  ==================  ==================
Verdict                            SIGNOFF PASS        SIGNOFF OPEN (ir)
Setup, worst (func, SS)            +5.3 ps             +13.6 ps
Setup, func_qoff SS                --                  +13.6 ps
Hold, worst                        +10.5 ps (FF)       +5.8 ps (FF, every mode)
Placed cells                       13,096              92,211
Cell area                          1,534.4 um2         11,908.2 um2
Utilization                        65.3%               63.5%
Wire length                        182,885 um          893,400 um
Power on the workload              31.2 mW             90.2 mW
Clock latency, mean at registers   167.6 ps (SS)       308.7 ps (SS)
Clock skew                         28.0 ps             48.5 ps
Port skew                          20.1 ps             11.7 ps
Clock slew                         56.0 ps             46.0 ps
IR, VDD                            0.258%              1.225%
IR, VDD_Q                          --                  2.061% (over the 2% share, 'tool:' row)
IR, VSS                            0.259%              1.811%
DRC, routing                       clean               clean
Lines, branches covered            100%, 100%          100%, 99.7%
Mutants caught                     86.7%, 100% ctrl    90.0%, 95.0% ctrl
=================================  ==================  ==================

The SRAM views are typical only, so every slack through a macro, and power
and IR drop, are estimates, as sign-off notes.

4 Verdicts
==========

=============================================  =====================================================
Run                                            Verdict
=============================================  =====================================================
partition (--record)                           SIGNOFF PASS, 28 checks passed
top (--record)                                 SIGNOFF OPEN, 28 checks passed; ir open on drop/VDD_Q
                                               (2.0614%, the 'tool:' row), the same figure as runs
                                               R29 and R30
partition, ``make release-check``              SIGNOFF PASS, 29 checks passed (record included)
top, ``make release-check``                    SIGNOFF FAIL, 29 checks passed; ir failed on
                                               drop/VDD_Q (2.0614%), since the release bars take no
                                               pending row
=============================================  =====================================================

The hand-off read-back (``make handoff-readback`` on the set of
``make HANDOFF_BUILT=1 handoff-sdc handoff-set``) is summarized in
runs/handoff_readback.txt, which now comes from this run.

5 Own checks on the final databases
===================================

========================  ======  =========================================================================
Check                     Result  Figures
========================  ======  =========================================================================
flat-timing               PASS    all nine mode and corner runs; func SS setup +3.8 ps (a boundary path,
                                  section 6), hold +5.8 ps at FF in every mode (+27.1 ps at SS)
ir-sum                    PASS    VDD_Q 2.061% + 0.258% = 2.319% at peak (2.899% at 1.25 times); VSS
                                  1.811% + 0.259% = 2.070% (2.588%); limits 2.4% and 3%
ir-distributed            PASS    stand-in for the top's ir: VDD_Q 0.139%, VSS 0.791%; sums 0.397% and
                                  1.050% at peak, 0.496% and 1.313% at 1.25 times
check-scan                PASS    every chain of both final netlists shifts at its listed length (20
                                  chains, longest 644); pm_q_on_req high through shift and capture
check-xprop               PASS    no control output unknown in 400 cycles after a cold start
check-domain-off          PASS    clamps hold with VDD_Q off; upper queues served after two power-ups
check-slvt                PASS    SLVT 20.9% (partition), 21.0% (top), 21.0% combined (28% allowed)
check-floorplan           PASS    both final databases, the clamp rule included (334 clamps within
                                  10 um of their pins)
========================  ======  =========================================================================

Flat timing's worst boundary paths (build/flow/flat_timing):

- Setup, func SS, +3.8 ps: ``u_wrr/prefetch_select[21]`` through the hold
  buffers ``hold23168`` and ``hold23169`` at the top and ``hold3143`` and
  ``input221`` in the partition into ``u_upper/g_link[2].u_bank/head[1]``.
  Five endpoints of this net lie under +10 ps. The worst path out of the
  partition reads +14.1 ps (link SRAM ``rd_out[25]`` through the clamp
  ``u_clamp_link/g_bit[127]`` into ``u_tenant_lists/next[41][2]``; run R30
  +15.6 ps).
- Hold, func and shift FF, +10.1 ps: ``u_tenant_lists/next[16][1]`` into
  ``addr_in[7]`` of link bank 0's SRAM (run R30 +9.2 ps on the cursor
  SRAM's ``we_in``). The worst hold at FF, +5.8 ps, lies on no boundary
  path and equals the top's sign-off figure.

6 Boundary paths, flat against the views
========================================

``make boundary-compare`` times each of flat timing's worst 20 boundary
paths of each check again, between the same top pins, through the
partition's view of the corner on the top's final netlist and parasitics,
as the top's sign-off reads them. "Gap" is view less flat, the largest of
the row's paths; the worst view and worst flat figures need not come from
the same path. Shift setup leaves out of the view column the paths to
``scan_out[18]`` and ``scan_out[19]``, which have no path through the view
(integration datasheet, section 9.1). Flat timing lists no boundary path in
func_qoff.

======  ======  =====  ===============  ===============  ==============  ==============
Mode    Corner  Check  Worst flat (ps)  Worst view (ps)  Gap (ps)        Run R30 gap
======  ======  =====  ===============  ===============  ==============  ==============
func    SS      setup  +3.8             +34.4            43.1            20.1
func    SS      hold   +56.1            +45.8            13.1            42.8
func    TT      setup  +219.1           +237.4           18.4            20.4
func    TT      hold   +31.7            +30.1            7.0             24.5
func    FF      setup  +332.9           +350.8           41.1            18.7
func    FF      hold   +10.1            +13.7            4.1             15.3
shift   SS      setup  +5,324.9         +5,700.1         72.1            67.0
shift   SS      hold   +56.1            +45.8            13.1            42.8
shift   TT      setup  +5,488.4         +5,790.8         51.0            49.4
shift   TT      hold   +31.7            +30.1            7.0             24.5
shift   FF      setup  +5,582.1         +5,830.0         41.1            42.7
shift   FF      hold   +10.1            +13.7            4.1             15.3
======  ======  =====  ===============  ===============  ==============  ==============

Hold. Written without the input driving cell, the views read hold at most
4.1 ps better than flat timing at FF, the binding corner, inside the 8 ps
margin by 3.9 ps (run R30: 15.3 ps, inside 16 ps by 0.7 ps). At SS and TT
some paths now read worse through the view than flat.

Setup into the partition. The worst row, func SS setup, is a path into the
partition: the view reads +46.9 ps where flat timing reads +3.8 ps. The
views' input checks are scalar constraints (one value each, with no slew
axis), computed at the edge the view was written with, which is now ideal,
and without derates. Flat timing sees a 66.6 ps edge at the partition's
pin behind the top's hold buffer ``hold23169``, which slows the
partition's first stages, and 5% derates on the partition's 294 ps of data
path and on its part of the capture clock. A trial view of run R31's
partition at SS written with a 70 ps edge on its data inputs (not
committed; build folder copy) read the same path at +25.1 ps, a gap of
21.3 ps, about what those derates give. With the driving cell (run R30's
views) the inputs' setup was read with that cell's delay counted in, which
hid most of this gap; none of run R30's worst 20 setup paths at SS went
into the partition. The top's repair sessions put 5 ps of setup margin on
these checks, which does not cover the gap; flat timing passes on them by
3.8 ps.

Setup out of the partition. The gap of up to 20.3 ps at SS stays within
the 20.4 ps that the late derate of 1.09 adds to the worst arc in the top's
repair, as in run R30.

7 Before and after by class
===========================

=====================  =====  ===============================================  ===============================================
Class                  Level  Run R30 (two passes, 0d5e0a2 and 71437fb)        Run R31 (one clean make signoff at 117fd0e)
=====================  =====  ===============================================  ===============================================
Flat setup             both   +8.2 ps; boundary worst +15.6 ps (out)           +3.8 ps, a boundary path into the partition;
                                                                               out of it +14.1 ps
Flat hold              both   +4.4 ps; boundary +9.2 ps                        +5.8 ps; boundary +10.1 ps
View gap, hold FF      top    15.3 ps (16 ps margin)                           4.1 ps (8 ps margin)
View gap, setup SS     top    20.1 ps (out of the partition)                   43.1 ps (into it), 20.3 ps (out of it)
Setup, sign-off        top    +8.2 ps                                          +13.6 ps
Hold, sign-off         top    +4.3 ps                                          +5.8 ps
Clock skew             top    74.1 ps                                          48.5 ps
Slew stage             top    38 buffers, route peak 40.5 GB                   no pin to repair, no route
Swap stage             top    47 setup, 1 hold swap                            22 setup swaps
IR                     top    VDD_Q 2.061% ('tool:' row), VSS 1.811%           the same
Partition              part.  SIGNOFF PASS, +5.3 / +10.5 ps                    the same figures
Release bars           both   not run                                          partition PASS; top FAIL on ir alone
Record                 both   not one commit                                   one clean clone of 117fd0e
=====================  =====  ===============================================  ===============================================

8 What is open after this run
=============================

- IR: the top's VDD_Q share, 2.061% against 2.0%, on the 'tool:' row; it
  fails the top's release bars. The sum with the partition passes the
  requirements' 2.4% at peak and 3% at 1.25 times (ir-sum), and the
  stand-in passes.
- Views (IF-8): the hold side is closed at FF. Setup through the views
  reads up to 43.1 ps better than flat timing into the partition and
  20.3 ps out of it at SS; sign-off through the views alone would not see
  a boundary setup miss of that size. Writing each corner's view with the
  input edge that binds at that corner and a margin for the derates is the
  next step; flat timing is the check of record until then.
- Slew at the partition's inputs (IF-10): a probe after the run, with
  both final netlists and parasitics loaded as ``make flat-timing`` loads
  them and a slew query on each load of the partition's 326 input pins,
  reads 33 first cells inside the partition over the 320 ps limit at SS (up
  to 563.5 ps at ``u_upper/input47/A``, on ``cursor_write_data[127]``,
  whose top driver ``place20780`` gives 285.7 ps) and 9 at FF (up to
  480.0 ps). In the same sessions OpenSTA's count of slew violations over
  the whole flat design is 33 at SS and 9 at FF, so these are all of them,
  and it counts no capacitance violation. Neither level's sign-off judges
  these pins, and flat timing checks no slew. The probe's scripts are not
  part of the repository.
- Size: the pending row stands as the record.
