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

The picture shows the routed top level `ferret_drs` of run R13 (made by
scripts/layout_picture.py from its final DEF, with the partition drawn from
its LEF): the always-on logic on the west, the link and cursor macro columns
in the middle, and the partition `ferret_upper` on the east under the top's
M7 to M9 grid. The routed partition of run R13 is in
runs/ferret_upper_routed.png.

## Targets and results

The table compares the specification's targets with the latest measured
figures. They come from run R13 (runs/r13_clock_gate.rst): the RTL of
commit 51f1006 and the flow of commit 1ef2c3e, the partition rebuilt from
its tree stage and signed off by a full `signoff run` (configuration of
commit 1c144d4), and the top rebuilt from its floorplan, routed without an
ECO, and judged by a partial `signoff run --only slack,electrical,power,ir`.
The top's last full `signoff run` is run R12's (runs/r12_rebuild.rst; its
layout built with the flow of commit 0670c09, configuration of commit
1f90529); its figures stand beside run R13's where the table gives both.
Every slack through a macro is an estimate, because the SRAM views are
typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup, partition, every mode and corner | no negative slack | -13.7 ps at SS in func (5 endpoints), output setup -21.8 ps (2 endpoints) (miss, listed); TT and FF met | sign-off, run R13 |
| Hold, partition, every mode and corner | no negative slack | +10.2 ps | sign-off, run R13 |
| Setup, top, every mode and corner | no negative slack | run R13 (partial sign-off run): -10.6 ps at SS in func and func_qoff (23 endpoints, 0.144 ns in all), inside `u_visit`; run R12 (full run): -44.0 ps in func (102 endpoints) and -23.0 ps in func_qoff (miss, listed); shift met | sign-off, runs R13 and R12 |
| Hold, top, every mode and corner | no negative slack | run R13: -1.7 ps at FF (1 endpoint, a cursor SRAM input); run R12: -0.6 ps at FF (2 endpoints) (miss, listed) | sign-off, runs R13 and R12 |
| Setup and hold, flat across both levels | no negative slack | run R13: setup -10.6 ps at SS in func (24 endpoints, the same path inside `u_visit`), hold +21.9 ps at SS, +11.9 ps at TT and -1.7 ps at FF (1 endpoint, the top's cursor SRAM input), setup +222.0 ps at TT and +258.3 ps at FF; the partition's registers are clocked 4.4 ps after the top's at SS; run R12: setup -140.5 ps and hold -65.5 ps at SS, partition 194 ps late (miss) | `make flat-timing`, runs R13 and R12 |
| Routed design rules, partition | clean | clean (router, rules and the DRC deck) | sign-off, run R13 |
| Routed design rules, top | clean | clean (router, rules and the DRC deck on 120 of 600 windows) | sign-off, run R12 |
| Slew, capacitance and fanout | within limits | partition, run R13: 7 pins over the slew limit at SS (worst 0.40 ns against 0.32); top, run R13: 7 pins at SS (worst 0.378 ns), 1 at TT; run R12: 27 at SS (miss, listed) | sign-off, runs R13 and R12 |
| Static IR drop, partition share | 0.4% | 0.333% VDD, 0.333% VSS | sign-off, run R13 |
| Static IR drop, top share and sum | 2.0%, sum 2.4% at peak (3% at 1.25 times) | sign-off: top VDD_Q 2.99%, VSS 2.56% (open, listed with a 'tool:' reason: sign-off lets the partition's current in at the middle of each of its supply straps); own stand-in `make ir-distributed`, which lets it in every 5.4 um: top 0.228% and 0.806%, summed with the partition 0.561% and 1.139% at peak, 0.701% and 1.424% at 1.25 times (pass) | sign-off and `make ir-distributed`, runs R13 and R12 |
| Placed cells, both levels | about 50,000 | 117,332 with ties and buffers at placement (miss) | run R6, 48 tenants |
| SLVT share | 28% of cells at most | 20.8% partition, 25.1% top, 24.5% together | `make check-slvt`, final databases of run R13 |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | top 24, partition 25 (misses, listed) | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make ci` |
| Scan shift through every chain | passes | passes on the final netlists (20 chains at the top, the partition's 2 among them; pm_q_on_req high through shift and capture) | `make check-scan`, run R13 |
| Four-state and domain-off runs | nothing unknown after reset or past the clamps | both pass on the final netlists | `make check-xprop`, `make check-domain-off`, run R13 |

## Status

The design is not signed off. Both levels have a recorded full
`signoff run` whose verdict is SIGNOFF OPEN: every miss is on the pending
list (signoff/pending) with its figure.

- ferret_upper, run R13: SIGNOFF OPEN, 24 checks passed; open: mutants,
  slack (setup -13.7 ps, output setup -21.8 ps at SS) and electrical (7 slew
  pins at SS, worst 0.40 ns).
- ferret_drs, run R12's layout, second run (run R13's top has a partial run
  only, see below): SIGNOFF OPEN, 23 checks passed;
  open: mutants, rtl, ir, slack (setup -44.0 ps in func and -23.0 ps in
  func_qoff at SS, hold -0.6 ps at FF), electrical (27 slew pins, worst
  0.51 ns) and levels (the partition's run is OPEN).

What is open, by class:

- Timing at the top. In run R12 the partition's clock gate stood 117 um from
  the partition's clock pin and drove it at up to 0.51 ns of slew, so the
  partition's registers were clocked about 194 ps after the top's
  (`make clock-report`); flat timing across both netlists read -140.5 ps of
  setup and -65.5 ps of hold at SS in func. Run R13 places the gate beside
  the pin and clocks it from the tree net that brings the pin to the top's
  mean arrival less the partition's own insertion (210.6 ps for a target of
  208.0 ps at the tree stage, against 346 ps before). On run R13's final
  layouts the partition's registers are clocked 4.4 ps after the top's at
  SS, flat timing reads -10.6 ps of setup (24 endpoints, a path inside
  `u_visit`) and +21.9 ps of hold at SS, and the pop loop's paths +45.7 ps
  (P2) and -2.3 ps (P1). Run R13's top has only a partial sign-off run:
  setup -10.6 ps at SS (23 endpoints), hold -1.7 ps at FF (1 endpoint),
  7 slew pins at SS. The routed top has no ECO: a full ECO routes every net again for about as long as the
  first detailed route, and an ECO that keeps the routing, tried on a copy
  of the partition in run R12, reported 407,906 markers in its first
  routing iteration (cause not found).
- Timing and slew in the partition: the ECO meets setup with a 25 ps margin
  and then routes every net again, which moves the worst paths by up to
  30 ps. At global route, legalisation and the new routes took the
  partition from +20.3 ps after repair to -57.4 ps (trial) and -80.3 ps
  (run R13); a second incremental round stopped with a segmentation fault
  in `global_route -start_incremental`.
- IR at the top. Sign-off reads VDD_Q 2.98% and VSS 2.56% against the top's
  2% share. Its ir check lets a hardened block's current in at one node of
  each supply pin, the middle of each of the partition's seven 182 um M7
  straps, so the whole current runs along up to 5.5 um of 0.544 um strap;
  an own solve with M7's resistance near zero read 0.15%. The pending row's
  reason starts with 'tool:', and `make ir-distributed` stands in: it lets
  the current in every 5.4 um, where the partition's own M6 straps feed its
  M7 straps, and reads 0.228% and 0.806% at the top, 0.561% and 1.139%
  summed with the partition at peak power, 0.701% and 1.424% at 1.25 times
  (pass; 2.4% and 3% allowed). `make ir-sum` on sign-off's figures still
  fails (3.32% and 2.89% at peak).
- The rtl check at the top leaves 3,557 of 7,402 RTL registers without a
  partner although the same names stand in the final netlist (the tenant
  lists' head, next, tail and shadow arrays, which have no reset, and the
  link banks' head pointers), and finds 4,786 next states different; equiv
  and gatesim pass on the same netlist, and the partition's rtl check proves
  the same link bank module. The cause is not established.
- Mutants: 24 of 30 at the top and 25 of 30 in the partition, against the
  bar of 26, with the reason of each survivor on its pending row.
- Size: 117,332 placed cells against about 50,000, at 48 tenants.
- Pop loop (DR-10) in flat timing: P2 -105.7 ps at SS in run R12, with the
  partition clocked 194 ps late; in run R13 P2 reads +45.7 ps and P1
  -2.3 ps.
- `make signoff` has not been run as one command from a clean checkout. Run
  R12 ran its stages one by one from an empty build folder, and run R13
  reused run R12's synthesis and placement of the partition. The target now
  builds both levels side by side (`make signoff-build`) and needs about
  five hours on 15 cores, most of it the top's detailed routing.

The next work, in this order: `make signoff` from a clean checkout at the
start of a session; the top's sign-off run on run R13's layout (or the
clean build's) with flat timing and the clock report, to see the partition's
clock arrive with the top's; an ECO that keeps the routing; the mutant bar.

## RTL freeze

The RTL was frozen at commit 0f6052c. The one change since, commit 51f1006,
fixes design fault DR-18, found by a failing bench case; its reason is
recorded in runs/r11_top_routed.rst. Synthesis of that RTL gives the areas
below, and the outline follows from 52% utilization at an aspect ratio of
about 3:2, with the partition included (the floorplan datasheet, section 1).
The outline did not change with the fix.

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
| `make signoff` | `make signoff-build` with the partition's `signoff run --record` beside the top's routing, then the top's `signoff run --record` and the own checks (`SIGNOFF_FLAGS` gives other flags) |
| `make check-scan`, `check-xprop`, `check-domain-off`, `check-slvt`, `check-floorplan` | the own checks, each with a `-bad` twin that must fail |
| `make flat-timing`, `make ir-sum` | flat timing across both levels and the summed IR drop, from the sign-off runs |
| `make ir-distributed` | the top's drop on VDD_Q and VSS with the partition's current let in every 5.4 um of its supply straps, summed with the partition's own drop (stand-in for sign-off's ir check at the top, see Status); `-bad` twin with whole straps |
| `make signoff-build` | both levels to GDS and views from a clean checkout: the partition through its tree, then the partition to its final stage (`UPPER_CORES` threads, 6) beside the top to its ECO stage against the partition's tree-stage views (`TOP_CORES`, 12), then the partition's final views, the top's final stage and the hand-off views |
| `make clock-report` | clock arrival and skew at the port registers, macros and all registers of both final databases |
| `make pictures`, `make pictures-routed` | layout pictures of the placed or final databases into runs/ |
| `make UPPER_LIB_FROM=cts ...` | the top placed and its tree built against the partition's tree-stage timing views, before the partition is routed |
| `make ECO_SKIP=1 ...` | a routed level passed to its final stage without the ECO's second detailed route; the top skips it by default (`ECO_SKIP_ferret_drs=1`), since its ECO routes every net again for about as long as its first detailed route |
| `make bumps`, `make power-sources` | the bump plan and the sign-off supply points from the top's grid |
| `make early` | `signoff run --early` on both placed levels |

Stages after placement are scan, cts, global_route, detail_route, eco, swap
and final, each saving its database under build/flow/LEVEL. The swap stage
trades cells on the worst setup paths for a faster Vt flavour, and on the
worst hold paths for a slower one, on the routed database's extracted
parasitics; the flavours share footprint and pins, so no wire changes. A stage runs again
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
