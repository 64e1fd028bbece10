.. ---------------------------------------------------------------------------
.. r12_rebuild.rst  run R12, both levels rebuilt from a clean build folder
.. ---------------------------------------------------------------------------

==================================================
Run R12: both levels rebuilt with every R11 fix
==================================================

1 What the run used
===================

Run R12 started from an empty build folder with the RTL of commit 51f1006
(unchanged since) and rebuilt synthesis, both levels' layouts, their views
and GDS with the flow of the commits below. The partition ran at 6 threads
and the top at 8, side by side once the partition's tree was built.

=======  ===================================================================
Commit   Change
=======  ===================================================================
e6e69ca  partition: M5 pairs across the cell channel, M6 0.416 um wide, paired
         link banks one M4 pitch apart, slew pre-repair in the ECO
53e78fd  top: paired link banks one M4 pitch apart
10d76b3  scan stage gates each ``scan_out`` with ``scan_en``
5bded11  timing views from the tree stage carry the propagated clock, so the
         top was placed and its tree built against the partition's tree-stage
         views while the partition was routed (``UPPER_LIB_FROM=cts``)
78aa8be  tree and global-route stages time ``scan_en`` to ``scan_out`` as
         false (the floorplan datasheet, section 9, gives the reason)
5f70715  partition ECO's slew pre-repair on placement estimates
597ba48  ``make ECO_SKIP=1`` passes a routed database on unchanged
0670c09  ECO repair margins of 25 ps setup and 20% slew
=======  ===================================================================

2 Scan out gate and repair
==========================

The scan out gate of commit 10d76b3 puts ``scan_en`` one AND gate from each
``scan_out``. The flow leaves ``scan_en`` free while it repairs, so the
path from the ``scan_en`` input budget to the ``scan_out`` output budget was
timed at about -390 ps (-396.4 ps at the partition's global route). It was
the worst endpoint of every repair, and in the partition's first attempt
power recovery stopped at once on it. Each mode holds ``scan_en`` constant,
so the path carries no change within a mode; the flow now times it as false
in its tree and global-route stages, and sign-off's modes, which hold
``scan_en`` by case analysis, do not time it. The top's tree then repaired
to +9.7 ps of setup and +6.0 ps of hold on placement parasitics (run R11:
-31.6 ps and +6.9 ps).

3 Partition
===========

=============================  =========  ========  =========  ==========
Partition stage                WNS (ps)   TNS (ns)  Hold (ps)  Other
=============================  =========  ========  =========  ==========
tree, after repair             -43.4      -6.58     +6.7       759 hold buffers
global route, before repair    -182.9     -55.0     +1.1       overflow 0 after 39 extra iterations
global route, after repair     -59.2      -0.41     +8.8       usage 34.3%
detailed route                 --         --        --         0 markers, 20.8 min
routed, extracted (ECO)        -49.0      -0.48     +7.3       --
=============================  =========  ========  =========  ==========

The global-route repair met setup (+20.6 ps) before power recovery, which
downsized 1,613 cells to an 8 ps floor; the electrical repair that follows
it then inserted 85 buffers and left -59.2 ps. Detailed routing converged to
no marker in 20.8 minutes.

The ECO of the first attempt stopped in its slew pre-repair (RSZ-0074): the
estimate from the routed database's guides met a net that repair had
changed after global routing, whose guide did not reach all its pins. The
pre-repair now estimates from placement (commit 5f70715).

The partition then went through two ECOs from the same routed database. The
first (commit 5f70715, setup margin 5 ps, no slew margin) repaired the
routed -49.0 ps, routed every net again and gave the sign-off figures of the
middle column. The second (commit 0670c09, 25 ps setup margin and 20% slew
margin) gave the last column, which is the partition's layout of run R12.

==============================  ====================  ====================
Partition sign-off              First ECO             Second ECO (R12)
==============================  ====================  ====================
Verdict                         FAIL (slack; 2 stale  OPEN, 24 passed
                                pending rows)
Setup, SS (ps)                  -2.9 (2 endpoints)    -33.3 (8 endpoints)
Output setup, SS (ps)           -23.2 (3 endpoints)   -13.2 (1 endpoint)
Setup and output setup, TT, FF  met                   met
Hold, every mode and corner     +7.2 ps               +7.4 ps
Slew pins over 0.32 ns, SS      24 (worst 0.39 ns)    27 (worst 0.52 ns)
IR drop, VDD and VSS            0.333% and 0.333%     0.333% and 0.333%
Routing, DRC, LVS               pass                  pass
Cell area (um2)                 1,474.5               1,489.8
Power at the bench workload     31.12 mW              31.15 mW
==============================  ====================  ====================

The grid of commit e6e69ca meets the partition's 0.4% IR share, and the
M4 markers at the abutted SRAMs are gone with the one-pitch gap; both
pending rows were removed. The margins did not help: each ECO's second route
moved the worst paths by up to 30 ps and made new slew misses on long link
bank nets, so the misses move rather than shrink. The global-route stage is
where they start: its repair met setup (+20.6 ps) before power recovery and
the electrical repair after it left -59.2 ps, so detailed routing began 59
ps short and the ECO had to make that up. Setup repair after the recovery's
electrical repair is the next change; it was not run.

The sign-off run of the last column is recorded in runs/signoff.csv. The
first column's run was made with the same configuration and its report was
kept outside the repository.

4 Top
=====

=============================  =========  ========  =========  ==========
Top stage                      WNS (ps)   TNS (ns)  Hold (ps)  Other
=============================  =========  ========  =========  ==========
tree, before repair            -65.0      -3.17     -43.1      --
tree, after repair             +9.7       0         +6.0       63% utilization
global route, before repair    -23.7      -0.71     +5.7       overflow 0, usage 23.30%
global route, after repair     -9.5       -0.071    +4.9       41 buffers, 63 resized, 249 hold buffers
=============================  =========  ========  =========  ==========

Scan stitched 16 chains of 643 registers, one of 644 and the ``pm_clk``
chain of 13, as in run R11. Repair on global-route parasitics reached
+20.3 ps of setup and +10.0 ps of hold, and legalization of the new cells
then cost 30 ps (HPWL +1%).

Detailed routing at 8 threads took 2 h 12 min and converged to no marker
in six iterations (35,517, 6,749, 5,711, 215, 7 and 0 markers; run R11's
first two iterations left 32,896 and 4,050), with a peak of 33.7 GB. A full
ECO would have routed every net again for about as long, so the routed
database went to the final stage unchanged (``make ECO_SKIP=1``). The final
stage's own report gave -44.0 ps of setup (102 endpoints, 1.78 ns in all) and
+6.3 ps of hold at SS. Fill, extraction, DEF and GDS took 5 minutes.

The project's clock report (``make clock-report``) on the final databases at
SS:

=========================  =====  ==========  ==========  ==========  ========
Clock pins                 Pins   Min (ps)    Mean (ps)   Max (ps)    Skew
=========================  =====  ==========  ==========  ==========  ========
top, port registers        641    311.6       335.0       344.9       33.3
top, macros                7      311.6       349.2       376.1       64.6
top, all registers         10932  293.5       332.3       373.1       79.6
top, pm_clk registers      14     73.3        75.9        80.0        6.7
partition, port registers  982    166.3       177.8       209.4       43.1
partition, macros          6      192.7       200.6       209.4       16.7
=========================  =====  ==========  ==========  ==========  ========

The partition's clock pin (the ``u_upper`` row among the top's macros) is
reached at 311.6 ps, so its registers are clocked at about 490 to 530 ps,
some 160 to 190 ps after the top's. The tree stage clocks the partition's
clock gate from the port net, so that the partition's own tree (about 175
ps) would stand in for the top's, but the gate (an ICGx1 at (99.1, 68.3) um)
stands 117 um from the partition's clock pin at (216.1, 96.2) um and drives
that wire at 0.37 to 0.51 ns of slew. Placing the gate beside the pin, with
a buffered port net to it, is the next change at the top; it was not run.

