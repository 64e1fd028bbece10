.. ---------------------------------------------------------------------------
.. runs.rst  table of flow runs
.. ---------------------------------------------------------------------------

===============
Ferret-DRS runs
===============

1 Table
=======

Every run that decided something is listed below, with a record of its own
where it changed the design. All timing is at SS (0.63 V, 100 C) in mode
``func``, with 5% OCV on cells and nets, 10% on the SRAM macros and the
specified uncertainty. Runs R1 to R6 used placement parasitics and ideal
clocks. From run R7 on, the stage column says where a figure was read: at
``cts`` on placement parasitics with the built tree, at ``grouted`` on
global-route parasitics after repair, and at ``final`` by ``signoff run``
on extracted parasitics (hold there is the worst over every mode and
corner). The SRAM views are typical only, so every slack through a macro is
an estimate. DRC counts the router's own markers. TEN is the tenant count,
and area is the cell area without macros, synthesized up to run R6 and
placed from run R9 on.

====  =======  =========  =======  ==========  ===========  ===========  =========  ========  ====  ==========
Run   Commit   Level      Stage    WNS (ps)    TNS (ns)     Hold (ps)    Overflow   DRC       TEN   Area (um2)
====  =======  =========  =======  ==========  ===========  ===========  =========  ========  ====  ==========
R1    --       partition  placed   -143.8      -23.5        --           --         --        64    --
R2    c722456  partition  placed   +52.5       0            +21.1        --         --        64    1,424
R2    c722456  top        placed   -402.2      -1,138       +33.0        --         --        64    11,629
R3    9a18c1e  partition  placed   +45.9       0            --           --         --        64    --
R3    9a18c1e  top        placed   -187.9      -491.5       --           --         --        64    --
R4    f98bd66  partition  placed   +48.6       0            +23.8        --         --        48    --
R4    f98bd66  top        placed   -253.2      -257.9       +36.1        --         --        48    --
R5    dad959f  partition  placed   +28.8       0            +24.2        --         --        48    1,281
R5    dad959f  top        placed   -60.7       -11.8        +16.4        --         --        48    10,448
R6    dad959f  partition  placed   +28.8       0            +24.2        --         --        48    1,281
R6    dad959f  top        placed   -6.2        -0.037       +23.2        --         --        48    10,448
R7    6c4deac  partition  grouted  -1.2        -0.001       +7.1         0          stopped   48    --
R8    0f6052c  partition  grouted  -13.2       -0.324       +6.1         0          ~140      48    --
R9    0f6052c  partition  final    -14.8       -0.285       -7.9         0          2         48    1,423
R10   0f6052c  partition  final    +3.9        0            +7.4         0          2         48    1,471
R10   0f6052c  top        cts      -0.01       -0.00001     +7.0         --         --        48    --
R10   0f6052c  top        grouted  --          --           --           607        --        48    --
R10   0f6052c  top        routed   --          --           --           --         85,006    48    --
R11   51f1006  top        cts      -31.6       -0.036       +6.9         --         --        48    --
R11   51f1006  top        grouted  +13.3       0            +8.8         0          --        48    --
R12   51f1006  partition  grouted  -59.2       -0.41        +8.8         0          --        48    --
R12   51f1006  partition  final    -33.3       -0.149       +7.4         0          0         48    1,490
R12   51f1006  top        cts      +9.7        0            +6.0         --         --        48    --
R12   51f1006  top        grouted  -9.5        -0.071       +4.9         0          --        48    --
R12   51f1006  top        final    -44.0       -1.778       -0.6         0          0         48    11,729
R13   51f1006  partition  grouted  -80.3       -0.318       +7.2         0          --        48    --
R13   51f1006  partition  final    -21.8       --           +10.2        0          0         48    1,534
R13   51f1006  top        cts      +8.3        0            +7.3         --         --        48    --
R13   51f1006  top        grouted  -28.7       -0.591       +6.1         0          --        48    --
R13   51f1006  top        final    -10.6       -0.144       -1.7         0          0         48    --
R14   51f1006  partition  final    -21.8       --           +10.2        0          0         48    1,534
R14   51f1006  top        final    -10.6       -0.144       -1.7         0          0         48    11,742
R15   51f1006  partition  final    +5.5        0            +10.2        0          0         48    1,534
R15   51f1006  top        final    +8.5        0            +2.3         0          0         48    11,742
R16   51f1006  top        grouted  -24.4       -0.532       +4.7         0          --        48    --
R16   51f1006  top        routed   -68.0       -5.263       -3.3         --         0         48    --
R17   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R18   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R18   51f1006  top        final    -32.3       -2.022       -5.4         0          0         48    11,927
R21   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R21   51f1006  top        final    -32.3       -2.022       -5.4         0          0         48    11,927
R22   51f1006  top        eco      -2.4        -0.004       +4.4         --         0         48    --
R22   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R22   51f1006  top        final    +8.4        0            +4.3         0          0         48    11,934
R23   51f1006  top        final    +11.0       0            +3.5         0          0         48    --
R24   51f1006  top        eco      +3.5        0            -2.4         --         0         48    --
R24   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R25   51f1006  top        eco      -2.0        -0.002       -3.7         --         0         48    --
R25   51f1006  partition  final    +4.7        0            +10.2        0          0         48    1,535
R25   51f1006  top        final    +9.6        0            +4.1         0          0         48    11,950
R26   51f1006  top        final    +9.6        0            +4.1         0          0         48    11,950
R27   fa50e4f  top        cts      +8.4        0            +7.1         --         --        48    --
R27   fa50e4f  top        grouted  -17.5       -0.583       +4.3         0          --        48    --
R28   e4c9dc9  partition  swap     +2.7        0            +29.3        --         0         48    --
R29   479f6a0  top        cts      +10.7       0            +6.9         --         --        48    --
R29   479f6a0  top        grouted  -10.7       -0.094       +2.3         0          --        48    --
R29   479f6a0  partition  final    +5.3        0            +10.5        0          0         48    1,534
R29   479f6a0  top        final    +8.0        0            +0.1         0          0         48    11,886
R30   0d5e0a2  top        cts      -1.3        --           +6.9         --         --        48    --
R30   0d5e0a2  top        grouted  -19.4       -0.024       -0.1         0          --        48    --
R30   0d5e0a2  partition  final    +5.3        0            +10.5        0          0         48    1,534
R30   71437fb  top        final    +8.2        0            +4.3         0          0         48    11,909
R31   117fd0e  top        cts      +11.1       0            +7.2         --         --        48    --
R31   117fd0e  top        grouted  +4.5        0            +6.5         0          --        48    --
R31   117fd0e  partition  final    +5.3        0            +10.5        0          0         48    1,534
R31   117fd0e  top        final    +13.6       0            +5.8         0          0         48    11,908
R32   dcc4d5f  partition  grouted  --          --           --           27         --        48    --
R32   dcc4d5f  top        cts      -3.9        -0.004       +6.9         --         --        48    --
R33   71461d7  top        cts      -5.4        -0.008       +6.5         --         --        48    --
R33   71461d7  top        grouted  +11.5       0            +7.9         0          --        48    --
R33   71461d7  partition  final    +15.6       0            +8.5         0          0         48    1,521
R33   71461d7  top        final    +15.0       0            +6.0         0          0         48    12,163
R34   7afd1c1  top        cts      +12.0       0            +7.3         --         --        48    --
R34   7afd1c1  top        grouted  +6.1        0            +8.5         0          --        48    --
R34   7afd1c1  partition  final    +5.3        0            +10.5        0          0         48    1,534
R34   7afd1c1  top        final    +15.6       0            +6.0         0          0         48    12,117
E1    d86f8d0  top        grouted  +17.2       0            +4.2         0          --        48    --
R35   fbff66d  top        cts      -15.3       -0.015       +7.0         --         --        48    --
R35   fbff66d  top        grouted  +17.2       0            +4.2         0          --        48    --
====  =======  =========  =======  ==========  ===========  ===========  =========  ========  ====  ==========

