.. ---------------------------------------------------------------------------
.. specification.rst  design and budgets of the Ferret-DRS scheduler
.. ---------------------------------------------------------------------------

=========================
Ferret-DRS specification
=========================

1 Design
========

Ferret-DRS schedules DMA read requests for one port of the RDMA NIC. It keeps
2,048 send queues in ``TENANTS`` tenants. Tenants are served by weighted round
robin (WRR), and each tenant serves the linked list of its active queues by
deficit round robin. A visit pops the head queue of the chosen tenant, adds the
quantum of the queue's class to its deficit, cuts the queue's pending read into
requests at the max read request size (MRRS) and at 4 KB page boundaries, and
charges each request to the deficit. The queue is then requeued at the tail of
its tenant's list, or dropped when its read is done. One request leaves per
cycle, and a new visit can start every second cycle. Ports, encodings,
registers and the outcome wherever two requests meet are given in the interface
datasheet, which this document does not repeat.

The block is built in ASAP7 at 900 MHz as two levels. ``ferret_drs`` is the top
level on the always-on rail VDD. The hardened partition ``ferret_upper`` sits on
the switched rail VDD_Q (0.7 V, with its own bumps) and holds the memories of
queues 1,024 to 2,047 with their bank logic. The board regulator removes VDD_Q
when firmware limits the scheduler to the lower 1,024 queues.

Ingress beats enter at the west edge through a skid buffer and are decoded into
doorbells and configuration writes. A doorbell looks up the queue state bitmap,
updates the queue's cursor in its cursor bank and, for an idle queue, appends
the queue to its tenant's list. The WRR arbiter picks a non-empty tenant, the
tenant list file pops its head, and the visit unit fetches the link word of the
new head and the cursor of the popped queue. The splitter cuts the visit into
requests, which pass a request queue with a credit counter to the north edge.
At the end of a visit the cursor row is written back, the queue is requeued or
dropped, and a status word goes to the west edge.

2 Units
=======

Each unit is one module in its own file (``rtl/NAME.sv``). Kit cells and macros
appear only inside the five wrappers named after the table.

=====================  =========  ===================================================
Module                 Level      Function
=====================  =========  ===================================================
ferret_drs             top        top level, always-on
ferret_ingress         top        skid buffer, opcode decode, configuration registers
ferret_doorbell        top        queue state bitmap (2,048 flops), cursor load or
                                  length add, append request, refusals
ferret_tenant_lists    top        head, next-head and tail per tenant, head and tail
                                  shadows, one pop and two appends per cycle
ferret_wrr             top        weighted round robin, extra-quanta counts
ferret_visit           top        pop, cursor fetch, deficit charge, requeue or drop,
                                  status record
ferret_splitter        top        cuts at MRRS and 4 KB pages
ferret_dma_tx          top        request queue and credit counter
ferret_status_tx       top        status queue
ferret_link_bank       both       one 256x34 bank: prefetch read, write queue with
                                  read forwarding, BIST access
ferret_cursor_bank     both       one 256x256 bank: row read, half-row
                                  read-modify-write, BIST access
ferret_upper           partition  link banks L4 to L7, cursor banks C2 and C3, their
                                  BIST controller
ferret_power_ctrl      top        drain, isolation, clock gate and reset sequence
                                  (core_clk), VDD_Q handshake (pm_clk)
ferret_mbist           both       March C- controller for the banks of its level
=====================  =========  ===================================================

The wrappers are ``ferret_iso_clamp`` (one AND2x2_ASAP7_75t_R per bit),
``ferret_clock_gate`` (ICGx1_ASAP7_75t_R), ``ferret_sync`` (two-flop
synchronizer), ``ferret_sram_256x34`` and ``ferret_sram_256x256``.

The tenant list file keeps the deficit and class of each tenant's head queue
(head shadow) and of its tail queue (tail shadow) in flops. A pop therefore
needs one link read, the word of the new head, and an append needs one
full-word link write of the old tail, built from the tail shadow. No link entry
is ever read, modified and written.

3 Pipeline
==========

3.1 Stages
----------

A visit moves through the stages listed below. A queue is in a visit from its
pop until its cursor write-back.

=======  ======================================================================
Stage    Work
=======  ======================================================================
P0       WRR picks a tenant and registers a one-hot select
P1       the list file pops the head, and the link read of the new head goes to
         its bank straight from the pop