5 An ECO that keeps the routing
===============================

A full ECO routes every signal net again, which at the top takes as long as
the first detailed route. An ECO that locks every cell repair left alone,
legalizes only the new and resized cells and clears only the nets whose pins
changed was tried on a copy of the partition's routed database: repair
touched 37 cells and 56 nets, but the router's first iteration over the
kept wiring reported 407,906 markers at 60% and was stopped. The cause was
not found. The flow keeps the full ECO, and run R12's top went to its final
stage without one (``ECO_SKIP=1``).

6 Top sign-off
==============

The top's full ``signoff run`` (``--record``, configuration of commit
30fb87b) took 54 minutes at 10 cores and gave SIGNOFF FAIL with 23 checks
passed. Its misses were not yet on the pending list when it ran; they are
now, each with the figures below, so the next run of the same layout would
read OPEN unless something else changes.

===========  ===============================================================
Check        Result of the top's run in run R12
===========  ===============================================================
slack        setup -44.0 ps at SS in func (102 endpoints, 1.78 ns), worst
             ``u_upper/cursor_read_data[118]`` into ``u_visit``; -23.0 ps in
             func_qoff (2 endpoints); hold -0.6 ps at FF (2 endpoints into
             a cursor SRAM); in shift -3.3 ns on ``scan_in[17]`` and -3.1 ns
             on ``scan_out[17]``, the pm_clk chain's ports, which the shift
             constraints budgeted against core_clk and so timed as a crossing
electrical   27 pins over the 0.32 ns slew limit at SS, worst the partition's
             clock gate output (0.51 ns)
ir           VDD_Q 2.98% and VSS 2.56% against the top's 2% share, worst over
             the middle of the partition; VDD passes
rtl          4,786 of 7,402 next states and 72 macro inputs differ; the
             check leaves 3,557 RTL registers without a partner, among them
             every bit of the top's link banks' one-hot head pointers; equiv
             and gatesim pass
mutants      24 of 30 (open, as before)
levels       the partition's run is OPEN (open)
===========  ===============================================================

