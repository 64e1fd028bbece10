.. ---------------------------------------------------------------------------
.. floorplan.rst  floorplan and power grid of both levels
.. ---------------------------------------------------------------------------

==============================
Ferret-DRS floorplan datasheet
==============================

1 Outline
=========

The top level ``ferret_drs`` is a rectangle of about 3:2 whose core holds the
cells and macros of both levels at 52% utilization. The partition
``ferret_upper`` fills the east side of that core at full height. Sizes below
come from run R6 (section 8).

The core follows from the synthesized area as listed below. Cell areas are the
LEF areas of the mapped cells, and the macros are eight 256x34 macros of
8.93 x 42 um and four 256x256 macros of 33.25 x 84 um.

==========================================  ==============
Item                                        Value
==========================================  ==============
Cells of ``ferret_drs``                     10,448 um2
Cells of ``ferret_upper``                   1,281 um2
Macros of both levels                       14,172 um2
Cells and macros                            25,902 um2
Core at 52%                                 49,811 um2
Core height at 3:2, on the 0.27 um rows     182.25 um
Core width, on the partition grid           280.908 um
Core utilization as built                   50.6%
Die, with an 8.64 um margin                 298.188 x 199.530 um
==========================================  ==============

The core height must also hold two cursor macros one above the other
(168 um) within the partition's core, which it does with 13.7 um to spare. The
die margin is 8.64 um because rows (0.27 um) and the M4, M6 and M8 tracks all
repeat at that distance, so the partition, whose west edge is also put on that
grid, keeps its pins on the top's tracks. Putting the partition on the grid
widens the core by the remainder, 7.60 um here, which is why the utilization
ends below 52%.

2 Partition
===========

The partition is 73.548 x 182.25 um and stands at (216.000, 8.640) in the
top's die. Its core is its die less one row at the north and south edges,
because a supply rail on the die edge loses its vias. Its columns run from
west to east as listed below.

=====================  ===========  ===========================================
Column                 Width (um)   Content
=====================  ===========  ===========================================
Link channel           15.120       partition pins, link muxes, forwarding
L4 to L7               8.930        link macros, pins west
Cursor channel         16.200       cursor bank logic, BIST, read register
C2, C3                 33.250       cursor macros, pins west
=====================  ===========  ===========================================

A channel that holds cells is one row length (14 um) plus the macro halo on
each macro side (1.08 um), so the partition is as narrow as its macros allow.
Its 1,281 um2 of synthesized cells fill 25% of the two channels.

The macros stand as listed below, in the partition's own coordinates. The two
southern macros of each column are R0 and the two northern ones MX, so that
the address and clock pins of each pair face the middle of the column. The
two link macros of a pair stand one M4 pitch (48 nm) apart. Abutted, as in run
R10, the first read data pin of one macro lies 48 nm from the other's M4
obstruction, which the router treats as wide metal needing 72 nm, and each
wire onto that pin left a spacing marker; with the gap, run R12's partition
has none. The table gives the positions of run R12.

========  ============================  ===========  ===========  ======
Bank      Instance                      x (um)       y (um)       Orient
========  ============================  ===========  ===========  ======
L4        ``g_link[0].u_bank``          15.120       0.288        R0
L5        ``g_link[1].u_bank``          15.120       42.336       R0
L6        ``g_link[2].u_bank``          15.120       97.920       MX
L7        ``g_link[3].u_bank``          15.120       139.968      MX
C2        ``g_cursor[0].u_bank``        40.284       0.288        R0
C3        ``g_cursor[1].u_bank``        40.284       97.968       MX
========  ============================  ===========  ===========  ======

Every pin of the partition is on its west edge, facing the top's logic. Link
pins and the clock, reset and test pins take M4, spread over the full height
in bus order with the control pins in the middle. Cursor pins take M6 over the
full height. Signals route on M2 to M6.

3 Always-on area
================

From west to east the always-on area holds the logic of the block, the cursor
column C0 and C1, a routing channel, the link column L0 to L3 and the list
file pocket against the partition. The pocket is the channel between the two
link columns, so the pop loop closes across it.

