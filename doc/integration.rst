.. ---------------------------------------------------------------------------
.. integration.rst  hand-off notes for placing Ferret-DRS in the chip
.. ---------------------------------------------------------------------------

================================
Ferret-DRS integration datasheet
================================

1 Block
=======

Ferret-DRS is delivered as one hard block, ``ferret_drs``, on the always-on
rail VDD. The switched partition ``ferret_upper`` (instance ``u_upper``,
queues 1,024 to 2,047) sits inside it on VDD_Q and is delivered with its own
views, so that the block can be timed and checked level by level. Every port
of ``ferret_drs`` is on the always-on rail, so the chip needs no isolation
or level shifter at the block's edge, whatever the state of VDD_Q. The ports
are listed in the interface datasheet, section 2.

2 Views
=======

``make handoff-set`` writes the views listed below into ``build/handoff/``,
one folder for each level. None is kept in the repository. The last column
says which figures in a view are estimates.

=============  ==============================  ==========================================  ==========================================
View           File                            Content                                     Estimate
=============  ==============================  ==========================================  ==========================================
GDS            ``LEVEL.gds``                   layout, the top with the partition inside   the SRAM cells are empty, because the kit's
                                                                                           memories have an abstract only
LEF            ``LEVEL.lef``                   outline, signal pins, supply pins and an    none
                                               obstruction on every routing layer
Liberty        ``LEVEL_SS.lib``, ``_TT``,      timing model of one corner, without a       every arc through an SRAM macro, whose
               ``_FF``                         driving cell on the data inputs or the      only view is typical; the input checks
                                               clocks                                      (see below)
Netlist        ``LEVEL.v``                     final Verilog netlist                       none
SPEF           ``LEVEL.SS.spef``, ``.TT``,     extracted parasitics                        the kit has one set of rules, so the three
               ``.FF``                                                                     files are the same
SDC            ``LEVEL.MODE.CORNER.sdc``       stand-alone constraints of one mode, with   budgets count from the clock arrival of
                                               the port budgets of one corner              that corner (section 7)
UPF            ``ferret_drs.upf``              power intent of both domains                none
Pin order      ``LEVEL.pins.csv``              pins of each edge in order, with layer and  none
                                               position
Scan chains    ``LEVEL.scan_chains.json``      chains with their ports, domain and length  none
=============  ==============================  ==========================================  ==========================================

The SRAM macros have a typical view only, so every slack through a macro is
an estimate, in the Liberty views and in any timing the chip runs with the
netlist. The SDC files derate the macros by 10% early and late for this.

The Liberty views' input checks are single values, with no slew axis,
computed at an ideal edge on the input and without on-chip variation, so
they read setup into the block better than timing with the netlist does.
At the partition's pins in the release run, the SS view read a path 43.1 ps
better than the netlists did, behind a 66.6 ps edge, and the FF view read
hold at most 4.1 ps better (design review, IF-8; runs/r31_signoff.rst,
section 6). Chip timing that needs the block's input paths exact reads the
final netlist with its parasitics.

The Liberty views list VDD and VSS (and VDD_Q at the top) as plain inputs
without arcs. The SDC files are named by level, mode and corner, and each
reads nothing else. They are Tcl as OpenSTA reads it, and the top's shift
files pick their ports with a short procedure on OpenSTA's
``get_full_name``, which another timer may spell differently. The project's
own constraints take their port budgets from the sign-off tool's
``sdc.tcl`` and so do not stand alone. They are in each level's
``constraints/`` folder for reference. The corners are listed below.

======  =========  ============
Corner  Voltage    Temperature
======  =========  ============
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ============

3 Supplies and bumps
====================

The block has the three supplies listed below. Both rails are nominally
0.7 V, so no level shifter is used between them.

=======  ==========================================  ===========================
Supply   Function                                    Bumps
=======  ==========================================  ===========================
VDD      always-on logic and memories                8, over the always-on area
VDD_Q    partition, switched by the board regulator  4, over the partition only
VSS      ground of both                              12, over the whole block
=======  ==========================================  ===========================