P2       link data returns into next-head and the head shadow, and the cursor
         row of the popped queue is read
P3, P4   cursor data passes registers on each side of the partition boundary
         (the same latency for lower queues)
P5       deficit plus quantum times (1 + extra), size of the first request
S        one request per cycle while bytes remain and the deficit covers the
         next request
E        requeue or drop, full-row cursor write-back, status record
=======  ======================================================================

3.2 Pop loop and link prefetch
------------------------------

P1 and P2 form a fixed two-cycle loop through the link banks of both levels, so
one tenant can be popped every second cycle. Bank data is used only where the
link entry is known to be written (DR-1 in the design review table). When the
new head is the tail of its list, its deficit and class come from the tail
shadow and the bank data is discarded. When the new head's link word was
written by an append within the link write latency, the word is taken from
that append.

Link writes reach a bank through its write queue, and for L4 to L7 also
through the boundary register, while the prefetch read does not. Until a write
has reached its macro, a read of the same entry is answered from the write
path (DR-2).

3.3 Cursor handling
-------------------

A visit reads the cursor row of the popped queue at P2 and keeps the whole row
in its registers. Writes to the other half of that row during the visit, from
a doorbell's read-modify-write or from another visit's write-back, are merged
into the kept copy, and the full row is written back at E. The write-back is
issued an odd number of cycles after the read, one cycle late where needed, so
visits that start two cycles apart on one bank interleave their reads and
write-backs (DR-3). A visit that pops a queue whose cursor is still on its way
from a doorbell takes the cursor from the doorbell path.

Both remaining-length adders, the one in the bank read-modify-write and the one
in the visit registers, detect a carry. On a carry the length is left as it
was and the doorbell is refused with reason 2 (DR-16).

3.4 Doorbells that meet visits
------------------------------

The doorbell unit compares the queue of each doorbell with the queues of the
visits in flight. A doorbell to a queue in a visit adds its length to the
visit's remaining count, held in the visit's registers until the cursor has
arrived at P5. Further adds before the visit reaches the splitter are summed
there, so each is taken without waiting, and the carry check of the visit
registers covers the remaining count, the sum waiting and the new length
together. The cursor fetch of a visit includes every earlier doorbell
write, and the drop at E is decided after any add in the same cycle, so no
bytes are lost (DR-5).

3.5 Arbitration and splitting
-----------------------------

The WRR arbiter keeps a weight, a visit count and an extra-quanta count for
each tenant. Unused visits of a turn go into the extra-quanta count, which the
next visit of the tenant spends (DR-14). The product of quantum and
(1 + extra) is formed during P2 to P4, so P5 holds a single saturating
addition.

Each request is the smallest of MRRS, the bytes to the next 4 KB boundary and
the remaining length. The splitter's per-request loop adds only the 12-bit
page offset, and the upper 52 address bits take a precomputed increment on a
page crossing. Visits are prefetched two deep, so the splitter moves from the
last request of one visit to the first of the next without a gap.

3.6 Status entries kept for carries
-----------------------------------

A doorbell on an active queue whose remaining length is not exact at its
decision, because neither a visit nor the forward register holds its cursor,
is checked for a carry by the cursor bank's read-modify-write, which reports
four cycles after the update. From its decision until then it keeps one
status entry for the REFUSED word of reason 2 that a carry brings. A doorbell
is decided, and a visit ends, only while the status queue has an entry free
beyond those kept. A doorbell on an idle queue cannot carry and keeps none, so
with one entry free such doorbells wait only for their cursor bank, at most
two cycles behind the doorbell ahead.

4 Memories
==========

4.1 Queue mapping
-----------------

Queue q maps onto the banks as listed below. Bit 10 selects the level, so all
memories of the upper half lie in the partition.

========  =========  ================  ===============  =====  ======
Banks     Level      Macro             Bank select      Half   Row
========  =========  ================  ===============  =====  ======
L0 to L3  top        fakeram7_256x34   {q[10], q[1:0]}  --     q[9:2]
L4 to L7  partition  fakeram7_256x34   {q[10], q[1:0]}  --     q[9:2]
C0, C1    top        fakeram7_256x256  {q[10], q[1]}    q[0]   q[9:2]
C2, C3    partition  fakeram7_256x256  {q[10], q[1]}    q[0]   q[9:2]
========  =========  ================  ===============  =====  ======

