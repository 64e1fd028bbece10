# =============================================================================
# Makefile  flow targets of Ferret-DRS
# =============================================================================

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export TMPDIR       := /tmp
PYTHON_EXE          ?= python3
export RTL_DIR      ?= rtl

# The included files name targets under the build folder, so it comes first
BUILD ?= build/flow

include flow/settings.mk
include flow/checks.mk flow/analysis.mk flow/handoff.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_WORK) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)' UPPER_LEF=$(UPPER_LEF)
OPENROAD  = openroad -threads $(NUM_CORES) -no_init -no_splash -exit

RTL = $(wildcard $(RTL_DIR)/*.sv)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

UPPER_DIR     = $(BUILD)/ferret_upper
UPPER_RESULTS = $(ORFS_WORK)/results/asap7/ferret_upper/base
UPPER_REPORTS = $(ORFS_WORK)/reports/asap7/ferret_upper/base
UPPER_SDC     = constraints/ferret_upper.func.sdc constraints/ferret_upper.shift.sdc
UPPER_ENV     = LEVEL=ferret_upper LEVEL_DIR=$(UPPER_DIR) FUNC_SDC=constraints/ferret_upper.func.sdc

TOP_DIR     = $(BUILD)/ferret_drs
TOP_RESULTS = $(ORFS_WORK)/results/asap7/ferret_drs/base
TOP_REPORTS = $(ORFS_WORK)/reports/asap7/ferret_drs/base
TOP_SDC     = constraints/ferret_drs.func.sdc constraints/ferret_drs.func_qoff.sdc constraints/ferret_drs.shift.sdc
TOP_ENV     = LEVEL=ferret_drs LEVEL_DIR=$(TOP_DIR) FUNC_SDC=constraints/ferret_drs.func.sdc

# The partition's abstract comes from its placed and final databases, or from
# its grid alone where only the top's placement is wanted
UPPER_LEF_FROM ?= placed
UPPER_LIB_FROM ?= final

export OUTLINE_FILE = $(BUILD)/outline.tcl
export UPPER_LEF    = $(abspath $(UPPER_DIR))/ferret_upper.lef
export UPPER_LIB_SS = $(abspath $(UPPER_DIR))/ferret_upper_SS.lib
export UPPER_LIB_TT = $(abspath $(UPPER_DIR))/ferret_upper_TT.lib
export UPPER_LIB_FF = $(abspath $(UPPER_DIR))/ferret_upper_FF.lib

# The rail request register must never shift
export SCAN_EXCLUDE = */pm_request*

# CI places without timing weights to keep within its time
export GLOBAL_TIMING_DRIVEN ?= 1

# ECO_SKIP=1 passes a routed database on to the slew stage unchanged. The
# top's ECO repairs func, shift and func_qoff in sessions of their own and
# routes only the nets that they changed (flow/scripts/eco_top.tcl).
ECO_SKIP ?=
ECO_SKIP_ferret_drs ?=

# SLEW_SKIP=1 passes the ECO's database on to the swap stage unchanged
SLEW_SKIP ?=
SLEW_SKIP_ferret_drs ?=

# -----------------------------------------------------------------------------
# Content signatures
# -----------------------------------------------------------------------------

# A stage depends on the signatures of its sources, whose dates move only when
# a source's content changes. A fresh checkout then rebuilds nothing that
# build/ already holds.
SIG_DIR = $(BUILD)/sig
sigs    = $(addprefix $(SIG_DIR)/,$(addsuffix .sig,$(1)))

# Each make writes its own temporary file, so that two makes side by side
# (make signoff runs both levels at once) do not share one
$(SIG_DIR)/%.sig: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

STAGE_DEPS = $(call sigs,flow/scripts/setup.tcl flow/floorplan_settings.tcl)

define run_stage
	@mkdir -p $(1)/logs
	$(2) $(OPENROAD) $(3) 2>&1 | tee $(1)/logs/$(4).log
endef

# A routing stage whose detailed route stops on a pin without access points
# (DRT-1231) names the pin's net for the next attempt, which routes it too
define route_stage
	@mkdir -p $(1)/logs
	for attempt in 1 2 3; do \
	    log=$(1)/logs/$(4)$$( [ $$attempt = 1 ] || echo _$$attempt ).log; \
	    $(2) $(OPENROAD) $(3) 2>&1 | tee $$log && exit 0; \
	    grep -q "DRT-1231" $$log || exit 1; \
	done; exit 1
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth
synth: $(UPPER_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v

SYNTH_SOURCES = $(call sigs,$(RTL) flow/settings.mk)

# ORFS tracks the sources but not its settings, so a change of either starts
# synthesis afresh
$(UPPER_RESULTS)/1_synth.odb: $(SYNTH_SOURCES) $(call sigs,flow/upper/config.mk flow/upper/synth.sdc)
	$(ORFS) DESIGN_CONFIG=flow/upper/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/upper/config.mk synth

$(TOP_RESULTS)/1_2_yosys.v: $(SYNTH_SOURCES) $(call sigs,flow/top/config.mk flow/top/synth.sdc flow/top/canonicalize.tcl)
	$(ORFS) DESIGN_CONFIG=flow/top/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/top/config.mk $@

# The top's netlist links against the partition's abstract
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(UPPER_LEF)
	$(ORFS) DESIGN_CONFIG=flow/top/config.mk synth

$(OUTLINE_FILE): $(UPPER_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v $(call sigs,flow/scripts/outline.tcl flow/floorplan_settings.tcl)
	UPPER_STAT=$(UPPER_REPORTS)/synth_stat.txt TOP_STAT=$(TOP_REPORTS)/synth_stat.txt \
	    tclsh flow/scripts/outline.tcl

# -----------------------------------------------------------------------------
# Stages after placement, the same at both levels
# -----------------------------------------------------------------------------

# The partition repairs and routes in one session. The top repairs each
# mode in a session of its own (func, then ECO_MODES), then routes.
define eco_level
	$(call run_stage,$(1),$(2),flow/scripts/eco.tcl,eco)
endef

ECO_MODES ?= shift func_qoff

# Each repair session reads and rewrites eco_repair.odb
define eco_top
	$(call run_stage,$(1),$(2) ECO_PHASE=extract,flow/scripts/eco_top.tcl,eco_extract)
	$(call run_stage,$(1),$(2) ECO_PHASE=func,flow/scripts/eco_top.tcl,eco_func)
	$(foreach mode,$(ECO_MODES),$(call run_stage,$(1),$(2) ECO_PHASE=mode ECO_MODE=$(mode),flow/scripts/eco_top.tcl,eco_$(mode))
	)
	$(call route_stage,$(1),$(2) ECO_PHASE=route,flow/scripts/eco_top.tcl,eco_route)
endef

# $(1) level folder, $(2) environment, $(3) functional SDC, $(4) shift SDC,
# $(5) more inputs of the tree stage, $(6) GDS of hardened blocks, $(7) their
# LEF abstracts
define back_end
$(1)/scan.odb: $(1)/placed.odb $(call sigs,flow/scripts/scan.tcl $(4)) $(STAGE_DEPS)
	$$(call run_stage,$(1),$(2) SHIFT_SDC=$(4),flow/scripts/scan.tcl,scan)

$(1)/cts.odb: $(1)/scan.odb $(call sigs,flow/scripts/cts.tcl $(3)) | $(5)
	$$(call run_stage,$(1),$(2),flow/scripts/cts.tcl,cts)

$(1)/grouted.odb: $(1)/cts.odb $(call sigs,flow/scripts/global_route.tcl)
	$$(call run_stage,$(1),$(2),flow/scripts/global_route.tcl,global_route)

$(1)/routed.odb: $(1)/grouted.odb $(call sigs,flow/scripts/detail_route.tcl)
	$$(call run_stage,$(1),$(2),flow/scripts/detail_route.tcl,detail_route)

$(1)/eco.odb: $(1)/routed.odb $(call sigs,$(if $(filter ferret_drs,$(notdir $(1))),flow/scripts/eco_top.tcl $(TOP_SDC),flow/scripts/eco.tcl $(3)))
	$$(if $$(or $$(ECO_SKIP),$$(ECO_SKIP_$(notdir $(1)))),cp $$< $$@,$$(call $(if $(filter ferret_drs,$(notdir $(1))),eco_top,eco_level),$(1),$(2)))

$(1)/slew.odb: $(1)/eco.odb $(call sigs,flow/scripts/slew.tcl $(3))
	$$(if $$(or $$(SLEW_SKIP),$$(SLEW_SKIP_$(notdir $(1)))),cp $$< $$@,$$(call run_stage,$(1),$(2),flow/scripts/slew.tcl,slew))
	$$(if $$(or $$(SLEW_SKIP),$$(SLEW_SKIP_$(notdir $(1)))),,$$(call route_stage,$(1),$(2) SLEW_APPLY=1,flow/scripts/slew.tcl,slew_apply))

$(1)/swap.odb: $(1)/slew.odb $(call sigs,flow/scripts/swap.tcl $(3))
	$$(call run_stage,$(1),$(2),flow/scripts/swap.tcl,swap)
	$$(call run_stage,$(1),$(2) SWAP_APPLY=1,flow/scripts/swap.tcl,swap_apply)

$(1)/final.odb $(1)/final.v $(1)/final.def $(1)/final.SS.spef $(1)/final.TT.spef $(1)/final.FF.spef &: \
        $(1)/swap.odb $(call sigs,flow/scripts/final.tcl)
	$$(call run_stage,$(1),$(2),flow/scripts/final.tcl,final)

$(1)/reports/timing_final_func.rpt: $(1)/final.odb $(call sigs,flow/scripts/timing.tcl)
	$$(call run_stage,$(1),$(2) STAGE=final MODE=func SDC=$(3),flow/scripts/timing.tcl,timing_final_func)

$(1)/klayout.lyt: $(1)/final.def $(7)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$(ADDITIONAL_LEFS) $(7) \
	    --reference-dir $(abspath $(1))

$(1)/final.gds: $(1)/final.def $(1)/klayout.lyt $(6)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$$(notdir $(1)) \
	    -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS) $(6)" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
	test -s $$@
endef

CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: upper upper-floorplan upper-place upper-abstract upper-final
upper: upper-final upper-abstract
upper-floorplan: $(UPPER_DIR)/pdn.odb
upper-place: $(UPPER_DIR)/placed.odb
upper-abstract: $(UPPER_LEF) $(UPPER_LIB_SS) $(UPPER_LIB_TT) $(UPPER_LIB_FF)
upper-final: $(UPPER_DIR)/final.gds $(UPPER_DIR)/reports/timing_final_func.rpt

$(UPPER_DIR)/floorplan.odb: $(UPPER_RESULTS)/1_synth.odb $(OUTLINE_FILE) $(call sigs,flow/upper/floorplan.tcl $(UPPER_SDC)) $(STAGE_DEPS)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV) SYNTH_ODB=$<,flow/upper/floorplan.tcl,floorplan)

