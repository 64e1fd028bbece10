.. ---------------------------------------------------------------------------
.. design_review.rst  faults found in the design, fixes and tests
.. ---------------------------------------------------------------------------

========================
Ferret-DRS design review
========================

1 Scope
=======

The specification of Ferret-DRS was reviewed against the requirements alone,
before design work started. Concrete cases were worked through it step by step,
and its budgets for area, pins, timing, clocks, power and bank cycles were
recomputed. A second review of the fixed specification found DR-12 to DR-16.
Each fault below has a failing case, and each serious fault is covered by a run
that shows the fix, or by a script marked as planned. Later changes to the
architecture are reviewed the same way and added here.

2 Faults
========

The faults, their fixes and the runs that cover them are listed below. Section
numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Tenant T holds queue A, and in one cycle A is requeued while a doorbell
       appends B. Popping A prefetches the link word of B, which was never
       written, and B's next visit runs with a wrong deficit and class.
     - serious
     - Bank data is used only where the entry is known written. A new head
       that is the tail, or was linked within the write latency, is taken from
       the tail shadow or the append (section 3.2).
     - bench hazards run
   * - DR-2
     - T holds A and B = 1,024. A requeue writes link[B] through the
       registered path while the unregistered prefetch of link[B] reaches L4
       first, so the list loses the requeued queue.
     - serious
     - Link writes are forwarded to reads of the same entry until they reach
       the macro (section 3.2).
     - bench hazards run, upper queues
   * - DR-3
     - A visit took a cursor read and a two-cycle read-modify-write. Queues 0,
       1, 4 and 5 all map to C0, and visits to them settle at one every three
       cycles.
     - serious
     - The visit keeps the row read at P2, merges writes to the other half and
       writes the full row at E, an odd number of cycles after the read
       (section 3.3).
     - bench visit_rate run, one-bank case
   * - DR-4
     - With two tenants of two queues and two requests per visit, the
       pop-to-requeue loop of about 7 + k cycles gives 0.89 requests per
       cycle.
     - serious
     - The throughput is stated for at least 8 active queues (section 9.5).
     - specification condition, bench visit_rate run with 8 queues
   * - DR-5
     - Two doorbells to queue A arrive in consecutive cycles. The second adds
       its length in the bank while A is popped with the first one's cursor
       and dropped, so the second one's bytes are never read.
     - serious
     - A doorbell to a queue in a visit adds to the visit's registers, and a
       drop is decided after any add in the same cycle (section 3.4).
     - bench hazards run
   * - DR-6
     - The core's power request was an ordinary register, so a core reset
       either dropped VDD_Q under traffic or raised it against firmware.
     - serious
     - During core reset the request is loaded from the pm_q_on_req register
       (section 5.2).
     - bench resets run
   * - DR-7
     - The pm_q_on_req register sat in a scan chain, so shifting zeros
       switched VDD_Q off while isolation was forced off.
     - serious
     - An always-on OR holds pm_q_on_req high in test mode, and the register
       is kept out of the chains (section 6).
     - planned, scan shift simulation
   * - DR-8
     - The DMA read engine is not reset with the core. After a core reset the
       credit count is zero while the engine counts its credits as held, and
       requests stop.
     - serious
     - dma_ready is a register output, low in reset. The engine returns
       credits only while it is high and grants its pool again when it rises.
     - bench resets run
   * - DR-9
     - A pm reset during power-down could report the rail off with the
       acknowledge still high, or during power-up release isolation before
       the rail is on.
     - serious
     - The handshake logic leaves reset reporting neither state, and the core
       raises its request only after off (section 5.2).
     - bench power run
   * - DR-10
     - Link bank columns did not fit between the cursor banks, the pop loop
       spanned more than its budget assumed, and core_clk landed on C0.
     - minor
     - Link banks stand upright with vertical pin edges (see DR-13), core_clk
       moves west of C0, and the loop span is measured on the placed geometry.
     - placement run
   * - DR-11
     - With every active queue in one link bank, visits use every cycle of the
       bank and doorbell appends wait.
     - minor
     - Stated as back-pressure on in_ready, and nothing is lost (section 9.3).
     - specification, bench random run with one-bank traffic
   * - DR-12
     - A core reset during power-down re-requested VDD_Q and could release
       isolation on a dead rail.
     - serious
     - The request is loaded from the pm_q_on_req register, which is cleared
       only when both resets are asserted. The rail counts as on only after
       request and acknowledge have both been high for a full settle count.
     - bench power run
   * - DR-13
     - All twelve SRAMs were turned 90 degrees, which a FinFET process does
       not allow.
     - serious
     - SRAMs are placed R0, R180, MX or MY only, with vertical pin edges. The
       floorplan was redone and the partition width and pop loop span
       rechecked (section 8).
     - floorplan check in CI, placement run
   * - DR-14
     - A tenant whose only queues are in visits when its turn comes loses the
       turn, and its weighted share fell to about 20% against 75%.
     - serious
     - Unused visits of a turn become extra quanta, up to 15, added to the
       tenant's next visit and reported in the status word (section 3.5).
     - bench config run
   * - DR-15
     - Visits to one bank could hold off a doorbell, and with it the whole
       ingress stream, without limit.
     - serious
     - A doorbell that has waited 16 cycles holds off the next visit start by
       two cycles, so none waits more than 32 cycles (section 9.3).
     - bench hazards run
   * - DR-16
     - The remaining-length adders could wrap and silently lose up to 4 GiB
       of a queue's read.
     - serious
     - Both adders detect a carry. The doorbell is then refused with reason 2
       and the length is left unchanged (section 3.3).
     - bench boundary run
   * - DR-17
     - A core reset that arrives within the synchronizer delay after the
       core raised its power request reloads the request from the
       pm_q_on_req register, which is still 0, and so withdraws the
       power-up while the regulator ramps VDD_Q. The power run showed it
       once when the status push moved by a cycle.
     - serious
     - A core reset alone keeps the core's request, and the pm_q_on_req
       register holds while the core is in reset. The core clears its
       request on a synchronized flag that both resets cleared the
       register (interface datasheet, section 7.3).
     - bench power run (core reset sweeps) and resets run (both resets at
       the shortest overlap)
   * - DR-18
     - A memory BIST started while the upper half is powering up never
       finishes. The partition's BIST controller is in reset when the start
       rises, so it never sees the edge, and once power-up ends the top's
       ``mbist_done`` waits for the partition's done for ever. A scratch
       bench case showed it with the start 0, 100 and 400 cycles after
       SET_UPPER 1.
     - serious
     - Fixed after the RTL freeze (record in runs/, run R11): a BIST start
       waits until the power control is settled (on or off, with no change
       written), and the power control holds its state while the test is
       busy, so the upper half's controller is out of reset at the start
       edge whenever the upper half takes part.
     - bench mbist run (starts 0, 100 and 400 cycles after SET_UPPER 0 and
       SET_UPPER 1); the same cases hang on the RTL before the fix

