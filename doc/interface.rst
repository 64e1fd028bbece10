.. ---------------------------------------------------------------------------
.. interface.rst  ports, encodings, registers and ordering rules
.. ---------------------------------------------------------------------------

===========================================
Ferret-DRS interface and register datasheet
===========================================

1 Overview
==========

Ferret-DRS accepts doorbells and configuration writes on a 128-bit ingress
stream, keeps 2,048 send queues in ``TENANTS`` tenant lists (48 in this
release), and issues one 96-bit DMA read request per cycle to the DMA read
engine under credit flow control. Every finished visit, refused doorbell and
power event of the upper queue half is reported on a 32-bit status stream.
Everything in this document is seen at the ports of ``ferret_drs`` and is
enough to verify the block from.

All ports except ``pm_clk``, ``pm_rst_n``, ``pm_q_on_req`` and
``pm_q_on_ack`` belong to ``core_clk``. A transfer on a valid/ready port
happens in a cycle in which both signals are high at the rising edge of
``core_clk``.

2 Ports
=======

2.1 Port list
-------------

The ports of ``ferret_drs`` are listed below. Budgets are external delays,
counted from the mean clock arrival at the port registers, in modes ``func``
and ``func_qoff``. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output sees 4 fF.

=================  ===  =====  ======  ========  =============================================
Port               Dir  Width  Edge    Budget    Function
=================  ===  =====  ======  ========  =============================================
core_clk           in   1      south   --        core clock, 900 MHz
core_rst_n         in   1      south   555 ps    core reset, active low, synchronous
in_valid           in   1      west    500 ps    ingress beat valid
in_ready           out  1      west    500 ps    ingress beat accepted
in_data            in   128    west    500 ps    ingress beat (section 3)
st_valid           out  1      west    445 ps    status word valid
st_ready           in   1      west    445 ps    status word taken
st_data            out  32     west    445 ps    status word (section 5)
dma_req_valid      out  1      north   720 ps    one read request in this cycle
dma_req_data       out  96     north   720 ps    read request record (section 4)
dma_ready          out  1      north   720 ps    scheduler out of reset, credits counted
dma_credit         in   1      north   720 ps    one credit returned in this cycle
pm_clk             in   1      south   --        power handshake clock, 50 MHz
pm_rst_n           in   1      south   10 ns     handshake reset, active low, synchronous
pm_q_on_req        out  1      south   10 ns     VDD_Q requested on
pm_q_on_ack        in   1      south   async     VDD_Q is up (asynchronous)
test_mode          in   1      south   static    test mode
scan_en            in   1      south   4 ns      scan shift enable (shift mode)
scan_in            in   20     south   4 ns      scan chain inputs (shift mode)
scan_out           out  20     south   4 ns      scan chain outputs (shift mode)
mbist_start        in   1      south   555 ps    start memory BIST (level)
mbist_done         out  1      south   555 ps    memory BIST finished
mbist_fail         out  1      south   555 ps    memory BIST found a fault
=================  ===  =====  ======  ========  =============================================

Scan chains 18 and 19 run inside the switched partition. Chains 0 to 17 run in
the always-on logic. Each chain's last register reaches its ``scan_out`` pin
through a gate that ``scan_en`` opens, so every ``scan_out`` bit is 0 while
``scan_en`` is low, in functional operation and in the capture cycle alike.
Chains 18 and 19 also read 0 while the partition is isolated.

2.2 Reset and port behaviour
----------------------------

Both resets are synchronous to their own clock. ``in_ready``, ``st_valid``,
``dma_req_valid``, ``dma_ready``, ``mbist_done`` and ``mbist_fail`` are
driven by registers that take ``core_rst_n`` straight from the port. These
outputs are low from the second rising edge of ``core_clk`` that samples
``core_rst_n`` low up to and including the first edge that samples it high.
A beat that the ingress takes at the first edge that samples ``core_rst_n``
low is discarded by the reset. The ingress can take a beat at the second edge
that samples ``core_rst_n`` high.

Each reset must be held for at least 4 cycles of its own clock. At a cold
start both resets must be held low together for at least 4 ``pm_clk`` cycles
(80 ns), with ``core_rst_n`` released last and at least 4 ``core_clk`` cycles
after ``pm_rst_n``. ``pm_q_on_req`` is undefined until then. Resets of the
two domains that overlap for less than 4 ``pm_clk`` cycles may clear the
register behind ``pm_q_on_req`` or leave it as it was, and the block comes up
as section 7.3 states for the value that the register holds.

3 Ingress beats
===============