A link word holds the next queue in bits 33:23, the deficit in bits 22:3 and
the quantum class in bits 2:0. A cursor half holds the host address of the
next byte in bits 63:0, the remaining length in bits 95:64 and 32 spare bits.
Half 0 (bits 127:0 of the row) belongs to the even queue.

4.2 Macro use
-------------

Both macros are single-port with no write mask, carry all signal pins on one
long edge in M4 and obstruct M1 to M4. Their only timing view is typical, with
218 ps clock to output and 50 ps setup and hold, so figures that rest on them
are estimates. Read data is captured only in the cycle after a read, because
the output is undefined otherwise. Without a write mask, a doorbell's cursor
update is a half-row read-modify-write inside the bank unit, and a visit writes
back the full row it holds. Simulation uses the project's own models of the two
macros, because the kit's model ORs a write into the old word.

No memory needs initializing after reset, power-up or BIST. Queue state lives
in the always-on bitmap, which is reset. A cursor half is loaded by the doorbell
that makes its queue active before any visit reads it, and a link entry is used
only after an append has written it (section 3.2). BIST starts only with no
active queue and with no power sequence of the upper half running. A SET_UPPER
taken before the start whose sequence has not begun waits until
``mbist_start`` falls.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

Two clocks enter the block, as listed below. The partition clock is core_clk
through the partition clock gate. There is no divided or generated clock.

=========  ====================  =====================  ===========  ========
Clock      Port                  Period                 Setup unc.   Hold unc.
=========  ====================  =====================  ===========  ========
core_clk   core_clk              1.111 ns (900 MHz)     33 ps        8 ps
pm_clk     pm_clk                20 ns, asynchronous    33 ps        8 ps
shift      core_clk and pm_clk   10 ns (100 MHz)        33 ps        8 ps
=========  ====================  =====================  ===========  ========

Every crossing between core_clk and pm_clk lies in ``ferret_power_ctrl`` and
passes ``ferret_sync``. The crossings are the core's power request, the state
of the ``pm_q_on_req`` register, the rail state reported by the handshake
logic, and core reset. ``pm_q_on_ack`` is synchronized into pm_clk.

5.2 Resets
----------

Both resets are active low and synchronous to their own clock, so each flop
can take a scan twin (ASAP7 has no scan flop with an asynchronous reset).
Datapath registers that need no reset have none. ``core_rst_n`` is registered
once at its port before it fans out.

A core reset empties the queue state bitmap, the tenant lists, the WRR state,
the visit pipeline, the request and status queues and the credit count, and
returns the configuration registers to their reset values. Memory contents are
left as they are (section 4.2). A core reset alone keeps the sequencer's power
request, and the ``pm_q_on_req`` register holds while the core is in reset, so
a change that was on its way completes just after the release. The register
follows the core's request otherwise and rises again only after the rail has
been seen off. It is cleared only when both resets are asserted, and the
sequencer clears its own request when a synchronized flag from the pm domain
reports that clear (DR-6, DR-12, DR-17). The sequencer leaves
reset with the partition isolated and in reset, and either finishes power-up or
stays off, as the interface datasheet, section 7.3, states.

A pm reset alone restarts the handshake logic, which then reports the rail
neither on nor off. It reports off once it sees ``pm_q_on_ack`` low, and on
once the request and the acknowledge have both been high for the full settle
count. The core raises its request only after the rail is reported off, and a
sequence under way waits for the state it needs (DR-9).

5.3 Modes
---------

The top is timed in three modes and the partition in ``func`` and ``shift``.
Each mode is held by the case analysis listed below.

===========  ===============================================================
Mode         Case analysis
===========  ===============================================================
func         test_mode 0, scan_en 0, isolation enable at pass, partition
             clock gate enabled
func_qoff    as func, with the isolation enable at clamp and the partition
             clock gate closed
shift        test_mode 1, scan_en 1, core_rst_n 1, pm_rst_n 1
===========  ===============================================================

6 Switched domain
=================