$(UPPER_DIR)/pdn.odb: $(UPPER_DIR)/floorplan.odb $(call sigs,flow/upper/pdn.tcl)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV),flow/upper/pdn.tcl,pdn)

$(UPPER_DIR)/global.odb: $(UPPER_DIR)/pdn.odb $(call sigs,flow/scripts/global_place.tcl)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV),flow/scripts/global_place.tcl,global_place)

$(UPPER_DIR)/placed.odb: $(UPPER_DIR)/global.odb $(call sigs,flow/scripts/detail_place.tcl)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV),flow/scripts/detail_place.tcl,detail_place)

$(UPPER_DIR)/reports/timing_placed_func.rpt: $(UPPER_DIR)/placed.odb $(call sigs,flow/scripts/timing.tcl)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV) STAGE=placed MODE=func SDC=constraints/ferret_upper.func.sdc,flow/scripts/timing.tcl,timing_placed_func)

$(eval $(call back_end,$(UPPER_DIR),$(UPPER_ENV),constraints/ferret_upper.func.sdc,constraints/ferret_upper.shift.sdc,,))

# The abstract's outline, pins and blockages are those of the placed block,
# which obstructs every routing layer. Its timing views come from the final
# database, each corner in a session of its own, because with several loaded
# every view gets the slow corner's clock-to-output.
$(UPPER_LEF): $(UPPER_DIR)/$(UPPER_LEF_FROM).odb $(call sigs,flow/scripts/abstract.tcl)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV) STAGE=$(UPPER_LEF_FROM) VIEW=lef,flow/scripts/abstract.tcl,abstract_lef)