The macros stand as listed below, in die coordinates. L0 to L3 turn their pins
east into the pocket (MY and R180). C0 and C1 turn theirs west, towards the
visit and doorbell logic (R0 and MX).

========  ============================  ===========  ===========  ======
Bank      Instance                      x (um)       y (um)       Orient
========  ============================  ===========  ===========  ======
L0        ``g_link[0].u_bank``          151.092      8.640        MY
L1        ``g_link[1].u_bank``          151.092      50.640       MY
L2        ``g_link[2].u_bank``          151.092      106.848      R180
L3        ``g_link[3].u_bank``          151.092      148.848      R180
C0        ``g_cursor[0].u_bank``        107.028      8.640        R0
C1        ``g_cursor[1].u_bank``        107.028      106.848      MX
========  ============================  ===========  ===========  ======

The pocket is 55.98 um wide. It holds the tenant list file, the bank units of
L0 to L3 and the clamps of the link read data, 3,917 um2 of synthesized cells
at 40% of its area, which scan flops, ties and buffers bring to the placer's
density of 0.6. These cells are held in the pocket by an inclusive placement
region over the strip from the link column to the partition, because without
it the placer pulled two thirds of the list file west towards the WRR and the
visit unit (run R5). Repair buffers that stand in the strip, or east of it in
the partition's box, join the region before legalization, which would
otherwise move them across a macro.

The routing channel between the backs of C0 and C1 and of L0 to L3 is
10.81 um wide and has no rows. Both columns leave a band of 14.21 um between
their southern and northern macros, which holds rows and lets wires and cells
cross the columns at mid height. The logic west of C0 and C1 is 98.39 um wide.

The cursor banks C0 and C1 stand one column west of the boundary rather than
against it. No macro may turn by 90 degrees, so the two cursor macros of a
level form a column of full core height, and a column against the boundary
would put 33.25 um of macro and a 10.8 um channel between the list file and
the partition's link pins. The pop loop is the binding path between the levels,
so the list file and the link banks take the boundary.

The ports are placed by prefix on the edges listed below.

=======  =====  ===========================================================
Edge     Layer  Ports
=======  =====  ===========================================================
North    M5     ``dma_*``, over the 60 um of logic west of C1
West     M4     ``in_*`` above the middle, ``st_*`` below it
South    M5     ``core_clk`` and ``core_rst_n`` midway across the logic west
                of C0, then ``pm_*``, ``test_mode``, ``scan_*`` and
                ``mbist_*`` on either side
=======  =====  ===========================================================

4 Pop loop
==========

The pop loop runs from the list file registers to the link macro pins of both
levels (P1) and from the macro outputs back to the next-head and head shadow
registers (P2). Its span is the distance between the pin edges of the two link
columns, 71.10 um (from x = 160.022 to x = 231.120), all of it across the
pocket and the partition's link channel. With C0 and C1 against the boundary it
would have been about 44 um longer.

Each cycle of the loop has 1,078 ps, the period less the setup uncertainty.
The partition's link ports split it as listed below. Inside the partition the
row inputs feed the macro address mux and the forwarding comparators of all
four banks, whose match is registered. The read data leaves through the
forwarding mux and a port buffer. The partition also keeps room for the hold
buffers that the macro address pins will need (50 ps of hold at every corner)
and for its own clock tree. The placed parts are from run R6, with ideal
clocks, the top's part measured through the partition's timing model.

=========================  =======  =========  ===========  ===========
Path                       Top      Partition  Top,         Partition,
                                               placed       placed
=========================  =======  =========  ===========  ===========
P1, row to macro address   700 ps   378 ps     712 ps       267 ps
P1, row to match register  700 ps   378 ps     712 ps       290 ps
P2, macro to next-head     620 ps   458 ps     495 ps       409 ps
=========================  =======  =========  ===========  ===========

