.. ---------------------------------------------------------------------------
.. r13_clock_gate.rst  run R13, the partition's clock gate beside its pin
.. ---------------------------------------------------------------------------

==========================================================
Run R13: the partition's clock gate beside its clock pin
==========================================================

1 What the run used
===================

Run R13 kept run R12's synthesis (RTL of commit 51f1006) and rebuilt the
partition from its tree stage and the top from its floorplan, in the build
folder of run R12, with the flow of the commits below. The partition ran at
6 threads and the top at 12, side by side; the top was placed and its tree
built against the partition's tree-stage views (``UPPER_LIB_FROM=cts``),
and its routed database went to the final stage without an ECO.

=======  ===================================================================
Commit   Change
=======  ===================================================================
21ef422  tree stage: the partition's clock gate beside the partition's clock
         pin, clocked from the tree net that brings the pin nearest to the
         top registers' mean arrival less the partition's own insertion;
         global route: 20% slew and 10% capacitance margins in electrical
         repair, setup and hold repair after the partition's power recovery
1ef2c3e  global route: 15 ps of hold margin in the partition, 10 ps at the
         top
=======  ===================================================================

The top rebuilt from its floorplan rather than its tree, because its
constraint files are inputs of the floorplan stage and the shift
constraints had changed after run R12 (commit 600ef3f). Its tree stage
after repair read +8.3 ps of setup and +7.3 ps of hold, against +9.7 and
+6.0 in run R12.

2 The partition's clock gate
============================

Run R12's clock report showed the partition's registers clocked about
194 ps after the top's: the partition's clock gate, an ICGx1, stood at
(99.1, 68.3) um, where placement had put it beside its enable logic, and
drove 117 um of wire to the partition's clock pin at (216.1, 96.2) um at up
to 0.51 ns of slew.

The tree stage now places the gate 1 um west of the pin, and clocks it from
a net of the top's tree: each net of the core clock's tree whose driver
output arrives before the target is tried in turn, with the estimate of
placement parasitics, and the one that brings the pin nearest to the
target is kept. The target is the mean clock arrival of the top's registers
(measured with each candidate's load on the tree) less 177.8 ps, the
partition's mean register arrival after its clock pin in its final clock
report of run R12. On the run's tree:

==========================  =================  ==================
Tap net                     Pin arrival (ps)   From target (ps)
==========================  =================  ==================
after the port's buffer     210.6              2.5
tree root                   223.0              42.3
first level, east           246.1              73.5
first level, west           282.2              104.9
==========================  =================  ==================

The pin is reached at 210.6 ps with 113.6 ps of slew, against 346 ps and
531 ps of slew on run R12's tree stage, for a target of 208.0 ps. A
trial of the stage also tried a BUFx12 of the gate's own on the port net,
which brought the pin 42 ps from the target, and the port net itself, which
reached the gate at 0.36 ns of slew; neither is a candidate in the flow.

3 Global route
==============

A trial of the partition's global-route stage showed where its slack goes:
repair reached +20.3 ps of setup, and legalisation with the incremental
route of the changed nets then left -57.4 ps. A second incremental round to
mend that stopped with a segmentation fault in ``global_route
-start_incremental``, so the flow leaves the rest to the ECO. At the top a
15 ps hold margin found 2,712 endpoints to repair and had not finished after
25 minutes; the run was stopped and the top went on with 10 ps.

=============================  =========  ========  =========  ====================
Stage                          WNS (ps)   TNS (ns)  Hold (ps)  Other
=============================  =========  ========  =========  ====================
partition, before repair       -182.9     -55.0     +1.1       as in run R12
partition, after repair        -80.3      -0.318    +7.2       run R12: -59.2
top, before repair             -30.2      -1.263    +6.9       run R12: -23.7
top, after repair              -28.7      -0.591    +6.1       run R12: -9.5
=============================  =========  ========  =========  ====================

The top's repair reached +20.1 ps before legalisation (27 buffers, 103
cells resized, 308 hold buffers); legalisation (HPWL +1%, at most 39.6 um of
displacement) and the new routes cost 49 ps, where run R12 lost 30.

4 The top's drop on VDD_Q and VSS
=================================

The top's sign-off ir check read 2.98% on VDD_Q and 2.56% on VSS in run
R12, over the middle of the partition. Its current file shows how the
partition's current enters the top's grid: 3.6 to 4.1 mA leave an M7 node
at y = 99.765 um, the partition's middle height, on each of the seven
supply straps, which are the partition's supply pins and run its full
182 um height. The whole current of a strap then runs up to 5.5 um along
its 0.544 um width to the top's nearest M8 strap. In the partition the
straps are fed by its own M6 straps every 5.4 um.