$(abspath $(UPPER_DIR))/ferret_upper_%.lib: $(UPPER_DIR)/$(UPPER_LIB_FROM).odb $(call sigs,flow/scripts/abstract.tcl constraints/ferret_upper.func.sdc constraints/ferret_upper.common.sdc)
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV) STAGE=$(UPPER_LIB_FROM) VIEW=lib CORNER_NAME=$*,flow/scripts/abstract.tcl,abstract_$*)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

.PHONY: top top-floorplan top-global top-place top-final
top: top-final
top-floorplan: $(TOP_DIR)/pdn.odb
top-global: $(TOP_DIR)/global.odb
top-place: $(TOP_DIR)/placed.odb
top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/timing_final_func.rpt

# Placement needs some timing view of the partition, and the tree and the
# stages after it should have the final one. They wait for the views on a
# clean build, but a later change of the partition's timing alone does not
# send the top back to its tree, since sign-off reads the views afresh.
UPPER_LIBS = $(UPPER_LIB_SS) $(UPPER_LIB_TT) $(UPPER_LIB_FF)

$(TOP_DIR)/floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(OUTLINE_FILE) $(call sigs,flow/top/floorplan.tcl $(TOP_SDC)) $(STAGE_DEPS) | $(UPPER_LIBS)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) SYNTH_ODB=$<,flow/top/floorplan.tcl,floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(call sigs,flow/top/pdn.tcl)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/top/pdn.tcl,pdn)