3 Budgets that closed
=====================

The following were recomputed and showed no failing case: the 3:2 outline
at 52% utilization, pin counts per edge, the DMA port paths, P1
and P2 of the pop loop at SS with the 10% macro derate, the splitter loop, the
doorbell latency allocation, hold at FF on macro inputs, the IR split between
the levels, the cuts at MRRS and 4 KB pages, status back-pressure and DRR order
within a list.

The area estimate itself did not hold. It assumed about three synthesized
cells per flop, and the first synthesis gave about eight, because ASAP7 has
no flop with an enable and every held register takes a mux per bit. The
outline follows the measured area, and the tenant count was set to 48.

4 Implementation findings
=========================

The findings below came from reading the routed layouts and the flow after
run R26, IF-7 and IF-8 from run R29, IF-9 from run R30 and IF-10 from run
R31. Each is listed
with its fix and the run that shows it. Runs R27 and R28 are partial runs
on copies of run R26's build folder; run R29 is ``make signoff`` from a
clean clone of commit 479f6a0, which holds the fixes of IF-1 to IF-6; run
R30 is ``make signoff`` of commit 0d5e0a2 with the top's ECO onward again
at commit 71437fb; run R31 is ``make signoff`` from a clean clone of commit
117fd0e in one pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Finding
     - Fix
     - Shown by
   * - IF-1
     - The isolation clamps reached their pins only in the top's ECO.
       Placement put always-on buffers between the partition's outputs and
       the 334 clamps, so every database before the ECO broke the power
       intent and was timed on a layout that the ECO then changed.
     - The clamps are placed at their pins and the pin-to-clamp nets made
       do-not-touch before global placement; the floorplan check holds
       the clamp rule (within 10 um, alone, do-not-touch) on the placed
       database, with a far clamp and a buffered clamp as its bad case.
     - Run R27: 334 clamps within 10 um after detailed placement, through
       the tree and global route. check-floorplan-chains-bad fails on both
       bad clamps.
   * - IF-2
     - The partition's clock gate was moved two tree levels up by the top's
       ECO, after global and detailed routing. The tree stage's own gate
       placement found no gate in run R25, because tree buffers stood
       between gate and pin. The ECO also routed every net again, which ran
       7 nets into the partition past the slew limit (run R25).
     - The tree stage removes the buffers between gate and pin, places an
       ICGx2 beside the pin and taps the tree net that brings the pin 53 ps
       after the top's register mean. The ECO only repairs, and routes the
       changed nets and those of their neighbours.
     - Run R27: pin at 391.1 ps against a target of 398.2 ps, slew 49.7
       ps; tree stage setup +8.4 ps and hold +7.1 ps after repair (run
       R25: -27.8 ps and +7.0 ps). The ECO's route is recorded with run
       R27.
   * - IF-3
     - The partition's timing views read the link read data at least 14 ps
       better than flat timing. The views were written with an ideal clock
       edge at ``core_clk``, which made the first clock buffer 12.3 ps
       fast in every arc. Their input checks carry no on-chip variation.
     - Views take the top's clock slew at ``core_clk``. Paths into the
       partition are judged by flat timing.
     - On run R26's layout, top timing through the new SS view agrees with
       flat timing within 1.1 ps on every ``link_read_data[6]`` path (WNS
       -3.4 against -4.5 ps). Inputs read up to 23 ps optimistic (open).
   * - IF-4
     - The top's IR share was not shown to need its 'tool:' reason. Each of
       the partition's seven M7 supply pins took its whole current to the
       top's M8.
     - M7 pins every 5.4 um (13 VDD and 14 VSS), which doubles the full
       V7 arrays to the top's M8 (VDD_Q 112 to 208, VSS 119 to 238). Their
       pitch, already the densest legal one, is now given explicitly.
     - Run R28: the partition's own drop went from 0.333% to 0.258% (VDD)
       and 0.259% (VSS) at sign-off, which read SIGNOFF PASS. The top's
       share is an estimate with sign-off's scripts on run R26's layout
       with the grids swapped: VDD_Q 2.06% and VSS 1.81%, against 2.99%
       and 2.56%, so the 'tool:' row stays until a top sign-off run.
   * - IF-5
     - The top skipped its slew stage since DRT-1231 stopped it in run R18.
     - The slew stage and the ECO route the cells that abut a changed cell
       again, and a route that stops on DRT-1231 names the pin's net for up
       to two more attempts. Global-route repair of the top takes a 30%
       slew margin.
     - The partition's slew stage with the new routing ended clean on run
       R26's ECO database (5 buffers, 119 nets, 7 min). The top's is
       recorded with run R27.
   * - IF-6
     - The requirements' 50,000 placed cells was an estimate that the
       function exceeds at the smallest accepted tenant count.
     - The specification, section 9.1, gives the requirement's figure, the
       corrected planned size of about 117,000 placed cells and the reason.
     - Runs R4 and R6 (117,332 placed cells at 48 tenants).
   * - IF-7
     - The slew stage puts each new buffer halfway between driver and
       loads without looking at what stands there. In run R29, 22 of its
       27 buffers fell on the link macro column (x from 150.9 to 161 um)
       and were legalized 30 to 56 um away, west of the cursor column or
       into the channel at y = 105 um, since every unchanged cell is locked.
       These buffers drive cursor write nets into the partition. Setup at
       SS fell from -16.2 to -62.8 ps and hold from +4.9 to -14.5 ps across
       the stage, with the worst setup endpoints in ``u_tenant_lists``;
       which changed wires worsened those paths was not read.
     - The slew stage takes the point on the line from driver to loads
       nearest to halfway that stands clear of every macro and of the
       partition, each widened by 2 um (commit 0d5e0a2).
     - Run R30: 38 buffers on 58 pins over the limit; one net of 79 loads
       had no clear point on its line and kept the halfway point. Legalization moved
       cells 32.3 um in all and 13.8 um at most, and the stage's setup read
       -7.3 ps before and -7.1 ps after (with the IF-8 margins), where run
       R29 fell from -16.2 to -62.8 ps. The swap stage then needed 47 setup
       swaps, against 106.
   * - IF-8
     - The partition's views carry no on-chip variation, since
       write_timing_model ignores derates, so the top's repair and
       sign-off read the boundary better than flat timing does. In run
       R29 flat timing misses setup by 6.3 ps at SS in func on 33 endpoints
       from the partition's link SRAMs into ``u_tenant_lists/next``, and
       hold by 11.0 ps at FF in func and shift on 13 endpoints from
       ``u_tenant_lists`` into the link SRAMs' ``addr_in`` (50 ps hold time
       of the typical-only view), where the top's sign-off reads +8.0 ps and
       +0.14 ps. On the worst setup path (``link_read_data[133]`` into
       ``u_tenant_lists/next[45][8]``, SS) the 14.2 ps lie between the
       partition's output buffer and the clamp's output: flat timing reads
       ``u_upper/output556/Y`` at 931.5 ps and the clamp's output at
       1012.8 ps, the view reads the pin at 934.9 ps and the clamp's output
       at 998.6 ps, and the paths agree from there to the register.
     - The top's repair sessions (tree, global route, ECO in each mode,
       slew and swap stages) time the partition's pins with margins
       (commit 0d5e0a2): the clock uncertainty at ``u_upper/core_clk`` is
       the constraints' own plus 16 ps for hold and 5 ps for setup, which
       binds the checks at the partition's inputs alone, and the
       partition's delay arcs take a late derate of 1.09 in place of 1.05
       (20.4 ps on the 510.9 ps arc of run R29's worst path). The figures
       cover run R29's gaps (15.3 ps hold, 14.2 ps setup). Sign-off and the
       committed constraints are unchanged, and the views are written as
       before, so sign-off still reads the boundary better than flat
       timing; ``make boundary-compare`` measures the gap path by path.

       Most of the hold gap was the input driving cell of the views'
       constraints: write_timing_model counted its delay into each input's
       setup and hold values, which made hold read better and setup worse.
       Commit 117fd0e writes both levels' views without it and sets the
       top's hold margin at the partition's pins to 8 ps; on run R30's
       databases such views, written in a copy of its build folder, read
       hold at FF at most 4.5 ps better than flat timing.
     - Run R30 (runs/r30_signoff.rst): flat timing passes in every mode
       and corner; boundary paths read +15.6 ps setup at SS and +9.2 ps
       hold at FF (the link SRAM address class +10.8 ps), and the top's
       sign-off reads +8.2 ps and +4.3 ps. ``make boundary-compare`` on
       the same layout reads the views up to 20.1 ps better than flat
       timing on setup at SS and 15.3 ps on hold at FF (0.7 ps inside the
       16 ps margin), so the views themselves are still open.

       Run R31 (runs/r31_signoff.rst, section 6): hold through the FF view
       reads at most 4.1 ps better than flat timing, inside the 8 ps margin
       by 3.9 ps; flat hold at FF is +5.8 ps, on no boundary path. Setup is
       open: the views' input checks are scalar values computed at the
       ideal edge the views are now written with, without derates, and
       read a path into the partition at SS 43.1 ps better than flat
       timing (+46.9 ps against +3.8 ps, behind a 66.6 ps edge at the
       partition's pin); out of the partition the gap is 20.3 ps, as in run
       R30. A trial SS view written with a 70 ps edge on the data inputs,
       not committed, read the input path 21.3 ps better, about what the
       derates give. Flat timing passes and is the check of record for the
       boundary; writing each corner's view with the edge that binds at
       that corner (slow at SS for setup, ideal at FF for hold) and
       covering the derates is open.
   * - IF-9
     - The top's ECO and slew stage ran on the partition's views from its
       tree stage, since ``make signoff-build`` took the top to its slew
       stage beside the partition's route; only the swap stage read the
       final views. In run R30's first pass the swap stage then read hold
       at -30.3 ps where the slew stage had read +4.4 ps (both with the
       IF-8 margins), and three pins over the slew limit where it had read
       none. Vt swaps left -15.5 ps and two slew pins.
     - The top runs beside the partition to its detailed route only; the
       partition's final views are written next, and the ECO, slew and
       swap stages read them (commit 71437fb). The partition's final stage
       ended before the top's detailed route in runs R29 and R30, so the
       order costs no time.
     - Run R30, second pass from the top's routed database: the ECO
       repaired hold from -30.4 to +5.0 ps with 6 buffers, and the swap
       stage ended at +8.1 ps setup and +4.4 ps hold (with the margins)
       and no slew pin.

       Run R31, in one pass: the partition's final views were written at
       03:26, two minutes after the top's detailed route ended, and the
       top's ECO read them; the swap stage ended at +8.4 ps setup and
       +5.7 ps hold (with the margins) and no slew pin, and the top's
       sign-off reads +13.6 ps and +5.8 ps.
   * - IF-10
     - The slew at the partition's input pins is judged by neither level.
       Run R31's final netlists and parasitics, read together at SS after
       the run (the loading of ``make flat-timing`` and a slew query on
       every load of the partition's 326 input pins), show 33 first cells
       inside the partition over the kit's 320 ps limit, up to 563.5 ps at
       ``u_upper/input47/A`` on ``cursor_write_data[127]``, and 9 at FF,
       up to 480.0 ps; OpenSTA counts no other slew violation and no
       capacitance violation in the flat design. Most are cursor write
       data and row nets. Their top
       drivers are within the limit (worst ``place20780/Y``, 285.7 ps at
       SS), and the wire to the partition adds the rest: the top's sign-off
       and its slew stage see the partition's pins through a view with no
       limit on them, the partition's sign-off drives its inputs with a
       BUFx4, and ``make flat-timing`` checks setup and hold only.
     - Open. ``make flat-timing`` checks slew and capacitance on every
       pin of the flat design and fails on any violation (its bad case
       takes two partition input cells to 352.7 ps). The cause lies in the
       partition as well: its input buffers stand up to 134 um from their
       pins (326 of 327 more than 10 um away), and that wire is driven from
       the top. Run R32 put the buffers at the pins, and its partition
       overflowed in global route along its west edge (27 overflows on M4
       to M6); it also gave the views a 320 ps limit on their inputs, and
       the top's repair then left a repeater that could not be legalized
       (DPL-0036). Both were taken back. Each of the partition's 326
       signal inputs but the clock now has a BUFx4 of its own at the top,
       2 um outside the partition's edge at its pin, on a do-not-touch net:
       the drive that the partition's constraints give its inputs, so that
       its sign-off judges the slew at its first cells. The top's repair
       times the long wire up to each driver against the cell's limit. The
       floorplan check requires each input to be driven so, within 10 um,
       with a far, a shared and a weaker driver as its bad case.
     - Run R33: flat timing fails on slew alone, 21 input cells at SS (up
       to 622.0 ps at ``u_upper/input213/A``), 9 at TT and 6 at FF. Trial
       E1 of the drivers (the top from run R34's grid through global route
       against run R34's tree-stage partition views, 4 threads): flat
       timing on placement estimates (``make flat-timing-placed``) reads
       no partition input cell over the limit at SS, against 92 (up to
       567.8 ps) on run R34's own placement; at global route, after
       repair, the drivers' inputs are at most 221.9 ps and their outputs
       103.0 ps, with no overflow, and setup and hold with the boundary
       margins are +17.2 and +4.2 ps, against run R34's +6.1 and +8.5 ps.
       Run R34 (``make signoff`` of commit 7afd1c1, without the drivers):
       36 input cells over the limit at SS, up to 487.8 ps. Run R35
       (``make signoff`` of commit fbff66d, with them) gave E1's figures
       at the tree and global route and was stopped by hand during the
       top's detailed route. No full run with the drivers has ended.