Runs R1 and R2 are described in the floorplan datasheet, section 11. Runs R2
to R7 and R9 to R13 each have a record in this folder, titled by the run, and
run R8 is described in the record of run R9. Run R6 used the
RTL of commit dad959f with the placement region of the flow commit that
follows it. Runs R8 to R10 used the RTL of commit 0f6052c, each with the flow
of its record. The placed pictures are of run R5, and ferret_upper_routed.png
and ferret_drs_routed.png are the final layouts of run R13, all made by
scripts/layout_picture.py.

R1 ran on an RTL that was not committed, with the link row inputs budgeted at
700 ps outside the partition. "--" marks a figure the run did not record. In
run R7 detailed routing stopped on unreachable pins, and in run R8 it was
stopped at its fifteenth iteration with about 140 markers left. Run R10's top
had no repair on global-route parasitics, and its detailed routing was
stopped after the first iteration (its record says why).

Run R12 rebuilt both levels from an empty build folder with the RTL of
commit 51f1006 and the flow of its record; its top went to the final stage
without an ECO, and its final rows are those of each level's full sign-off
run. The partition's final TNS counts setup only; the top's final hold is
the worst over every mode and corner (-0.6 ps at FF). The routed pictures in
this folder were of run R12 until run R13 replaced them.

Run R11 used the RTL of commit 51f1006 (the DR-18 fix) and rebuilt only the
top, from its floorplan. The partition's full sign-off run of run R11 read
run R10's partition layout with that RTL and gave the same figures as run
R10, so it has no row of its own.

