# =============================================================================
# checks.mk  gate-level checks of both levels and their bad cases
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Databases the checks read. Scan shift takes the scan stage until the final
# databases exist. Netlists for simulation are written from the databases
# without taps, fillers and decaps.
SCAN_STAGE  ?= scan
CHECK_STAGE ?= final

SCAN_UPPER_ODB    ?= $(UPPER_DIR)/$(SCAN_STAGE).odb
SCAN_TOP_ODB      ?= $(TOP_DIR)/$(SCAN_STAGE).odb
SCAN_UPPER_CHAINS ?= $(UPPER_DIR)/scan_chains.json
SCAN_TOP_CHAINS   ?= $(TOP_DIR)/scan_chains.json
CHECK_UPPER_ODB   ?= $(UPPER_DIR)/$(CHECK_STAGE).odb
CHECK_TOP_ODB     ?= $(TOP_DIR)/$(CHECK_STAGE).odb

CHECKS_DIR ?= $(BUILD)/checks

# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------

# The kit's Verilog models are RVT only. The LVT and SLVT cells behave alike,
# so their models are the RVT ones renamed.
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_MODELS  = $(CHECKS_DIR)/cells.v scripts/checks/sram_supply.sv tb/models/fakeram7_256x34.sv tb/models/fakeram7_256x256.sv
IVERILOG    = iverilog -g2012
SIM_TIMEOUT = 1800

