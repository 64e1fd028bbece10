.. ---------------------------------------------------------------------------
.. integration.rst  notes for placing Ferret-DRS in the chip
.. ---------------------------------------------------------------------------

============================
Ferret-DRS integration notes
============================

1 Block
=======

Ferret-DRS is delivered as one hard block, ``ferret_drs``, with the switched
partition ``ferret_upper`` inside it. Its ports are listed in the interface
datasheet, section 2. Every port is on the always-on rail, so the chip needs no
isolation or level shifter at the block's edge, whatever the state of VDD_Q.

2 Supplies
==========

The block has the three supplies listed below. Both rails are nominally 0.7 V.

=======  ==========================================  ===========================
Supply   Function                                    Bumps
=======  ==========================================  ===========================
VDD      always-on logic and memories                over the always-on area
VDD_Q    partition, switched by the board regulator  over the partition only
VSS      ground of both                              over the whole block
=======  ==========================================  ===========================

The block's grid runs M8 horizontal and M9 vertical and takes its bumps
directly on M9, on a 50 um array with power and ground alternating. The chip
must place its bumps on that array, with each rail only over its own region.
The partition's grid ends in M7 straps, which the block joins from M8, so the
chip makes no connection to VDD_Q other than its bumps.

3 Rail handshake
================

``pm_q_on_req`` and ``pm_q_on_ack`` connect to the board regulator of VDD_Q,
under the rules of the interface datasheet, section 7.1. The regulator must
raise ``pm_q_on_ack`` only once VDD_Q is within its range and lower it only
once VDD_Q is off. ``pm_q_on_ack`` may change at any time, because the block
synchronizes it. ``pm_q_on_req`` is undefined at power-on until both resets
have been asserted together (section 5), so the regulator must not act on it
before then.

4 Firmware
==========

After a cold start the upper half is off and doorbells to queues 1,024 and up
are refused. Firmware controls the upper half with SET_UPPER beats, as below.

=============  ================================================================
Sequence       Firmware steps
=============  ================================================================
Power-down     Write SET_UPPER 0 and wait for the UPPER_OFF status word. Upper
               queues are flushed at their next visit, with a FLUSHED word each.
Power-up       Write SET_UPPER 1 and wait for the UPPER_ON status word. Then
               ring the upper queues again, because all of them are idle.
=============  ================================================================

Configuration registers are in the always-on logic and keep their values
through a power-down. The full rules are in the interface datasheet, section 7.

5 Clocks and resets
===================

``core_clk`` (900 MHz) and ``pm_clk`` (50 MHz) are asynchronous to each other,
and ``pm_q_on_ack`` is asynchronous to both. Both resets are synchronous. The
chip must assert and release ``core_rst_n`` in step with ``core_clk`` and
``pm_rst_n`` in step with ``pm_clk``, within their budgets in the interface
datasheet, section 2.1, and both clocks must run while their reset is
asserted.

Each reset must be held for at least 4 cycles of its own clock. A cold start
asserts both resets together for at least 4 ``pm_clk`` cycles (80 ns), which
clears the power request, because the request register in the ``pm_clk``
domain sees core reset through a two-flop synchronizer. A reset of one domain
alone keeps VDD_Q as it is.

The DMA read engine must follow the credit rule of the interface datasheet,
section 4.2. It holds no more than 255 credits for the block, returns credits
only while ``dma_ready`` is high and grants its whole free pool again each time
``dma_ready`` rises, so a core reset of the block alone loses no credit. The
engine sits across the die by the PCIe controller, and its wires in both
directions must fit in the 720 ps outside the block.

6 Test
======

``test_mode`` is static. While it is 1, ``pm_q_on_req`` is high, isolation is
off and the partition clock runs, so VDD_Q must be on before scan or memory
BIST starts. Scan shifts at 100 MHz on ``core_clk`` and ``pm_clk`` with
``scan_en`` high and both resets held inactive. The chains are listed below.

==========  =====================  ===========  ===========
Chains      Logic                  Clock        Supply
==========  =====================  ===========  ===========
0 to 16     always-on              core_clk     VDD
17          always-on              pm_clk       VDD
18 and 19   partition              core_clk     VDD_Q
==========  =====================  ===========  ===========

The scan flops have an inverting output only, so each flop inverts the data
that it passes on.

Memory BIST tests every bank whose rail is on, so the four link banks and two
cursor banks of the upper half are tested only with VDD_Q on (interface
datasheet, section 8).

7 Hand-off views
================

The Makefile builds the views listed below into ``build/handoff/``. None is
kept in the repository.

============  ===============================================================
View          Content
============  ===============================================================
GDS           layout of ``ferret_drs`` with ``ferret_upper`` inside
LEF           abstract with signal pins, supply pins on M9 and obstructions
Liberty       one file for each corner: SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
Netlist       final Verilog netlist of both levels
SPEF          parasitics of both levels for each corner
SDC           one file for each mode (func, func_qoff and shift) with the
              files they source
UPF           power intent of the two domains, from ``upf/ferret_drs.upf``
Pin order     pins of each edge in order
============  ===============================================================

The SRAM macros have a typical timing view only, so the Liberty views are
estimates for paths through them. The Liberty views are written without a
driving cell on the clocks. The SDC files take their port budgets from the
mean clock arrival through ``at_mean_arrival``, which the sign-off tool's
``sdc.tcl`` provides.

8 Routing and IR drop
=====================

The block uses M1 to M7 for signals, and M8 and M9 for supplies only. Every
layer of the kit is therefore taken over the block, and no chip route may
cross it.

The block's static IR drop is counted from its bumps. The top level takes
2.0% at peak power, from the bumps to the partition's pins and to its own
cells, and the partition 0.4%, from its M7 straps to its cells. The two drops
add on the way to a partition cell, and together they make up the 3% at 1.25
times peak-workload power (2.4% at peak) that the block is given within the
chip.