Run R13 used run R12's synthesis (RTL of commit 51f1006) and the flow of
commit 1ef2c3e: the partition from its tree stage, the top from its
floorplan, with the partition's clock gate beside its clock pin. The
partition's final row is its full sign-off run (worst of setup -13.7 ps and
output setup -21.8 ps; TNS not summed). The top's final row comes from a
partial sign-off run (slack, electrical, power and ir only), with hold the
worst over func, func_qoff and shift at FF.

Run R14 is ``make signoff`` in a fresh clone of commit 307a50f (RTL of
commit 51f1006): both levels from synthesis, the partition's and the top's
full sign-off runs and the own checks. It gave run R13's figures exactly.
Run R15 took run R13's routed databases through the swap stage of commit
6609b45; its rows are those of each level's full sign-off run (the top's
power, ir and levels figures of that run are not valid, see its record).

Run R16 is ``make signoff`` in a fresh clone of commit d61ddfe, the first
build with the top's synthesis of commit 0e7b3cb, stopped once both levels
were routed; its routed row is the flow's report on the extracted routes.
Run R17 took run R13's partition ECO database through the slew stage of
commit e8a809e. Run R18 ran ``make signoff``'s remaining targets at commit
9892e16 on a copy of run R16's build folder; its rows are those of each
level's full sign-off run, and the top's hold is the worst over every mode
and corner (shift at FF; +1.9 ps at FF in func).

Run R19 is ``signoff run --only`` of the bench and mutants checks of both
levels and the top's coverage check, with the latency run's new status-entry case; it rebuilt no
layout and has no row (runs/r19_status_room.rst).

