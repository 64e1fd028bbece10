.. ---------------------------------------------------------------------------
.. r15_vt_swaps.rst  run R15, Vt swaps on run R13's routed databases
.. ---------------------------------------------------------------------------

=================================================
Run R15: Vt swaps on run R13's routed databases
=================================================

1 Cause
=======

Run R13 left both levels a few picoseconds short of setup after routing:
the partition at -13.7 ps (input paths into the link banks' match
registers) and -21.8 ps (link read data outputs) in sign-off, the top at
-10.6 ps inside ``u_visit``, and the top at -1.7 ps of hold at FF into the
cursor SRAM's write data. Every repair that inserts or resizes cells needs
the changed nets routed again, and an ECO that keeps the routing does not
work with this router: a trial on run R13's routed partition (57 cells new
or resized, 120 nets cleared, new guides from a fresh global route) read
678,638 markers after the router's first iteration, which takes as long as
a full route, and ``global_route -start_incremental`` on the routed
database stopped in ``repair_timing`` with GRT-0703. The full ECO of the
flow routes every net again and moves the worst paths by up to 30 ps.

The Vt flavours of an ASAP7 cell share its footprint and pin shapes, so a
swap changes no wire. The new swap stage (flow/scripts/swap.tcl, between
the eco and final stages) extracts the routed database and, on both
corners, takes the worst path of every endpoint below 8 ps of setup and
keeps the one swap to a faster flavour that gains most at that endpoint,
while the worst slack, the total negative slack and hold (3 ps margin) get
no worse; then the same with slower flavours on the hold paths. SLVT cells
stay under 27% of the cells. The swaps are chosen in one session and
applied to the routed database in a second, because extraction drops the
router's patches: a first version that saved the database after extraction
failed sign-off's routing, drc and lvs checks on 8,979 V1 enclosure and
about 1,800 corner spacing markers.

2 Partition
===========

Run R15 took run R13's partition ECO database through the swap and final
stages of commit 6609b45 in a scratch build folder: 17 swaps on 16 cells,
9 of them ending in SLVT and 7 in LVT (output buffers of the link read data and cells of the
link banks' match logic), none for hold.

=============================  ===========  ===========
Flow report, func             Run R13      Run R15
=============================  ===========  ===========
Setup, SS (ps)                 -25.2        +2.1
TNS, SS (ns)                   -0.064       0.000
Hold (ps)                      +8.9         +8.9
=============================  ===========  ===========

The worst path that is left, from the L6 macro's read data to
``link_read_data[72]``, has only SLVT cells and the macro on it.

The partition's full ``signoff run --record`` on these databases read
SIGNOFF OPEN with 26 checks passed; open: electrical only.

==============================  ====================  ====================
Partition sign-off              Run R13               Run R15
==============================  ====================  ====================
Setup, SS (ps)                  -13.7 (5 endpoints)   +5.5
Output setup, SS (ps)           -21.8 (2 endpoints)   met
Hold, every mode and corner     +10.2                 +10.2
Slew pins over 0.32 ns, SS      7 (worst 0.40 ns)     7 (worst 0.40 ns)
Mutants                         25 of 30              26 of 30
Routing, DRC, LVS, rtl          pass                  pass
Power at the bench workload     31.19 mW              31.19 mW
==============================  ====================  ====================

Sign-off's input paths read 3.3 ps worse than the flow's report (the match
register path +2.2 ps in the flow, -1.2 ps in sign-off with the first
version of the stage), hence the stage's 8 ps target. The mutant figure
comes from the bench of commit 55493d0.

3 Top
=====

Run R15 took run R13's routed top (no ECO) through the swap and final
stages with run R15's partition views: 8 setup swaps (three scan flops to
SLVT, among them ``u_visit/current_select[0]``, and five gates to LVT) and
3 hold swaps (the ``pending_data[55]`` and ``pending_data[9]`` registers of
cursor bank C0 and ``u_visit/cursor_write_data[61]`` to RVT). The hold
swaps need the scan flops' flavours, which a first version of the stage
refused through the flow's dont-use list (SDF*); the stage allows any
flavour of a cell that the design already holds, since no pattern of that
list names a Vt.

=============================  ===========  ===========
Flow report, func             Run R13      Run R15
=============================  ===========  ===========
Setup, SS (ps)                 -10.6        +8.5
TNS, SS (ns)                   -0.144       0.000
Hold, SS and FF (ps)           -1.7         +3.4
=============================  ===========  ===========

The top's full ``signoff run --record`` on these databases read SIGNOFF
FAIL with 25 checks passed: slack passed in every mode and corner; open:
mutants (25 of 30), rtl and electrical (7 slew pins at SS, worst 0.378 ns,
and 1 at TT, as in run R13); failed: levels (see section 4).

=============================  ====================  ====================
Top sign-off                   Run R14 (no swaps)    Run R15
=============================  ====================  ====================
Setup, SS, func (ps)           -10.6 (23 endpoints)  +8.5
Setup, SS, func_qoff (ps)      -10.6                 +8.8
Hold, FF, func (ps)            -1.7 (1 endpoint)     +3.4
Hold, FF, shift (ps)           -1.7                  +2.3
Slew pins over 0.32 ns, SS     7                     7
Cell area (um2)                11,742.4              11,742.4
=============================  ====================  ====================

A partial run of the top (``--only power,ir,levels``) after a second run of
the partition with the folder named inside the project read 90.0 mW with
the partition's 31.19 mW, VDD_Q 2.99% and VSS 2.56% in the ir check (the
'tool:' row, as in run R14), and levels open on the partition's OPEN
verdict.

Flat timing (``make flat-timing`` on run R15's two sign-off runs) passes
in every mode and corner: setup +6.3 ps at SS in func, on the pop loop's
P1 path from ``u_wrr/prefetch_select[26]`` into link bank L0's match
register (run R14: -10.6 ps inside ``u_visit``, P1 -2.3 ps), P2 +45.7 ps,
hold +21.9 ps at SS, +3.4 ps at FF in func and +2.3 ps at FF in shift. The
SLVT share stays at 20.8% in the partition and 25.1% at the top.

4 What went wrong or was not run
================================

- The sign-off runs of run R15 named the scratch build folder by its
  absolute path (``-D flow=/var/cache/...``). Sign-off then keeps no digest
  of the partition's GDS among the partition run's inputs, so the top's run
  did not find the partition's own run: its power check counted the
  partition at 0 mW, its ir check let no partition current into VDD_Q and
  VSS and passed, and its levels check found no run of the partition. Those
  three figures of the top are not valid, and the top's record of run R15
  was not kept in runs/signoff.csv, which holds run R14's top record. With
  the folder named inside the project (``-D flow=build/...``) the partial
  run above found the partition's run; the top's full run was not made
  again.
- The clock report and the own checks on four-state, scan and domain-off
  ran on run R14's final databases, not run R15's; the Vt swaps change no
  connection. Flat timing and the SLVT share ran on run R15's.