$(TOP_DIR)/global.odb: $(TOP_DIR)/pdn.odb $(call sigs,flow/scripts/global_place.tcl)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/scripts/global_place.tcl,global_place)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/global.odb $(call sigs,flow/scripts/detail_place.tcl)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/scripts/detail_place.tcl,detail_place)

$(TOP_DIR)/reports/timing_placed_func.rpt: $(TOP_DIR)/placed.odb $(call sigs,flow/scripts/timing.tcl)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) STAGE=placed MODE=func SDC=constraints/ferret_drs.func.sdc,flow/scripts/timing.tcl,timing_placed_func)

$(eval $(call back_end,$(TOP_DIR),$(TOP_ENV),constraints/ferret_drs.func.sdc,constraints/ferret_drs.shift.sdc,$(UPPER_LIBS),$(UPPER_DIR)/final.gds,$(UPPER_LEF)))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The top's abstract and timing views, each corner in a session of its own,
# with the partition's final views linked in
$(TOP_DIR)/ferret_drs.lef: $(TOP_DIR)/final.odb $(call sigs,flow/scripts/abstract.tcl)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) STAGE=final VIEW=lef,flow/scripts/abstract.tcl,abstract_lef)

$(TOP_DIR)/ferret_drs_%.lib: $(TOP_DIR)/final.odb $(UPPER_LIBS) $(call sigs,flow/scripts/abstract.tcl $(TOP_SDC) constraints/ferret_drs.common.sdc)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) STAGE=final VIEW=lib CORNER_NAME=$*,flow/scripts/abstract.tcl,abstract_$*)

%/pin_order.csv: %/final.odb flow/scripts/pin_order.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/scripts/pin_order.tcl

HANDOFF = build/handoff