The block's grid runs M8 horizontal and M9 vertical, and its supply pins
are the M9 straps. The bumps stand on a 50 um array in six columns and four
rows, with power and ground alternating along rows and columns. Each bump
lands on the M9 strap of its net nearest to its array position. The bump
positions are listed below, in um from the block's origin. They are the
list in ``flow/top/bumps.csv``, which the IR analysis reads.

=======  =====  ======================================================  ==========================
Supply   Count  Columns, x (um)                                         Rows, y (um)
=======  =====  ======================================================  ==========================
VDD      8      25.973, 75.971, 125.969, 175.967                        24.765, 74.765, 124.765,
                                                                        174.765
VDD_Q    4      225.974, 275.972                                        24.765, 74.765, 124.765,
                                                                        174.765
VSS      12     29.573, 79.571, 129.569, 179.567, 229.574, 279.572      24.765, 74.765, 124.765,
                                                                        174.765
=======  =====  ======================================================  ==========================

VDD and VSS alternate along each column, and so do VDD_Q and VSS. The chip
must place its bumps on this array, with each rail only over its own region.
The partition's grid ends in M7 straps, which the block joins from M8, so the
chip makes no connection to VDD_Q other than its bumps.

4 Switched rail
===============

4.1 Handshake
-------------

``pm_q_on_req`` and ``pm_q_on_ack`` connect to the board regulator of VDD_Q,
in the ``pm_clk`` domain. The regulator raises ``pm_q_on_ack`` only once
VDD_Q is within its range and lowers it only once VDD_Q is off.
``pm_q_on_ack`` may change at any time, because the block synchronizes it
through two flops. ``pm_q_on_req`` changes only while ``pm_q_on_ack`` equals
it, so every change is a full four-phase handshake. It is undefined at
power-on until both resets have been asserted together (section 8), so the
regulator must not act on it before then. While ``test_mode`` is 1 it is
held high. The handshake rules are those of the interface datasheet,
section 7.1.

4.2 Power-down
--------------

Power-down runs in the steps listed below. Times are counted from the step
before.

====  ===================================================================  ==============================
Step  Event                                                                Time
====  ===================================================================  ==============================
1     Firmware writes SET_UPPER 0. Doorbells to upper queues are refused,  --
      and each upper queue is flushed at its next visit.
2     No upper queue is active and the upper bank units are idle. The      when the last flush ends
      isolation enable falls and the clamps close.
3     The partition clock gate closes.                                     1 ``core_clk`` cycle
4     The partition reset is asserted.                                     1 ``core_clk`` cycle
5     The core drops its power request.                                    1 ``core_clk`` cycle
6     ``pm_q_on_req`` falls.                                               2 to 3 ``pm_clk`` cycles
7     The regulator removes VDD_Q and lowers ``pm_q_on_ack``.              regulator's ramp
8     The block reports the rail off.                                      2 to 3 ``pm_clk`` cycles
9     The UPPER_OFF status word is offered, with the status port free.     4 to 6 ``core_clk`` cycles
====  ===================================================================  ==============================

The clamps are therefore closed at least 40 ns before ``pm_q_on_req`` falls,
and VDD_Q never goes down under an open clamp.

4.3 Power-up
------------

Power-up runs in the steps listed below. Times are counted from the step
before.

====  ===================================================================  ==============================
Step  Event                                                                Time
====  ===================================================================  ==============================
1     Firmware writes SET_UPPER 1 with the upper half off.                 --
2     The core raises its power request, once the rail is reported off.    a few ``core_clk`` cycles
3     ``pm_q_on_req`` rises.                                               2 to 3 ``pm_clk`` cycles
4     The regulator brings up VDD_Q and raises ``pm_q_on_ack``.            regulator's ramp
5     The block reports the rail on, after ``pm_q_on_req`` and             17 to 18 ``pm_clk`` cycles
      ``pm_q_on_ack`` have both been high for 16 ``pm_clk`` cycles.
6     The partition clock gate opens, with the partition reset held.       2 to 3 ``core_clk`` cycles
7     The partition reset is released after four clock edges.              4 ``core_clk`` cycles
8     The isolation enable rises and the clamps open.                      1 ``core_clk`` cycle
9     The UPPER_ON status word is offered, with the status port free.      2 to 3 ``core_clk`` cycles
====  ===================================================================  ==============================

