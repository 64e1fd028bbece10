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

![Routed top level](runs/ferret_drs_routed.png)

The picture shows the routed top level `ferret_drs` of run R26 (made by
scripts/layout_picture.py from its final DEF, with the partition drawn from
its LEF): the always-on logic on the west, the link and cursor macro columns
in the middle, the isolation clamps along the partition's west edge, and the
partition `ferret_upper` on the east under the top's M7 to M9 grid. Signal
pins sit on the west (ingress and status), north (DMA) and south (clock,
reset, power handshake and test) edges. Run histories are in runs/runs.rst.

## Targets and results

The last complete sign-off of both levels is run R26 (the build of run R25,
`make signoff` from a clean clone of commit 009c2d8, taken through the swap
stage of commit 5f15395; runs/r24_r25_clamps.rst). The flow has changed
since (runs R27 and R28, runs/r27_r28_flow.rst), and no clean `make signoff`
of the present commit exists yet. Every slack through a macro is an
estimate, because the SRAM views are typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup and hold, partition, every mode and corner | no negative slack | +4.7 ps, +10.2 ps (run R28 with the new grid: SIGNOFF PASS) | sign-off, run R26 |
| Setup and hold, top, every mode and corner | no negative slack | +9.6 ps, +4.1 ps | sign-off, run R26 |
| Setup and hold, flat across both levels | no negative slack | setup -4.5 ps at SS in func on 3 endpoints into `u_tenant_lists/head_shadow[*][6]` (miss); hold +4.1 ps | `make flat-timing`, run R26 |
| Routed design rules | clean | clean at both levels | sign-off, run R26 |
| Slew, capacitance and fanout | within limits | partition within limits; top 1 pin over (place19404/Y 0.3325 ns against 0.32 ns, pending row) | sign-off, run R26 |
| Static IR drop, partition share | 0.4% | 0.333% (run R28 with the new grid: 0.258% VDD, 0.259% VSS) | sign-off, runs R26 and R28 |
| Static IR drop, top share and sum | 2.0%, sum 2.4% at peak (3% at 1.25 times) | sign-off 2.99% VDD_Q and 2.56% VSS ('tool:' row); stand-in `make ir-distributed` passes (sums 0.561% and 1.255% at peak); with the new grid an estimate reads 2.06% and 1.81%, sums 2.32% and 2.07% | sign-off run R26, run R28 estimate |
| Placed cells, both levels | about 50,000 (planned size corrected to about 117,000, specification section 9.1) | 117,332 | run R6, 48 tenants |
| Die area | 59,500 um2 top, 13,405 um2 partition at most | 59,497 um2, 13,404 um2 | RTL freeze |
| SLVT share | 28% of cells at most | 21.4% of both levels | `make check-slvt`, run R26 |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | partition 26, top 27 | sign-off, runs R21 and R22 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make ci` |
| Scan shift, four-state and domain-off runs | pass | pass on run R26's final netlists (20 chains, longest 644; 334 clamps at their pins) | own checks, run R26 |

## Status

Signed off: the partition `ferret_upper` (SIGNOFF PASS in runs R25, R26 and,
with the new supply grid, R28). Not signed off: the top `ferret_drs`, whose
last recorded run read SIGNOFF OPEN with 27 checks passed and electrical and
ir open on their pending rows (run R26, re-run at commit 1ef349f).

Changed since run R26, each shown on a partial run (runs/r27_r28_flow.rst,
doc/design_review.rst section 4):

- The isolation clamps stand at the partition's pins from global placement
  on, on do-not-touch nets, and the floorplan check holds that rule.
- The tree stage sets the partition's clock gate beside its pin at the
  useful-skew point of runs R25 and R26, and the top's ECO no longer moves
  it. The ECO only repairs and routes the changed nets and their
  neighbours, and the top runs its slew stage again, with a retry on
  DRT-1231.
- The partition's timing views take the top's clock slew at `core_clk`,
  which removes 12.3 of the 14.1 ps by which they read the link read data
  better than flat timing.
- The partition has twice the M7 supply pins.
- The hand-off set has stand-alone SDC files for each mode and corner and a
  read-back (`make handoff-sdc`, `make handoff-readback`; run R26's set in
  runs/handoff_readback.txt).

Run R27 took the top through its ECO and slew stage with these changes.
The ECO repaired 78 cells and routed 1,216 nets with no marker after one
DRT-1231 retry, the slew stage found no pin over the limit, and setup read
-2.8 ps and hold +4.6 ps at SS before the swap stage, which was not run.

Open:

- A clean `make signoff` of the present commit, which is the only way to
  sign off the changes above together.
- Electrical (top): one slew pin in run R26, to be mended by the top's slew
  stage.
- IR (top): the 'tool:' row stands. The estimate with the new grid still
  reads VDD_Q 2.06% against the 2.0% share.
- Flat setup (-4.5 ps in run R26). The views now show the link read data's
  real slack to the top's repair, which was blind to it before.
- The views' input checks carry no on-chip variation and read the top's
  paths into the partition up to 23 ps optimistic; flat timing judges them.
- The ECO's repeatability between runs R24 and R25 (115 against 119
  repaired nets) is not explained.
- Size: 117,332 placed cells against the requirements' 50,000 (pending row;
  the corrected plan is about 117,000).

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
| `make signoff` | `make signoff-build` with the partition's `signoff run --record` beside the top's routing, then the top's `signoff run --record` and the own checks (`SIGNOFF_FLAGS` gives other flags) |
| `make check-scan`, `check-xprop`, `check-domain-off`, `check-slvt`, `check-floorplan` | the own checks, each with a `-bad` twin that must fail |
| `make flat-timing`, `make ir-sum` | flat timing across both levels and the summed IR drop, from the sign-off runs |
| `make ir-distributed` | the top's drop on VDD_Q and VSS with the partition's current let in every 5.4 um of its supply straps, summed with the partition's own drop (stand-in for sign-off's ir check at the top, see Status); `-bad` twin with whole straps |
| `make signoff-build` | both levels to GDS and views from a clean checkout: the partition through its tree, then the partition to its final stage (`UPPER_CORES` threads, 6) beside the top to its slew stage against the partition's tree-stage views (`TOP_CORES`, 12), then the partition's final views, the top's swap and final stages and the hand-off views |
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
routed database's extraction, a buffer halfway to those loads and routes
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
