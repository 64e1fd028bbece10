<!-- =========================================================================
     README.md  Ferret-DRS block repository
     ========================================================================= -->

# Ferret-DRS

Ferret-DRS is the deficit-weighted DMA read request scheduler of one port of
an RDMA NIC. It keeps 2,048 send queues in 48 tenants, serves the tenants by
weighted round robin and each tenant's queues by deficit round robin, cuts
reads at the max read request size and at 4 KB pages, and issues one 96-bit
read request per cycle to the DMA read engine under credit flow control. It
is built in ASAP7 at 900 MHz as two levels: the always-on top `ferret_drs` on
VDD and the hardened partition `ferret_upper` (queues 1,024 to 2,047) on the
switched rail VDD_Q.

![Top level by cell kind](runs/ferret_drs_plan.png)

The picture shows the routed top level `ferret_drs` of run R34 by cell kind
(`make picture-plan`, scripts/plan_picture.py, from its final DEF): standard
cells grey, the SRAM macro columns yellow (cursor banks C0 and C1, then link
banks L0 to L3), the partition `ferret_upper` blue on the east, its 334
isolation clamps red along the partition's west edge, and the signal pins
black on the west (ingress and status), north (DMA) and south (clock,
reset, power handshake and test) edges. Clamps and pins are drawn 2 um
square so that they show at this size. Run histories are in runs/runs.rst.

## Release

**Release 1.0** is declared at commit 117fd0e, on run R31: one
`make signoff` from a clean clone of that commit with an empty build folder,
in one pass (runs/r31_signoff.rst). The figures of this section come from
that run. The tag v1.0 is on the commit that records the run; the commits
between 117fd0e and the tag change only documents, run records, pictures,
runs/signoff.csv and the text of the pending IR row, so the design, its
constraints and the flow are those of 117fd0e. The hand-off set was built
from the run by `make HANDOFF_BUILT=1 handoff-sdc handoff-set
handoff-readback` and read back clean in every level, mode and corner
(runs/handoff_readback.txt).

| Level | `signoff run --record` | `make release-check` (`signoff run --release`) |
|---|---|---|
| partition `ferret_upper` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| top `ferret_drs` | SIGNOFF OPEN, 28 checks passed, ir open | SIGNOFF FAIL, 29 checks passed, ir failed |

Signed off: the partition. Not signed off: the top, which fails one
sign-off check (ir). Open in release 1.0, each with its figure and cause
(the first is that sign-off failure; the slew item is a limit that no
sign-off check judges):

- **IR drop, top, VDD_Q: 2.061% (14.4 mV) against the 2.0% share** on
  sign-off's ir check, the only check that the top does not pass. The check
  lets the partition's whole current into the top's grid at one node in the
  middle of each of its 182 um M7 supply straps, so that current runs up to
  5.5 um along a 0.544 um strap to the top's M8, where the partition's own
  M6 straps feed those straps every 5.4 um. It is a 'tool:' row in
  signoff/pending, and the release bars take no pending row. The stand-in
  `make ir-distributed`, which lets the current in every 5.4 um, reads
  0.139% on VDD_Q; summed with the partition's own drop, sign-off's figures
  give 2.319% at peak and 2.899% at 1.25 times peak, within the
  requirements' 2.4% and 3% (`make ir-sum`).
- **Boundary setup through the timing views.** The views' input checks are
  single values at an ideal edge without on-chip variation: at SS the
  partition's view reads a path into it 43.1 ps better than flat timing
  (+46.9 ps against +3.8 ps), and paths out of it up to 20.3 ps better
  (`make boundary-compare`; design review, IF-8). Flat timing passes in
  every mode and corner and is the boundary's check of record; the top's
  sign-off through the views alone would not see a boundary setup miss of
  that size. The hand-off Liberty views carry the same limit
  (doc/integration.rst, section 2).
