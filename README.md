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
M7 to M9 grid. The routed partition is in runs/ferret_upper_routed.png.
Runs R14 and R15 have the same wires: run R14 repeated run R13's layouts
exactly, and run R15's Vt swaps change no wire.

## Targets and results

The table compares the specification's targets with the latest measured
figures. They come from run R15 (runs/r15_vt_swaps.rst): run R13's routed
databases of both levels (RTL of commit 51f1006, flow of commit 1ef2c3e)
taken through the swap stage and the final stage of commit 6609b45 and
signed off by a full `signoff run --record` at each level (configuration as
committed in f0b35b3). Run R14 (runs/r14_clean_build.rst) is
`make signoff` from a clean checkout of commit 307a50f, without the swap
stage; its layouts equal run R13's. The top's power and IR figures of run
R15 come from a partial run (`--only power,ir,levels`), for the reason in
the status below. Every slack through a macro is an estimate, because the
SRAM views are typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests per cycle (8 or more active queues) | 1.0 | 1.0 | bench workload run |
| Cycles between visit starts | 2.0 at most | 2.0 | bench visit_rate run |
| Doorbell latency, idle scheduler | 11 cycles at most | 10 | bench latency run |
| Setup, partition, every mode and corner | no negative slack | +5.5 ps at SS (output setup met) | sign-off, run R15 |
| Hold, partition, every mode and corner | no negative slack | +10.2 ps | sign-off, run R15 |
| Setup, top, every mode and corner | no negative slack | +8.5 ps at SS in func, +8.8 ps in func_qoff, +552.7 ps in shift; TT and FF met; run R14, without the swap stage: -10.6 ps at SS (23 endpoints) | sign-off, run R15 |
| Hold, top, every mode and corner | no negative slack | +2.3 ps (shift at FF), +3.4 ps in func at FF; run R14: -1.7 ps at FF (1 endpoint) | sign-off, run R15 |
| Setup and hold, flat across both levels | no negative slack | setup +6.3 ps at SS in func (the pop loop's P1 path into the partition), hold +21.9 ps at SS, +3.4 ps at FF in func and +2.3 ps at FF in shift; every mode and corner passes; run R14: setup -10.6 ps at SS and hold -1.7 ps at FF (miss) | `make flat-timing`, runs R15 and R14 |
| Routed design rules, partition | clean | clean (router, rules and the DRC deck) | sign-off, run R15 |
| Routed design rules, top | clean | clean (router, rules and the DRC deck on 120 of 600 windows) | sign-off, run R15 |
| Slew, capacitance and fanout | within limits | partition: 7 pins over the slew limit at SS (worst 0.40 ns against 0.32), 4 at TT and FF; top: 7 pins at SS (worst 0.378 ns), 1 at TT (miss, listed) | sign-off, run R15 |
| Static IR drop, partition share | 0.4% | 0.333% VDD, 0.333% VSS | sign-off, run R15 |
| Static IR drop, top share and sum | 2.0%, sum 2.4% at peak (3% at 1.25 times) | sign-off: top VDD_Q 2.99%, VSS 2.56% (open, listed with a 'tool:' reason: sign-off lets the partition's current in at the middle of each of its supply straps); own stand-in `make ir-distributed`, which lets it in every 5.4 um: top 0.228% and 0.806%, summed with the partition 0.561% and 1.139% at peak, 0.701% and 1.424% at 1.25 times (pass) | sign-off run R15, `make ir-distributed` on runs R13 and R14 |
| Placed cells, both levels | about 50,000 | 117,332 with ties and buffers at placement (miss) | run R6, 48 tenants |
| SLVT share | 28% of cells at most | 20.8% partition, 25.1% top, 24.5% together | `make check-slvt`, final databases of run R15 |
| Mutants caught (sign-off bar 85% of 30) | 26 of 30 | partition 26; top 25 (miss, listed) | sign-off, run R15 (bench of commit 55493d0) |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make ci` |
| Scan shift through every chain | passes | passes on the final netlists (20 chains at the top, the partition's 2 among them; pm_q_on_req high through shift and capture) | `make check-scan`, run R14 |
| Four-state and domain-off runs | nothing unknown after reset or past the clamps | both pass on the final netlists | `make check-xprop`, `make check-domain-off`, run R14 |

## Status

The design is not signed off. The partition's recorded full `signoff run`
is run R15's and the top's is run R14's, both SIGNOFF OPEN with every miss
on the pending list (signoff/pending) with its figure. Run R15's full run
of the top reads SIGNOFF FAIL on its levels check alone, for the reason
given below; its slack passes in every mode and corner.

- ferret_upper, run R15: SIGNOFF OPEN, 26 checks passed; open: electrical
  (7 slew pins at SS, worst 0.40 ns).
- ferret_drs, run R15: SIGNOFF FAIL, 25 checks passed; open: mutants, rtl
  and electrical (7 slew pins at SS, worst 0.378 ns); failed: levels,
  because the run named the scratch build folder by an absolute path and so
  did not find the partition's run (runs/r15_vt_swaps.rst, section 4). For
  the same reason its power (58.8 mW) and ir (pass) figures leave the
  partition out and are not valid. Slack passes in every mode and corner.
- ferret_drs, run R14 (`make signoff` from a clean checkout, before the
  swap stage): SIGNOFF OPEN, 22 checks passed; open: mutants, rtl, ir,
  slack (setup -10.6 ps at SS, hold -1.7 ps at FF), electrical and levels.
  runs/signoff.csv holds run R14's top record and run R15's partition
  record.

What is open, by class:

- Electrical. Seven pins at each level are over the 0.32 ns slew limit at
  SS. In the partition two input buffers (input271, a BUFx3, and input252)
  drive long nets into link bank L2 at up to 0.40 ns; at the top the worst
  are place19333/Y (0.378 ns) and the test enable input of the partition's
  clock gate (0.369 ns). Mending them needs new or larger buffers and so
  new routes; the ECO that routes every net again moves them.
- IR at the top. Sign-off reads VDD_Q 2.99% and VSS 2.56% against the top's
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
- The rtl check at the top. The top's synthesis packed the tenant lists'
  arrays and three of the visit unit's into wide memory words, whose
  flip-flops took names that the RTL gives to other entries, so the check
  paired the wrong registers. Commit 0e7b3cb maps those arrays one entry to
  a word before synthesis; on a trial synthesis the check passes. The
  layouts of runs R13 to R15 predate it, so the row stays until the top is
  built again.
- Mutants: 25 of 30 at the top against the bar of 26, with the reason of
  each survivor on its pending row; the partition catches 26 since the SRAM
  models fail on a clock edge while VDD_Q is down and the mbist_fault run
  holds one cell stuck.
- Size: 117,332 placed cells against about 50,000, at 48 tenants.
- `make signoff` from a clean checkout (run R14, commit 307a50f) built both
  levels in 2 h 58 min and ran both sign-off runs and the own checks; the
  swap stage and the top's new synthesis came after it, so the next
  `make signoff` builds the top afresh from synthesis.

The next work, in this order: `make signoff` from a clean checkout with the
swap stage and the top's new synthesis; the slew misses, by a repair of the
routed nets that keeps the rest of the routing; the last mutant at the top.

## RTL freeze

The RTL was frozen at commit 0f6052c. The one change since, commit 51f1006,
fixes design fault DR-18, found by a failing bench case; its reason is
recorded in runs/r11_top_routed.rst. Synthesis of that RTL gives the areas
below, and the outline follows from 52% utilization at an aspect ratio of
about 3:2, with the partition included (the floorplan datasheet, section 1).
The outline did not change with the fix. Commit 0e7b3cb changes the top's
synthesis (its register arrays are mapped one entry to a word), not the
RTL; its trial synthesis gave 88,947 cells against 88,583.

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
