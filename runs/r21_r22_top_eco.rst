.. ---------------------------------------------------------------------------
.. r21_r22_top_eco.rst  runs R21 and R22, full build and the top's ECO
.. ---------------------------------------------------------------------------

======================================================
Runs R21 and R22: full build, then the top's first ECO
======================================================

1 Runs
======

Run R21 is ``make signoff`` in a fresh clone of commit ca41f45 under
/work, on a machine of 15 cores and 47 GB, from an empty build folder, end
to end. It started at 18:03 and ended at 20:13; the top's detailed route
took 52 min at 12 threads beside the partition's ECO and sign-off run.

Run R22 is the top's ECO of commit 86f49cb (flow/scripts/eco_top.tcl, the
same content at commit 8d9101e) on run R21's routed top, followed by
``make signoff``'s remaining targets at commit 8d9101e in a second clone,
on a copy of run R21's build folder. The ECO's four sessions ran with the
environment that make gives them, but outside make, in a folder of their own
(``/var/cache``), at 8 threads rather than make's 12, so that they could
start while run R21's sign-off was still running; their databases, the
extraction and the logs were then copied into the build folder. Make's
content signatures kept every stage up to the ECO and ran the slew stage
(a copy at the top), the swap and final stages, the views, the partition's
sign-off run, the top's sign-off run and the own checks. Detailed routing
repeats exactly only at a fixed thread count, so a clean build of commit
8d9101e, which routes the ECO at 12 threads, need not give run R22's
figures to the last picosecond.

2 Run R21
=========

Both levels repeated runs R18 and R20 exactly. The partition read SIGNOFF
PASS with 27 checks. The top read SIGNOFF OPEN with 26 checks passed; ir,
slack and electrical were open on their pending rows, and mutants passed
with 27 of 30 drawn mutants caught (control 19 of 20), the first full run
with the latency run's status-entry case. runs/signoff.csv did not change.
IR was tried again on signoff 1.6d and read the same 2.99% on VDD_Q and
2.56% on VSS, so the ir row keeps its 'tool:' reason. Its own checks failed
flat-timing (setup -58.7 ps at SS, hold -23.4 ps at FF) and ir-sum, and
passed the other six.

3 Run R22, the top's ECO
========================

The routed top missed setup by 68.1 ps in the flow's extraction, all on
the partition's link read data into the tenant lists' head_shadow and
next registers. On run R21's globally routed top, after a trial repair on
placement parasitics that did not move it, the worst path read:

=========================================  ==========
Point (func, SS, placement parasitics)     Time (ps)
=========================================  ==========
top registers' clock pins (launch, mean)   about 380
partition clock gate, clock pin            380.4
partition clock pin ``u_upper/core_clk``   532.1
``u_upper/link_read_data[100]``            1,078.4
``u_tenant_lists/next[36][9]`` D           1,430.0
required time                              1,399.2
=========================================  ==========

The partition's clock gate hung on a leaf of the register tree, so the
partition's clock pin came 150 ps after the top's registers, and the
partition's own tree and clock-to-output (546 ps) came on top of that. The
top's paths into the partition kept 93 ps of setup and more, and the
partition's paths into the top 346 ps of hold, on the same parasitics. The
ECO's first session therefore moves the gate's clock pin two buffer levels
up the tree, from ``clknet_leaf_203_core_clk`` to ``clknet_5_6_0_core_clk``
(the driver is 3 um from the gate), and repairs after that.