- **Slew at the partition's inputs, not judged by sign-off:** at SS, 33 of
  the partition's 326 input pins reach its first cell over the kit's
  320 ps limit, up to 563.5 ps (`u_upper/input47/A` on
  `cursor_write_data[127]`), and 9 at FF (up to 480.0 ps), read on both
  final netlists and parasitics after the run (the only slew violations
  of the flat design; no capacitance violation). Most are cursor write data
  and row nets, long nets across the top into the partition. The top's sign-off
  checks its drivers (worst 285.7 ps) but not the partition's pins, whose
  view carries no limit, and the partition's sign-off drives its inputs
  with a BUFx4. Flat timing passes on these paths, but it checks no slew
  (design review, IF-10).
- **Size:** 92,211 placed cells at the top and 13,096 in the partition
  against the requirements' 50,000 (pending row; the planned size is
  corrected to about 117,000 in the specification, section 9.1).
- **Hand-off shift SDC:** `scan_out[18]` and `scan_out[19]` are
  unconstrained in the top's shift mode, since the partition's views have
  no arc to them (the integration datasheet, section 9.1).
- Every slack through an SRAM macro, and power and IR drop, are estimates:
  the kit's SRAM views are typical only.

## Since release 1.0

Main is ahead of release 1.0. Commit 5847876 mends two faults of the top's
RTL, each with a bench case that fails before it: a memory BIST start taken
just after a SET_UPPER beat no longer hangs the BIST and the power sequence,
and a visit that waits for the splitter takes any number of doorbell adds,
so a second add no longer holds `in_ready` low. The partition's RTL is
unchanged. Later commits hold the domain-off run's whole partition unknown
while VDD_Q is off (fa574db), add a slew and capacitance check to flat
timing (5a5c618), freeze the core outline (224d613), correct the interface
and integration datasheets (94f3a0c, 5b6366d) and drive each partition
input from a BUFx4 at its pin (d86f8d0, IF-10). The bench now also checks
that every `scan_out` bit reads 0 while `scan_en` is low and that each
doorbell of the latency run reaches `dma_req_valid` within 11 cycles;
`make bench-cold` runs the power run from a start of ones; and sign-off's
faults check plants two faults, each caught by one of these (specification,
section 10.1). These change no RTL, and run R34 ran before them.

The layout of the repaired RTL is run R34, one `make signoff` of commit
7afd1c1 from a clean clone with an empty build folder, in one pass
(runs/r34_signoff.rst). The checkout still held the pending rows of the
die areas that run R33 had missed, and the partition's sign-off asked for
their removal; during the run they were removed (commit fbff66d) and the
partition's sign-off was run again on its unchanged final database.

| Level | `signoff run --record`, run R34 |
|---|---|
| partition `ferret_upper` | SIGNOFF PASS, 28 checks |
| top `ferret_drs` | SIGNOFF OPEN, 28 checks passed, ir open on the 'tool:' row |

Signed off: the partition. Open, each with its figure and cause:

- **IR drop, top, VDD_Q:** 2.061% on sign-off's ir check, the 'tool:' row
  of release 1.0, tried again in run R34 with the same figure. The
  stand-in `make ir-distributed` reads 0.139%, and `make ir-sum` 2.319% at
  peak and 2.899% at 1.25 times peak, within the 2.4% and 3%.
- **Slew at the partition's inputs (IF-10):** flat timing's slew check
  fails in every mode and corner: at SS 36 of the partition's input cells
  over the 320 ps limit, up to 487.8 ps at `u_upper/input44/A`, 16 at TT
  and 11 at FF; no capacitance violation. The top drives those inputs
  across the link bank column, up to about 160 um, and the partition's own
  wire to its first cells is up to about 120 um more. Commit d86f8d0 gives
  each of the 326 inputs a BUFx4 of its own at the pin, the drive that the
  partition's constraints assume. Its trial E1 (the top through global
  route on run R34's grid) read no partition input cell over the limit on
  placement estimates, against 92 for run R34's placement, with no overflow
  and setup +17.2 ps, hold +4.2 ps with the boundary margins. Run R35,
  `make signoff` of commit fbff66d, gave the same figures at global route
  and was stopped by hand during the top's detailed route, since it could
  not end in the time at hand (runs/runs.rst). Main holds the drivers, but
  no full run of them has ended, so no figure of this README comes from
  them.