VDD_Q thus has at least 320 ns within its range before the partition's clock
starts. Counted in edges, the UPPER_ON word is offered at the 10th or 11th
``core_clk`` edge after the rail is reported on. A doorbell to an upper
queue is carried out, not refused, if it is decided (interface datasheet,
section 3) from the cycle in which the UPPER_ON word enters the status queue
on. That cycle can come before the word is offered, and by many cycles while
the status port is held off. The firmware's side of both sequences is in the
interface datasheet, section 7.2.

5 Isolation
===========

Every output of ``ferret_upper`` passes a clamp on the always-on side before
it reaches any other cell. The clamps already exist in the netlist, and the
UPF describes them and inserts nothing. Their properties are listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Strategy               ``ISO_UPPER_OUT`` on the outputs of ``PD_UPPER``
Clamped outputs        334, every output of ``u_upper``
Clamp cell             AND2x2_ASAP7_75t_R, in ``u_clamp_link``,
                       ``u_clamp_cursor``, ``u_clamp_carry`` and
                       ``u_clamp_test``
Clamp value            0
Clamp supply           VDD (``SS_AON``), location parent
Enable                 ``u_power_ctrl/iso_pass``, clamps closed while low
Enable in test         forced high while ``test_mode`` is 1
Placement              each clamp within 10 um of its partition pin, 2 um
                       outside the partition's edge, driven by the pin alone
=====================  ======================================================

The enable is the register ``u_power_ctrl/iso_pass_q`` ORed with
``test_mode``. It is low from core reset until power-up step 8 and from
power-down step 2 on. Inputs of the partition come from always-on cells and
need no clamp.

6 Clocks
========

