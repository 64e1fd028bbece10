.. ---------------------------------------------------------------------------
.. r29_signoff.rst  run R29, make signoff from a clean clone of commit 479f6a0
.. ---------------------------------------------------------------------------

==============================================================
Run R29: one clean ``make signoff`` of both levels at 479f6a0
==============================================================

1 What was run
==============

``make signoff`` from a fresh clone of commit 479f6a0 with an empty build
folder, started at 15:12 and ended at 18:55 (3 h 43 min). The partition ran
with 6 threads beside the top's routing with 12, as ``make signoff-build``
sets them. This is the first clean run with the fixes IF-1 to IF-6 of the
design review, section 4. ``signoff run`` at 1.6d judged both levels, with
--record, and the own checks ran on the final databases.

The top's run read SIGNOFF FAIL on one check only: electrical, whose every
item passed, because the pending row for run R26's slew pin had nothing
left under it, and sign-off fails a row that no longer matches. Commit
571b1b1 removed that row, and ``signoff run signoff/ferret_drs.toml
--record`` ran again on the same build folder (section 4). Between 479f6a0
and 571b1b1 only signoff/pending, the specification's text, two new make
targets and a picture script changed; no stage of the flow reads them.

2 Timeline
==========

====================================  ===========  ============================================
Stage (top unless named)              Ended        Figures
====================================  ===========  ============================================
partition through its tree            15:17        views written from the tree stage
tree (cts)                            15:34        clock gate on clknet_leaf_1043: ``u_upper/core_clk``
                                                   at 398.5 ps, target 398.5 ps (register mean 345.5
                                                   plus 53.0), slew 58.5 ps; after repair setup
                                                   +10.7 ps, hold +6.9 ps (placement parasitics)
global route                          15:46        after repair setup -10.7 ps, hold +2.3 ps
detailed route                        16:46        56 min 21 s at 12 threads, peak 35.8 GB, no marker
partition to its final stage          16:42        routed 15:56 to 16:15; ECO, slew and swap stages
partition sign-off                    17:00        SIGNOFF PASS, 28 checks (section 3)
ECO, func                             16:52        before repair -32.6 / -6.5 ps; 10 slew buffers on
                                                   22 nets, 2 setup buffers, 72 hold buffers; after
                                                   +15.5 / +5.0 ps on the pre-route extraction
ECO, shift and func_qoff              16:58        shift hold -6.4 to +5.0 ps (2 buffers); func_qoff
                                                   setup -17.8 to +12.6 ps
ECO route                             17:24        147 cells changed, 928 with neighbours, 2,114 nets;
                                                   attempt 1 stopped on DRT-1231 at two SE pins
                                                   (``g_link[0].u_bank/entry_data[0][0]``,
                                                   ``u_tenant_lists/next[12][1]``); attempt 2 clean
                                                   in 19 min 32 s, peak 36.9 GB
slew                                  17:49        on the routed extraction: setup -16.2 ps, hold
                                                   +4.9 ps, 20 pins over the slew limit; 27 buffers,
                                                   154 nets routed again clean in 19 min 17 s, peak
                                                   43.3 GB (of 47 GB)
swap                                  17:58        before: setup -62.8 ps, hold -14.5 ps, TNS -1,588
                                                   ps, 3 slew pins; 3 slew, 106 setup and 11 hold
                                                   swaps; after: setup +8.0 ps, hold +0.14 ps, no
                                                   slew pin
final, views, GDS                     18:04
top sign-off                          18:23        SIGNOFF FAIL (stale row), ir open
own checks                            18:55        flat timing fails (section 5), the rest pass
====================================  ===========  ============================================

The slew stage legalized 22 of its 27 buffers 30 to 56 um from the points it
chose, which lay on the link macro column, and setup fell by 46.6 ps across
the stage. The design review, section 4, lists this as IF-7. The slew
stage's peak of 43.3 GB came with the partition's runs finished; two top
routes at once would not fit.

3 Sign-off figures
==================

From build/signoff/NAME/report.json of the run; the top's run again of
section 4 read the same figures.

=================================  ==================  ==================
Figure                             ferret_upper        ferret_drs
=================================  ==================  ==================
Verdict                            SIGNOFF PASS        see section 4
Setup, worst (func, SS)            +5.3 ps             +8.0 ps
Setup, func_qoff SS                --                  +13.2 ps
Hold, worst                        +10.5 ps (FF)       +0.14 ps (FF, func and shift)
Placed cells                       13,096              91,974
Cell area                          1,534.4 um2         11,885.6 um2
Utilization                        65.3%               63.5%
Wire length                        182,885 um          893,811 um
Power on the workload              31.2 mW             90.1 mW
Clock latency, mean at registers   167.6 ps (SS)       297.8 ps (SS)
Clock skew                         28.0 ps             72.5 ps
Port skew                          20.1 ps             8.8 ps
Clock slew                         56.0 ps             44.1 ps
IR, VDD                            0.258%              1.222%
IR, VSS                            0.259%              1.811%
IR, VDD_Q                          --                  2.061% (over the 2% share, 'tool:' row)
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
partition, make signoff (--record)             SIGNOFF PASS, 28 checks passed
top, make signoff (--record)                   SIGNOFF FAIL: electrical fails only on the stale
                                               pending row; ir open on drop/VDD_Q
top, again at 571b1b1 on the same build        SIGNOFF OPEN, 28 checks passed; ir open on drop/VDD_Q
(--record)
partition, ``make release-check``              SIGNOFF PASS, 29 checks passed under the release bars
top, ``make release-check``                    SIGNOFF FAIL, 29 checks passed; ir fails, since an open
                                               item fails under the release bars
=============================================  =====================================================