Every output of ``ferret_upper`` passes an isolation clamp on the always-on
side. The clamps are kit AND2 gates in ``ferret_iso_clamp`` and hold 0 while
isolated. Their enable comes from an always-on register in the sequencer.
Inputs of the partition come from the always-on side and need no clamp, and
both rails are at 0.7 V, so no level shifter is used. The partition clock
passes ``ferret_clock_gate`` on the always-on side. The partition reset is a
registered output of the sequencer.

Power-down runs in the order below.

1. Firmware writes upper-half enable 0. Doorbells to upper queues are refused
   and each upper queue is flushed at its next visit.
2. When no upper queue is active and the upper bank units are idle, the
   sequencer asserts isolation, closes the partition clock gate and asserts the
   partition reset.
3. The sequencer drops its request, ``pm_q_on_req`` falls, and the regulator
   removes VDD_Q and lowers ``pm_q_on_ack``.
4. Once the rail is reported off, an UPPER_OFF status word is sent.

Power-up reverses the order after upper-half enable 1. The request is raised,
and once the rail is reported on the clock gate opens with the partition reset
held, so that the synchronous reset takes effect. The reset is then released,
isolation is released and an UPPER_ON status word is sent.

While ``test_mode`` is 1, isolation is off, the clock gate's test enable keeps
the partition clock running, and the partition reset follows core reset. An
always-on OR after the ``pm_q_on_req`` register holds the port high, and that
register is kept out of the scan chains, so shift and capture never switch the
rail (DR-7). Scan and BIST of the upper banks therefore need VDD_Q on. Scan
chains stay inside their domain, as the interface datasheet, section 2.1,
lists them.

The power intent is in ``upf/ferret_drs.upf``. It states the two domains and
their supplies, the clamps with their enable and clamp value, and the
partition's supply pins.

7 Levels
========

The partition boundary is registered on both sides for cursor traffic. The link
prefetch path alone crosses it unregistered. The partition's link address
inputs reach the macro pins through at most one mux, and its link read data
leaves straight from the macro through the forwarding mux.

The top times the partition by its Liberty views, one for each corner. Each
view is written in a session of its own, with one corner loaded, from an SDC
that sets no driving cell on the clock. A project script times both levels
flat from their final netlists and parasitics in all modes and corners,
because the views leave out the paths inside the partition.

8 Floorplan
===========

The floorplan datasheet gives the placed outline, positions and measured
figures. The rules are as follows.

- ``ferret_upper`` fills the east side at full core height. The tenant list
  file sits at the east of the always-on area, beside the boundary.
- L0 to L3 stand on the always-on side of the boundary and L4 to L7 inside the
  partition. C0 and C1 sit just west of the boundary and C2 and C3 inside it.
- SRAMs are placed only R0, R180, MX or MY, because a FinFET process allows no
  90-degree rotation. Their pin edge is therefore the long vertical edge (42 um
  on a link bank, 84 um on a cursor bank) and faces the logic it serves across
  a channel of at least 10 um (DR-13).
- Macro columns leave channels of at least 10 um, and a row beside a macro is
  at least 14 um tall or absent.
- The splitter and request queue lie between the list file and the north edge.
  Ingress, doorbell and status logic lie along the west edge. core_clk and
  core_rst_n sit on the south edge, west of C0.
- DMA ports are on the north edge, ingress and status on the west edge, and the
  power handshake and test ports on the south edge.
- Signals use M1 to M7 at the top and M1 to M6 in the partition, whose grid
  ends in M7 straps that are its supply pins. M8 (horizontal) and M9 (vertical)
  carry VDD, VDD_Q and VSS from bumps on a 50 um array, with VDD_Q bumps over
  the partition only. The top joins the partition's M7 straps from M8.

The pop loop's span is taken from the placed geometry and P2 is checked with
it (DR-10).

9 Sizes and margins
===================

9.1 Area
--------

The estimate below, for 64 tenants, sets the planned size. Placement adds
about 20% in buffers, clock tree and hold cells.

=============================================  ==========  ===========
Part                                           Flops       Cells
=============================================  ==========  ===========
Tenant list file                               5,200       17,000
WRR                                            1,100       3,500
Queue state bitmap                             2,048       5,000
Ingress, doorbell, visit, splitter, egress     2,150       7,200
Lower bank units, clamps, power control, BIST  1,600       4,300
ferret_upper                                   1,400       4,500
Total                                          13,500      41,500
=============================================  ==========  ===========

