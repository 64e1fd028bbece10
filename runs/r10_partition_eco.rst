.. ---------------------------------------------------------------------------
.. r10_partition_eco.rst  run R10, partition with an ECO, top routed
.. ---------------------------------------------------------------------------

===================================================
Run R10: the partition after its ECO, the top routed
===================================================

1 Partition
===========

Run R10 rebuilt the partition from its floorplan with the fixes of run R9,
then ran the new ECO stage on the routed database. After detailed routing,
setup read -28.8 ps on extracted parasitics (the link write inputs now with
their 600 ps budget). The ECO resized 17 cells, routed every signal net again
from new guides and ended with 2 router violations. The full ``signoff run``
(recorded in runs/signoff.csv) then gave SIGNOFF FAIL on three checks, with
mutants open on their listed row. With those three listed in
signoff/pending, a second full run on the same layout gave SIGNOFF OPEN (23
checks passed; open: mutants, routing, ir, electrical).

==============  ===================================  ==========================
Check           Run R9                               Run R10
==============  ===================================  ==========================
slack           setup -14.8 ps, hold -7.9 ps         pass: setup +3.9 ps,
                                                     hold +7.4 ps
lvs             15,667 shapes missing, 2 shorts      pass
drc             8 rules broken                       pass
routing         49 shorts, 2 spacing markers         2 M4 spacing markers at
                                                     abutted SRAMs
electrical      503 slew misses at SS                22 slew misses at SS
                                                     (0.41 ns on nets of L4)
ir              0.466% VDD, 0.450% VSS               0.472% VDD, 0.449% VSS
sdc, structure  fail                                 pass
==============  ===================================  ==========================

The remaining routing markers sit where L4 meets L5 and L6 meets L7, at the
pin edge of two abutted SRAMs (x = 15.132 um), with an M4 wire of
``bist_link_rdata`` against the macro's edge. The slew misses come from the
ECO, whose electrical repair ran on the parasitics before it routed the nets
again. The partition's drop is 0.07 points over its 0.4% share. Its worst
point lies between the two macro halves (25.8, 83.7 um), where the M5 and M6
straps carry the current of both columns. A second ECO round, a gap between
abutted SRAMs and a denser M6 between the columns are the next fixes; none
was run.

Other figures of this run: 12,451 logic cells, SLVT share 24.6% (own check),
clock arrival at the port registers 168 to 205 ps at SS (36.7 ps of skew,
own report), 31.1 mW at the bench workload (sign-off's power check).

2 Top
=====

The top's tree of run R10, with the partition's clock gate clocked from the
port, repaired to -0.01 ps of setup and +7.0 ps of hold on placement
parasitics. Its insertion delay is about 400 ps. Global routing with the
partition's capacity reductions left overflow that 18 extra iterations, at
three minutes each, did not clear, mostly west of the tenant list file's
pocket next to the link banks' pins (x = 150 to 170 um). With less derating
(30% on M2, 25% on M3, 15% above) ten iterations left 607 overflows, and
detailed routing took the rest. Repair on global-route parasitics was skipped
(GRT_REPAIR=0), because its electrical repair had not finished its first pass
over 91,000 nets after ten minutes.

Detailed routing on 12 threads ended its first iteration with 85,006
violations, against about 4,000 in the partition's, and was stopped there
for want of time. The first iteration's markers and the global overflow
point at the same place, so the pocket's cell density, not the router's
settings, is the next thing to change: the top goes back to placement with a
lower pocket density before it is routed again.

3 Own checks
============

check-scan, check-xprop and check-domain-off ran on the partition's final
netlist and the top's global-route netlist. check-scan passed: every one of
the 22 chains shifts at its listed length, and pm_q_on_req stays high through
shift and capture. Both four-state runs failed on one bit only:
``scan_out[3]`` stays unknown after reset, because chain 3 of the top ends on
``u_visit/u_splitter/final_cut``, a register that logic clears (a Yosys
``$_SDFFE_PP0P_``) and no reset does. The clamps held every partition output
while VDD_Q was off, and power-up, reconfiguration and the upper queues'
requests were correct. The scan stage now ends chains only on registers with
an active-low reset; that was not yet run at the top.