Run R20 is ``make signoff`` in a fresh clone of commit b1a9104 on another
machine of 15 cores, from an empty build folder, end to end: it started at
14:11 and ended at 16:18 (top detailed route 42 min 35 s at 12 threads, peak
35.3 GB). Both levels' full sign-off runs wrote exactly run R18's rows to
runs/signoff.csv, which therefore did not change: the partition read
SIGNOFF PASS with 27 checks, the top SIGNOFF OPEN with 25 checks passed
and mutants (25 of 30 with that commit's bench), ir, slack and electrical
open on their pending rows. Its own checks failed flat-timing (setup
-58.7 ps at SS, hold -7.8 ps) and ir-sum, as in run R18; ir-distributed,
check-scan, check-xprop, check-domain-off, check-slvt and check-floorplan
passed.

Run R21 is ``make signoff`` in a fresh clone of commit ca41f45 on the same
kind of machine, from an empty build folder, end to end (18:03 to 20:13). It
repeated run R18's layout and figures exactly; the top's sign-off read
SIGNOFF OPEN with 26 checks passed, its mutants check passing at 27 of 30
(runs/r21_r22_top_eco.rst).

Run R22 is the top's first ECO (flow/scripts/eco_top.tcl) on run R21's
routed top, its four sessions run outside make at 8 threads with make's
environment, then ``make signoff``'s remaining targets at commit 8d9101e
on a copy of run R21's build folder. The ECO moves the partition's clock
gate two tree levels up and repairs func, shift and func_qoff before every
net is routed again. Its ``eco`` row is the swap stage's report on the
extracted ECO database, before swaps; its final rows are the full sign-off
runs. The top met setup and hold in every mode and corner (+8.4 ps, +4.3
ps); its verdict read SIGNOFF FAIL only on the two pending rows that had
nothing left to fail, with electrical (2 slew pins on the test_mode net)
and ir open (runs/r21_r22_top_eco.rst).

Run R23 is ``make signoff`` at commit ed0d48f on a copy of run R21's build
folder, with the port buffer of commit 2429842 in the top's ECO. Its first
detailed route of the ECO was killed by the kernel for want of memory while
run R22's sign-off ran beside it; ``make build/flow/ferret_drs/swap.odb``
was then started again alone. The ECO's sessions inserted the port buffer on
``test_mode`` (one port qualified) and read the same repair figures as run
R22; the route of every net took 41 min at 12 threads (peak 35.9 GB) and
ended with no marker. The swap stage's report on the extracted routes read
setup -5.1 ps before and +11.0 ps after 5 Vt swaps, hold +3.5 ps, and no
pin over the slew limit at SS or FF, against 2 in run R22. The top's final
stage and GDS then ran by make, and ``signoff run`` without --record at
commit ed0d48f (runs/r21_r22_top_eco.rst).

Runs R24 to R26 put the partition's isolation clamps at its pins in the
top's ECO (runs/r24_r25_clamps.rst). Run R24 is ``make signoff`` in a
fresh clone of commit aa377c6 whose checkout moved to commits f6a98b5 and
009c2d8 before the top's ECO; its ECO row is the swap stage's report of
its second pass, before swaps. The partition's sign-off read PASS, and the
machine was shut down during the top's sign-off run, so run R24 has no top
final row. Run R25 is ``make signoff`` in a fresh clone of commit 009c2d8,
end to end (03:41 to 07:25): the top read SIGNOFF FAIL, failed electrical
on 7 slew pins, with ir open. Run R26 took run R25's build folder through
the swap stage of commit 5f15395, which swaps the Vt of drivers over the
slew limit, the final stages, both levels' sign-off runs and the own
checks.

Run R26's views were also taken through the hand-off targets on a copy of
its build folder (final databases, netlists, parasitics and views only),
with ``HANDOFF_BUILT=1``. ``make handoff-sdc`` wrote the stand-alone SDC of
every mode and corner of both levels, and each gave the port paths the same
worst setup and hold slack as the committed constraints, within 1 fs. The
top's LEF was written again by the abstract stage of commit cac6840,
because run R26's had no shape on VDD and VSS, which the read-back reports
as a failure. ``make handoff-readback`` on that set passed in every level,
mode and corner, with setup +9.6 ps at SS and hold +4.1 ps at FF at the
top, as in its sign-off, and ``scan_out[18]`` and ``scan_out[19]``
unconstrained in the top's shift mode (the integration datasheet, section
9.1).

Runs R27 and R28 try the flow changes of commits 58c868a to fa50e4f on
copies of run R26's build folder (runs/r27_r28_flow.rst). Run R27 takes the
top from its floorplan with the clamps at the partition's pins from global
placement and the partition's clock gate set in the tree stage, against run
R26's partition. Run R28 takes the partition from its grid stage with twice
the M7 supply pins; its swap row is the swap stage's report, and its full
``signoff run`` without --record read SIGNOFF PASS with 29 checks.