Once ``in_valid`` is high, ``in_valid`` and ``in_data`` must hold the beat
until it is taken. A beat is accepted at a rising edge of ``core_clk`` with
``in_valid`` and ``in_ready`` both high. Beats are decided in the order in
which they are accepted. A beat accepted while the doorbell ahead of it waits
(sections 5 and 6.4) is decided after that doorbell.

3.1 Opcodes
-----------

Each beat carries an opcode in ``in_data[127:124]``, as listed below. A beat
with an unlisted opcode is accepted and has no effect.

======  ===============  ==================================================
Opcode  Name             Effect
======  ===============  ==================================================
0x1     DOORBELL         add a read to a queue
0x2     SET_QUANTUM      set the quantum of one quantum class
0x3     SET_WEIGHT       set the weight of one tenant
0x4     SET_MRRS         set the max read request size
0x5     SET_UPPER        set the upper-half enable
======  ===============  ==================================================

3.2 Doorbell
------------

The fields of a doorbell beat are listed below. Reserved bits are ignored.

===========  =========  ====================================================
Bits         Field      Meaning
===========  =========  ====================================================
127:124      opcode     0x1
123:113      queue      queue number, 0 to 2,047
112:106      tenant     tenant of the queue, 0 to TENANTS-1
105:103      class      quantum class, 0 to 7
102:96       --         reserved
95:64        length     bytes to read, 1 to 2^32-1
63:0         address    host address of the first byte
===========  =========  ====================================================

A doorbell on an idle queue makes the queue active. Its address and length
are loaded into the queue's cursor, its deficit is set to 0, it takes the
tenant and class of the doorbell, and it is appended at the tail of the
tenant's list. A doorbell on an active queue adds its length to the queue's
remaining length, and its address, tenant and class are ignored. Because a
queue reads one contiguous region, firmware rings an active queue only for
bytes that follow the ones already posted.

A doorbell is refused, with a status word of kind REFUSED and no other
effect, in the cases listed below.

======  ====================================================================
Reason  Case
======  ====================================================================
1       queue 1,024 or above while the upper half is not on (section 7)
2       the sum of the remaining length and the new length exceeds 2^32-1
3       tenant TENANTS or above, on an idle queue
4       length 0
======  ====================================================================

When more than one case applies, the lowest reason is given. The length check
(reason 2) applies to a queue in a visit too, where the remaining length is
the visit's own count.

3.3 Configuration writes
------------------------

Configuration beats carry an index in ``in_data[70:64]`` and a value in
``in_data[19:0]``, as listed below with the reset values.

===========  =========  =============  =======================================  ===========
Opcode       Index      Value bits     Meaning                                  Reset
===========  =========  =============  =======================================  ===========
SET_QUANTUM  [66:64]    [19:0]         bytes added to the deficit per visit     4,096
SET_WEIGHT   [70:64]    [3:0]          visits per turn; 0 is taken as 1         1
SET_MRRS     --         [2:0]          128 << code bytes; codes 6, 7 = 4,096    2 (512 B)
SET_UPPER    --         [0]            upper-half enable                        see 7.3
===========  =========  =============  =======================================  ===========

Other bits of a configuration beat are ignored, and so is a weight write to a
tenant of TENANTS or above. A configuration write takes effect for every
visit that is popped more than 4 cycles after the beat has been decided. A
visit popped within those 4 cycles may use the old or the new value. Each cut
of a visit under way may use either MRRS, and a turn that is under way when a
weight is written may use either weight.

4 DMA read request port
=======================

4.1 Request record
------------------

``dma_req_data`` holds one request record while ``dma_req_valid`` is high,
laid out as listed below.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
95       last      last request of the visit
94:88    tenant    tenant of the queue
87:77    queue     queue number
76:64    length    bytes, 1 to 4,096
63:0     address   host address of the first byte
=======  ========  =====================================================

4.2 Credits
-----------

The scheduler holds a credit count of 8 bits. Each cycle in which
``dma_credit`` is high adds one credit, and each cycle in which
``dma_req_valid`` is high takes one. A request is issued only while the count
is above zero, so the DMA read engine must never hold more than 255 credits
for the scheduler. ``dma_ready`` is a register output that is low during core
reset, and the count is zero then. The engine returns credits only while
``dma_ready`` is high, and grants its whole free pool again each time
``dma_ready`` rises, so a core reset loses no credit.

A credit that is sampled with ``dma_credit`` high at a rising edge of
``core_clk`` can be spent by a request at the third edge after it at the
earliest. To keep one request per cycle, the engine therefore needs a pool of
at least three credits more than the number of cycles from a request to the
return of its credit.

5 Status words
==============