The 41,500 synthesized cells give about 50,000 placed cells. The outline
follows from the area below. A scan flop (SDFHx1) covers 0.36 um2, and the
other placed cells are taken at 0.095 um2 on average (0.35 um wide on 0.27 um
rows).

=====================================================  ==============
Item                                                   Area (um2)
=====================================================  ==============
13,500 scan flops at 0.36 um2                          4,860
36,500 other placed cells at 0.095 um2                 3,470
8 link macros, 8.93 x 42 um                            3,000
4 cursor macros, 33.25 x 84 um                         11,170
Cells and macros                                       22,500
Core at 52% utilization                                43,270
=====================================================  ==============

At 3:2 the core is 255 x 170 um (43,350 um2). The partition holds 7,090 um2 of
macros and about 880 um2 of cells, 15,330 um2 at 52%, which is a strip about
90 um wide at full height. The outline is fixed at RTL freeze from the measured
area and recorded in the floorplan datasheet.

The first synthesis did not bear the estimate out. ASAP7 has no flip-flop
with an enable, so every held register bit takes a mux, and the RTL comes to
about eight synthesized cells per flop against the three assumed above. The
requirements give about 50,000 placed cells. At 48 tenants, the smallest
accepted count, synthesis gives 88,947 cells at the top and 11,165 in the
partition, and placement 117,332 with ties and buffers (runs R4 and R6). The
planned size is therefore about 117,000 placed cells at 48 tenants. Padding
or cutting function to reach 50,000 is not acceptable. Area recovery by
clock gating of the held registers is left to a later release. The figures
compare as below.

===============================  ============  =============  ============
Figure                           Requirement   Plan           Measured
===============================  ============  =============  ============
Placed cells, both levels        about 50,000  about 117,000  117,332
Synthesized cells, top           --            --             88,947
Synthesized cells, partition     --            --             11,165
Die                              --            --             59,497 um2
===============================  ============  =============  ============

9.2 Port and loop timing
------------------------

Each path below has 1,078 ps, the 1,111 ps period less 33 ps of setup
uncertainty. Port budgets count from the mean clock arrival at the port
registers. At SS a register has about 80 ps clock to output and 35 ps setup,
and a gate takes 15 to 25 ps. Cells and nets carry a 5% derate and the macros
10%, because their view is typical only.

=====================  ========  ========  =====================================
Path                   Outside   Inside    Inside the block
=====================  ========  ========  =====================================
dma_req_*, dma_ready   720 ps    358 ps    register beside the north edge, wire
dma_credit             720 ps    358 ps    wire straight into a register
in_valid, in_data      500 ps    578 ps    skid buffer register and one mux
in_ready               500 ps    578 ps    register output
st_valid, st_data      445 ps    633 ps    register output
st_ready               445 ps    633 ps    status queue pop and output load
core_rst_n, mbist_*    555 ps    523 ps    register at the port
=====================  ========  ========  =====================================

The DMA port leaves under 400 ps inside the block, so its outputs come
straight from registers beside the north edge and dma_credit goes straight
into a register.

The loops are budgeted as listed below.

=========  ==================================  ========  ================
Loop       Fixed part                          Left      Estimate of rest
=========  ==================================  ========  ================
P1         80 ps register, 50 ps macro setup   948 ps    about 480 ps
P2         240 ps macro (218 ps + 10%), 35 ps  803 ps    about 400 ps
           setup
Splitter   80 ps register, 35 ps setup         963 ps    about 880 ps
=========  ==================================  ========  ================

P1 runs from the next-head and select registers to the link macro pins. It
holds the 64-way one-hot select of next-head, the forwarding select and the
bank decode (about 11 gate levels), the wire to the link banks of both levels,
at most one mux in the partition and the hold buffers that the macro inputs
need. P2 runs from the macro output to the next-head and head shadow
registers. It holds the isolation clamp, the forwarding mux, the bank select,
the fan-out to 64 tenants and the load mux (about 10 levels) and the wire back
to the list file. The estimates take 25 ps a level and 150 to 200 ps of wire.
The splitter's loop holds the page offset subtraction, the three-way minimum,
the deficit comparison and the enables of the request registers, about 35
levels and 1,000 ps in all. Its margin of about 80 ps is the reason the upper
address bits take a precomputed increment. Clock skew between macros and flops
comes out of these margins.

