.. ---------------------------------------------------------------------------
.. r19_status_room.rst  run R19, the status-entry test and the top's mutants
.. ---------------------------------------------------------------------------

==========================================================
Run R19: doorbells on idle queues keep no status entry
==========================================================

1 Why
=====

Run R18's top caught 25 of 30 drawn mutants against sign-off's bar of 26.
Two of the five survivors change the doorbell unit's ``armed_async``
register, which marks a doorbell whose carry the cursor bank checks four
cycles later and which keeps a status entry until then:

- mutant 0, ``queue_active && !other_held`` stuck at 1, which marks every
  doorbell that the forward register does not hold, loads on idle queues
  among them;
- mutant 21, ``armed_async`` stuck at 1, which marks every doorbell.

Both only keep status entries that nothing uses, so they show only while the
status queue has a single free entry. No bench case held the queue there
while doorbells on idle queues arrived, and no document said how long such
a doorbell may wait.

2 What changed
==============

The specification's new section 3.6 (Status entries kept for carries) and
section 5 of the interface datasheet state the rule that the RTL follows: a
doorbell on an active queue whose remaining length is not exact keeps one
status entry from its decision until the bank's carry report; a doorbell on
an idle queue keeps none, so with one entry free it waits only for its
cursor bank, at most two cycles behind the doorbell ahead.

The bench's latency run gains a second part (the task ``status_room`` in
tb/ferret_tb.sv). After a reset of both domains with no credit granted,
five long queues stall in the five visit slots, so no visit ends; the
status port is held off and four REFUSED words are taken in, one in the
output register and three in the queue, which leaves one entry free; then
eight doorbells on idle queues of both lower cursor banks arrive back to
back. The run fails if any of them waits more than two cycles, if a request
is issued without a credit, or if the four REFUSED words are not held at
the port; it then frees the port and the credits and checks that every
word and request comes out.

The check was seen to fail on the two mutants before it was committed: with
the mutated netlist of sign-off's draw, the latency run read a longest wait
of 5 cycles under mutants 0 and 21 and failed ("a doorbell on an idle
queue waited 5 cycles with a status entry free, expected at most 2"), and
1 cycle with no mutant. The case is part of the latency run rather than a
run of its own, because sign-off's design check allows at most 12 bench
runs.

3 Results
=========

All figures are from ``signoff run --only`` in this checkout (signoff 1.6d),
so none of them is a sign-off record.

==========================================  ===========================
Check                                       Result
==========================================  ===========================
Top: lock, design, bench                    pass; 16 of 16 bench items
Top: mutants                                27 of 30 (90%), control
                                            draw 19 of 20; mutants 0
                                            and 21 caught by the
                                            latency run
Top: coverage                               pass
Partition: lock, design, bench, mutants     pass; mutants 26 of 30 as
                                            in run R18
==========================================  ===========================

The top's three survivors of the draw are those argued on run R18's
pending row: ``|slot_valid`` stuck at 0 in the BIST start, the cursor SRAM
C3 ``ce`` stuck at 1 and the clamp passing link bit 130. The pending row of
the top's mutants is removed, since sign-off reported that nothing failed
under it.

The bench figures did not move: 1.0 requests per cycle, 2 cycles between
visit starts, a doorbell latency of 10 cycles.

4 What was not run
==================

No layout was rebuilt for this record. The change touches the bench and the
documents only, not the RTL or the flow, so run R18's layout figures stand;
the top's last full sign-off run (run R18) read its mutants at 25 of 30,
and the next full run of the top will read them with this bench.