- **Boundary setup through the timing views (IF-8):** on run R34,
  `make boundary-compare` reads setup paths out of the partition up to
  16.5 ps better through its SS view than in flat timing (func), and shift
  paths up to 68.3 ps better; flat timing meets setup and hold and stays
  the boundary's check of record.
- The **size** row, the **hand-off shift SDC** (`scan_out[18]`,
  `scan_out[19]`) and the **typical-only SRAM views**, as in release 1.0.

Made from run R34 after it, in its build folder: `make release-check`
(partition SIGNOFF PASS, 29 checks; top SIGNOFF FAIL, 29 checks passed,
ir failed, since the release bars take no pending row); the hand-off set
by `make HANDOFF_BUILT=1 handoff-sdc handoff-set handoff-readback`, read
back clean in every level, mode and corner (runs/handoff_readback_r34.txt;
the integration datasheet's figures stay release 1.0's);
`make boundary-compare`; `make clock-report` (core_clk skew 70.0 ps over
the top's 10,932 registers at SS, the partition's clock pin at 374.2 ps);
and `make pictures-routed picture-plan`, whose pictures are now in runs/.

## Targets and results

All figures are from run R34 (`make signoff` of commit 7afd1c1;
runs/r34_signoff.rst). Every slack through a macro, and power and IR drop,
are estimates, because the SRAM views are typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 for visits of two or more requests, one request every second cycle for visits of one request | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup and hold, partition, every mode and corner | no negative slack | +5.3 ps, +10.5 ps | sign-off (SIGNOFF PASS) |
| Setup and hold, top, every mode and corner | no negative slack | +15.6 ps, +6.0 ps | sign-off (through the partition's views) |
| Setup and hold, flat across both levels | no negative slack | +15.6 ps at SS (func), +6.0 ps at FF (func_qoff) | `make flat-timing` |
| Routed design rules, LVS | clean | clean at both levels | sign-off |
| Slew, capacitance and fanout | within limits | within limits at both levels on sign-off's checks; flat, 36 partition input cells over the slew limit at SS (up to 487.8 ps), 16 at TT and 11 at FF, no capacitance violation (IF-10, missed) | sign-off; `make flat-timing` |
| Static IR drop, partition share | 0.4% | 0.258% VDD, 0.259% VSS | sign-off |
| Static IR drop, top share | 2.0% | VDD 1.247%, VSS 1.811%, VDD_Q 2.061% (over, 'tool:' row); stand-in `make ir-distributed` 0.139% VDD_Q, 0.805% VSS | sign-off, stand-in |
| Static IR drop, both levels summed | 2.4% at peak, 3% at 1.25 times | VDD_Q 2.319% and 2.899%, VSS 2.070% and 2.588% | `make ir-sum` on sign-off's figures |
| Placed cells, both levels | about 50,000 (planned size corrected to about 117,000, specification section 9.1) | 94,379 top and 13,096 partition by sign-off's placed_cells count (run R6 counted 117,332 with ties and buffers; pending row) | sign-off |
| Die area | 59,500 um2 top, 13,405 um2 partition at most | 59,497 um2, 13,404 um2 | sign-off goals |
| SLVT share | 28% of cells at most | 20.9% partition, 22.6% top | `make check-slvt` |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | partition 86.7%, top 90.0% | sign-off |
| Coverage | 90% of lines and branches | top 100% lines, 99.7% branches; partition 100%, 100% | sign-off |
| Scan shift and four-state run after a cold start | pass | pass on the final netlists (20 chains, longest 645; 334 clamps at their pins) | own checks |
| Domain-off run (every register, macro word and output of the partition unknown while VDD_Q is off) | pass | pass on the final netlists (1,010 registers and 6 macros unknown at each of 2 power-ups) | own check |
| Memory BIST, twelve macros | pass | pass on both final netlists (mbist and mbist_fault runs) | sign-off's gatesim check |

## Status

Closed in run R31, one clean `make signoff` of one commit: flat timing
setup and hold across both levels in every mode and corner; every own
check but flat timing's later slew check; the isolation clamps at their
pins from placement on and the partition's clock gate set in the tree
stage (design review, IF-1 and IF-2); the slew stage's buffers clear of the
macros (IF-7); the top's ECO on the partition's final views (IF-9); and the
hold side of the views (IF-8). Closed in run R34: the layout of the
repaired RTL within the locked die areas, with the partition signed off.
The top's slew stage had nothing to repair in runs R31, R33 and R34, so its
route did not run; in run R30 that route peaked at 40.5 GB of the
machine's 47 GB.

Open at main: the full run of commit d86f8d0's input drivers and flat
timing's slew check (IF-10); the top's VDD_Q 'tool:' row, which also fails
the top's release check; the boundary setup through the views (IF-8); and
the size row. The integration datasheet's figures are release 1.0's (run
R31); run R34's hand-off set reads back clean but has not replaced them.

## RTL freeze

The RTL was frozen at commit 0f6052c. Two changes since fix design faults
found by failing bench cases: commit 51f1006 (DR-18, recorded in
runs/r11_top_routed.rst) and commit 5847876, which lets a memory BIST start
with a SET_UPPER pending and lets a visit that waits for the splitter take any
number of doorbell adds (recorded in runs/r32_r33_signoff.rst). Neither changes
the partition's RTL. The outline followed from 52% utilization at an aspect
ratio of about 3:2 of the frozen RTL's synthesis, with the partition included
(the floorplan datasheet, section 1), and is frozen at that size since
commit 224d613, because the die areas are locked limits. Commit 0e7b3cb
changes the top's synthesis (its register arrays are mapped one entry to a
word), not the RTL; its synthesis gave 88,947 cells against 88,583 (run
R16).