Lock, placement, size, design, grid, structure, bench, crossings (with the
entries of commit 30fb87b), equiv, coverage, gatesim, macros, parasitics,
corners, power (89.97 mW at the bench workload, the partition counted at
31.15 mW), lvs, exceptions, constrained, clocks, sdc, routing, drc (120 of
600 windows) and goals passed. The shift constraints now budget the pm_clk
chain's scan ports against pm_clk (commit 600ef3f); ``signoff run --only
slack,sdc,constrained,exceptions`` on the same layout with them found the
shift mode's setup met, slack open on the listed rows alone, and sdc,
constrained and exceptions passed.

7 Flat timing, IR sum and own checks
====================================

``make flat-timing`` read both levels' final netlists and extracted
parasitics from their sign-off runs and timed every mode and corner in one
sta session each. The shift session at SS first ran while the shift
constraints were being changed and stopped on them; it was run again, alone,
on a copy of the same views.

=========  ======  ==========  =========  ==========  =========  ===========
Mode       Corner  Setup (ps)  Failing    Hold (ps)   Failing    Partition
                                                                 less top
=========  ======  ==========  =========  ==========  =========  ===========
func       SS      -140.5      715        -65.5       88         193.8 ps
func_qoff  SS      -22.4       2          +16.0       0          --
shift      SS      +535.0      0          -65.5       88         193.8 ps
func       TT      +178.2      0          -19.8       16         106.3 ps
func_qoff  TT      +201.1      0          +12.6       0          --
shift      TT      +657.4      0          -19.8       16         106.3 ps
func       FF      +253.6      0          -0.7        3          62.5 ps
func_qoff  FF      +248.3      0          -0.6        2          --
shift      FF      +719.4      0          -0.7        3          62.5 ps
=========  ======  ==========  =========  ==========  =========  ===========

The last column is the partition's mean register clock arrival less the
top's. Flat timing is worse than the top's run through the partition's
timing view (-44.0 ps of setup, hold met at SS). The view's arcs come from
the partition's own run with a sharp clock edge at its pin, where the top
delivers a 0.37 to 0.51 ns ramp; that is the likely cause, and it was not
shown. Every failing flat path crosses the
partition's boundary: the worst setup path is
``u_upper/cursor_read_data[118]`` into ``u_visit``, and the worst hold
path ``u_tenant_lists/link_write1_data[18]`` into a partition link bank. The
pop loop's paths (P1 and P2) read +133.2 ps and -105.7 ps of setup at SS in
func. The target fails, as it should while any session does.

``make ir-sum`` adds the partition's drop to the top's: VDD_Q 3.32% and VSS
2.89% at peak power (2.4% allowed), 4.15% and 3.61% at 1.25 times (3%
allowed), so both rails fail; the top's grid over the partition is the part
to change.

The own checks ran on the final databases of both levels
(``SCAN_STAGE=final UPPER_GATE_STAGE=final TOP_GATE_STAGE=final``), and each
``-bad`` twin failed on its bad input as it should:

==================  ==========================================================
Check               Result
==================  ==========================================================
check-scan          pass: 20 chains at the top (the partition's 2 among them)
                    and 2 in the partition shift at their listed lengths,
                    pm_q_on_req high through shift and capture
check-xprop         pass: no control output unknown in 400 cycles after a cold
                    start (run R11's four unknown ``scan_out`` bits are gone)
check-domain-off    pass: clamps hold with VDD_Q off, upper queues served after
                    two power-ups
check-slvt          pass: 21.5% partition, 25.1% top, 24.6% together (28%
                    allowed)
check-floorplan     pass once the fill and decap cells of the final stage are
                    left out of placement utilization (commit b641462): 0.649
                    partition (0.70 allowed), 0.501 top (0.62 allowed); with
                    them the partition read 0.726 and failed
==================  ==========================================================

``make handoff`` wrote GDS, LEF, Liberty for each corner (one session a
corner), netlist, SPEF, SDC per mode, UPF and pin order of both levels.

8 Second top sign-off run
=========================

The top's full ``signoff run --record`` was made again on the same R12
layout with the configuration and constraints of commit 1f90529 (the shift
constraints of commit 600ef3f and the pending rows of the first run in
place). It took 61 minutes at 8 cores and gave SIGNOFF OPEN with 23 checks
passed; open: mutants, rtl, ir, slack, electrical and levels, each on its
pending row. Setup read -44.05 ps (func, SS) and hold -0.6 ps (FF) as
before; the shift mode's setup passed. runs/signoff.csv holds this run's
figures.

The rtl check's list of points that it does not prove (points.txt in its
folder) was read. The registers it leaves without a partner carry the same
names on both sides: 3,557 of the RTL and 3,534 of the final netlist, among
them the tenant lists' ``head``, ``next``, ``tail``, ``head_shadow`` and
``tail_shadow`` arrays (495 to 1,035 bits each) and the twelve bits of the
link banks' ``head``. The tenant lists' arrays have no reset; the link
banks' ``head`` has one. The 233 registers that it pairs and finds different
are the tenant lists' ``head`` bits, whose next states read the unpaired
arrays. Why same-named registers stay unpaired was not found.