``core_clk`` (900 MHz) and ``pm_clk`` (50 MHz) are asynchronous to each
other, and ``pm_q_on_ack`` is asynchronous to both. Scan shifts both clocks
at 100 MHz. The partition's clock is ``core_clk`` through the clock gate
``u_upper_clock_gate`` on the always-on side. The clock figures of the final
layout are listed below: the late arrival at SS on extracted parasitics,
with the specified on-chip variation, at the clock pins of the registers on
port paths of the top (run R31, ``make clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Clock
     - Period
     - Insertion delay, port registers
     - Spread, port registers
   * - core_clk
     - 1.111 ns
     - mean 329.9 ps (316.0 to 378.9 ps, 637 pins)
     - 62.9 ps, of which the partition's clock pin at 378.9 ps is the
       latest
   * - pm_clk
     - 20 ns
     - mean 89.3 ps (88.2 to 90.3 ps, 9 pins)
     - 2.1 ps

Inside the partition, whose clock pin the top drives at 378.9 ps, the port
registers see a further 170.5 to 209.0 ps (mean 179.3 ps) at the same
corner. Sign-off's clocks check reads the top's mean register arrival of
``core_clk`` at 308.7, 228.5 and 183.0 ps at SS, TT and FF, and of
``pm_clk`` at 84.0, 60.1 and 47.1 ps. ``make clock-report`` writes the
table above for each level's final database.

7 Port budgets
==============

Each port's budget is the time outside the block, counted from the clock's
arrival at the block's registers rather than from the clock's edge at its
port. An input must be valid within its budget after the clock edge
arrives at the block's registers, and an output leaves that much of the
period to the chip. The budgets are those of the interface datasheet,
section 2.1. The chip balances its own registers on these paths to the
insertion delay of section 6.

The SDC files carry each budget as a plain delay against the clock's edge,
with the clock arrival added. The arrival is that of the register whose
arrival is nearest the mean of all registers of the clock, late for
``-max`` and early for ``-min``, at the file's corner. Each file's header
names that register and gives the arrivals and the mean. The delays follow
from the budgets as listed below.

================  ======  ========================================
Delay             Side    Value in the SDC
================  ======  ========================================
Input delay       max     budget plus the late arrival
Input delay       min     budget plus the early arrival
Output delay      max     budget less the late arrival
Output delay      min     budget less the early arrival
================  ======  ========================================

The SDC files are written by ``scripts/handoff_sdc.tcl`` from the project's
constraints on the final database, and each is checked to give the port
paths the same worst setup and hold slack as the project's constraints, in
every mode and corner (``make handoff-sdc``). ``pm_q_on_ack`` has no budget.
Its path is bounded at 1.111 ns to the synchronizer and not checked for
hold. The partition's budgets, which the top meets inside the block, are
derived in the floorplan datasheet, section 4.

8 Resets
========

Both resets are active low and synchronous. The chip must assert and release
``core_rst_n`` in step with ``core_clk`` and ``pm_rst_n`` in step with
``pm_clk``, within their budgets, and both clocks must run while their reset
is asserted. Each reset is held for at least 4 cycles of its own clock.

A cold start holds both resets low together for at least 4 ``pm_clk``
cycles (80 ns) and releases ``core_rst_n`` last, at least 4 ``core_clk``
cycles after ``pm_rst_n``. This clears the power request, because the
request register in the ``pm_clk`` domain sees core reset through a two-flop
synchronizer. A reset of one domain alone keeps VDD_Q as it is.

The DMA read engine must follow the credit rule of the interface datasheet,
section 4.2, so that a core reset of the block alone loses no credit. The
engine sits across the die by the PCIe controller, and its wires in both
directions must fit in the 720 ps outside the block.

9 Test
======

9.1 Scan
--------

``test_mode`` is static. While it is 1, ``pm_q_on_req`` is high, isolation
is off and the partition clock runs, so VDD_Q must be on before scan starts.
Scan shifts with ``test_mode`` and ``scan_en`` high and both resets held
inactive. Capture takes ``scan_en`` low with ``test_mode`` still high, and
``pm_q_on_req`` stays high through shift and capture, because its register
is kept out of every chain. The chains are listed below.

======  =====================  ======  =====  ======  ==========================
Chains  Ports                  Length  Clock  Supply  Logic
======  =====================  ======  =====  ======  ==========================
0-15    ``scan_in[15:0]``,     643     core   VDD     always-on
        ``scan_out[15:0]``
16      ``scan_in[16]``,       644     core   VDD     always-on
        ``scan_out[16]``
17      ``scan_in[17]``,       13      pm     VDD     always-on, ``pm_clk``
        ``scan_out[17]``                              registers
18, 19  ``scan_in[19:18]``,    505     core   VDD_Q   partition chains 0 and 1
        ``scan_out[19:18]``
======  =====================  ======  =====  ======  ==========================

The block has 20 chains with 11,955 scan flops in all, and the longest chain
has 644. Each ``scan_out`` passes an AND gate that ``scan_en`` opens, so it
is 0 outside shift, and chains 18 and 19 also read 0 while the partition is
isolated. The scan flops have an inverting output only, so each flop inverts
the data that it passes on. The budget of every scan port in shift is 4 ns,
against ``pm_clk`` for chain 17 and against ``core_clk`` for the others.

The partition's Liberty views are written in ``func``, where ``scan_en``
holds the partition's ``scan_out`` pins at 0, so the views have no arc to
those pins. The top's shift files therefore leave ``scan_out[18]`` and
``scan_out[19]`` as unconstrained endpoints, and ``check_setup`` lists
them. The partition's own shift timing covers chains 18 and 19 up to its
pins, and the project's flat timing of both levels times the whole chains
in shift.

9.2 Memory BIST
---------------

A rising ``mbist_start`` with the scheduler idle starts a March C- test of
every bank whose rail is on. With VDD_Q on, that is all eight link banks and
four cursor banks, and with VDD_Q off the four link banks and two cursor
banks of the always-on half. The banks of each level are tested at once,
and a run takes about 2,560 ``core_clk`` cycles (2.9 us), ten operations
on each of 256 rows. ``in_ready`` is low while it runs. ``mbist_done``
rises at the end and stays high, with ``mbist_fail``, until ``mbist_start``
falls. A start during a power sequence waits until the sequence ends, as the
interface datasheet, section 8, states.

10 Routing and IR drop
======================

The block uses M1 to M7 for signals, and M8 and M9 for supplies only. Every
layer of the kit is therefore taken over the block, and no chip route may
cross it.

The block's static IR drop is counted from its bumps. The top level takes
2.0% at peak power, from the bumps to the partition's pins and to its own
cells, and the partition 0.4%, from its M7 straps to its cells. The two drops
add on the way to a partition cell, and together they make up the 3% at 1.25
times peak-workload power (2.4% at peak) that the block is given within the
chip.

11 Read-back
============

``make handoff-readback`` reads the hand-off set as the chip's tools would,
one level, mode and corner at a time. Each run loads the kit's technology
and cell LEFs, the SRAM views, the partition's LEF and Liberty for the top,
the Liberty of one corner, the final netlist and its parasitics, and the
stand-alone SDC of one mode. It reports ``check_setup``, every name in the
SDC that matches nothing, the pins of the level's LEF and Liberty against the
netlist's ports, and the worst setup and hold slack, overall and on port
paths. A run fails on an unmatched name, a netlist that does not link, a pin
that the views and the netlist do not share, and a supply pin without a
shape. The top's LEF of run R26 had no shape on VDD and VSS, because the
abstract kept the supply pins to M7, where only the partition has its
straps. The abstract stage now keeps the top's supply pins on M9. The
summary of run R31's set, the set of release 1.0, is
runs/handoff_readback.txt: every level, mode and corner passes, with the
sign-off figures, and ``scan_out[18]`` and ``scan_out[19]`` are listed as
unconstrained in the top's shift mode.

12 Analyses
===========

The analyses that the requirements ask of the block are listed below, each
with its run. All come from run R31 (``make signoff`` from a clean clone of
commit 117fd0e, the release run of 1.0, recorded in runs/r31_signoff.rst).
Power and IR drop rest on the SRAMs' estimated power, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Analysis
     - Result
     - Source
   * - Static IR drop, partition
     - VDD 0.258%, VSS 0.259% at peak-workload power, against its 0.4%
       share
     - sign-off's ir check, partition
   * - Static IR drop, top
     - VDD 1.225%, VSS 1.811%, VDD_Q 2.061% at peak-workload power,
       against the 2.0% share; VDD_Q is over on sign-off's check, which
       lets the partition's current in at one node of each supply strap
       (an open 'tool:' item)
     - sign-off's ir check, top
   * - Static IR drop, stand-in for the top
     - VDD_Q 0.139%, VSS 0.791%, with the partition's current let in every
       5.4 um of its straps
     - ``make ir-distributed``
   * - Static IR drop, both levels at 1.25 times peak
     - VDD_Q 2.899% and VSS 2.588% from sign-off's figures, 0.496% and
       1.313% from the stand-in, against 3%
     - ``make ir-sum``, ``make ir-distributed``
   * - Domain-off four-state run
     - pass: while VDD_Q is off every output, register and macro word of
       the partition is held unknown and every clamp output is 0; after
       each of two power-ups, starting from that unknown state and with
       reconfiguration, queues in every upper link bank and both halves of
       both upper cursor banks are scheduled correctly, and a list of
       upper queues writes and reads links in all four upper link banks
     - ``make check-domain-off`` at commit fa574db on both final netlists
       of run R33, the layout of the repaired RTL (run R31 passed the
       earlier form, which held only the partition's outputs unknown)
   * - Four-state run after a cold start
     - pass: no control output unknown in 400 cycles
     - ``make check-xprop``
   * - Memory BIST on all twelve macros
     - pass: the bench's mbist run (with and without the upper half) and
       its mbist_fault run (one stuck cell found) pass on the final
       netlists of both levels
     - sign-off's gatesim check, both levels
   * - Scan shift
     - pass: each of the 20 chains shifts at its listed length through the
       final netlists, with ``pm_q_on_req`` high through shift and capture
     - ``make check-scan``
   * - Flat timing
     - pass in every mode and corner: setup +3.8 ps at SS in func, on a
       path into the partition, and hold +5.8 ps at FF
     - ``make flat-timing``
