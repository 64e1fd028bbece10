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

![Routed partition](runs/ferret_upper_routed.png)

The picture shows the routed partition `ferret_upper` of run R10 (made by
scripts/layout_picture.py from its final DEF): the link channel with the
pins on the west edge, link banks L4 to L7, the cursor channel, and cursor
banks C2 and C3. The placed top level of run R5 is in
runs/ferret_drs_placed.png.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Unless a row says otherwise, the partition's figures come from its
full `signoff run` of run R10 (RTL of commit 0f6052c, flow of commit 826dae1
with the ECO of that run), and the top's from run R10's own flow reports.
Every slack through a macro is an estimate, because the SRAM views are
typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup, partition, every mode and corner | no negative slack | +3.9 ps | sign-off, run R10 |
| Hold, partition, every mode and corner | no negative slack | +7.4 ps | sign-off, run R10 |
| Setup and hold, top | no negative slack | -0.01 ps and +7.0 ps after the tree, placement parasitics (estimate); routed figures not yet measured | run R10, tree stage |
| Routed design rules, partition | clean | 2 M4 spacing markers at abutted SRAMs; the DRC deck passes | sign-off, run R10 |
| Slew, capacitance and fanout, partition | within limits | 22 pins over the slew limit at SS (0.41 ns against 0.32) | sign-off, run R10 |
| Static IR drop, partition share | 0.4% | 0.472% VDD, 0.449% VSS (miss) | sign-off, run R10 |
| Static IR drop, top share and sum | 2.0%, sum 2.4% at peak | not measured | needs the top's sign-off run |
| Placed cells, both levels | about 50,000 | 117,332 with ties and buffers at placement (miss) | run R6, 48 tenants |
| SLVT share | 28% of cells at most | 24.6% partition (final) | own check, run R10 |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | top 24, partition 25 (misses, listed) | `make ci`, sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make ci` |
| Scan shift through every chain | passes | passes (22 chains, pm_q_on_req high through shift and capture) | own check on the partition's final and the top's global-route netlists, run R10 |
| Domain-off and four-state runs | no unknown past the clamps, none after reset | clamps, power-up and upper scheduling clean; `scan_out[3]` unknown after reset (miss, listed) | own checks, same netlists |

## Status

The design is not signed off. The partition `ferret_upper` has been taken
through scan, clock tree, routing, an ECO and GDS, and its full sign-off run
on run R10's layout (recorded in runs/signoff.csv) gives SIGNOFF OPEN: 23
checks pass, and all that fails is on the pending list, namely two router
spacing markers, 22 slew misses, a static drop 0.07 points over its share and
the mutant bar. The top `ferret_drs` has
its scan chains, its clock tree (repaired to -0.01 ps on placement
parasitics) and its global route (607 overflows, crowded beside the list file
pocket). Its detailed routing was stopped after a first iteration that left
85,006 markers in the same place, so the top goes back to placement with a
lower pocket density. Its GDS, full sign-off run, flat timing and the IR sum
were not made at this commit.

Open items are listed in signoff/pending, each with its figure. At this
commit they are:

- the mutant bar at both levels, with the reason of each survivor;
- the placed cell count, about twice the requirement's 50,000 even at 48
  tenants;
- design fault DR-18, a memory BIST started during a power-up never finishes
  (the design review, section 2), which needs an RTL change;
- the pop loop timed through the partition's timing view, not yet flat;
- `scan_out[3]` unknown after reset in the four-state runs, because chain 3
  of the top ended on a register that logic clears (the scan stage now
  picks active-low resets, not yet run at the top);
- the partition's routing, electrical and IR misses of run R10.

The partition's three failing checks and everything the top has not reached
are the next work. The layout figures of run R10 come from the RTL of commit
0f6052c.

## RTL freeze

The RTL is frozen at commit 0f6052c, apart from the change that DR-18 needs,
which will be made under the freeze rule with its reason recorded in runs/.
Synthesis of that RTL gives the areas below, and the outline follows from
52% utilization at an aspect ratio of about 3:2, with the partition included
(the floorplan datasheet, section 1).

| Figure | Value |
|---|---|
| Synthesized cell area, top | 10,431 um2 |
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
| `make signoff` | both levels to their views, `signoff run` on the partition and then the top, and the own checks |
| `make check-scan`, `check-xprop`, `check-domain-off`, `check-slvt`, `check-floorplan` | the own checks, each with a `-bad` twin that must fail |
| `make flat-timing`, `make ir-sum` | flat timing across both levels and the summed IR drop, from the sign-off runs |
| `make bumps`, `make power-sources` | the bump plan and the sign-off supply points from the top's grid |
| `make early` | `signoff run --early` on both placed levels |

Stages after placement are scan, cts, global_route, detail_route, eco and
final, each saving its database under build/flow/LEVEL. A stage runs again
when the content of its scripts or constraints changes (content signatures
in build/flow/sig). Results go to build/, which is meant to be a link to a
folder under /var/cache and is never committed.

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