===========================================  ============  ============
ECO session (flow's extraction)              Setup (ps)    Hold (ps)
===========================================  ============  ============
routed, func                                 -68.1         -3.3
func, gate moved (arrival 312.4 to 238.5)    -7.5          -3.3
func, after repair                           +16.7         +5.1
shift, before and after repair               --            -5.4, +5.1
func_qoff, before and after repair           +9.0, +12.1   +5.2
routed again and extracted, func             -2.4          +4.4
after the swap stage (2 setup swaps)         +8.4          +4.4
===========================================  ============  ============

The functional repair inserted 23 buffers on 43 nets for slew and load,
resized 33 cells and swapped the pins of 5 for setup, and inserted 47 hold
buffers; shift took one hold buffer on the path from ``scan_in[17]``, and
func_qoff one pin swap. Each repair session took 3 to 5 minutes and 3.8 GB.
The route of every signal net took 61 min 53 s at 8 threads (peak 34.9 GB)
and ended with no marker. Slew pins over the limit in the flow's report
fell from 13 to 2.

4 Run R22, sign-off
===================

The partition's sign-off run read SIGNOFF PASS with 27 checks again.

The top's ``signoff run --record`` read SIGNOFF FAIL with 26 checks passed:

- slack: no setup or hold miss in any mode or corner (setup +8.373 ps,
  hold +4.348 ps); the check failed only because the pending rows for
  setup and for shift-mode hold had nothing left to fail, and said to
  remove them, which commit ed0d48f does;
- electrical (open): 2 pins over the 0.32 ns slew limit at SS,
  ``u_power_ctrl/_192_/A2`` 0.373 ns and ``u_power_ctrl/_191_/B`` 0.343 ns,
  and 1 at TT (0.329 ns), in every mode. Both are loads of the input port
  ``test_mode``, which the flow does not buffer, since every mode holds it
  by case analysis, and which reaches five loads across the die on one
  wire. Commit 2429842 gives such a port a buffer at the middle of its
  loads in the ECO's first session;
- ir (open, 'tool:'): VDD_Q 2.99%, VSS 2.56%, as in run R21;
- mutants passed (27 of 30), and routing, drc (120 of 600 windows), lvs,
  clocks, levels and the rest passed.

runs/signoff.csv took the top's new figures: setup_slack_ns 0.008373,
hold_slack_ns 0.004348, cell_area_um2 11,933.6, power_mw 90.405 and
wire_length_um 890,405.

The own checks on run R22's final databases:

- flat-timing failed in one of nine mode and corner pairs: setup -19.2 ps
  at SS in func (23 endpoints, TNS -254.9 ps; worst
  ``u_upper/cursor_read_data[64]`` into ``u_visit/other[2][64]``, and the
  link data of the pop loop at -1.7 ps). Every other pair passed, and hold
  passed everywhere (+4.3 ps at FF, +23.6 ps at SS), against -58.7 ps of
  setup and -23.4 ps of hold in run R21. The partition's registers now sit
  212.6 ps after the top's in clock arrival (mean, SS), against 272.6 ps;
- ir-sum on sign-off's figures failed (VDD_Q 3.320%, VSS 2.896% at peak),
  as in run R21; ir-distributed passed (sums 0.561% and 1.242% at peak,
  0.701% and 1.553% at 1.25 times);
- check-scan, check-xprop, check-domain-off, check-slvt (20.8% partition,
  21.5% top, 21.4% together) and check-floorplan passed.

Excerpt of the flat timing report at SS in func (build/flow/flat_timing/func_SS.rpt of run R22)::

    setup  WNS    -19.2 ps  TNS     -254.9 ps  failing endpoints 23
    hold   WNS     23.6 ps  TNS        0.0 ps  failing endpoints 0

    P1 link row   setup     14.8 ps  u_wrr/prefetch_select[20]$_DFF_P_/QN -> u_upper/g_link[2].u_bank/head[2]$_SDFFE_PN0P_/D
    P1 link row   hold     159.5 ps  u_tenant_lists/multi[11]$_SDFF_PN0_/QN -> u_upper/g_link[0].u_bank/u_sram/u_macro/addr_in[7]
    P2 link data  setup     -1.7 ps  u_upper/g_link[0].u_bank/match[1]$_DFF_P_/QN -> u_tenant_lists/head_shadow[35][6]$_DFF_P_/D
    P2 link data  hold     423.6 ps  u_upper/g_link[2].u_bank/entry_data[2][22]$_DFFE_PP_/QN -> u_tenant_lists/head_shadow[18][22]$_DFF_P_/D
    any boundary  setup    -19.2 ps  u_upper/cursor_read_data[64]$_DFF_P_/QN -> u_visit/other[2][64]$_DFFE_PP_/D
    any boundary  hold      35.4 ps  u_tenant_lists/write_queue[11]$_DFF_P_/QN -> u_upper/g_link[0].u_bank/tail[1]$_SDFF_PN0_/D

    core_clk top        10932 registers  latency min   263.0  mean   297.2  max   337.8 ps
    core_clk partition   1010 registers  latency min   501.8  mean   509.7  max   530.6 ps
    core_clk partition mean less top mean 212.6 ps
    pm_clk   top           14 registers  latency min    69.4  mean    72.2  max    77.0 ps
    pm_clk   partition no clocked register

The routed picture runs/ferret_drs_routed.png is run R22's.

5 What went wrong or was not run
================================

- The ECO's sessions of run R22 ran outside make at 8 threads, not by make at
  12 (section 1).
- The pending rows of the top's run R22 were those of commit ca41f45, so
  its verdict reads FAIL on the two rows that the ECO left without a miss;
  the top's sign-off was not run again with the new pending list.
- The top still skips the slew stage (DRT-1231 in run R18); the port
  buffer of commit 2429842 takes the place of its repair for ``test_mode``.
- Run R23, ``make signoff``'s targets at commit ed0d48f on a copy of run
  R21's build folder, with the port buffer, ran the ECO's repair sessions
  (the buffer went in; func +16.7 ps after repair, as in run R22), but its
  detailed route was killed by the kernel for want of memory eight minutes
  in, while run R22's sign-off ran beside it (47 GB machine; the route
  peaks at 35 GB). It was started again alone: the route took 41 min at
  12 threads with no marker left, and the swap stage read setup +11.0 ps
  after 5 swaps, hold +3.5 ps and no slew pin over the limit in the flow's
  extraction. Its final stage and GDS ran by make, and the top's ``signoff
  run`` without --record at commit ed0d48f passed slack in every mode and
  corner (setup +11.0 ps, worst of every mode and corner; hold +3.5 ps at
  FF) and electrical with no pin over a limit; electrical failed only on
  its pending row, which had nothing left to fail. ir stayed open on its
  'tool:' row (2.99%, 2.56%). Its verdict read SIGNOFF FAIL with 27 checks passed: failed
  electrical (the pending row only) and record (setup_slack_ns 0.010962
  against the clone's recorded -0.032331 of run R21, outside 0.0222), open
  ir. The run had no --record, so runs/signoff.csv keeps run R22's
  figures.
