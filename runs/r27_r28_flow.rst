.. ---------------------------------------------------------------------------
.. r27_r28_flow.rst  runs R27 and R28, flow changes on run R26's build
.. ---------------------------------------------------------------------------

=============================================================================
Runs R27 and R28: clamps, clock gate, ECO routing and grid on run R26's build
=============================================================================

1 Why
=====

Run R26 left the partition signed off and the top open on one slew pin and
the IR row, with flat setup at -4.5 ps. Reading its layout and flow showed
six weaknesses, listed with their fixes in the design review, section 4.
The clamps reached the partition's pins only in the top's ECO, the
partition's clock gate was moved there too, and the ECO then routed every
net again, which ran nets into the partition past the slew limit. The
partition's Liberty views read its outputs about 14 ps early. The
partition's supply pins were seven M7 straps of each supply.

2 Changes
=========

Commit 58c868a places each clamp 1 um outside the partition's edge at its
pin before global placement, with the pin-to-clamp net do-not-touch, and
legalizes the clamps at detailed placement (commit fa50e4f leaves them
movable after global placement, since fixed off the rows they failed the
supply gate in CI). The tree stage removes any tree buffers between the
partition's clock gate and its pin, puts an ICGx2 beside the pin and taps
the tree net that brings the pin 53 ps after the top's register mean, the
lag at which runs R25 and R26 signed off (369.3 against 316.0 ps on run
R26's final extraction at SS). The top's ECO only repairs. Its route
session and the slew stage take the wires off the changed nets and off the
nets of every cell that abuts a changed one, and route those alone, and a
route that stops on DRT-1231 names the pin's net for up to two more
attempts. The top runs its slew stage again, and its global-route repair
takes a 30% slew margin. The floorplan check gains the clamp rule.

Commit 2700aa2 writes the partition's views with the top's clock slew at
``core_clk`` (44, 39 and 37 ps rise at SS, TT and FF, measured on run R26)
in place of an ideal edge. Commit e4c9dc9 puts the partition's M7 supply
straps every 5.4 um (13 VDD and 14 VSS pins) and regenerates its sign-off
supply points.

3 Evidence on run R26's layout
==============================

On run R26's final databases at SS in func, with the partition's SS view
written both ways, the top's timing through the view and flat timing
compare as below (worst path through each partition pin, ps).

=========================================  ==========  ==========  ======
Path                                       View, old   View, new   Flat
=========================================  ==========  ==========  ======
link_read_data[6] into head_shadow[*][6]   +9.6        -3.4        -4.5
link_read_enable[2] into the partition     not read    +33.8       +10.9
=========================================  ==========  ==========  ======

The ``cursor_read_data[77]`` paths read 17 to 23 ps better than flat
through the old view and 4 to 10 ps better through the new one. The clock edge accounts for 12.3 ps of the 14.1 ps on the link read data,
the clamp's input slew for 1.1 ps. Load, clock latency (369.26 ps at
``u_upper/core_clk`` in both) and derates on the output arcs agree. The
input checks carry no on-chip variation, since write_timing_model ignores
derates, and their driving cell adds 13 ps of its own. Paths into the
partition are therefore judged by flat timing. TT, FF, hold and the modes
other than func were not compared.

4 Run R27: the top's flow on run R26's partition
================================================

Run R27 takes the top from its floorplan on a copy of run R26's build
folder, with run R26's partition and views written with the new clock slew
(the grid change of commit e4c9dc9 is not in it), at commits 58c868a to
fa50e4f, 8 threads to global route and 12 from detailed route on.

Global placement placed the 334 clamps at their pins, and detailed
placement legalized them within 10 um (a first try failed DPL-0036 on 101
clamps, which had not joined the pocket's group; a second failed
DPL-0033 in the tree stage on a resized clamp that was fixed). The tree
stage placed the clock gate at (214.070, 96.120) um and tapped
``clknet_leaf_1053_core_clk``.