The split follows the runs of section 8. In run R1 the partition registered
the forwarded data itself, 441 ps after the row pins, and missed by 144 ps
with 700 ps outside, so run R2 gave the top 550 ps. The RTL then registered
only the comparator match (about 300 ps), and run R4 measured the top's part
of P1 at 772 ps, so the split went back to 700 ps outside. With the placed
figures above, P1 meets with 80 ps to spare at the top and P2 with 205 ps.
Both figures come before timing repair and clock tree synthesis.

Cursor traffic, the partition reset and BIST are registered on both sides of
the boundary, and their ports take 600 ps outside and 478 ps inside.

5 Rows, halos and taps
======================

Rows are cut 1.08 um around every macro and the partition. A row piece shorter
than 14 um is removed, and so is every row in a vertical gap under 14 um that a
macro bounds. The routing channel between the top's macro columns has no rows.
Tap cells (TAPCELL_ASAP7_75t_L) end every row and repeat every 25 um along it,
within the kit's 30 um.

6 Power grid
============

Each level carries M1 and M2 rails on the rows and straps on M5, M6 and M7.
The partition's grid ends in its M7 straps, which are its supply pins. The top
adds M8 and M9 with VDD, VDD_Q and VSS, and lands M8 on the partition's M7
straps. The layers are listed below.

=====  ===========  ===========  ==========  =================================
Layer  Width (um)   Pitch (um)   Direction   Nets
=====  ===========  ===========  ==========  =================================
M1     0.018        0.54         rows        VDD, VSS
M2     0.018        0.54         rows        VDD, VSS
M5     0.120        5.4          vertical    VDD, VSS (partition 0.216)
M6     0.288        5.4          horizontal  VDD, VSS (partition 0.416)
M7     0.544        10.8         vertical    VDD, VSS (partition pins at 5.4)
M8     2.0          10.8         horizontal  VDD, VSS, VDD_Q, full width
M9     2.0          8.333        vertical    VDD, VSS over the always-on area,
                                             VDD_Q, VSS over the partition
=====  ===========  ===========  ==========  =================================

The partition's VDD pins join VDD_Q at the top. M8 runs across both areas with
all three nets, so the partition's ground is joined to the top's in metal. The
SRAM macros take their M4 supply rails from the M5 straps above them. Vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one
of 0.114 um, because the stock via arrays break the DRC deck's cut spacing.
Vias between M7 and M8 take 0.078 um as well, the densest pitch of V7, which
puts 26 by 7 cuts at each crossing of the top's M8 with the partition's pins.
The technology LEF's width table stops M7 at 0.544 um, so the partition has
an M7 pair in every 5.4 um, 13 VDD and 14 VSS pins, and each pin and each
via array to M8 carries about half the current that seven of each did.
The platform gives M8 and M9 no resistance, so the flow sets 8.4 and
8.9 mohm per square for grid analysis. The sign-off grid analysis takes the
sheet resistance of M7 for them, and both layers allow 2 um at most, so their
straps are dense: M8 covers 55% of its area and M9 has six pairs to a bump
pitch. With the earlier straps of 1.6 um at 25 um, OpenROAD's own grid
analysis of the placed top of run R8, with 10% switching activity and the
sign-off sheet resistances, gave 5.6% of drop on VDD and 6.5% on VSS. That is
an estimate, not a sign-off figure.

The supply bumps stand on a 50 um array on M9, with power and ground
alternating along rows and columns, VDD over the always-on area, VDD_Q over
the partition and VSS over both. The array is centred on the partition so that
two columns fall over it. One M9 pair in six is centred under a bump column,
and each bump lands on the strap of its net nearest to its array position,
within a strap width (2.0 um) of it. The grid gives 24 bumps in six columns and four
rows (8 VDD, 4 VDD_Q and 12 VSS). The list of bumps (net, x, y) is generated
from the grid into ``flow/top/bumps.csv`` (``make bumps``) for the IR
analysis, and the sign-off supply points over each 16 um pad are generated
from it by scripts/power_sources.tcl (``make power-sources``).

7 Placement
===========

