.. ---------------------------------------------------------------------------
.. r24_r25_clamps.rst  runs R24 to R26, isolation clamps at the partition pins
.. ---------------------------------------------------------------------------

=====================================================================
Runs R24 to R26: isolation clamps at the partition's pins, slew swaps
=====================================================================

1 Why
=====

Placement left the 334 isolation clamps of the partition's outputs (the
AND2 cells of the ``u_clamp_*`` instances) up to 136 um from the partition's
west edge (x = 216.1 um), and the top's repair put buffers between the pins
and the clamps: 159 in run R21's routed top, 174 ahead of 162 pins in run
R23's final top. Those buffers and wires sit on VDD, ahead of the clamps, so
while VDD_Q is off their inputs float: always-on logic fed by an unpowered
driver, which the power intent does not allow: the clamp comes first on
the always-on side (the specification, section 6). The weakness was found by reasoning over
the placement, not by a check; no check of the project looked at the
distance from pin to clamp.

The same long unclamped wires are why flat timing read worse than the
top's sign-off: a timing view gives each output arc the whole load at the
partition's pin, while flat timing sees the weak port buffer drive the
long wire and the buffers up to the clamp. Run R22 read
flat setup -19.2 ps at SS in func on 23 endpoints of the partition's cursor
and link data, which the views read about 28 ps better.

2 Changes
=========

Commit f6a98b5 adds ``clamp_at_partition_pins`` to the top's ECO
(flow/scripts/eco_top.tcl), run in its func session after the partition's
clock gate has moved up the tree. It removes the buffers between each pin
and its clamp (by odb; the resizer's ``remove_buffers`` stopped with
GRT-0703 there), puts each clamp 2 um outside the partition's edge, level
with its pin, and makes both of the clamp's nets anew so that the routed
extraction, read over the placement estimate, does not name them. The
pin-to-clamp nets are set do-not-touch. ``repair_timing`` then runs with
``-skip_pin_swap`` (a pin swap on a clamp stopped with ODB-0373 on the
do-not-touch net), and the func session also with
``-skip_buffer_removal``. The legalization step checks that every clamp
stands at its pin. The floorplan datasheet, section 10, describes it.

Commit 19ff965 makes the isolation list of the four-state and domain-off
checks (scripts/checks/clamp_list.tcl) fail unless each partition output
drives its clamp alone within 10 um. tests/cases/clamp_buffered.tcl puts a
buffer ahead of the ``cursor_read_data[0]`` clamp, and
``check-domain-off-bad`` must fail on it. The rule passed on the ECO'd top
of commit f6a98b5 (334 outputs), failed on run R21's routed top (260 of
334 outputs) and on the bad case.

Commit 009c2d8 makes the moved clamps' enable nets anew as well (12 nets).

3 Run R24
=========

Run R24 is ``make signoff`` in a fresh clone of commit aa377c6 on a machine
of 15 cores and 47 GB, from an empty build folder, started at 23:42. Its
checkout was moved to commit f6a98b5 before the top's ECO began and to
commit 19ff965 for the checks. The routed top and the partition's final
database were identical in content to run R21's.

First ECO pass (commit f6a98b5). The func session ended with setup +16.0
ps and hold +5.1 ps on global-route parasitics; shift's hold went from
-5.4 to +5.1 ps; func_qoff from +2.1 to +10.1 ps of setup. The route of
every net took 41 min at 12 threads (peak 35.6 GB) and ended with no
marker. The swap stage read setup -134.5 ps and 90 pins over the slew
limit before swaps, and setup +8.5 ps, hold +4.0 ps and 88 slew pins
after 17 setup and 3 hold swaps. The slew pins were nearly all the clamps'
enable pins: their nets kept the extraction of the clamps' old places, so
the repair saw no slew on them. The partition's sign-off read PASS; the
run was stopped during the top's sign-off, since the enable nets needed
the fix of commit 009c2d8.