============================================  =============  =============
Figure (SS, func, ps)                         Run R25        Run R27
============================================  =============  =============
Partition clock pin arrival, tree stage       on a leaf      391.1
Target of that arrival                        --             398.2
Slew at the partition's clock pin             --             49.7
Tree stage, setup after repair                -27.8          +8.4
Tree stage, hold after repair                 +7.0           +7.1
Global route, setup before repair             -22.9          -20.2
Global route, setup after repair              -24.4          -17.5
Global route, hold after repair               +4.7           +4.3
Global route overflow                         0              0
============================================  =============  =============

The detailed route at 12 threads ended with no marker after
its fifth iteration, about 50 min. The ECO's func session read setup -45.8 ps, hold +0.7 ps and no slew
pin on the extracted routes before repair. Run R25 read -13.7 ps there
with the old views, which hid about 12 ps of the link read data's delay.
Repair inserted 7 buffers on 23 nets for slew, 5 for setup and 10 for hold
and resized 54 cells, and ended at setup +15.0 ps and hold +5.3 ps on its
estimates (run R25: 190 buffers on 115 nets, 6, 44 and 55). The shift and
func_qoff sessions ended at hold +5.5 ps and setup +15.2 ps.

Two more func sessions on the same routed database at 12 threads, run side
by side outside make, gave databases identical in every cell, master,
place, orientation and connection to each other (equal checksums of a full
dump) and the same repair counts as make's own session. So the ECO repeats
on one input at a fixed thread count; the difference between runs R24 and
R25 must come from their inputs, which cannot be compared now.

The first route session took the wires off 1,215 nets (78 changed cells,
490 with their neighbours) and its first pass found 1.5 million markers:
the func session had extracted the layout and then saved it, and
extraction drops the router's patches from the database. That route was
stopped. Commit b9b7cda moves the extraction to a session of its own that
saves nothing, and the ECO ran again from it.

The second ECO's first route attempt stopped early in its first pass with
DRT-1231 (``u_tenant_lists/tail_shadow[14][16]$_DFF_P_/SE`` has no access
point). The session wrote that pin's net (net22406) to its list, and the
second attempt routed 1,216 nets with no marker in 19 min 53 s at 12
threads (peak 36.4 GB). The slew stage then read no pin over the limit on
the extracted routes and changed nothing. Its report read setup -2.8 ps
and hold +4.6 ps at SS in func before the swap stage, which was not run,
and neither were the final stage, sign-off or the own checks on run R27.

5 Run R28: the partition with the new grid
==========================================

Run R28 takes the partition from its grid stage on a copy of run R26's
build folder at commit 7fc6ee1 with the grid change of commit e4c9dc9, at 4
threads (09:03 to 10:19), then a full ``signoff run`` without --record. It
read SIGNOFF PASS with 29 checks, the goals check among them. Its
swap-stage report read setup +2.67 ps and hold +29.27 ps, and the route
placed no wire on M7. A second run of the ir, drc and grid checks read:

==================  ==============  ==============
Figure              Run R26         Run R28
==================  ==============  ==============
IR drop, VDD        0.333%          0.258%
IR drop, VSS        0.333%          0.259%
Supply points       336 and 357     624 and 714
DRC                 clean           clean
==================  ==============  ==============

The top was not rebuilt on the new grid. Sign-off's own IR scripts, run on
run R26's routed top with the new grid swapped in (the same swap with run
R26's grid reproduced its 2.99% and 2.56% exactly), read VDD_Q 2.06% and
VSS 1.81%. Summed with run R28's partition these give 2.32% and 2.07% at
peak and 2.90% and 2.59% at 1.25 times, within the 2.4% and 3% plan, but
VDD_Q stays over the top's 2.0% share. These top figures are estimates.

6 What failed or was not run
============================

- Neither run is a clean ``make signoff``. The top of run R27 was not
  signed off, and the partition of run R28 was not recorded.
- The partition's slew stage with the new routing ran once outside make on
  run R26's ECO database (5 buffers on 5 nets, 119 nets routed with their
  neighbours, no marker, 7 min at 4 threads).
- The ECO's repeatability between runs R24 and R25 was not found; run R24's
  build folder is lost.