Run R29 is ``make signoff`` from a clean clone of commit 479f6a0, the first
with the fixes of runs R27 and R28 together (runs/r29_signoff.rst). The
partition read SIGNOFF PASS. The top's run failed only on a pending row
with nothing left under it, and read ir open on VDD_Q (2.061%) once the row
was removed. Flat timing misses setup by 6.3 ps at SS and hold by 11.0 ps
at FF on boundary paths, which the partition's views, without on-chip
variation, read better. Every other own check passed.
Its hand-off set (``make HANDOFF_BUILT=1 handoff-sdc handoff-set
handoff-readback`` in run R29's build folder) read back clean in every
level, mode and corner, with the sign-off figures, and with ``scan_out[18]``
and ``scan_out[19]`` unconstrained in the top's shift mode;
handoff_readback.txt in this folder is its summary. ferret_drs_routed.png,
ferret_upper_routed.png (``make pictures-routed``) and ferret_drs_plan.png
(``make picture-plan``) are run R29's final layouts.

Run R30 is ``make signoff`` from a clean clone of commit 0d5e0a2, which
adds margins at the partition's pins to the top's repair sessions (design
review, IF-8) and slew buffers placed clear of the macros (IF-7), with the
top's ECO onward run a second time at commit 71437fb once the first pass
had shown that the ECO must read the partition's final views (IF-9); it is
not one clean run of one commit (runs/r30_signoff.rst). The partition read
SIGNOFF PASS with run R29's figures. The top read SIGNOFF OPEN with ir open
on VDD_Q alone (2.061%), setup +8.2 ps and hold +4.3 ps. Flat timing passed
in every mode and corner, with boundary paths at +15.6 ps setup and +9.2 ps
hold, and every other own check passed. ``make boundary-compare`` times
flat timing's worst boundary paths through the views. Run R30's cts and
grouted rows are the flow's own figures with the margins at the
partition's pins, so they read worse than sign-off would. ferret_drs_routed.png,
ferret_upper_routed.png and ferret_drs_plan.png are now run R30's final
layouts.

Run R31 is ``make signoff`` from a clean clone of commit 117fd0e in one
pass (02:05 to 05:37), the release run of 1.0 (runs/r31_signoff.rst).
Commit 117fd0e writes the timing views without a driving cell on the data
inputs and takes the top's hold margin at the partition's pins from 16 to
8 ps (design review, IF-8). The partition read SIGNOFF PASS with run R29's
figures. The top read SIGNOFF OPEN with ir open on VDD_Q alone (2.061%),
setup +13.6 ps and hold +5.8 ps. Flat timing passed in every mode and
corner, with +3.8 ps setup at SS on a path into the partition and +5.8 ps
hold at FF, and every other own check passed. ``make release-check`` read
SIGNOFF PASS for the partition and SIGNOFF FAIL for the top on ir alone.
``make boundary-compare`` reads the FF views' hold within 4.1 ps of flat
timing, and their setup into the partition at SS 43.1 ps better than flat
timing. The hand-off set was built and read back from this run
(handoff_readback.txt), and ferret_drs_routed.png, ferret_upper_routed.png
and ferret_drs_plan.png are now run R31's final layouts. Run R31's cts and
grouted rows are the flow's own figures with the margins at the
partition's pins.

Run R32 is ``make signoff`` of commit dcc4d5f, the RTL of commit 5847876
with two layout changes for IF-10: both levels stopped at global route
(the partition on 27 overflows along its west edge, the top on a repeater
that could not be legalized). Run R33 is ``make signoff`` from a clean
clone of commit 71461d7 in one pass, which takes both changes back
(runs/r32_r33_signoff.rst). Both levels met setup and hold, the partition
at +15.6 ps and +8.5 ps and the top at +15.0 ps and +6.0 ps, and DRC and
LVS are clean. Both failed goals on die area, because the outline followed
the repaired RTL's larger synthesized area, which commit 224d613 has since
frozen. Flat timing met setup and hold and failed its new slew check at the
partition's input cells. ferret_drs_routed.png, ferret_upper_routed.png
and ferret_drs_plan.png are now run R33's final layouts.

Run R34 is ``make signoff`` from a clean clone of commit 7afd1c1 in one
pass, with the core outline frozen at 280.908 by 182.250 um
(runs/r34_signoff.rst). Both dies are within their limits again (59,497
and 13,404 um2). The partition is SIGNOFF PASS, after its sign-off was run
again during the run with the stale die-area rows removed, and the top is
SIGNOFF OPEN on the VDD_Q 'tool:' row alone, at +15.6 ps setup and
+6.0 ps hold. Flat timing met setup and hold and failed on slew at 36
partition input cells at SS. Trial E1 is the top with the input drivers of
commit d86f8d0, which drive each partition input from a BUFx4 at its pin
(their nets were then named like the drivers; the commit renames them),
built by hand from run
R34's grid through global route at four threads on run R34's tree-stage
partition views (design review, IF-10); its row has the margins at the
partition's pins, like the cts and grouted rows of runs R31 to R35. Run
R35 is ``make signoff`` from a clean clone of commit fbff66d, which holds
the drivers with their nets renamed; started at 03:35 beside run R34's
sign-off, it gave E1's figures again at the tree and global route (the
tree stage's one miss is ``scan_out[19]`` in func, which global-route
repair mends) and routed the partition, and it was stopped by hand at
04:40, 28 minutes into the top's detailed route, since it could not end
in the time at hand; the machine then ran run
R34's release check, hand-off set and boundary comparison instead.