Every flop is replaced by the scan flop of its drive strength (SDFHx1 to
SDFHx3), with SE and SI on a tie cell until the chains are stitched. The
pm_q_on_req register stays a plain flop, so that the rail request never
shifts. The synthesis buffers are removed and every port gets a buffer before
global placement, which is timing-driven at a target density of 0.6.
Electrical repair (repair_design) and detailed placement follow. Synthesis
maps for delay against the SS libraries with LVT, RVT and SLVT cells, LVT for
the flops.

8 Scan chains
=============

The chains are stitched after detailed placement by flow/scripts/scan.tcl.
The scan flops of each level are cut into vertical strips of equal count, one
strip a chain, and each chain runs up its strip row by row, turning at the
end of each row. Every chain gets an input buffer at its ``scan_in`` pin, an
AND2 gate with ``scan_en`` after its last register and an output buffer in
place of the tie cell at its ``scan_out`` pin, and ``scan_en`` gets one
buffer ahead of its repaired tree. The gate keeps ``scan_out`` at 0 outside
shift, whatever the last register holds (it was added after run R11; in
run R12 the four-state run finds every ``scan_out`` known after reset). No chain may end on the first stage
of a synchronizer, so such a flop is moved off the end. The chain list is
written to ``scan_chains.json`` in the level's build folder.

The chains of each level are listed below. Chains 18 and 19 of the top pass
through the partition's own chains 0 and 1.

=======  ===========  ==================  =============================
Level    Chains       Clock               Flops per chain
=======  ===========  ==================  =============================
top      0 to 16      ``core_clk``        643 or 644
top      17           ``pm_clk``          13
upper    0 and 1      ``core_clk``        505
=======  ===========  ==================  =============================

The ``pm_clk`` registers have a chain of their own, so that no chain changes
clock and none needs a lockup latch. The ``pm_request`` register stays out of
every chain.

9 Clock tree
============

The tree is built by flow/scripts/cts.tcl on LVT buffers (BUFx4, BUFx8 and
BUFx12, with BUFx12 at the root), with clock wires estimated on M5 and routed
on M4 to M7. The SRAM clock pins are taken off the clock net while the tree
is built, because the tree builder would give them a macro tree of their own,
and each is then joined to the nearest leaf net of the register tree. At the
top, the partition's clock pin hangs behind the clock gate
``u_upper_clock_gate``. Once the tree is built, the gate is placed 1 um
west of that pin and drives it alone, and any tree buffers between them are
removed. Its clock then comes from the tree net that brings the pin nearest
to 53 ps after the mean clock arrival at the top's registers, chosen among
the twelve likeliest nets, each measured with its load on the tree. The
partition's registers are clocked about 178 ps after its pin, so its link
read data, which leaves straight from the macros, gains that lag over the
top's registers, and the top's paths into the partition give it up. Runs
R25 and R26 signed off with that lag (pin at 369.3 ps against a register
mean of 316.0 ps at SS). In those runs the ECO stage moved the gate there,
and the tree stage now builds it.

Once the tree exists, the SDC is read again, so that the port budgets count
from the propagated mean arrival, and setup and then hold are repaired at SS
and FF together. ``scan_en`` is left free during repair, so that shift paths
get their hold repair with the functional ones. While it is free, the path
from ``scan_en`` through each scan out gate to ``scan_out`` is timed as
false, in the tree and global-route stages only: every mode holds
``scan_en`` by case analysis (low in ``func`` and ``func_qoff``, high in
``shift``), so that path never carries a change within a mode, and the
sign-off modes, which keep the case analysis, do not time it either. Timed
as a path from an input budget to an output budget, it read about -390 ps and
hid every other endpoint from repair. Each SRAM macro mirrored in y
(MX or R180) is placed 24 nm lower than its row grid gives, because its pins
would otherwise fall half an M4 pitch off the tracks.

flow/scripts/clock_report.tcl reports the clock arrival at the registers of
port paths, at the macros and at all registers, for one corner a run.

10 Routing and views
====================