9.3 Bank cycles
---------------

Bank cycles are budgeted for each bank, not as an average. The cost of each
operation is listed below.

=================  ========================  =====================================
Operation          Link bank                 Cursor bank
=================  ========================  =====================================
Visit              1 read (new head),        2 cycles (row read at P2, write-back
                   1 write (requeue append)  at E)
Doorbell, active   none                      2 cycles (half-row read-modify-write)
Doorbell, idle     1 write (append)          2 cycles (half-row read-modify-write)
=================  ========================  =====================================

With visits two cycles apart on one cursor bank, the reads fall on one parity
of cycles and the write-backs, an odd number of cycles later, on the other. One
cursor bank alone therefore serves a visit every second cycle. A link bank that
holds all active queues does one read and one write per visit and is then
fully busy. Visit reads take priority over doorbells. A doorbell that waits too
long holds off the next visit start by two cycles under the rule of the
interface datasheet, section 6.4. The gap frees one read and one write cycle of
the bank for it. While a doorbell waits, ``in_ready`` is low, and nothing is
lost (DR-11, DR-15).

9.4 Doorbell latency
--------------------

A doorbell on an idle queue of an idle scheduler has 11 cycles to reach
``dma_req_valid``. The path takes 9, as allocated below, and leaves 2 in
reserve.

==================================================  ======
Step                                                Cycles
==================================================  ======
Decode and bitmap lookup                            1
Append to the tenant list                           1
WRR pick (P0)                                       1
Pop (P1)                                            1
Cursor taken from the doorbell by forwarding        1
Deficit charge and first request size (P5)          1
Split (S)                                           1
Request queue                                       1
Output register                                     1
Total                                               9
==================================================  ======

9.5 Throughput
--------------

A queue popped in cycle 1 issues its first request around cycle 6 and, for a
visit of k requests, is popped again about 7 + k cycles later. With N active
queues of k requests each, the loop alone allows N k / (7 + k) requests per
cycle. N = 8 gives at least one for any k of 1 or more, because 8 k is at
least 7 + k. With k = 1 the same eight queues allow a visit each cycle, more
than the pop loop's one every second cycle. The throughput of the interface
datasheet, section 6.3, is therefore stated for 8 or more active queues
(DR-4). Two tenants of two queues with k = 2 give 0.89 requests per cycle.

9.6 IR drop
-----------

Static IR drop must stay within 3% at 1.25 times peak-workload power, which is
2.4% at peak power. The drops of the two levels add on the way to a partition
cell, so the limit is shared. The top takes 2.0% (14 mV at 0.7 V) from the
bumps to the partition's pins and to its own cells, and the partition 0.4%
(2.8 mV) from its M7 straps to its cells. Peak workload is every queue active,
128-byte reads in each cycle and all visits requeuing. The SRAM power estimates
used are 4.0 mW for each 256x256 and 1.2 mW for each 256x34, which puts
12.8 mW of macro power on each rail.

9.7 Tenant count
----------------

``TENANTS`` was planned at 64, and any value from 48 to 96 is accepted. The
first synthesis of the complete RTL gave about 98,000 cells at the top and
about 12,800 in the partition at 64 tenants, so even the smallest accepted
value leaves the block above the first estimate of 50,000 placed cells.
``TENANTS`` is therefore 48, the value nearest that figure, and the planned
size follows from it (section 9.1). The counts and the choice are
recorded in the run records (run R2).

10 Verification and sign-off
============================

10.1 Testbench
--------------

The self-checking testbench drives the ports of ``ferret_drs`` and checks each
request and status word against the transaction-level reference model
(``model/ferret_model.sv``), which is written from the interface datasheet. Its
runs are listed below. The random run uses two seeds.

===========  ====================================================================
Run          Covers
===========  ====================================================================
workload     peak workload over a steady window of at least 2,000 cycles, and
             the activity for power
visit_rate   one tenant, one request per visit, 8 queues, with a case whose
             queues all sit in one cursor bank (DR-3, DR-4)
latency      a doorbell on an idle queue of an idle scheduler, each reaching
             ``dma_req_valid`` within 11 cycles of its acceptance
random       random doorbells, configuration and back-pressure on both output
             ports, including traffic to a single link bank (DR-11)
