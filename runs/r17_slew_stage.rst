.. ---------------------------------------------------------------------------
.. r17_slew_stage.rst  run R17, slew repair that keeps the routing
.. ---------------------------------------------------------------------------

=====================================================
Run R17: slew repair on the routed partition of R13
=====================================================

1 Cause
=======

Runs R13 to R15 left seven partition pins over the 0.32 ns slew limit at
SS, all on two nets from the input buffers ``input271`` (BUFx3) and
``input252`` (BUFx2) into link bank L2, at up to 0.40 ns. The nets run
from the west edge pins at y = 137 to 144 um down to L2's logic at y = 95
to 108 um and up to L3's at y = 165 um. Their routed wire capacitance is
33.9 and 36.6 fF, about twice what a Steiner tree of their pins gives, so
the resizer, which judges nets on its own estimate, saw them within the
limit at global route and in the ECO. The ECO then routes every signal net
again, so no repair can be checked on the routes that it will get.

2 Fix
=====

A new slew stage (flow/scripts/slew.tcl) runs between the ECO and the Vt
swaps. It reads the routed database's own extraction and lists every net
with a load, or a driver, within 10% of the limit (0.288 ns). Each such
net gets one buffer halfway between its driver and those loads (a BUFx6f,
or a BUFx12f above eight loads), which takes them and every load nearer
to them than to the driver. Only the new cells are legalized, and only
the nets whose pins changed or moved lose their wires. Global routing runs
incremental around the edit, so only those nets get new guides, and the
detailed router keeps every other wire.

A first version of the stage let the resizer repair the nets after the
incremental global route had started (``repair_design``). It judged them
on its global routes, found 5 nets within the margin, added 2 buffers that
did not touch the two input nets, and all seven pins read 0.40 ns again
after routing. That version is not in the flow.

3 Partition
===========

Run R17 took run R13's partition ECO database (the same as run R14's)
through the slew stage of commit e8a809e, then the swap and final stages,
in a scratch build folder with 4 threads.

==============================  ====================  ====================
Slew stage                      Before                After
==============================  ====================  ====================
Pins over 0.32 ns, SS           7 (worst 0.400 ns)    0
Nets within 10% of the limit    5                     --
Buffers added                   --                    5 (BUFx6f)
Nets routed again               --                    10
Router markers by iteration     --                    219, 7, 4, 0
Detailed route time             --                    19 min (4 threads)
Wire length (um)                183,060               182,656
==============================  ====================  ====================

The router's first iteration visits the whole die (9 minutes here), even
with 10 nets to route, and the later iterations only the regions with
markers. The swap stage then took setup from -25.4 ps to +2.3 ps in the
flow's report (run R15: +2.1 ps) with 15 swaps, and read no slew pin over
the limit on its own extraction.

The partition's full ``signoff run --record`` on run R17's databases
passed 26 checks, with setup +4.7 ps (run R15: +5.5 ps), hold +10.2 ps,
routing, drc, lvs and mutants. Its only failure was the electrical
check's pending row for slew, under which nothing failed any more, so the
row was removed. A second full run with the row removed was stopped after
its lvs check, because the memory it took beside the top's detailed
routing of run R16 left too little for that routing. The partition's next
full run comes from ``make`` (run R18).

4 What was not run
==================

- The top was not taken through the slew stage in this run. A dry run on
  run R13's top stopped before detailed routing listed 48 nets within the
  margin, 47 buffers and 94 nets to route again; one net (``test_mode``,
  the test enable of the partition's clock gate) has an input port as its
  driver, which the first version skipped and commit 0cd623b handles.
- The partition's timing views, flat timing and the own checks were not
  run on run R17's databases.
