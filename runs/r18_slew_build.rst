.. ---------------------------------------------------------------------------
.. r18_slew_build.rst  runs R16 and R18, build with the new top synthesis
.. ---------------------------------------------------------------------------

==========================================================
Runs R16 and R18: new top synthesis, slew and swap stages
==========================================================

1 Runs
======

Run R16 is ``make signoff`` in a fresh clone of commit d61ddfe, on 15
cores, started from an empty build folder. It is the first build with the
top's synthesis of commit 0e7b3cb, which maps the tenant lists' arrays and
three of the visit unit's one entry to a word. It was stopped on purpose
once both levels were routed and the partition had passed its ECO, because
the slew stage (run R17) had been committed meanwhile.

Run R18 is the rest of ``make signoff``'s targets at commit 9892e16 in a
second clone, on a copy of run R16's build folder: ``make upper-signoff``
and ``make upper-abstract`` for the partition beside ``make
build/flow/ferret_drs/slew.odb`` for the top, then ``make handoff``. The
top's ``signoff run --record`` ran with the pending rows of commit f8e5b8c
and the own checks with the check files of commit 007ae72; neither commit
changes a stage. Make's content
signatures left every stage up to the ECO as run R16 built it, and ran the
slew, swap and final stages and the views again, as a clean build of that
commit would. The clones hold no lock folder, so sign-off's lock check read
N/A there; the limits files are those that run R17's partition run
compared in full.

2 Run R16
=========

The partition repeated run R13's layout exactly (wire length 183,060 um,
the same swap result of +2.1 ps in the flow's report). The top's new
synthesis gave 88,947 cells as on the trial.

=================================  ==================  ==================
Top, flow reports                  Run R13             Run R16
=================================  ==================  ==================
Setup after the tree, SS (ps)      +8.3                -27.8
Setup at global route, SS (ps)     -28.7               -24.4
Hold at global route (ps)          +6.1                +4.7
Detailed route                     2 h 1 min (12)      1 h 32 min (12)
Router markers at the end          0                   0
Wire length (um)                   --                  890,401
Setup, routed and extracted (ps)   -10.6               -68.0
Slew pins over 0.32 ns             7                   13
=================================  ==================  ==================

The worst routed path starts at the partition's ``link_read_data[6]``
(588.8 ps after the partition's clock pin, which the clock reaches 161 ps
after the capturing registers' clock), passes the clamp and the bank
select of the tenant lists, and ends on one of 48 ``head_shadow[*][6]``
registers through a BUFx10 that drives 28 loads over 40.6 fF, whose
farthest load reads 153.8 ps of wire and cell delay. The routed TNS at SS
was -5.24 ns. The top had no ECO, as ``ECO_SKIP_ferret_drs`` sets.

3 Run R18, partition
====================

The slew stage repeated run R17 exactly on run R16's partition (5 buffers,
10 nets, markers 219, 7, 4, 0), and the swap stage read +2.3 ps of setup,
+8.8 ps of hold and no slew pin over the limit. The partition's
``signoff run --record`` in the clone read SIGNOFF PASS with 26 checks
passed and lock N/A; run again in this checkout on a copy of the same
databases it read SIGNOFF PASS with 27 checks passed, lock included.

==============================  ====================  ====================
Partition sign-off              Run R15               Run R18
==============================  ====================  ====================
Setup, SS (ps)                  +5.5                  +4.7
Hold, every mode and corner     +10.2                 +10.2
Slew pins over 0.32 ns, SS      7 (worst 0.40 ns)     0
Mutants                         26 of 30              26 of 30
Cell area (um2)                 1,533.8               1,534.5
Power at the bench workload     31.19 mW              31.19 mW
Verdict                         OPEN                  PASS
==============================  ====================  ====================

4 Run R18, top
==============

With the slew stage stopped (section 5), the top's swap stage read the
ECO's database, which for the top is the routed one. It made 120 setup
swaps and 19 hold swaps and held SLVT cells to 21.6% of the logic cells.

=============================  ====================  ========================
Top sign-off                   Run R15               Run R18
=============================  ====================  ========================
Setup, SS, func (ps)           +8.5                  -32.3 (248 endpoints)
Setup, SS, func_qoff (ps)      +8.8                  -7.5 (13 endpoints)
Hold, FF, func (ps)            +3.4                  +1.9
Hold, FF, shift (ps)           +2.3                  -5.4 (1 endpoint)
Slew pins over 0.32 ns, SS     7                     13 (worst 0.402 ns)
rtl check                      open (pairing)        pass
Power (mW)                     90.0                  90.4
Cell area (um2)                11,742.4              11,926.8
=============================  ====================  ========================

The top's full ``signoff run --record`` read SIGNOFF FAIL with 24 checks
passed: failed slack, on the shift-mode hold path that had no pending row;
open mutants (25 of 30), ir (VDD_Q 2.99%, VSS 2.56%, the 'tool:' row) and
electrical. The rtl check passed with the new synthesis (12 of 34,059
compare points, all in ``u_visit.deficit``, rest on 20,000 random cycles
rather than a proof). Routing, drc (120 of 600 windows), lvs, clocks and
levels passed, the last on the partition's PASS.

The own checks on run R18's final databases passed: check-scan (20 chains
at the top, longest 644, pm_q_on_req high through shift and capture; the
partition's 2 chains of 505), check-xprop, check-domain-off, check-slvt
(20.8% partition, 21.6% top, 21.5% together) and check-floorplan.

Flat timing (``make flat-timing`` on both sign-off runs) fails in every
mode at SS and FF: setup -58.7 ps at SS in func (720 endpoints, the
partition's cursor and link data into the top's visit unit and tenant
lists) and hold -23.4 ps at FF (27 endpoints, the tenant lists'
``write_queue`` into link bank L0's ``tail`` inside the partition), which
the partition's Liberty views hide from the top's own run. ``make
ir-distributed`` passed (sums 0.561% and 1.306% at peak) and ``make
ir-sum`` on sign-off's figures failed, as before.

5 What went wrong or was not run
================================

- The top's slew stage stopped in its detailed route's third iteration
  with DRT-1231 (``u_tenant_lists/head[32][2]$_DFF_P_/SE`` has no access
  point), after 42 buffers on 42 nets and 84 nets cleared; the first two
  iterations had taken 22 and 18 minutes at 10 threads, with 36.6 GB at
  the peak, and left 1,030 and then 53 markers. ``make handoff`` then
  started the stage again, which was stopped, and the top's swap stage
  read the ECO's database (``SWAP_FROM=eco``, with the slew stage's
  database held old by ``make -o``). Commit efcab42 makes the top skip the
  stage by default, which gives the same input to its swap stage.
- The swap stage repairs hold on the functional constraints only, so the
  shift-mode hold path from ``scan_in[17]`` was not seen before sign-off.
  It had no pending row when the top's run was made, so that run read
  SIGNOFF FAIL; the row was added after it.
- The first run of the own checks in the clone started the top's swap
  stage again, because the pulled Makefile turned the top's missing slew
  database into a copy of the ECO's; it was stopped before it saved
  anything, and the checks ran again with the top's slew and swap
  databases held old (``make -o``). Their first run also showed that
  check-scan, check-xprop and check-domain-off no longer compiled the
  macro models (fixed in commit 007ae72, whose models and check package
  the second run used).