A status word is offered on ``st_data`` while ``st_valid`` is high and is
held until ``st_ready`` takes it. Status words are never dropped. The status
queue holds four words besides the one offered on ``st_data``. While the
status port is held off and the status queue is full, visits wait to end and
``in_ready`` is low, so no beat is accepted until a word has been taken. A
doorbell on an active queue keeps a status entry for four cycles after its
decision, for the REFUSED word that a length overflow found by the cursor
bank brings; a doorbell on an idle queue keeps none (the specification,
section 3.6). Visit words leave in the order of section 6.2. The order of
REFUSED and power event words against visit words is free.

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:29    kind (table below)
28:18    queue (kinds 0 to 3)
17:14    extra quanta added to the visit (kinds 0 and 1), or cleared by it
         (kind 2)
13:0     requests issued in the visit (kinds 0 to 2)
17:11    tenant of the refused beat (kind 3)
3:0      reason (kind 3, section 3.2)
=======  ===============================================================

Bits that the kind does not use are 0. The kinds are listed below.

====  ===========  =======================================================
Kind  Name         Meaning
====  ===========  =======================================================
0     REQUEUED     visit ended, bytes remain, queue requeued at the tail
1     DRAINED      visit ended with no bytes left, queue idle
2     FLUSHED      upper queue dropped at its visit with no request issued,
                   upper half disabled
3     REFUSED      doorbell refused, nothing changed
4     UPPER_OFF    the upper half has been switched off
5     UPPER_ON     the upper half is on and accepts doorbells
====  ===========  =======================================================

6 Scheduling
============

6.1 Weighted round robin over tenants
-------------------------------------

Tenants take turns in index order. A tenant whose turn comes is popped up to
its weight times in a row, one visit at a time, while its list is not empty.
A tenant whose list is empty when its turn comes is passed over, and if one
of its queues is in a visit at that time, its weight is added to its
extra-quanta count. A queue is in a visit from its pop until its cursor
write-back, which is about 7 + k cycles for a visit of k requests. A
tenant's turn comes when the arbiter, ending the turn before, passes over the
tenant or picks it. When a turn ends early because the tenant's list has
become empty, the unused visits (weight less visits made) are added to the
count. The count saturates at 15. The next visit of the tenant adds
``quantum * (1 + extra)`` to its deficit and clears the count. A tenant with
no active queue at all collects nothing.

6.2 Deficit round robin inside a tenant
---------------------------------------

A visit pops the head queue of the tenant and adds the quantum of the queue's
class, multiplied as above, to the queue's deficit (20 bits, saturating at
2^20-1). Each request of the visit is as long as the smallest of MRRS, the
bytes left to the next 4 KB page boundary of the address and the remaining
length. A request is issued while bytes remain and the deficit covers it, and
it takes its length off the deficit and the remaining length and adds it to
the address. When no bytes remain, the queue is dropped (DRAINED) and its
deficit is cleared. Otherwise it is requeued at the tail of its tenant
(REQUEUED) with the deficit left. A visit can issue no request at all when
its deficit stays below the first request.

The requests of one visit leave back to back on the request port, with no
request of another visit between them. Visits end, and their status words
leave, in the order in which they were popped, across all tenants.

6.3 Throughput and latency
--------------------------

With at least 8 active queues and credits available, the scheduler issues one
request per cycle for visits of two or more requests, and starts a visit at
least every second cycle. Visits of one request give one request every second
cycle, whatever the number of queues. A queue is popped again about 7 + k
cycles after its previous pop, for a visit of k requests, which is why fewer
queues cannot keep the port busy. A doorbell on an idle queue of an idle
scheduler reaches ``dma_req_valid`` within 11 cycles of the cycle in which it
is accepted.

6.4 Bank conflicts
------------------

Queue q is kept in link bank ``{q[10], q[1:0]}`` and cursor bank
``{q[10], q[1]}``, row ``q[9:2]``. A visit takes one link read, one link
write and two cursor cycles of its banks, and a doorbell one cursor
read-modify-write and, on an idle queue, one link write. Visit reads take
priority. A doorbell that has waited 16 cycles for a bank holds off the next
visit start by two cycles, so no doorbell waits more than 32 cycles for a
bank. While a doorbell waits, ``in_ready`` is low.

7 Upper queue half
==================

7.1 Rail handshake
------------------

Queues 1,024 to 2,047 sit on the switched rail VDD_Q. ``pm_q_on_req`` asks
the board regulator for VDD_Q, and ``pm_q_on_ack`` reports it. The regulator
raises ``pm_q_on_ack`` once VDD_Q is up and lowers it once VDD_Q is off. The
handshake logic reports the rail off only after it has seen
``pm_q_on_ack`` low, and on only after ``pm_q_on_req`` and ``pm_q_on_ack``
have both been high for a full settle count of 16 ``pm_clk`` cycles.
``pm_q_on_req`` changes only while ``pm_q_on_ack`` equals it, so a request
that is withdrawn during a ramp-up stays high until the acknowledge has risen,
and a new request waits until the acknowledge has fallen.