$(CHECKS_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(CELL_MODELS)"
	@for vt in R L SL; do \
	    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $(CELL_MODELS) || exit 1; \
	done > $@

# One line for a check's verdict, the failures above it
define verdict
	if [ $$status = 0 ]; then \
	    echo "$(1): PASS ($(2))"; \
	else \
	    grep -h "^FAIL" $(3) 2>/dev/null | head -20; \
	    echo "$(1): FAIL (logs in $(4))"; \
	    exit 1; \
	fi
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Each chain is traced through the netlist against the chain list, then a
# stream shifts through all chains of the level at once, followed by a
# capture and 64 more shift cycles, with pm_q_on_req watched throughout
# (DR-7). The top's simulation holds the partition's netlist, so chains 18
# and 19 run through it.
SCAN_OUT = $(CHECKS_DIR)/scan

# $(1) level, $(2) database, $(3) chain list, $(4) output folder, $(5) more
# netlists, $(6) compile options, $(7) more trace settings, $(8) run options
define scan_level
	rm -f $(4)/$(1).*; \
	LEVEL=$(1) DESIGN=$(2) CHAINS=$(3) TABLE=$(4)/$(1).chains $(7) \
	    $(OPENROAD) scripts/checks/scan_trace.tcl > $(4)/$(1).trace.log 2>&1 || status=1; \
	ODB=$(2) NETLIST=$(4)/$(1).v \
	    $(OPENROAD) scripts/checks/write_netlist.tcl > $(4)/$(1).netlist.log 2>&1 || status=1; \
	$(IVERILOG) $(6) -s scan_tb -o $(4)/$(1).vvp scripts/checks/scan_tb.sv $(4)/$(1).v $(5) $(SIM_MODELS) \
	    > $(4)/$(1).compile.log 2>&1 || status=1; \
	timeout $(SIM_TIMEOUT) vvp -n $(4)/$(1).vvp +chains=$(4)/$(1).chains $(8) > $(4)/$(1).sim.log 2>&1 || status=1; \
	grep -q "^PASS shift" $(4)/$(1).sim.log || status=1
endef

.PHONY: check-scan check-scan-bad
check-scan: $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_OUT)
	@status=0; \
	$(call scan_level,ferret_upper,$(SCAN_UPPER_ODB),$(SCAN_UPPER_CHAINS),$(SCAN_OUT),,-DPARTITION,,); \
	$(call scan_level,ferret_drs,$(SCAN_TOP_ODB),$(SCAN_TOP_CHAINS),$(SCAN_OUT),$(SCAN_OUT)/ferret_upper.v,,UPPER_TABLE=$(SCAN_OUT)/ferret_upper.chains,); \
	$(call verdict,check-scan,$(SCAN_UPPER_ODB) and $(SCAN_TOP_ODB): every chain shifts at its listed length; pm_q_on_req high through shift and capture,$(SCAN_OUT)/*.log,$(SCAN_OUT))

# Two bad cases: chain 1 of the partition loses a flop, which both the trace
# and the shift must find, and the top's rail request loses its test_mode
# term, which the rail watch must find
SCAN_BAD_OUT = $(CHECKS_DIR)/bad/scan

check-scan-bad: $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_BAD_OUT)
	@ODB=$(SCAN_UPPER_ODB) CHAINS=$(SCAN_UPPER_CHAINS) BROKEN=$(SCAN_BAD_OUT)/chain_break.odb \
	    $(OPENROAD) tests/cases/scan_chain_break.tcl > $(SCAN_BAD_OUT)/chain_break.log 2>&1 \
	    || { echo "check-scan-bad: FAIL (the bad case could not be made, see $(SCAN_BAD_OUT)/chain_break.log)"; exit 1; }
	@ODB=$(SCAN_TOP_ODB) BROKEN=$(SCAN_BAD_OUT)/rail_cut.odb \
	    $(OPENROAD) tests/cases/scan_rail_cut.tcl > $(SCAN_BAD_OUT)/rail_cut.log 2>&1 \
	    || { echo "check-scan-bad: FAIL (the bad case could not be made, see $(SCAN_BAD_OUT)/rail_cut.log)"; exit 1; }
	@status=0; \
	$(call scan_level,ferret_upper,$(SCAN_BAD_OUT)/chain_break.odb,$(SCAN_UPPER_CHAINS),$(SCAN_BAD_OUT),,-DPARTITION,,); \
	if [ $$status = 0 ]; then echo "check-scan-bad: FAIL (check-scan passed a chain cut short)"; exit 1; fi; \
	grep -h "^FAIL" $(SCAN_BAD_OUT)/ferret_upper.trace.log $(SCAN_BAD_OUT)/ferret_upper.sim.log; \
	grep -q "^FAIL chain:" $(SCAN_BAD_OUT)/ferret_upper.trace.log \
	    || { echo "check-scan-bad: FAIL (the trace missed the cut)"; exit 1; }; \
	grep -q "^FAIL shift: chain 1 " $(SCAN_BAD_OUT)/ferret_upper.sim.log \
	    || { echo "check-scan-bad: FAIL (the shift missed the cut)"; exit 1; }; \
	status=0; \
	$(call scan_level,ferret_drs,$(SCAN_BAD_OUT)/rail_cut.odb,$(SCAN_TOP_CHAINS),$(SCAN_BAD_OUT),$(SCAN_BAD_OUT)/ferret_upper.v,,UPPER_TABLE=$(SCAN_BAD_OUT)/ferret_upper.chains,+stop_on_fail); \
	if [ $$status = 0 ]; then echo "check-scan-bad: FAIL (check-scan passed a rail request without test_mode)"; exit 1; fi; \
	grep -m 1 "^FAIL rail: .* in test mode" $(SCAN_BAD_OUT)/ferret_drs.sim.log \
	    || { echo "check-scan-bad: FAIL (the rail watch missed the cut)"; exit 1; }; \
	echo "check-scan-bad: PASS (a chain cut short and a rail request without test_mode are both caught)"

# -----------------------------------------------------------------------------
# Four-state runs of both netlists together
# -----------------------------------------------------------------------------

# The xprop run makes a cold start by both resets, then runs idle cycles and
# a few lower-half beats, with every control output known from the first
# cycle after reset. The domain_off run holds every output, register and
# macro word of the partition unknown while the regulator reports VDD_Q off,
# with every clamp output at 0 then. After each of two power-ups it
# reconfigures and expects the upper queues scheduled correctly from that
# unknown state, with links written to and read back from all four upper
# link banks. The partition's registers and macros are listed from its
# database for the testbench.
GATE_OUT = $(CHECKS_DIR)/gate

# $(1) run, $(2) top database, $(3) partition database, $(4) output folder,
# $(5) run options. The models and their package go ahead of the testbench,
# which imports from the package.
define gate_run
	rm -rf $(4)/$(1).*; \
	mkdir -p $(4)/$(1).include; \
	ODB=$(2) NETLIST=$(4)/$(1).ferret_drs.v \
	    $(OPENROAD) scripts/checks/write_netlist.tcl > $(4)/$(1).netlist.log 2>&1 || status=1; \
	ODB=$(3) NETLIST=$(4)/$(1).ferret_upper.v \
	    $(OPENROAD) scripts/checks/write_netlist.tcl >> $(4)/$(1).netlist.log 2>&1 || status=1; \
	ODB=$(2) CLAMPS=$(4)/$(1).include/clamps.vh \
	    $(OPENROAD) scripts/checks/clamp_list.tcl >> $(4)/$(1).netlist.log 2>&1 || status=1; \
	ODB=$(3) STATE=$(4)/$(1).include/state.vh \
	    $(OPENROAD) scripts/checks/state_list.tcl >> $(4)/$(1).netlist.log 2>&1 || status=1; \
	$(IVERILOG) -I $(4)/$(1).include -s gate_tb -o $(4)/$(1).vvp $(SIM_MODELS) scripts/checks/gate_tb.sv \
	    $(4)/$(1).ferret_drs.v $(4)/$(1).ferret_upper.v > $(4)/$(1).compile.log 2>&1 || status=1; \
	timeout $(SIM_TIMEOUT) vvp -n $(4)/$(1).vvp $(5) > $(4)/$(1).sim.log 2>&1 || status=1; \
	grep -q "^PASS" $(4)/$(1).sim.log || status=1
endef

.PHONY: check-xprop check-xprop-bad check-domain-off check-domain-off-bad
check-xprop: $(CHECKS_DIR)/cells.v
	@mkdir -p $(GATE_OUT)
	@status=0; \
	$(call gate_run,xprop,$(CHECK_TOP_ODB),$(CHECK_UPPER_ODB),$(GATE_OUT),+xprop); \
	$(call verdict,check-xprop,$(CHECK_TOP_ODB) and $(CHECK_UPPER_ODB): no control output unknown in 400 cycles after a cold start,$(GATE_OUT)/xprop.*.log,$(GATE_OUT))

check-domain-off: $(CHECKS_DIR)/cells.v
	@mkdir -p $(GATE_OUT)
	@status=0; \
	$(call gate_run,domain_off,$(CHECK_TOP_ODB),$(CHECK_UPPER_ODB),$(GATE_OUT),+domain_off); \
	$(call verdict,check-domain-off,$(CHECK_TOP_ODB) and $(CHECK_UPPER_ODB): partition held unknown and clamps at 0 while VDD_Q is off and upper queues served from unknown after two power-ups,$(GATE_OUT)/domain_off.*.log,$(GATE_OUT))

# The port register of dma_ready loses its reset, one clamp is held open,
# one clamp is fed through a buffer, and a write queue flag of link bank L4
# loses its reset. Each run must fail for that reason.
GATE_BAD_OUT   = $(CHECKS_DIR)/bad/gate
LOST_RESET_OUT = $(GATE_BAD_OUT)/partition

check-xprop-bad: $(CHECKS_DIR)/cells.v
	@mkdir -p $(GATE_BAD_OUT)
	@ODB=$(CHECK_TOP_ODB) BROKEN=$(GATE_BAD_OUT)/lost_reset.odb \
	    $(OPENROAD) tests/cases/xprop_lost_reset.tcl > $(GATE_BAD_OUT)/lost_reset.log 2>&1 \
	    || { echo "check-xprop-bad: FAIL (the bad case could not be made, see $(GATE_BAD_OUT)/lost_reset.log)"; exit 1; }
	@status=0; \
	$(call gate_run,xprop,$(GATE_BAD_OUT)/lost_reset.odb,$(CHECK_UPPER_ODB),$(GATE_BAD_OUT),+xprop +stop_on_fail); \
	grep -h "^FAIL" $(GATE_BAD_OUT)/xprop.sim.log; \
	if [ $$status = 0 ]; then echo "check-xprop-bad: FAIL (check-xprop passed a port register without reset)"; exit 1; fi; \
	grep -m 1 "^FAIL xprop: cycle" $(GATE_BAD_OUT)/xprop.sim.log | grep -q "dma_ready x\|dma_ready is x" \
	    || { echo "check-xprop-bad: FAIL (the run failed, but not on dma_ready)"; exit 1; }; \
	echo "check-xprop-bad: PASS (dma_ready unknown after reset is caught)"

check-domain-off-bad: $(CHECKS_DIR)/cells.v
	@mkdir -p $(GATE_BAD_OUT)
	@ODB=$(CHECK_TOP_ODB) BROKEN=$(GATE_BAD_OUT)/clamp_open.odb \
	    $(OPENROAD) tests/cases/clamp_open.tcl > $(GATE_BAD_OUT)/clamp_open.log 2>&1 \
	    || { echo "check-domain-off-bad: FAIL (the bad case could not be made, see $(GATE_BAD_OUT)/clamp_open.log)"; exit 1; }
	@status=0; \
	$(call gate_run,domain_off,$(GATE_BAD_OUT)/clamp_open.odb,$(CHECK_UPPER_ODB),$(GATE_BAD_OUT),+domain_off +stop_on_fail); \
	grep -h "^FAIL" $(GATE_BAD_OUT)/domain_off.sim.log; \
	if [ $$status = 0 ]; then echo "check-domain-off-bad: FAIL (check-domain-off passed an open clamp)"; exit 1; fi; \
	grep -m 1 "^FAIL domain_off: cycle" $(GATE_BAD_OUT)/domain_off.sim.log | grep -q ": clamp [0-9]* of" \
	    || { echo "check-domain-off-bad: FAIL (the run failed, but not on the clamp)"; exit 1; }; \
	echo "check-domain-off-bad: PASS (an open clamp with VDD_Q off is caught)"
	@ODB=$(CHECK_TOP_ODB) BROKEN=$(GATE_BAD_OUT)/clamp_buffered.odb \
	    $(OPENROAD) tests/cases/clamp_buffered.tcl > $(GATE_BAD_OUT)/clamp_buffered.log 2>&1 \
	    || { echo "check-domain-off-bad: FAIL (the buffered case could not be made, see $(GATE_BAD_OUT)/clamp_buffered.log)"; exit 1; }
	@if ODB=$(GATE_BAD_OUT)/clamp_buffered.odb CLAMPS=$(GATE_BAD_OUT)/clamp_buffered.vh \
	    $(OPENROAD) scripts/checks/clamp_list.tcl > $(GATE_BAD_OUT)/clamp_buffered.list.log 2>&1; then \
	    echo "check-domain-off-bad: FAIL (check-domain-off passed a buffer before a clamp)"; exit 1; \
	fi; \
	grep -h "^FAIL isolation" $(GATE_BAD_OUT)/clamp_buffered.list.log; \
	grep "^FAIL isolation" $(GATE_BAD_OUT)/clamp_buffered.list.log | grep -q "cursor_read_data\[0\] drives clamp_buffered_cell" \
	    || { echo "check-domain-off-bad: FAIL (the clamp list failed, but not on the buffer)"; exit 1; }; \
	echo "check-domain-off-bad: PASS (a buffer before a clamp is caught)"
	@mkdir -p $(LOST_RESET_OUT)
	@ODB=$(CHECK_UPPER_ODB) BROKEN=$(LOST_RESET_OUT)/lost_reset.odb \
	    $(OPENROAD) tests/cases/domain_off_lost_reset.tcl > $(LOST_RESET_OUT)/lost_reset.log 2>&1 \
	    || { echo "check-domain-off-bad: FAIL (the partition case could not be made, see $(LOST_RESET_OUT)/lost_reset.log)"; exit 1; }
	@status=0; \
	$(call gate_run,domain_off,$(CHECK_TOP_ODB),$(LOST_RESET_OUT)/lost_reset.odb,$(LOST_RESET_OUT),+domain_off +stop_on_fail); \
	grep -h "^FAIL" $(LOST_RESET_OUT)/domain_off.sim.log; \
	if [ $$status = 0 ]; then echo "check-domain-off-bad: FAIL (check-domain-off passed a partition register without reset)"; exit 1; fi; \
	grep -q "^FAIL domain_off: stopped at the first failure" $(LOST_RESET_OUT)/domain_off.sim.log \
	    || { echo "check-domain-off-bad: FAIL (the partition case did not run to its first failure)"; exit 1; }; \
	awk '/^UPPER_ON at cycle/ { on = 1 } /^FAIL domain_off: cycle/ { exit !on }' $(LOST_RESET_OUT)/domain_off.sim.log \
	    || { echo "check-domain-off-bad: FAIL (the partition case failed before the first power-up)"; exit 1; }; \
	echo "check-domain-off-bad: PASS (a partition register without reset, unknown after power-up, is caught)"

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

# Logic cells only: taps, fillers and decaps are left out of the count
SLVT_OUT = $(CHECKS_DIR)/slvt

.PHONY: check-slvt check-slvt-bad
check-slvt:
	@mkdir -p $(SLVT_OUT)
	@status=0; \
	DESIGNS="ferret_upper $(CHECK_UPPER_ODB) ferret_drs $(CHECK_TOP_ODB)" \
	    $(OPENROAD) scripts/checks/slvt_share.tcl 2>&1 | tee $(SLVT_OUT)/slvt.log || status=1; \
	$(call verdict,check-slvt,$(CHECK_STAGE) databases: $$(tail -1 $(SLVT_OUT)/slvt.log),$(SLVT_OUT)/slvt.log,$(SLVT_OUT))

check-slvt-bad:
	@mkdir -p $(SLVT_OUT)
	@status=0; \
	DESIGNS="ferret_drs tests/cases/slvt_bad.def" \
	    $(OPENROAD) scripts/checks/slvt_share.tcl > $(SLVT_OUT)/slvt_bad.log 2>&1 || status=1; \
	grep -h "^FAIL" $(SLVT_OUT)/slvt_bad.log; \
	if [ $$status = 0 ]; then echo "check-slvt-bad: FAIL (check-slvt passed the bad case)"; exit 1; fi; \
	grep -q "^FAIL slvt: ferret_drs" $(SLVT_OUT)/slvt_bad.log \
	    || { echo "check-slvt-bad: FAIL (the count did not run)"; exit 1; }; \
	echo "check-slvt-bad: PASS (an SLVT share above 28% of logic cells is caught)"

# -----------------------------------------------------------------------------
# Floorplan check: chains and bumps
# -----------------------------------------------------------------------------

# The chain, bump and clamp rules on a stitched top of their own, since the
# floorplan bad case has no partition, no clamps and no chains
.PHONY: check-floorplan-chains-bad
check-floorplan-chains-bad:
	@mkdir -p $(CHECKS_DIR)
	@! LEVEL=ferret_drs DESIGN=tests/cases/floorplan_chains_bad.def CASE_LEFS=tests/cases/floorplan_bad_partition.lef \
	    CHAINS=tests/cases/scan_chains_bad.json BUMPS=tests/cases/bumps_bad.csv \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_chains_bad.log 2>&1
	@for rule in chain chain_domain chain_length chain_exclude chain_sync bump bump_pitch bump_supply bump_strap clamp input_driver; do \
	    grep -q "^FAIL $$rule:" $(CHECKS_DIR)/floorplan_chains_bad.log \
	        || { echo "check-floorplan-chains-bad: FAIL (no $$rule failure)"; exit 1; }; \
	done
	@echo "check-floorplan-chains-bad: PASS (every chain, bump, clamp and input driver rule fails on the bad case)"
