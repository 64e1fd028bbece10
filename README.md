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
in the middle, and the partition `ferret_upper` on the east under the top's
M7 to M9 grid. The routed partition of runs R18 to R26 (one layout) is in
runs/ferret_upper_routed.png.

## Targets and results

The table compares the specification's targets with the latest measured
figures (runs/r24_r25_clamps.rst). Run R25 is `make signoff` from a clean
checkout of commit 009c2d8 (RTL of commit 51f1006), end to end, with the
top's ECO that puts each isolation clamp at its partition pin. Run R26 takes
run R25's build folder through the swap stage of commit 5f15395, which also
swaps the Vt of drivers over the slew limit, and then the final stages, both
levels' `signoff run --record` and the own checks; nothing before the swap
stage ran again, and the partition's layout did not change. Figures are
run R26's unless a row says otherwise. Every slack through a macro is an
estimate, because the SRAM views are typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup, partition, every mode and corner | no negative slack | +4.7 ps at SS | sign-off, run R26 |
| Hold, partition, every mode and corner | no negative slack | +10.2 ps | sign-off, run R26 |
| Setup, top, every mode and corner | no negative slack | +9.6 ps at SS (run R25 the same; run R21 without the ECO: -32.3 ps) | sign-off, run R26 |
| Hold, top, every mode and corner | no negative slack | +4.1 ps at FF (run R25 the same; run R21: -5.4 ps at FF in shift) | sign-off, run R26 |
| Setup and hold, flat across both levels | no negative slack | setup -4.5 ps at SS in func (3 endpoints, TNS -6.2 ps: the partition's link data from `u_upper/g_link[0].u_bank/match[1]` through the top's 28-load broadcast buffer into `u_tenant_lists/head_shadow[*][6]`; miss, not on the pending list as the flat script is the project's own); the other eight mode and corner pairs pass; hold passes everywhere (+4.1 ps at FF). Run R22: setup -19.2 ps on 23 endpoints | `make flat-timing`, run R26 |
| Routed design rules, partition | clean | clean (router, rules and the DRC deck) | sign-off, run R26 |
| Routed design rules, top | clean | clean (router, rules and the DRC deck on 120 of 600 windows) | sign-off, run R26 |
| Slew, capacitance and fanout | within limits | partition within limits; top 1 pin over at SS in func, func_qoff and shift (place19404/Y 0.3325 ns against 0.32; open, on its pending row); run R25: 7 pins, worst 0.3875 ns | sign-off, runs R25 and R26 |
| Static IR drop, partition share | 0.4% | 0.333% VDD, 0.333% VSS | sign-off, run R26 |
| Static IR drop, top share and sum | 2.0%, sum 2.4% at peak (3% at 1.25 times) | sign-off: top VDD_Q 2.99%, VSS 2.56% (open, listed with a 'tool:' reason, tried again in runs R25 and R26); own stand-in `make ir-distributed`: top 0.228% and 0.922%, summed with the partition 0.561% and 1.255% at peak, 0.701% and 1.569% at 1.25 times (pass); `make ir-sum` on sign-off's figures fails | sign-off run R26, `make ir-distributed` |
| Placed cells, both levels | about 50,000 | 117,332 with ties and buffers at placement (miss) | run R6, 48 tenants |
| SLVT share | 28% of cells at most | 20.8% partition, 21.5% top, 21.4% together | `make check-slvt`, run R26 |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | partition 26; top 27 (control draw 19 of 20) | sign-off, runs R21 and R22 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make ci` |
| Scan shift through every chain | passes | passes on the final netlists (20 chains at the top, longest 644, the partition's 2 of 505 among them; pm_q_on_req high through shift and capture) | `make check-scan`, run R26 |
| Four-state and domain-off runs | nothing unknown after reset or past the clamps | both pass on the final netlists, with every one of the 334 partition outputs driving its clamp alone within 10 um | `make check-xprop`, `make check-domain-off`, run R26 |

## Status

The partition `ferret_upper` is signed off: its full `signoff run --record`
read SIGNOFF PASS with 27 checks in runs R25 and R26, as in runs R21 and
R22. The top is not. Its run R26 read SIGNOFF FAIL with 27 checks passed:
electrical failed on one pin over the slew limit, which no pending row
named at the time, and ir was open on its 'tool:' row. Slack passed in
every mode and corner (setup +9.6 ps, hold +4.1 ps). The pending list now
has a row for that pin, and the top's `signoff run --record` on run R26's
layout at commit 1ef349f, which carries it, read SIGNOFF OPEN with 27
checks passed and electrical and ir open on their rows. runs/signoff.csv
holds run R26's figures, which that run repeated.

The top's ECO (flow/scripts/eco_top.tcl) closes its timing. It moves the
partition's clock gate two buffer levels up the register tree (74 ps
earlier at SS; runs/r21_r22_top_eco.rst), repairs func, shift and
func_qoff in sessions of their own and routes every net again. From commit
f6a98b5 it also puts each of the 334 isolation clamps of the partition's
outputs at its pin (runs/r24_r25_clamps.rst). Placement had left the
clamps up to 136 um away with 159 buffers between pins and clamps: those
buffers are always-on cells whose inputs float while VDD_Q is off, which
the power intent does not allow, and the long unclamped wires were why the
partition's timing views read the cursor and link data about 28 ps better
than flat timing. This weakness was found by reasoning over the layout, not
by a check; the four-state and domain-off checks now fail unless each
partition output drives its clamp alone within 10 um (commit 19ff965).
Flat setup went from -19.2 ps (run R22) to -4.5 ps (runs R25 and R26, 3 endpoints).

What is open at the top, by class:

- Electrical: one pin over the 0.32 ns slew limit at SS, place19404/Y at
  0.3325 ns, a BUFx2 in SLVT driving the partition input
  `cursor_write_data[124]` over 117 um. Run R25 read 7 such pins after the
  ECO's route of every net took longer ways than the first route that the
  ECO repaired on; the swap stage of commit 5f15395 mended 6 by Vt. The
  last needs a larger buffer and a route of its two nets, which is the
  top's slew stage; that stage stays skipped since its detailed route
  stopped with DRT-1231 in run R18.
- IR at the top. Sign-off lets a hardened block's current in at one node
  of each supply pin, the middle of each of the partition's seven 182 um M7
  straps, so the whole current runs along up to 5.5 um of 0.544 um strap.
  The pending row's reason starts with 'tool:' (signoff 1.6d read the same
  2.99% and 2.56% in runs R15 to R26), and `make ir-distributed` stands
  in: it lets the current in every 5.4 um, where the partition's own M6
  straps feed its M7 straps.
- Flat timing (own check): setup -4.5 ps at SS in func on 3 endpoints,
  the partition's link data from `u_upper/g_link[0].u_bank/match[1]`
  into `u_tenant_lists/head_shadow[*][6]`; the views read those endpoints
  at +9.6 ps or better, so at least 14 ps better than flat timing. The
  clamp now stands at the partition's port buffer, and the rest of the
  path is the top's 28-load broadcast of the link data (157 ps to the
  output of the gate at its farthest load).
- Size: 117,332 placed cells against about 50,000, at 48 tenants.
- Flow: placement still inserts the buffers between the partition's pins
  and their clamps, and only the ECO removes them; the clamp nets should be
  do-not-touch and the clamps placed at their pins from the floorplan on.
  The ECO did not repeat run R24's repair to the cell in run R25 (115
  against 119 repaired nets), and the cause was not found.
- Runs: run R26 is not a clean `make signoff` at one commit: it took run
  R25's build folder (commit 009c2d8) through the stages that commit
  5f15395 changed. The partition's layout is identical in content to run
  R25's; its GDS and SPEF differ only in their date stamps, and its
  sign-off was run again on them.

Closed in run R25: a clean `make signoff` with the ECO routed at 12
threads, and the clamps at the pins with the new isolation rule. Closed in
run R22: the top's setup and hold in every mode and corner, and flat hold.
Closed in run R21: the top's mutants check in a full run (27 of 30).
Closed in run R18: the rtl check at the top (12 of 34,059 compare points,
all in u_visit.deficit, rest on 20,000 random cycles rather than a proof),
the partition's slew pins, and the own checks' four-state, scan and
domain-off runs.

The next work, in this order: the top's slew stage past DRT-1231 (destroy
the wires of the nets whose pins lose access as well, and route again),
which mends the last slew pin; clamp placement and do-not-touch clamp nets
in the main flow; flat setup on the link data's broadcast into the tenant lists; a clean `make signoff` at the commit that
carries them.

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
| `make ECO_SKIP=1 ...` | a routed level passed on without the ECO's second detailed route, which takes about as long as its first (the top's ECO, flow/scripts/eco_top.tcl, repairs each mode in a session of its own and moves the partition's clock gate up the tree; `ECO_MODES` lists the modes after func) |
| `make SLEW_SKIP=1 ...` | a level's ECO database passed to its swap stage without the slew stage; the top skips it by default (`SLEW_SKIP_ferret_drs=1`), since its detailed route stopped on DRT-1231 in run R18 |
| `make bumps`, `make power-sources` | the bump plan and the sign-off supply points from the top's grid |
| `make early` | `signoff run --early` on both placed levels |

Stages after placement are scan, cts, global_route, detail_route, eco,
slew, swap and final, each saving its database under build/flow/LEVEL. The
slew stage gives each net with a load within 10% of the slew limit, on the
routed database's extraction, a buffer halfway to those loads and routes
only the changed nets; the top skips it for now. The swap stage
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
