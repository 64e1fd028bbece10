.. ---------------------------------------------------------------------------
.. r7_mirrored_pins.rst  run R7, detailed routing stopped at mirrored macros
.. ---------------------------------------------------------------------------

================================================
Run R7: detailed routing stops at mirrored SRAMs
================================================

1 Result
========

Run R7 took the partition on the RTL of commit 6c4deac (DR-17 fixed) through
the new stages: scan stitching, clock tree, global route and detailed route.
The figures before detailed routing are listed below (SS, func).

==============================  =============================================
Figure                          Partition, run R7
==============================  =============================================
Scan chains                     2 of 505 flops
Setup after tree and repair     -3.4 ps, TNS -37 ps (placement parasitics)
Hold after repair               +7.1 ps (FF, hold margin 8 ps in repair)
Setup at global route           -131.8 ps before repair, -1.2 ps after
Global route overflow           0 on every layer
==============================  =============================================

Detailed routing then stopped in its first iteration with eleven errors of
this kind, all at the pin edges of L6 and L7 (``g_link[2]`` and
``g_link[3]``):

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_link\[2\].u_bank/queue_wdata\[1\]
        in worker of routeBox ( 11970 119700 ) ( 15960 123690 ).

2 Cause
=======

Only the two macros placed MX failed. A fakeram pin such as ``wd_in[0]`` of
``fakeram7_256x34`` has its centre 18.060 um above the macro's origin, which is
on the M4 track grid (offset 0.012 um, pitch 0.048 um) for an R0 macro whose
origin is on the 0.048 um grid. Mirrored in y, the same pin lands at
``y + 42 - 18.060``, which is 0.036 um past a track, half a pitch off. The
256x256 macros have the same offset.

3 Fix
=====

Every macro placed MX or R180 now moves 24 nm down from its grid position
(flow/scripts/setup.tcl, place_at), which puts its pins on the tracks. Both
levels were placed again from the floorplan (run R8). The same placement of
R0 and MY macros is unchanged.

A clock-to-input hold budget was also set in this run: the link inputs of the
partition take a 30 ps minimum input delay, because at 0 ps the hold repair
put five buffers ahead of the SRAM address path, and that path missed setup
by 107 ps after the tree.
