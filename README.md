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

The picture shows the routed top level `ferret_drs` of run R30 by cell kind
(`make picture-plan`, scripts/plan_picture.py, from its final DEF): standard
cells grey, the SRAM macro columns yellow (cursor banks C0 and C1, then link
banks L0 to L3), the partition `ferret_upper` blue on the east, its 334
isolation clamps red along the partition's west edge, and the signal pins
black on the west (ingress and status), north (DMA) and south (clock,
reset, power handshake and test) edges. Clamps and pins are drawn 2 um
square so that they show at this size. Run histories are in runs/runs.rst.

## Release

Release 1.0 is not declared. Run R30 (runs/r30_signoff.rst) is the first
with flat timing passing in every mode and corner and every own check
passing, but it is not one clean `make signoff` of one commit: the top's
ECO onward ran a second time at commit 71437fb on the build folder of a
`make signoff` of commit 0d5e0a2, after the first pass showed that the ECO
must wait for the partition's final views. Release 1.0 waits for one clean
`make signoff` at one commit. The top's VDD_Q drop, 2.061% against its
2.0% share on sign-off's own ir check (a 'tool:' row), fails any
`signoff run --release` of the top while it stands; run R29's
`make release-check` read SIGNOFF PASS for the partition and SIGNOFF FAIL
for the top on ir alone.

## Targets and results

All figures are from run R30 (`make signoff` of commit 0d5e0a2, with the
top's ECO onward, its sign-off and the own checks again at commit 71437fb;
runs/r30_signoff.rst). Every slack through a macro, and power and IR drop,
are estimates, because the SRAM views are typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup and hold, partition, every mode and corner | no negative slack | +5.3 ps, +10.5 ps | sign-off: SIGNOFF PASS |
| Setup and hold, top, every mode and corner | no negative slack | +8.2 ps, +4.3 ps | sign-off (through the partition's views) |
| Setup and hold, flat across both levels | no negative slack | +8.2 ps at SS in func, +4.4 ps at FF; boundary paths +15.6 ps and +9.2 ps | `make flat-timing` |
| Routed design rules, LVS | clean | clean at both levels | sign-off |
| Slew, capacitance and fanout | within limits | within limits at both levels | sign-off |
| Static IR drop, partition share | 0.4% | 0.258% VDD, 0.259% VSS | sign-off |
| Static IR drop, top share | 2.0% | VDD 1.223%, VSS 1.811%, VDD_Q 2.061% (over, 'tool:' row); stand-in `make ir-distributed` 0.139% VDD_Q, 0.791% VSS | sign-off, stand-in |
| Static IR drop, both levels summed | 2.4% at peak, 3% at 1.25 times | VDD_Q 2.319% and 2.899%, VSS 2.070% and 2.588% | `make ir-sum` on sign-off's figures |
| Placed cells, both levels | about 50,000 (planned size corrected to about 117,000, specification section 9.1) | 92,237 top and 13,096 partition by sign-off's placed_cells count (run R6 counted 117,332 with ties and buffers; pending row) | sign-off |
| Die area | 59,500 um2 top, 13,405 um2 partition at most | 59,497 um2, 13,404 um2 | sign-off goals |
| SLVT share | 28% of cells at most | 20.9% partition, 21.0% top | `make check-slvt` |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | partition 86.7%, top 90.0% | sign-off |
| Coverage | 90% of lines and branches | top 100% lines, 99.7% branches; partition 100%, 100% | sign-off |
| Scan shift, four-state and domain-off runs | pass | pass on the final netlists (20 chains, longest 644; 334 clamps at their pins) | own checks |

## Status

Signed off: the partition `ferret_upper` (SIGNOFF PASS in runs R29 and R30,
and under the release bars in run R29). Not signed off: the top
`ferret_drs`, whose sign-off reads SIGNOFF OPEN with only ir open on its
'tool:' row (run R30). Closed by run R30: flat timing across both levels
(every mode and corner passes; run R29 missed setup by 6.3 ps and hold by
11.0 ps on boundary paths), by margins in the top's repair sessions at the
partition's pins (doc/design_review.rst, IF-8); the slew stage's buffers
placed clear of the macros (IF-7); and the top's ECO on the partition's
final views (IF-9). Every own check passed in run R30. Run R29's hand-off
set (`make handoff-set`) read back clean in every level, mode and corner
with its sign-off figures (runs/handoff_readback.txt); the set has not been
built from run R30.

Open:

- One clean `make signoff` of one commit with these fixes, and release 1.0
  on it (see Release).
- The partition's views carry no on-chip variation (write_timing_model
  ignores derates) and read boundary paths better than flat timing:
  `make boundary-compare` on run R30 reads gaps of up to 20.1 ps on
  setup at SS and 15.3 ps on hold at FF, and larger ones where slack is
  large (runs/r30_signoff.rst, section 6). The top's
  repair margins cover them, but sign-off through the views alone would
  not see a boundary miss; the views are not yet written with the derates.
  At FF the 16 ps hold margin covers the largest hold gap (15.3 ps) by
  0.7 ps only.
- The top's slew stage route peaked at 40.5 GB of the machine's 47 GB in
  run R30 (43.3 GB in run R29).
- IR (top): VDD_Q 2.061% against the 2.0% share on sign-off's ir, which
  lets the partition's current in at one node a strap ('tool:' row). The
  sum with the partition is within the requirements' limit, and the
  stand-in passes.
- Size: above the requirements' 50,000 placed cells (pending row; the
  corrected plan is about 117,000).
- The hand-off's top shift SDC leaves `scan_out[18]` and `scan_out[19]`
  unconstrained, since the partition's views have no arc to them (the
  integration datasheet, section 9.1).

## RTL freeze

The RTL was frozen at commit 0f6052c. The one change since, commit 51f1006,
fixes design fault DR-18, found by a failing bench case; its reason is
recorded in runs/r11_top_routed.rst. Synthesis of that RTL gives the areas
below, and the outline follows from 52% utilization at an aspect ratio of
about 3:2, with the partition included (the floorplan datasheet, section 1).
The outline did not change with the fix. Commit 0e7b3cb changes the top's
synthesis (its register arrays are mapped one entry to a word), not the
RTL; its synthesis gave 88,947 cells against 88,583 (run R16).

| Figure | Value |
|---|---|
| Synthesized cell area, top | 10,439 um2 (10,431 um2 at commit 0f6052c) |
| Synthesized cell area, partition | 1,281 um2 |
| Macro area, 6 SRAMs at each level | 7,086 um2 each |
| Core | 280.908 x 182.250 um (50.6% utilization from synthesis) |
| Die | 298.188 x 199.530 um, 59,497 um2 |
| Partition die | 73.548 x 182.250 um, 13,404 um2 |

## Build and test

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/ferret_drs.toml --only lock,design,bench,mutants,coverage`,
the flow of both levels through the top's global placement with its
constraint, macro and supply gates, the floorplan check and three of the own
checks on their bad inputs (chains and bumps, SLVT share, IR sum), and
`signoff run --early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the top |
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
| `make flat-timing`, `make ir-sum` | flat timing across both levels and the summed IR drop, from the sign-off runs |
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