The first attempt at the top's run again, started beside both release runs
and the flat timing runs, was stopped by the kernel's out-of-memory killer
at 9 GB. It was run again with only the hand-off read-back beside it, and
that run is the one in the table. The top's run again and both release runs
read every figure of the first runs unchanged, apart from the simulator's
run time.

5 Own checks on the final databases
===================================

========================  ======  =========================================================================
Check                     Result  Figures
========================  ======  =========================================================================
flat-timing               FAIL    func SS setup -6.3 ps (33 endpoints); func FF and shift FF hold -11.0
                                  ps (13 endpoints); the other six mode and corner runs pass
ir-sum                    PASS    VDD_Q 2.061% + 0.258% = 2.319% at peak (2.899% at 1.25 times); VSS
                                  1.811% + 0.259% = 2.070% (2.588%); limits 2.4% and 3%
ir-distributed            PASS    stand-in for the top's ir: VDD_Q 0.139%, VSS 0.789%; sums 0.397% and
                                  1.048% at peak, 0.496% and 1.311% at 1.25 times
check-scan                PASS    every chain of both final netlists shifts at its listed length;
                                  pm_q_on_req high through shift and capture
check-xprop               PASS    no control output unknown in 400 cycles after a cold start
check-domain-off          PASS    clamps hold with VDD_Q off; upper queues served after two power-ups
check-slvt                PASS    SLVT 20.9% of logic cells at each level and combined (28% allowed)
check-floorplan           PASS    both final databases, the clamp rule included
========================  ======  =========================================================================

Flat timing, worst paths (build/flow/flat_timing):

- Setup, func SS, -6.3 ps: ``u_upper/g_link[3].u_bank/u_sram/u_macro``
  ``rd_out[31]`` through the partition's output buffer ``output556``
  (BUFx2, 68.8 ps into 15.9 fF), the clamp ``u_clamp_link/g_bit[133]``
  (AND2x2 RVT, 81.3 ps from a 97.5 ps input slew) and the tenant lists'
  broadcast buffers into ``u_tenant_lists/next[45][8]``. All 33 failing
  endpoints are link read data into ``u_tenant_lists/next`` from link banks
  2 and 3. The top's sign-off through the views reads +8.0 ps worst.
- Hold, func FF and shift FF, -11.0 ps: ``u_tenant_lists/multi[21]`` to
  ``u_upper/g_link[0].u_bank/u_sram/u_macro/addr_in[7]``, against the SRAM
  view's 50 ps hold time with the partition's clock at 335.4 ps. The 13
  endpoints are link SRAM address inputs in link banks 0 and 2. The top's
  sign-off reads +0.14 ps worst.

Both are boundary paths, where the views carry no on-chip variation (the
design review, section 4, IF-8). The top timed through the partition's SS
view in OpenSTA (run R29's final netlist and SPEF, constraints of func)
reads the worst setup path's endpoint at +8.0 ps, as sign-off does. The
14.2 ps between the two readings lie between the partition's output buffer
and the clamp's output: flat timing has ``u_upper/output556/Y`` at 931.5
ps and the clamp's output at 1012.8 ps; the view has the pin at 934.9 ps
(slew 89.8 ps, load 15.9 fF) and the clamp's output at 998.6 ps. The worst
hold path, timed the same way through the FF view, reads +4.3 ps where flat
timing reads -11.0 ps. The view's hold arc at ``link_read_enable[0]`` is
81.7 ps after the partition's clock pin, where flat timing's partition side
of that path (capture clock 117.3 ps past the pin, late; SRAM hold 50 ps;
data 77.4 ps from the pin to ``addr_in[7]``, early) makes 89.9 ps. The
8.2 ps between the two are of the size of the derates that the view leaves
out, 1.05 late on that clock and 0.95 early on that data (about 9.5 ps);
the rest of the 15.3 ps was not traced.

6 Before and after by class
===========================

=====================  =====  ===============================================  ===============================================
Class                  Level  Run R26 (R25's build taken on, not one commit)   Run R29 (one clean make signoff)
=====================  =====  ===============================================  ===============================================
Electrical             top    1 pin: place19404/Y 0.3325 ns against 0.32 ns    none; the pending row went (commit 571b1b1)
IR                     top    VDD_Q 2.99%, VSS 2.56%                           VDD_Q 2.061%, VSS 1.811% ('tool:' row on VDD_Q)
IR                     part.  0.333%                                           0.258% VDD, 0.259% VSS
Setup, sign-off        top    +9.6 ps                                          +8.0 ps
Hold, sign-off         top    +4.1 ps                                          +0.14 ps
Setup, hold, sign-off  part.  +4.7 ps, +10.2 ps                                +5.3 ps, +10.5 ps
Flat setup             both   -4.5 ps, 3 endpoints (head_shadow[*][6])         -6.3 ps, 33 endpoints (next[*][*])
Flat hold              both   +4.1 ps                                          -11.0 ps, 13 endpoints (link SRAM addr_in)
Clamps at their pins   top    only after the ECO                               from global placement on, 334 within 10 um
Partition clock gate   top    moved by the ECO                                 set in the tree stage, pin 398.5 ps
Record                 both   not one commit                                   one clean clone of 479f6a0
=====================  =====  ===============================================  ===============================================

7 What is open after this run
=============================

- Flat timing: the two boundary misses of section 5 (IF-8). No stage of the
  flow repairs against flat timing, so make signoff cannot pass it until the
  top's repair sees the boundary as flat timing does.
- IR: the top's VDD_Q share, 2.061% against 2.0%, on the 'tool:' row; the
  sum with the partition passes the requirements' 2.4% at peak and 3% at
  1.25 times (ir-sum), and the stand-in passes.
- The slew stage's buffer placement (IF-7).
- The top's hold margin at sign-off is +0.14 ps.