config       quantum, weight and MRRS writes, WRR shares and extra quanta (DR-14)
boundary     MRRS and page cuts, lengths at their limits, each refusal reason,
             remaining-length carry (DR-16)
power        VDD_Q off and on by the handshake, flushing, a pm reset during each
             sequence, core resets swept over the cycles after a power request
             rises or falls (DR-9, DR-12, DR-17)
resets       a cold start at the shortest reset overlap, each reset alone in
             mid-traffic and a transfer in the first cycle after it ends,
             credits across a core reset, both resets during each sequence
             (DR-6, DR-8, DR-17)
mbist        March C- on all twelve macros, started also 0 to 400 cycles
             after a SET_UPPER beat of each value, then normal traffic
mbist_fault  March C- with one stuck cell in link bank L6, reported with the
             upper half on and not reported with it off, then normal traffic
hazards      new head equal to the tail, link writes in flight to upper queues,
             doorbells meeting visits, doorbells held off by one-bank visits,
             several doorbells to a queue whose visit waits for the splitter,
             each taken within 32 cycles, and the carry check over their sum
             (DR-1, DR-2, DR-5, DR-15)
===========  ====================================================================

In every run and every cycle, from the first reset on, each ``scan_out`` bit
must read 0 while ``scan_en`` is low; no run raises ``scan_en``. The runs
start every register, memory word and undriven net at 0. The project's cold
start (``make bench-cold``) repeats the power run on the RTL as written with
all of them at 1 (Verilator's ``+verilator+rand+reset+1``), so that an RTL
output that nothing drives reads 1 and no longer matches its intended tie
to 0.

Two planted faults, in ``tests/cases/faults/``, are applied by sign-off's
faults check to a copy of the project, and each must fail the check or
test named:

===============================  ====================  =======================
Fault                            Fails                 Seen as
===============================  ====================  =======================
``forward_reset_inverted``       bench                 latency run: 12 cycles
                                                       from acceptance to
                                                       ``dma_req_valid``
``upper_scan_out_undriven``      ``make bench-cold``   ``scan_out[19:18]`` at
                                                       1 with ``scan_en`` low
===============================  ====================  =======================

The second fault passes sign-off's bench, whose runs start the undriven net
at 0, and its mutants check, which reads the RTL through Yosys and ties the
net to 0.

The figures printed by the runs are listed below.

==============================  ==========  ==========================================
Printed line                    Run         Measure
==============================  ==========  ==========================================
FIGURE req_per_cycle            workload    requests per cycle over the steady window
FIGURE visit_interval_cycles    visit_rate  mean cycles between visit starts
FIGURE doorbell_latency_cycles  latency     cycles from acceptance to dma_req_valid
==============================  ==========  ==========================================

10.2 Sign-off and project scripts
---------------------------------

Sign-off is the installed ``signoff`` command, run on both levels. The limits
are in ``signoff/ferret_drs.limits.toml`` and
``signoff/ferret_upper.limits.toml``, which are locked and copied unchanged.
The project's own scripts cover what the command does not measure, as listed
below.

=====================  =======================================================
Script                 Pass condition
=====================  =======================================================
Cold start from ones   the bench's power run passes on the RTL as written
                       from a start of ones (Verilator)
Scan shift simulation  a pattern shifts through each chain of the final
                       netlist unchanged
Four-state run         no control output of either final netlist is unknown
                       after reset (Icarus)
Domain-off run         while the regulator reports VDD_Q off, every
                       output, register and macro word of the partition is
                       held unknown, nothing unknown passes the clamps and
                       every clamp output is 0. After each of two
                       power-ups, reconfiguration and correct scheduling of
                       the upper queues from that unknown state, with
                       links written to and read from all four upper link
                       banks (Icarus)
Flat timing            both levels from final netlists and parasitics meet
                       setup and hold in all modes and corners, and every
                       pin meets its slew and capacitance limits
SLVT share             SLVT cells at most 28% of all cells
Combined IR drop       drop of both levels together within 2.4% at peak power
Floorplan check        outline, utilization, pin sides, channels, macro
                       orientation, chains and routing layers
=====================  =======================================================

Each script has a make target and a bad input that it must reject (the
README lists them; the cold start's bad input is the planted fault
``upper_scan_out_undriven`` of section 10.1). Their results are kept in the run records, and none is
claimed here.