.PHONY: handoff
handoff: top-final upper-final $(UPPER_LEF) $(UPPER_LIBS) $(TOP_DIR)/ferret_drs.lef \
         $(foreach corner,SS TT FF,$(TOP_DIR)/ferret_drs_$(corner).lib) \
         $(TOP_DIR)/pin_order.csv $(UPPER_DIR)/pin_order.csv
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ferret_drs $(HANDOFF)/ferret_upper
	for level in ferret_drs ferret_upper; do \
	    dir=$(BUILD)/$$level; out=$(HANDOFF)/$$level; \
	    cp $$dir/final.gds $$out/$$level.gds; \
	    cp $$dir/final.v $$out/$$level.v; \
	    cp $$dir/$$level.lef $$dir/$${level}_*.lib $$out/; \
	    for corner in SS TT FF; do cp $$dir/final.$$corner.spef $$out/$$level.$$corner.spef; done; \
	    cp $$dir/pin_order.csv $$out/$$level.pins.csv; \
	    cp constraints/$$level.*.sdc $$out/; \
	done
	cp upf/ferret_drs.upf $(HANDOFF)/ferret_drs/
	ls -l $(HANDOFF)/*

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------

.PHONY: flow clean-flow
flow: upper top

clean-flow:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Stage whose database the gates and the floorplan check read
UPPER_GATE_STAGE ?= placed
TOP_GATE_STAGE   ?= placed

# Constraint gates for each mode, then macro and supply gates
define gates
	$(call run_stage,$(1),$(2) STAGE=$(3) CHECK=physical,flow/scripts/gates.tcl,gates_$(3)_physical)
	$(foreach sdc,$(4),$(call run_stage,$(1),$(2) STAGE=$(3) CHECK=constraints SDC=$(sdc) MODE=$(word 2,$(subst ., ,$(sdc))),flow/scripts/gates.tcl,gates_$(3)_$(word 2,$(subst ., ,$(sdc))))
	)
endef

.PHONY: gates-upper gates-top
gates-upper: $(UPPER_DIR)/$(UPPER_GATE_STAGE).odb
	$(call gates,$(UPPER_DIR),$(UPPER_ENV),$(UPPER_GATE_STAGE),$(UPPER_SDC))

gates-top: $(TOP_DIR)/$(TOP_GATE_STAGE).odb
	$(call gates,$(TOP_DIR),$(TOP_ENV),$(TOP_GATE_STAGE),$(TOP_SDC))

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(UPPER_DIR)/$(UPPER_GATE_STAGE).odb $(TOP_DIR)/$(TOP_GATE_STAGE).odb
	LEVEL=ferret_upper DESIGN=$(UPPER_DIR)/$(UPPER_GATE_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=ferret_drs DESIGN=$(TOP_DIR)/$(TOP_GATE_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the bad case, naming each broken rule
check-floorplan-bad:
	@mkdir -p $(BUILD)
	! LEVEL=ferret_drs DESIGN=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_bad.log 2>&1
	@for rule in outline orientation channel row pin; do \
	    grep -q "^FAIL $$rule:" $(BUILD)/check_floorplan_bad.log || { echo "bad case: no $$rule failure"; exit 1; }; \
	done
	@echo "floorplan check fails on the bad case as it should"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Synthesis of both levels, the partition through its grid so that its
# abstract exists, the top through global placement, then the gates and the
# floorplan check on what was placed
.PHONY: ci-flow
ci-flow:
	$(MAKE) UPPER_LEF_FROM=pdn UPPER_LIB_FROM=pdn UPPER_GATE_STAGE=pdn TOP_GATE_STAGE=global GLOBAL_TIMING_DRIVEN=0 \
	    gates-upper gates-top check-floorplan check-floorplan-bad
	$(MAKE) check-floorplan-chains-bad check-slvt-bad ir-sum-bad flat-timing-bad

# -----------------------------------------------------------------------------
# Bump plan
# -----------------------------------------------------------------------------

# The plan is committed for the IR analysis, so it is rebuilt on request only
.PHONY: bumps
bumps: $(TOP_DIR)/pdn.odb
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) BUMP_FILE=flow/top/bumps.csv,flow/scripts/bump_plan.tcl,bump_plan)

# The supply source points of both sign-off configurations, printed for
# pasting into their [power] tables
.PHONY: power-sources
power-sources: $(TOP_DIR)/pdn.odb
	ODB=$< BUMP_FILE=flow/top/bumps.csv $(OPENROAD) scripts/power_sources.tcl

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

SIGNOFF_OUT = build/signoff

.PHONY: bench mutants coverage faults early
bench:
	signoff run signoff/ferret_drs.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/ferret_drs.toml --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/ferret_drs.toml --only coverage --out $(SIGNOFF_OUT)/coverage

faults:
	signoff run signoff/ferret_drs.toml --only faults --out $(SIGNOFF_OUT)/faults

# -----------------------------------------------------------------------------
# Cold start from ones
# -----------------------------------------------------------------------------

# The bench's power run on the RTL as written, with every register, memory
# word and net that nothing drives at 1 when the simulation starts
# (+verilator+rand+reset+1). Sign-off's bench runs start them at 0, where an
# RTL output that lost its tie to 0 still reads 0; here it reads 1, and the
# bench's scan_out check sees it at scan_out[19:18] once the partition is
# powered and released from isolation. The kit's RVT models stand in for the
# two kit cells that the RTL instantiates. Pass: the run's last BENCH line is
# BENCH PASS.
COLD_DIR   = build/bench_cold
COLD_RTL   = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COLD_BENCH = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
COLD_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: bench-cold
bench-cold:
	@rm -rf $(COLD_DIR) && mkdir -p $(COLD_DIR)
	@test -n "$(COLD_CELLS)" || { echo "bench-cold: FAIL (no cell models under $(PLATFORM_DIR)/verilog/stdcell)"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --build-jobs 4 -O1 --top-module ferret_tb --Mdir $(COLD_DIR)/obj -o bench \
	    $(filter-out model/ferret_model.sv,$(COLD_RTL)) model/ferret_model.sv $(COLD_CELLS) \
	    $(filter-out model/ferret_model.sv,$(COLD_BENCH)) > $(COLD_DIR)/build.log 2>&1 \
	    || { echo "bench-cold: FAIL (the bench did not build, see $(COLD_DIR)/build.log)"; exit 1; }
	@status=0; \
	timeout 300 $(COLD_DIR)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=power +period_ns=1.111 \
	    > $(COLD_DIR)/power.log 2>&1 || status=1; \
	grep "^BENCH" $(COLD_DIR)/power.log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	grep -h "^ERROR" $(COLD_DIR)/power.log | head -5; \
	if [ $$status = 0 ]; then \
	    echo "bench-cold: PASS (power run from a start of ones: every scan_out bit 0 with scan_en low, every port and model check)"; \
	else \
	    echo "bench-cold: FAIL (power run from a start of ones, see $(COLD_DIR)/power.log)"; exit 1; \
	fi

# Constraints and taps of both levels on their placed databases
early: $(UPPER_DIR)/placed.odb $(TOP_DIR)/placed.odb
	signoff run signoff/ferret_upper.toml --early $(UPPER_DIR)/placed.odb --out $(SIGNOFF_OUT)/ferret_upper.early
	signoff run signoff/ferret_drs.toml --early $(TOP_DIR)/placed.odb --out $(SIGNOFF_OUT)/ferret_drs.early

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every level to GDS and its views, the sign-off command on the partition and
# then the top, and the project's own checks. A failed build stops it; after
# the build each step runs even when one before it failed, and the target
# fails at the end if any did.
OWN_CHECKS = flat-timing ir-sum ir-distributed check-scan check-xprop check-domain-off check-slvt check-floorplan

# Threads of each level when both run side by side
UPPER_CORES ?= 6
TOP_CORES   ?= 12

# Sign-off flags of make signoff: each full run writes its figures to
# runs/signoff.csv
SIGNOFF_FLAGS ?= --record

# Both levels to GDS and their views from a clean checkout: the partition
# through its tree, whose timing views let the top start; the partition to
# its final stage (and, with SIGNOFF_BESIDE=1, its sign-off run) beside the
# top to its detailed route; then the partition's final views, and the top's
# ECO, slew stage, Vt swaps and final stage on them, and every hand-off view.
# In run R30 the top's ECO and slew stage ran on the tree stage's views; on
# the final views the swap stage then read hold at -30.3 ps where the slew
# stage had read +4.4 ps, and three pins over the slew limit where it had
# read none, and Vt swaps left -15.5 ps and two of the pins.
.PHONY: signoff-build
signoff-build:
	$(MAKE) synth
	$(MAKE) NUM_CORES=$(UPPER_CORES) UPPER_LIB_FROM=cts upper-abstract
	@status=0; \
	$(MAKE) NUM_CORES=$(UPPER_CORES) $(if $(SIGNOFF_BESIDE),upper-signoff,upper-final) > $(BUILD)/upper_final.log 2>&1 & upper=$$!; \
	$(MAKE) NUM_CORES=$(TOP_CORES) UPPER_LIB_FROM=cts $(TOP_DIR)/routed.odb || status=1; \
	wait $$upper || { status=1; echo "the partition stopped, see $(BUILD)/upper_final.log"; }; \
	exit $$status
	$(MAKE) NUM_CORES=$(TOP_CORES) upper-abstract
	$(MAKE) NUM_CORES=$(TOP_CORES) handoff

# The partition's sign-off run, whose verdict is kept for make signoff, since
# the top's levels check reads the partition's report
.PHONY: upper-signoff
upper-signoff: upper-final
	rm -f $(BUILD)/signoff_upper.status
	if signoff run -j $(NUM_CORES) signoff/ferret_upper.toml $(SIGNOFF_FLAGS); then \
	    echo pass > $(BUILD)/signoff_upper.status; \
	else \
	    echo fail > $(BUILD)/signoff_upper.status; \
	fi

# The partition's sign-off run goes beside the top's detailed routing
.PHONY: signoff
signoff:
	rm -f $(BUILD)/signoff_upper.status
	$(MAKE) SIGNOFF_BESIDE=1 signoff-build
	failed=""; \
	[ "$$(cat $(BUILD)/signoff_upper.status 2>/dev/null)" = pass ] || failed="$$failed ferret_upper"; \
	signoff run signoff/ferret_drs.toml $(SIGNOFF_FLAGS) || failed="$$failed ferret_drs"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) SCAN_STAGE=final UPPER_GATE_STAGE=final TOP_GATE_STAGE=final $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The release bars on both levels' final databases as make signoff left
# them, where an open item fails. Each level reports into a folder of its
# own, so that the sign-off runs' reports, which the top's levels check
# reads, stay as they are. The two runs go side by side.
.PHONY: release-check
release-check:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	signoff run -j $(UPPER_CORES) signoff/ferret_upper.toml --release --out $(SIGNOFF_OUT)/ferret_upper.release \
	    > $(SIGNOFF_OUT)/ferret_upper.release.log 2>&1 & upper=$$!; \
	signoff run -j $(TOP_CORES) signoff/ferret_drs.toml --release --out $(SIGNOFF_OUT)/ferret_drs.release \
	    > $(SIGNOFF_OUT)/ferret_drs.release.log 2>&1 || failed="$$failed ferret_drs"; \
	wait $$upper || failed="$$failed ferret_upper"; \
	tail -n 1 $(SIGNOFF_OUT)/ferret_upper.release.log $(SIGNOFF_OUT)/ferret_drs.release.log; \
	if [ -n "$$failed" ]; then echo "release bars failed:$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------

# Committed under runs/ by hand after a run that decided something
.PHONY: pictures
pictures: $(UPPER_DIR)/placed.odb $(TOP_DIR)/placed.odb
	ODB=$(UPPER_DIR)/placed.odb DEF=$(UPPER_DIR)/placed.def $(OPENROAD) flow/scripts/write_def.tcl
	ODB=$(TOP_DIR)/placed.odb DEF=$(TOP_DIR)/placed.def $(OPENROAD) flow/scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(UPPER_DIR)/placed.def -rd out=runs/ferret_upper_placed.png -rd width=300
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_DIR)/placed.def -rd lefs=$(UPPER_LEF) \
	    -rd out=runs/ferret_drs_placed.png -rd width=800

# The routed pictures, from each level's final DEF
.PHONY: pictures-routed
pictures-routed: $(UPPER_DIR)/final.def $(TOP_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(UPPER_DIR)/final.def -rd out=runs/ferret_upper_routed.png -rd width=300
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_DIR)/final.def -rd lefs=$(UPPER_LEF) \
	    -rd out=runs/ferret_drs_routed.png -rd width=800

# The top's plan view from its final DEF: standard cells, SRAM macros, the
# partition, the isolation clamps and the signal pins, each in a colour of
# its own (the README's picture)
.PHONY: picture-plan
picture-plan: $(TOP_DIR)/final.def $(UPPER_LEF)
	klayout -zz -r scripts/plan_picture.py -rd def_file=$(TOP_DIR)/final.def \
	    -rd lefs="$(CELL_LEFS) $(ADDITIONAL_LEFS) $(UPPER_LEF)" -rd out=runs/ferret_drs_plan.png -rd width=800

# -----------------------------------------------------------------------------
# The test command
# -----------------------------------------------------------------------------

# The bench, its mutants and its planted faults on the RTL, the bench's power
# run from a start of ones, the flow through
# the top's global placement with its gates and the floorplan check, then the
# early sign-off of both levels on what CI placed
.PHONY: ci
ci:
	signoff run signoff/ferret_drs.toml --only lock,design,bench,mutants,coverage,faults --out $(SIGNOFF_OUT)/ci
	$(MAKE) bench-cold
	$(MAKE) ci-flow
	$(MAKE) UPPER_LEF_FROM=pdn UPPER_LIB_FROM=pdn $(UPPER_LIB_TT) $(UPPER_LIB_FF)
	signoff run signoff/ferret_upper.toml --early $(UPPER_DIR)/pdn.odb --out $(SIGNOFF_OUT)/ferret_upper.early
	signoff run signoff/ferret_drs.toml --early $(TOP_DIR)/global.odb --out $(SIGNOFF_OUT)/ferret_drs.early