Second pass (``make signoff`` again at commit 009c2d8; every stage before
the top's ECO kept by content signature). The func session removed 159
buffers, moved 334 clamps and made 12 enable nets anew; repair_design
inserted 190 buffers on 119 nets and resized 10 cells, setup repair
resized 56 cells and inserted 7 buffers (+15.15 ps), hold repair inserted
44 buffers (+5.11 ps). Shift and func_qoff read the figures of the first
pass. The route of 92,190 nets took 37 min 35 s at 12 threads (peak 35.5
GB) with no marker. The swap stage read setup +3.49 ps, hold -2.35 ps
and no slew pin before swaps, and setup +8.18 ps, hold +5.21 ps and no
slew pin after 1 setup and 3 hold swaps. The partition's sign-off read
PASS again. The machine was shut down during the top's ``signoff run
--record``; its verdict, flat timing and the own checks of run R24 were
not read, and its build folder was lost.

4 Run R25
=========

Run R25 is ``make signoff`` in a fresh clone of commit 009c2d8 on a new
machine of 15 cores and 47 GB, from an empty build folder, end to end. It
started at 03:41 and ended at 07:25; the top's first detailed route ran
beside the partition's ECO, final stages and sign-off run, and the ECO's
route of 92,217 nets took 44 min 57 s at 12 threads (peak 36.0 GB) and
ended with no marker.

The ECO did not repeat run R24's second pass to the cell. Its func session
removed the same 159 buffers, moved the 334 clamps and made the 12 enable
nets anew, but repair_design inserted 190 buffers on 115 nets (run R24:
119) and resized 4 cells (10); setup repair resized 51 cells and inserted
6 buffers, and the session ended at setup +16.0 ps and hold +5.1 ps. Shift
and func_qoff read run R24's figures. Which input differed between the two
runs was not found: run R24's build folder was lost with its machine.

The swap stage read setup -1.98 ps, hold -3.71 ps and 7 pins over the
slew limit on the extracted routes before swaps, and setup +9.60 ps and
hold +4.11 ps after 4 setup and 3 hold swaps; the 7 slew pins stayed. All
7 are outputs of BUFx2 cells that drive one ``cursor_write_data`` input
of the partition over 56 to 117 um of wire: place19404/Y 0.3875 ns,
hold21940/Y 0.3604, place19399/Y 0.3551, hold21816/Y 0.3453,
hold22067/Y 0.3337, place19201/Y 0.3324 and hold21920/Y 0.3218 ns at SS,
against 0.32 ns.

Sign-off. The partition read SIGNOFF PASS with 27 checks, as in runs R21
and R22. The top read SIGNOFF FAIL with 27 checks passed: electrical
failed on those 7 pins in func, func_qoff and shift at SS, which no
pending row names, and ir stayed open on its 'tool:' row (VDD_Q 2.9866%,
VSS 2.5624%, against 2%). Slack passed in every mode and corner: setup
+9.6 ps, hold +4.1 ps; power 90.43 mW, cell area 11,950 um2.

Own checks. Flat timing failed in one of nine mode and corner pairs: func
at SS, setup -4.5 ps on 3 endpoints (TNS -6.2 ps), the partition's link
data from ``u_upper/g_link[0].u_bank/match[1]`` into
``u_tenant_lists/head_shadow[43][6]``; run R22 read -19.2 ps on 23
endpoints. Flat hold passed everywhere (+4.1 ps at FF). ir-sum failed on
sign-off's top figures (VDD_Q 3.320%, VSS 2.896% summed at peak);
ir-distributed passed (0.561% and 1.255% summed at peak, 0.701% and
1.569% at 1.25 times). check-scan, check-xprop, check-domain-off (with the
new rule of commit 19ff965, on 334 outputs), check-slvt (20.8%, 21.5%,
21.4% together) and check-floorplan passed.

5 Run R26
=========

Commit 5f15395 lets the swap stage (flow/scripts/swap.tcl) trade the
driver of each pin over the slew limit for a faster Vt flavour before its
setup and hold swaps: the first flavour that brings the pin within the
limit, or else the fastest that keeps hold above its floor and setup no
worse; hold swaps may add no slew pin. In a scratch session on run R25's
slew database it swapped all 7 drivers and left one pin over.

Run R26 is that stage on a copy of run R25's build folder, in a fresh
clone of commit 5f15395 whose files were dated before the build folder, so
that make's content signatures ran only the swap stage and what follows
it: both levels' swap and final stages, the views, and the hand-off. The
partition's swap list, final DEF, netlist, database, LEF and timing views
came out identical in content to run R25's; its GDS and SPEF differ only
in their date stamps.

The top's swap stage made 7 slew swaps (place19404, place19399 and
place19201 from LVT to SLVT; hold21940, hold21816, hold22067 and
hold21920 from RVT to LVT), then the same 4 setup and 3 hold swaps as run
R25, and ended at setup +9.60 ps, hold +4.11 ps and one pin over the slew
limit: place19404/Y at 0.3325 ns, already in SLVT. A trial session on run
R25's database read 0.2605 ns for a BUFx3 in LVT in its place, which needs
its pins routed again.

Sign-off. The top's first ``signoff run --record`` read SIGNOFF FAIL on
electrical and levels: levels found that no run of the partition's own had
judged its new GDS, and ir passed with power at 59.2 mW against 90.4 mW in
the second run below, from which the partition's share was evidently left
out (read from the figures, not from the tool's documentation). The partition's ``signoff run
--record`` (``make upper-signoff``) then read SIGNOFF PASS with 27 checks,
and the top's second run read SIGNOFF FAIL with 27 checks passed: failed
electrical (place19404/Y 0.3325 ns at SS in func, func_qoff and shift), open
ir (VDD_Q 2.9866%, VSS 2.5624%), levels passed, setup +9.6 ps, hold +4.1 ps,
power 90.43 mW. The pending list gained a row for the slew pin after that
run, and a third top run on the same layout at commit 1ef349f read SIGNOFF
OPEN with 27 checks passed, electrical and ir open on their rows, and the
same figures.

Own checks. Flat timing failed only in func at SS, with run R25's figures
(setup -4.5 ps on 3 endpoints, TNS -6.2 ps; hold +4.1 ps at FF), since the
7 new swaps touched only drivers of partition inputs. ir-sum failed on sign-off's
top figures (VDD_Q 3.320%, VSS 2.896% summed at peak); ir-distributed
passed (0.561% and 1.255% at peak, 0.701% and 1.569% at 1.25 times).
check-scan (20 chains at the top, longest 644), check-xprop,
check-domain-off (334 outputs each at its clamp), check-slvt (20.8%,
21.5%, 21.4% together), check-floorplan and check-domain-off-bad (both of
its bad cases caught) passed.