Global routing uses M2 up to each level's top signal layer (M6 in the
partition, M7 at the top) for signals and from M4 for clocks. The partition
takes capacity reductions of 45% on M2, 35% on M3 and 25% above, and the
top 30%, 25% and 15%, because its list file pocket did not clear its
overflow at the partition's values. Timing is repaired again on global-route
parasitics where the level's size allows, SLVT cells with slack are
recovered, and detailed routing follows with up to 20 iterations. The top
repairs slew with a 30% margin there, because run R25's first route left 4
pins over the limit after a 20% margin, among them the long
``cursor_write_data`` nets into the partition. An ECO stage then extracts
the routed layout and repairs it on those parasitics. The partition's ECO
routes every signal net again from the new guides, with 25 ps of setup
margin and 20% of slew margin, because that second route moves each net. A
routed partition that meets timing by 5 ps and the electrical limits skips
the ECO, and ``make ECO_SKIP=1`` passes a routed level on without one.

The top's ECO (flow/scripts/eco_top.tcl) runs in sessions of its own,
since a session holds one set of constraints. The first extracts the routed
top and saves nothing, because extraction drops the router's patches from
the database, and a repair database written after it gave the route
session 1.5 million markers in its first pass (run R27). The next repairs
slew, load, setup (15 ps of margin) and hold (5 ps) in ``func`` on that
extraction. The next two repair hold in ``shift``, which the functional
constraints do not time on the ``pm_clk`` chain's scan input, and setup and
hold in ``func_qoff``, both on the same extraction. Each keeps the global
routes of the nets it changed and moves only new and resized cells. A last
session takes the wires off the nets whose pins changed or moved and off
the nets of every cell that abuts a changed one, and routes only those.
Until run R26 it routed every net again, and the longer ways of that second
route ran 7 pins into the partition past the slew limit that the repair had
met.