An own solve on the top's placed grid (exploration, not committed)
reproduced 2.97% on VDD_Q; with M7's resistance set near zero it read
0.15%, with M8's 2.05% and with M9's 1.73%, so M7 carries nearly all of the
figure.

``make ir-distributed`` (scripts/ir_distributed.py and .tcl) solves each
net on the top's sign-off layout with the power per instance of its
sign-off run, the partition at the power of its own run and the feed points
of the configuration, and cuts each of the partition's supply straps into
5.4 um pieces in memory, so that its current enters at every piece. It then
adds the partition's own drop as ``make ir-sum`` does. On run R12's layout:

========  ==========  ==========  ==========  ==============
Rail      Top         Partition   Sum         Sum x 1.25
========  ==========  ==========  ==========  ==============
VDD_Q     0.228%      0.333%      0.561%      0.701%
VSS       0.806%      0.333%      1.139%      1.424%
========  ==========  ==========  ==========  ==============

Both sums pass (2.4% at peak, 3% at 1.25 times). With whole straps
(``make ir-distributed-bad``) the same analysis reads 2.82% and 2.36% and
fails, where sign-off read 2.98% and 2.56%, so the own analysis reads about
5% lower than sign-off on the same input. The pending row of the top's ir
check now starts with 'tool:' and names this analysis as its stand-in.

5 Partition
===========

The partition's global-route stage wrote its database and then stopped on
a line of its script that had been edited while it ran (the hold margin
change of commit 1ef2c3e, which left the partition's own path as it was);
the database it saved before that is the one routed below.

=============================  =========  ========  =========  ====================
Partition stage                WNS (ps)   TNS (ns)  Hold (ps)  Other
=============================  =========  ========  =========  ====================
global route, after repair     -80.3      -0.318    +7.2       run R12: -59.2
detailed route                 -68.9      -0.189    +9.8       0 markers, 35.6 min
final (flow report, func SS)   -25.2      -0.064    --         after the ECO
=============================  =========  ========  =========  ====================

Detailed routing at 6 threads, beside the top's at 12 on 15 cores, took
35.6 minutes (20.8 alone in run R12). The ECO (39 minutes) repaired the
routed slack with its 25 ps margin and 20% slew margin and routed every net
again to no marker.

The partition's full ``signoff run --record`` (configuration of this
commit) gave SIGNOFF OPEN with 24 checks passed; open: mutants, slack and
electrical, each on its pending row, which now carry this run's figures.

==============================  ====================  ====================
Partition sign-off              Run R12               Run R13
==============================  ====================  ====================
Setup, SS (ps)                  -33.3 (8 endpoints)   -13.7 (5 endpoints)
Output setup, SS (ps)           -13.2 (1 endpoint)    -21.8 (2 endpoints)
Setup and output setup, TT, FF  met                   met
Hold, every mode and corner     +7.4                  +10.2
Slew pins over 0.32 ns, SS      27 (worst 0.52 ns)    7 (worst 0.40 ns)
IR drop, VDD and VSS            0.333% and 0.333%     0.333% and 0.333%
Routing, DRC, LVS, rtl          pass                  pass
Cell area (um2)                 1,489.8               1,533.8
Power at the bench workload     31.15 mW              31.19 mW
==============================  ====================  ====================

The setup miss fell from 8 endpoints and 33.3 ps to 5 and 13.7 ps, and the
slew misses from 27 pins to 7, for 44 um2 more cell area; the output setup
miss grew by 8.6 ps. runs/signoff.csv holds this run's figures.

6 Top
=====