| Figure | Value |
|---|---|
| Synthesized cell area, top | 10,690.5 um2 at commit 5847876 (10,439 um2 before it, 10,431 um2 at commit 0f6052c) |
| Synthesized cell area, partition | 1,281 um2 |
| Macro area, 6 SRAMs at each level | 7,086 um2 each |
| Core | 280.908 x 182.250 um (50.6% utilization from synthesis before commit 5847876, 51.1% after) |
| Die | 298.188 x 199.530 um, 59,497 um2 |
| Partition die | 73.548 x 182.250 um, 13,404 um2 |

## Build and test

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/ferret_drs.toml --only lock,design,bench,mutants,coverage,faults`
(the faults check plants the two faults of tests/cases/faults/ in copies of
the project, and each must fail the check or test that the specification,
section 10.1, names for it), `make bench-cold`, the flow of both levels
through the top's global placement with its constraint, macro and supply
gates, the floorplan check and four of the own
checks on their bad inputs (chains and bumps, SLVT share, IR sum, flat
timing), and
`signoff run --early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make faults` | `signoff run --only faults` on the top: each planted fault of tests/cases/faults/ must fail its check or test |
| `make bench-cold` | the bench's power run on the RTL as written from a start of ones (every register, memory word and undriven net at 1), which must pass; its bad input is the planted fault upper_scan_out_undriven |
| `make synth` | synthesis of both levels |
| `make upper` | the partition to GDS, with its abstract and timing views |
| `make top` | the top to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, UPF and pin order of both levels into build/handoff |
| `make handoff-sdc` | an SDC for each mode and corner of both levels that reads nothing else, with the port budgets as plain delays counted from the clock arrival on the final database, each checked to give the port paths the worst slack of the committed constraints (flow/handoff.mk; `-bad` twin) |
| `make handoff-set` | the views of `make handoff` with those SDC files, the scan chain lists and the UPF into build/handoff (`HANDOFF_BUILT=1` takes a build folder's final views as they stand) |
| `make handoff-readback` | the hand-off set read as chip integration reads it, for each level, mode and corner, with a summary in build/flow/handoff_readback/readback.txt (`-bad` twin) |
| `make release-check` | `signoff run --release` on both levels' final databases, each into a folder of its own |
| `make picture-plan` | the top's plan view by cell kind into runs/ferret_drs_plan.png |
| `make signoff` | `make signoff-build` with the partition's `signoff run --record` beside the top's routing, then the top's `signoff run --record` and the own checks (`SIGNOFF_FLAGS` gives other flags) |
| `make check-scan`, `check-xprop`, `check-domain-off`, `check-slvt`, `check-floorplan` | the own checks, each with a `-bad` twin that must fail |
| `make flat-timing`, `make ir-sum` | flat timing across both levels (setup, hold, slew and capacitance on every pin) and the summed IR drop, from the sign-off runs |
| `make boundary-compare` | flat timing's worst 20 boundary paths of each check and mode and corner, timed again through the partition's views as the top's sign-off reads them (a report; after `make flat-timing`) |
| `make ir-distributed` | the top's drop on VDD_Q and VSS with the partition's current let in every 5.4 um of its supply straps, summed with the partition's own drop (stand-in for sign-off's ir check at the top, see Status); `-bad` twin with whole straps |
| `make signoff-build` | both levels to GDS and views from a clean checkout: the partition through its tree, then the partition to its final stage (`UPPER_CORES` threads, 6) beside the top to its detailed route against the partition's tree-stage views (`TOP_CORES`, 12), then the partition's final views, the top's ECO, slew, swap and final stages on them and the hand-off views |
| `make clock-report` | clock arrival and skew at the port registers, macros and all registers of both final databases |
| `make pictures`, `make pictures-routed` | layout pictures of the placed or final databases into runs/ |
| `make UPPER_LIB_FROM=cts ...` | the top placed and its tree built against the partition's tree-stage timing views, before the partition is routed |
| `make ECO_SKIP=1 ...` | a routed level passed on without the ECO (the top's ECO, flow/scripts/eco_top.tcl, repairs each mode in a session of its own and routes the changed nets; `ECO_MODES` lists the modes after func) |
| `make SLEW_SKIP=1 ...` | a level's ECO database passed to its swap stage without the slew stage |
| `make bumps`, `make power-sources` | the bump plan and the sign-off supply points from the top's grid |
| `make early` | `signoff run --early` on both placed levels |

Stages after placement are scan, cts, global_route, detail_route, eco,
slew, swap and final, each saving its database under build/flow/LEVEL. The
slew stage gives each net with a load within 10% of the slew limit, on the
routed database's extraction, a buffer halfway to those loads, or at the
nearest point on that line clear of the macros and the partition, and routes
only the changed nets and those of the cells that abut them. The swap stage
trades the driver of each pin over the slew limit and cells on the worst
setup paths for a faster Vt flavour, and cells on the worst hold paths for a
slower one, on the routed database's extracted parasitics; the flavours
share footprint and pins, so no wire changes. A stage runs again
when the content of its scripts or constraints changes (content signatures
in build/flow/sig). Results go to build/, which is meant to be a link to a
folder under /var/cache and is never committed. Detailed routing repeats
exactly only at a fixed thread count: `NUM_CORES` is 8 unless given, run
R12 built the partition with `NUM_CORES=6` and the top with 8, and run R13
(like `make signoff-build`) the partition with 6 and the top with 12.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
with its Python module, Python 3 with docutils, GNU make and Tcl 8.6.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | transaction-level reference model |
| tb/ | self-checking testbench and the macro simulation models |
| constraints/ | SDC of both levels and every mode |
| flow/ | synthesis settings and the stages from floorplan to GDS |
| upf/ | power intent |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks and the layout picture |
| doc/ | specification, interface datasheet, floorplan, design review, integration notes |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | bad inputs that the project's checks must reject |