7.2 Power-down and power-up
---------------------------

Power-down starts when firmware writes upper-half enable 0. From then on,
doorbells to upper queues are refused (reason 1), and each upper queue is
dropped at its next visit with a FLUSHED word. When no upper queue is active
and the upper bank units are idle, the scheduler isolates the upper half,
stops its clock, resets it and drops its power request. Once the rail is
reported off, an UPPER_OFF word is sent.

Power-up starts when firmware writes upper-half enable 1 with the upper half
off. The power request is raised, and once the rail is reported on, the upper
half's clock starts with its reset held, its reset is released, isolation is
released and an UPPER_ON word is sent. A doorbell to an upper queue is
carried out, not refused, if it is decided from the cycle in which the
UPPER_ON word enters the status queue on. That cycle can come before the
word is offered on ``st_data``, and by many cycles while the status port is
held off. A change of the enable written during a sequence is
taken after the sequence ends. If the enable is written more than once during
the sequence, the value written last is taken.

7.3 Resets of one domain
------------------------

A reset of one domain alone never switches VDD_Q. The register behind
``pm_q_on_req`` is cleared only while both resets are asserted. A core reset
alone keeps the core's power request, so a rise or a drop that is still on its
way to that register completes its handshake, within 6 ``pm_clk`` cycles of
the release. The register holds while the core is in reset. The core clears
its request only when the pm domain reports, through a synchronizer, that both
resets have cleared the register. If the request is 1, the block comes up
with upper-half enable 1, the upper half isolated and in reset, and runs the
end of power-up, which waits for the rail to be reported on. If it is 0, the
block comes up with the upper half off and upper-half enable 0. A core reset
sends no power event word of its own. With the request at 0, no UPPER_OFF
word follows the reset, and with the request at 1, the end of power-up sends
UPPER_ON. A pm reset alone restarts the handshake logic, which reports
neither state until it has seen the acknowledge again. A sequence under way
waits for the state it needs.

While ``test_mode`` is 1, ``pm_q_on_req`` is held high, isolation is off and
the upper half's clock runs, so scan and memory BIST need VDD_Q on.

8 Memory BIST
=============

A rising ``mbist_start`` starts a March C- test of every bank whose rail is
on. The start waits, with ``in_ready`` low, until no queue is active and no
power sequence of the upper half runs. While the test runs, ``in_ready`` is
low. ``mbist_done`` rises when the test ends and stays high, with
``mbist_fail``, until ``mbist_start`` falls. If ``mbist_start`` falls before
``mbist_done`` rises, the test still runs to its end, ``in_ready`` stays low
until then, and ``mbist_done`` is high for one cycle when it ends.
``mbist_done`` and ``mbist_fail`` fall within 5 cycles after ``mbist_start``
falls. Queue contents need no initialization after the test.

After a start that has waited for a power-up or power-down, the test covers
the upper half's banks if the sequence turned VDD_Q on. A SET_UPPER beat
taken before the start whose sequence has not yet begun waits in turn until
``mbist_start`` falls. From ``mbist_start`` high to ``mbist_done`` therefore
takes a March C- plus the rest of any power sequence under way.

9 Where requests meet
=====================

The outcome of each case in which two requests meet on one queue, list, row
or bank is listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pop, requeue and doorbell append on one list in one cycle
     - All three take effect. The pop takes the head as it was before the
       cycle. The requeued queue is placed ahead of the appended one.
   * - Two doorbells on one idle queue in consecutive beats
     - The first loads the cursor and appends the queue, the second adds
       its length.
   * - Doorbell to a queue in a visit
     - The length is added to the visit's own remaining count. The added
       length can be requested in the same visit while the deficit allows,
       or is left to the queue's next visit, which keeps the deficit. A drop
       is decided after any add in the same cycle, so no bytes are lost.
   * - Doorbell add landing after a request that did not carry ``last``
     - That request promised one more cut of its visit. If the add makes
       the next cut larger than the deficit covers, the cut keeps the size
       it had before the add and carries ``last``. The added bytes stay in
       the remaining length and the queue is requeued.
   * - Doorbells to the two queues of one cursor row
     - Both updates are kept, whether or not either queue is in a visit.
   * - Configuration write racing a visit
     - Section 3.3 states which visits and turns may use either value.
   * - Doorbell to an upper queue while the upper half is not on
     - Refused with reason 1.
   * - SET_UPPER 0 while upper queues are in visits
     - Those visits end as they would, and each queue is flushed at its
       next visit.
   * - Doorbells and visits on one bank
     - Visits go first, and a doorbell waits at most 32 cycles (6.4).