Detailed routing at 12 threads took 1 h 55 min (peak 35.1 GB) and
converged to no marker in seven iterations (35,568, 6,932, 5,718, 234, 12,
5 and 0). The routed database went to the final stage without an ECO (the
top's default now, ``ECO_SKIP_ferret_drs = 1``). The final stage's own
timing report, through the partition's final timing views, read -10.6 ps of
setup at SS in func with -144.2 ps of TNS, worst inside ``u_visit``
(``current_select[0]`` to ``u_splitter/size[0]``); run R12's read -44.0 ps
and -1.78 ns, worst from the partition into ``u_visit``.

The project's clock report (``make clock-report``) on both final databases
at SS:

=========================  =====  ==========  ==========  ==========  ========
Clock pins                 Pins   Min (ps)    Mean (ps)   Max (ps)    Skew
=========================  =====  ==========  ==========  ==========  ========
top, all registers         10932  313.0       354.1       394.3       81.3
top, SRAM clock pins       6      366.3       --          394.8       --
partition's clock pin      1      178.6       --          --          --
partition, all registers   1010   171.1       179.7       201.5       30.3
=========================  =====  ==========  ==========  ==========  ========

The partition's registers are clocked at about 178.6 + 179.7 = 358 ps,
4 ps after the top registers' mean (run R12: 194 ps after).

The routed pictures runs/ferret_drs_routed.png and
runs/ferret_upper_routed.png are of run R13 (``make pictures-routed``).

7 Top: partial sign-off, flat timing and IR
===========================================

There was no time for the top's full sign-off run in this run. ``signoff
run --only slack,electrical,power,ir --out build/signoff/r13_top`` on the
top's final layout (configuration of commit 1c144d4) gave SIGNOFF PARTIAL;
it is not recorded in runs/signoff.csv.

==================  ==========================================  ==========================
Check               Run R13 (partial run)                       Run R12 (full run)
==================  ==========================================  ==========================
setup, func, SS     -10.6 ps (23 endpoints, 0.144 ns in all),   -44.0 ps (102 endpoints,
                    ``u_visit/current_select[0]`` to            1.78 ns), from the
                    ``u_visit/u_splitter/size[0]``              partition into ``u_visit``
setup, func_qoff    -10.6 ps (23 endpoints), the same path      -23.0 ps (2 endpoints)
hold, FF            -1.7 ps (1 endpoint, a cursor SRAM's        -0.6 ps (2 endpoints)
                    ``wd_in[183]``)
slew, SS            7 pins (worst 0.378 ns at                   27 pins (worst 0.51 ns at
                    ``place19333/Y``, then the clock gate's SE  the clock gate's output)
                    input at 0.369 ns)
slew, TT and FF     1 pin at TT (the clock gate's SE), none at  12 and 16 pins
                    FF
power               90.0 mW                                     89.97 mW
ir                  VDD_Q 2.99%, VSS 2.56% (VDD passes)         2.98% and 2.56%
==================  ==========================================  ==========================

The clock gate's SE input is the test enable, whose net now runs to the
gate beside the partition's pin.

``make ir-distributed`` on this layout gives the same figures as on run
R12's (the grid did not change): 0.228% and 0.806% at the top, summed with
the partition 0.561% and 1.139% at peak and 0.701% and 1.424% at 1.25
times, which pass.

``make flat-timing`` (``FLAT_TOP_OUT=build/signoff/r13_top``, modes func
and func_qoff; shift was left out for time) read the top's netlist and
parasitics from that partial run and the partition's from its full run:

=========  ======  ==========  =========  ==========  =========  ===========
Mode       Corner  Setup (ps)  Failing    Hold (ps)   Failing    Partition
                                                                 less top
=========  ======  ==========  =========  ==========  =========  ===========
func       SS      -10.6       24         +21.9       0          +4.4 ps
func_qoff  SS      -10.6       23         +21.8       0          --
func       TT      +222.0      0          +11.9       0          -3.3 ps
func_qoff  TT      +222.3      0          +11.9       0          --
func       FF      +258.3      0          -1.7        1          -6.9 ps
func_qoff  FF      +258.8      0          -1.7        1          --
=========  ======  ==========  =========  ==========  =========  ===========

Run R12 read -140.5 ps of setup and -65.5 ps of hold at SS in func, with
the partition 193.8 ps late. The worst setup path is now inside ``u_visit``
and the one hold miss at FF is the top's cursor SRAM input of the partial
sign-off run; the worst boundary path is P1 (``u_wrr/prefetch_select`` into
a partition link bank) at -2.3 ps, and P2 reads +45.7 ps. The target fails, as it should while any session
does.

8 Own checks
============

The own checks ran on run R13's final databases of both levels
(``SCAN_STAGE=final UPPER_GATE_STAGE=final TOP_GATE_STAGE=final``) and
passed: check-scan (every chain shifts at its listed length, pm_q_on_req
high through shift and capture), check-xprop (no control output unknown in
400 cycles after a cold start), check-domain-off (clamps hold with VDD_Q
off, upper queues served after two power-ups), check-slvt (20.8% partition,
25.1% top, 24.5% together, 28% allowed) and check-floorplan (placement
utilization 0.653 partition and 0.502 top, 18 chains at the top and 2 in
the partition, 24 bumps). Their ``-bad`` twins were not run again; they
failed as they should in run R12.
