.. ---------------------------------------------------------------------------
.. r30_signoff.rst  run R30, make signoff of commit 0d5e0a2 and the top's ECO
..                  onward again at commit 71437fb
.. ---------------------------------------------------------------------------

=====================================================================
Run R30: boundary margins and the top's ECO on the final views
=====================================================================

1 What was run
==============

``make signoff`` from a fresh clone of commit 0d5e0a2 with an empty build
folder, started at 20:55. Commit 0d5e0a2 adds the boundary margins of the
top's repair sessions (design review, section 4, IF-8) and the slew stage's
buffer points clear of the macros (IF-7). The partition ran with 6 threads
beside the top with 12, and ``signoff run`` at 1.6d judged both levels.

First pass. The top's ECO and slew stage ran on the partition's views from
its tree stage, as ``make signoff-build`` then ordered it; only the swap
stage read the final views. On them the swap stage met hold at -30.3 ps
(with the margins) and three pins over the slew limit, and Vt swaps left
-15.5 ps and two of the pins (IF-9). The run was stopped during the top's
final views at about 23:12, before its sign-off, since those pins would fail
sign-off's electrical check.

Second pass. Commit 71437fb makes the top's ECO, slew and swap stages wait
for the partition's final views. The top's ECO, slew, swap and final stage
outputs were deleted from the build folder and the rest of ``make signoff``
ran by hand at 71437fb, in its order: ``make upper-abstract`` (up to date),
``make handoff`` (the top's ECO onward and every hand-off view), ``signoff
run signoff/ferret_drs.toml --record``, and the eight own checks on the
final databases. The partition's final stage, its views and its sign-off
run (SIGNOFF PASS) are those of the first pass, and the top's stages up to
its detailed route are the first pass's too; the stage scripts they ran are
the same at both commits, and the new order gives the ECO the same inputs
that a clean run at 71437fb would give it. This is therefore not one clean
``make signoff`` of one commit; that run is still to be made.

2 Timeline
==========

====================================  ===========  ============================================
Stage (top unless named)              Ended        Figures (top repair figures include the margins)
====================================  ===========  ============================================
partition through its tree            20:58        views written from the tree stage
tree (cts)                            21:14        after repair setup -1.3 ps, hold +6.9 ps; 1,486
                                                   hold buffers
global route                          21:25        after repair setup -19.4 ps, hold -0.1 ps, TNS
                                                   -24 ps; no overflow
partition to its final stage          22:15        partition sign-off SIGNOFF PASS at 22:33
detailed route                        22:18        49 min 51 s at 12 threads, peak 35.6 GB, no marker
first pass: ECO, slew, swap           23:10        ECO and slew on the tree stage's views; swap on
                                                   the final views: before -41.6 / -30.3 ps and 3
                                                   slew pins, after +3.8 / -15.5 ps and 2 slew pins
second pass: ECO, func                23:18        before repair -49.1 / -30.4 ps; 10 slew buffers,
                                                   6 setup buffers, 130 resized, 6 hold buffers;
                                                   after +15.0 / +5.0 ps
ECO, shift and func_qoff              23:24        shift hold -6.5 to +5.0 ps; func_qoff setup -0.5
                                                   to +11.2 ps
ECO route                             23:52        peak 36.3 GB
slew                                  00:18        58 pins over the limit, 38 buffers (one net had no
                                                   point clear of the macros); legalization moved
                                                   cells 32.3 um in all, 13.8 um at most; route
                                                   peak 40.5 GB
swap                                  00:22        before -7.1 / -3.4 ps, no slew pin; 47 setup and 1
                                                   hold swaps; after +8.1 / +4.4 ps
final, views, GDS                     00:27
top sign-off                          00:46        SIGNOFF OPEN, ir open on drop/VDD_Q alone
own checks                            01:12        all eight pass (section 5)
====================================  ===========  ============================================

3 Sign-off figures
==================

From build/signoff/NAME/report.json of the run. The partition's figures
are the same as run R29's in every row.

=================================  ==================  ==================
Figure                             ferret_upper        ferret_drs
=================================  ==================  ==================
Verdict                            SIGNOFF PASS        SIGNOFF OPEN (ir)
Setup, worst (func, SS)            +5.3 ps             +8.2 ps
Setup, func_qoff SS                --                  +11.5 ps
Hold, worst                        +10.5 ps (FF)       +4.3 ps (FF, every mode)
Placed cells                       13,096              92,237
Cell area                          1,534.4 um2         11,908.5 um2
Utilization                        65.3%               63.5%
Wire length                        182,885 um          894,207 um
Power on the workload              31.2 mW             90.2 mW
Clock latency, mean at registers   167.6 ps (SS)       297.1 ps (SS)
Clock skew                         28.0 ps             74.1 ps
Port skew                          20.1 ps             8.5 ps
Clock slew                         56.0 ps             44.9 ps
IR, VDD                            0.258%              1.223%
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
partition, first pass (--record)               SIGNOFF PASS, 28 checks passed
top, second pass (--record)                    SIGNOFF OPEN, 28 checks passed; ir open on drop/VDD_Q
                                               (2.0614%, the 'tool:' row), the same figure as run R29
=============================================  =====================================================

``make release-check`` and the hand-off read-back were not run on this
run's databases; the hand-off set and read-back of record are still run
R29's (runs/handoff_readback.txt).

5 Own checks on the final databases
===================================

========================  ======  =========================================================================
Check                     Result  Figures
========================  ======  =========================================================================
flat-timing               PASS    all nine mode and corner runs; func SS setup +8.2 ps (boundary paths
                                  +15.6 ps worst), hold +4.4 ps at FF in every mode (+23.6 ps at SS)
ir-sum                    PASS    VDD_Q 2.061% + 0.258% = 2.319% at peak (2.899% at 1.25 times); VSS
                                  1.811% + 0.259% = 2.070% (2.588%); limits 2.4% and 3%
ir-distributed            PASS    stand-in for the top's ir: VDD_Q 0.139%, VSS 0.791%; sums 0.397% and
                                  1.051% at peak, 0.496% and 1.313% at 1.25 times
check-scan                PASS    every chain of both final netlists shifts at its listed length (20
                                  chains, longest 644); pm_q_on_req high through shift and capture
check-xprop               PASS    no control output unknown in 400 cycles after a cold start
check-domain-off          PASS    clamps hold with VDD_Q off; upper queues served after two power-ups
check-slvt                PASS    SLVT 20.9% (partition), 21.0% (top), 20.9% combined (28% allowed)
check-floorplan           PASS    both final databases, the clamp rule included
========================  ======  =========================================================================

Flat timing's worst boundary paths (build/flow/flat_timing):

- Setup, func SS, +15.6 ps: ``u_upper/g_link[3].u_bank/u_sram/u_macro``
  ``rd_out[27]`` through the clamp ``u_clamp_link/g_bit[129]`` into
  ``u_tenant_lists/next[2][4]``. Run R29 read -6.3 ps on this class.
- Hold, func and shift FF, +9.2 ps: ``u_visit/cursor_write_enable[2]``
  into the cursor SRAM's ``we_in`` (``u_upper/g_cursor[0].u_bank``). The
  link SRAM address class that missed by 11.0 ps in run R29 reads +10.8 ps
  (``u_tenant_lists/multi[24]`` into ``addr_in[7]`` of link bank 0). The
  worst hold at FF, +4.4 ps, lies on no boundary path and matches the
  top's sign-off figure, +4.3 ps.

6 Boundary paths, flat against the views
========================================

``make boundary-compare`` (commit c03bae4) times each of flat timing's
worst 20 boundary paths of each check again, between the same top pins,
through the partition's view of the corner on the top's final netlist and
parasitics, as the top's sign-off reads them. The view's column is what
sign-off reads; "gap" is view less flat. Its first version (commit
05c35d4) stopped on the shift runs' paths to ``scan_out[18]`` and
``scan_out[19]``; the shift SS and TT runs were made again by hand with the
script of commit c03bae4. The func and func_qoff runs at SS and TT ran
with a version between the two, which differs from c03bae4 only in
stopping on a path without one through the view; they met none.

======  ======  =====  ===============  ===============  ========
Mode    Corner  Check  Worst flat (ps)  Worst view (ps)  Gap (ps)
======  ======  =====  ===============  ===============  ========
func    SS      setup  +15.6            +29.4            20.1
func    SS      hold   +42.3            +63.8            42.8
func    TT      setup  +223.7           +239.2           20.4
func    TT      hold   +32.4            +41.1            24.5
func    FF      setup  +336.3           +349.1           18.7
func    FF      hold   +9.2             +20.7            15.3
shift   SS      setup  +5,616.1         +5,683.1         67.0
shift   SS      hold   +42.3            +63.8            42.8
shift   TT      setup  +5,737.5         +5,786.9         49.4
shift   TT      hold   +32.4            +41.1            24.5
shift   FF      setup  +5,793.6         +5,836.3         42.7
shift   FF      hold   +9.2             +20.7            15.3
======  ======  =====  ===============  ===============  ========

Each row covers 20 paths, but for shift setup, where two of them
(``scan_out[18]`` and ``scan_out[19]``) have no path through the view and
are untimed at the top's sign-off, as the integration datasheet, section
9.1, records. Flat timing lists no boundary path in func_qoff, where the
partition is off. The "gap" is the largest of the rows' paths, and the
worst view and worst flat figures need not come from the same path. The
binding rows are setup at SS in func, where the gap of up to 20.1 ps stays
within the 20.4 ps that the late derate of 1.09 adds to the worst arc, and
hold at FF, where the gap of up to 15.3 ps stays within the 16 ps hold
margin by 0.7 ps.

The views still read the boundary better than flat timing, by up to the
gaps above: write_timing_model leaves out the derates, and the view's
output slew is better than flat timing's at the clamp. The top's repair
margins (16 ps on hold into the partition's inputs, a late derate of 1.09
on its arcs) covered them in this run: flat timing passes with +15.6 ps on
the worst boundary setup path. The views themselves are unchanged, so
sign-off alone would not see a boundary miss (design review, IF-8).

7 Before and after by class
===========================

=====================  =====  ===============================================  ===============================================
Class                  Level  Run R29 (one clean make signoff at 479f6a0)      Run R30 (two passes, 0d5e0a2 and 71437fb)
=====================  =====  ===============================================  ===============================================
Flat setup             both   -6.3 ps, 33 endpoints (next[*][*])               +8.2 ps; boundary worst +15.6 ps
Flat hold              both   -11.0 ps, 13 endpoints (link SRAM addr_in)       +4.4 ps (no boundary path); boundary +9.2 ps, link
                                                                               SRAM addr_in +10.8 ps
Setup, sign-off        top    +8.0 ps                                          +8.2 ps
Hold, sign-off         top    +0.14 ps                                         +4.3 ps
Slew stage             top    27 buffers, 22 legalized 30 to 56 um away;       38 buffers, 13.8 um at most; setup -7.3 to
                              setup -16.2 to -62.8 ps                          -7.1 ps
Swap stage             top    106 setup, 11 hold, 3 slew swaps                 47 setup, 1 hold, no slew swap
IR                     top    VDD_Q 2.061% ('tool:' row), VSS 1.811%           the same
Partition              part.  SIGNOFF PASS, +5.3 / +10.5 ps                    the same figures
Record                 both   one clean clone of 479f6a0                       not one commit (section 1)
=====================  =====  ===============================================  ===============================================

8 What is open after this run
=============================

- One clean ``make signoff`` of one commit with these fixes, and release
  1.0 on it.
- The views carry no on-chip variation and read the boundary better than
  flat timing (section 6); the repair margins stand in for that. Fixing
  how the views are written is open (IF-8).
- IR: the top's VDD_Q share, 2.061% against 2.0%, on the 'tool:' row; the
  sum with the partition passes the requirements' 2.4% at peak and 3% at
  1.25 times (ir-sum), and the stand-in passes.
- The slew stage's route peaked at 40.5 GB of 47 GB.