Each isolation clamp (the AND2 gates of ``ferret_iso_clamp`` at the top)
is placed 1 um outside the partition's edge, level with its pin, before
global placement, and the net between pin and clamp is do-not-touch from
then on. The clamps are fixed through global placement and legalized with
the other cells at detailed placement. They stay movable after it, since
repair resizes some of them and a larger clamp must find a legal place. Placement and its repair had otherwise left
them up to 136 um from the pins with buffers between pins and clamps (159
in run R21's routed top). Those buffers sit on VDD with inputs that float
while VDD_Q is off, which the power intent does not allow, and the long
wires from the partition's weak port buffers read about 28 ps better
through its Liberty views than in flat timing. The resizer's pin swaps do
not heed the do-not-touch mark, so the top's repairs swap no pins. Each ECO
session, the domain-off and four-state checks and the floorplan check
require every partition output to drive its clamp alone within 10 um.

Each signal input of the partition but its clock has a BUFx4 of its own
(``upper_in_*``) at the top, placed 2 um outside the partition's edge level
with its pin before global placement, with a do-not-touch net to the pin;
like the clamps, the drivers are fixed through global placement and
legalized with the other cells. A BUFx4 is the drive that the partition's
constraints give each input, so the slew at the partition's first cells,
which stand up to about 120 um inside its edge, is the one that the
partition's sign-off judges. Driven instead from the top's logic west of
the link bank column, up to about 160 um of wire away, that slew was over
the kit's 320 ps limit at up to 33 first cells in flat timing, while each
level passed on its own (design review, IF-10). The top's repair times the
long wire up to each driver's input against the cell's own limit. The
detailed placement stage, each ECO session and the floorplan check require
every such input to be driven by its BUFx4 alone within 10 um.

Two stages that keep the routing follow at both levels. The slew stage
reads the extracted routes, gives each net with a load within 10% of the
0.32 ns slew limit a buffer halfway between its driver and those loads, and
routes only the changed nets and their neighbours' in the same way. A
detailed route that stops on a pin without access points (DRT-1231, which
stopped the top's slew stage in run R18) writes that pin's net to a list,
and the stage runs again with that net routed too, up to three times. The
swap stage then trades the driver of each pin over the slew limit, and
cells on paths below 8 ps of setup, for a faster Vt flavour, and cells on
paths below 3 ps of hold for a slower one, which changes no wire, with the
SLVT share held under 27%. A driver whose fastest flavour still leaves its
pin over the limit stays in the stage's report.

Fill and decap cells are inserted after routing, the layout is
extracted with the kit's rules (one set for every corner), and the GDS is
merged by KLayout from the DEF. The partition's LEF comes from its placed
database, which already obstructs every routing layer, and its Liberty views
come from the final database, one corner a session. A view is written with
no driver on ``core_clk``, because write_timing_model would add that
driver's delay to every arc, and with the slew that the top's tree gives at
the partition's clock pin in its place (44 ps at SS, 39 ps at TT and 37 ps
at FF, rise, in run R26). With an ideal clock edge there, every
clock-to-output arc of the SS view was 12 ps fast, which accounted for 12.3
of the 14.1 ps by which the top's sign-off read the link read data better
than flat timing in run R26. The views carry no on-chip variation on their
input checks, since write_timing_model ignores derates, so they read the
top's paths into the partition up to about 23 ps better than flat timing,
and those paths are judged by flat timing (``make flat-timing``). Views from the tree
stage or later carry the block's propagated clock on placement or
global-route parasitics, so that the top can be placed and its tree built
before the partition is routed (``make UPPER_LIB_FROM=cts``); the top's swap
and final stages and sign-off then read the views from the final database.

11 Runs
=======

The runs listed below are those of the project's run table that this
datasheet draws on. They ran at SS with placement parasitics and ideal clocks,
in mode ``func``, with 5% derates on cells and nets and 10% on the SRAM
macros. The macros have a typical view only, so every slack that involves a
macro is an estimate.

====  =========================================================================
Run   Content
====  =========================================================================
R1    Partition alone on an early RTL, row inputs at 700 ps outside
R2    Both levels through detailed placement, row inputs at 550 ps outside
R4    Both levels through detailed placement on a later RTL, row inputs at
      550 ps outside
R5    Both levels through detailed placement on the RTL of run R6, row inputs
      at 700 ps outside, list file not held
R6    As R5 with the list file held in a wider pocket, then the constraint,
      macro and supply gates, the floorplan check and the early sign-off run
      of each level
====  =========================================================================

The results of run R6 are listed below. Cells are counted after synthesis
(with the macros) and after placement (with taps, ties and buffers). The SLVT
share is that of the placed cells.

==============================  =====================  ======================
Figure                          ``ferret_upper``       ``ferret_drs``
==============================  =====================  ======================
Synthesized cells               11,165                 88,643
Synthesized cell area           1,281 um2              10,448 um2
Placed cells                    14,929                 102,403
Placed utilization              64.1% of its core      50.1% of its own core
SLVT share                      21.9%                  20.9%
Worst setup slack               +28.8 ps               -6.2 ps
Total negative slack            0                      -37 ps
Failing endpoints               0                      9
Worst hold slack                +24.2 ps               +23.2 ps
Global placement                0.8 min                7.0 min
Detailed placement              0.3 min                3.7 min
==============================  =====================  ======================

The worst path of the partition runs from ``link_write0_enable[0]`` into the
link write queue of L4 (``g_link[0].u_bank/entry_data``). The worst path of the
top runs from a register of the visit unit into the doorbell's active bitmap
(``u_doorbell/active[1687]``) and misses by 6.2 ps. Run R5, with the same
netlists and the list file not held, ended at -60.7 ps and -11.8 ns over 498
endpoints, with its worst path from the ingress beat register through the
doorbell back into the ingress skid buffer. In run R6 the pocket holds 97% of
the list file's cell area, against 35% in run R5.

The top's utilization counts its own cells and macros over its core less the
partition's box. Global placement stopped at the placer's overflow target of
0.1. No global routing, clock tree or timing repair was run, so no routing
overflow, clock skew or repaired slack exists yet.

The CI target places the top without timing weights and gates on that global
placement, in about 12 minutes on 8 threads. Its figures are not the ones
above.
