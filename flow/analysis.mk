# =============================================================================
# analysis.mk  flat timing of both levels and their summed IR drop
# =============================================================================

# The Makefile includes this file ahead of its own folders, so those folders
# appear only in recipes, where they are expanded late.

STA = sta -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

FLAT_CORNERS ?= SS TT FF
FLAT_MODES   ?= func func_qoff shift

# Final netlists and parasitics from each level's sign-off run
FLAT_TOP_OUT   ?= $(SIGNOFF_OUT)/ferret_drs
FLAT_UPPER_OUT ?= $(SIGNOFF_OUT)/ferret_upper
FLAT_DIR       ?= $(BUILD)/flat_timing

# Placed netlists with estimated parasitics, while no level is routed
FLAT_VIEWS      ?= $(BUILD)/flat_views
FLAT_PLACED_DIR ?= $(BUILD)/flat_timing_placed

# One sta session for each mode and corner, which checks setup, hold, slew
# and capacitance. Every session leaves a summary, and the target fails
# unless each summary ends in PASS.
# $(1) top's folder, $(2) partition's folder, $(3) parasitics, $(4) reports
define flat_timing
	rm -rf $(4)
	mkdir -p $(4)
	@failed=""; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    run=$${mode}_$$corner; \
	    echo "flat timing $$mode $$corner"; \
	    CORNER=$$corner MODE=$$mode TOP_OUT=$(1) UPPER_OUT=$(2) PARASITICS=$(3) REPORT_DIR=$(4) \
	        $(STA) scripts/flat_timing.tcl > $(4)/$$run.log 2>&1; \
	    status=$$?; \
	    [ -s $(4)/$$run.summary ] || echo "FAIL $$mode $$corner: sta stopped, see $(4)/$$run.log" > $(4)/$$run.summary; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $(4)/$$run.summary | grep -q '^PASS'; then failed="$$failed $$run"; fi; \
	    { cat $(4)/$$run.summary; echo; } >> $(4)/summary.txt; \
	done; done; \
	cat $(4)/summary.txt; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi
endef

.PHONY: flat-timing flat-timing-placed flat-timing-bad

flat-timing:
	$(call flat_timing,$(FLAT_TOP_OUT),$(FLAT_UPPER_OUT),extracted,$(FLAT_DIR))

flat-timing-placed:
	mkdir -p $(FLAT_VIEWS)
	$(UPPER_ENV) VIEW_DIR=$(FLAT_VIEWS)/ferret_upper $(OPENROAD) scripts/flat_placed_views.tcl \
	    > $(FLAT_VIEWS)/ferret_upper.log 2>&1
	$(TOP_ENV) VIEW_DIR=$(FLAT_VIEWS)/ferret_drs $(OPENROAD) scripts/flat_placed_views.tcl \
	    > $(FLAT_VIEWS)/ferret_drs.log 2>&1
	$(call flat_timing,$(FLAT_VIEWS)/ferret_drs,$(FLAT_VIEWS)/ferret_upper,estimated,$(FLAT_PLACED_DIR))

# Flat timing's worst boundary paths of each mode and corner, timed again
# through the partition's view of the corner on the top's final netlist and
# parasitics, as the top's sign-off reads them (design review, IF-8). A
# report, not a check: it fails only where a run cannot be made.
BOUNDARY_DIR ?= $(BUILD)/boundary_compare

.PHONY: boundary-compare
boundary-compare:
	rm -rf $(BOUNDARY_DIR)
	mkdir -p $(BOUNDARY_DIR)
	@failed=""; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    run=$${mode}_$$corner; \
	    CORNER=$$corner MODE=$$mode TOP_OUT=$(FLAT_TOP_OUT) FLAT_DIR=$(FLAT_DIR) REPORT_DIR=$(BOUNDARY_DIR) \
	        UPPER_VIEW=$(abspath $(UPPER_DIR))/ferret_upper_$$corner.lib \
	        $(STA) scripts/boundary_views.tcl > $(BOUNDARY_DIR)/$$run.log 2>&1; \
	    status=$$?; \
	    tail -n 1 $(BOUNDARY_DIR)/$$run.txt 2>/dev/null | grep -q '^DONE' && [ $$status -eq 0 ] || failed="$$failed $$run"; \
	    tail -n 1 $(BOUNDARY_DIR)/$$run.txt 2>/dev/null || echo "FAIL $$run: sta stopped, see $(BOUNDARY_DIR)/$$run.log"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "boundary comparison could not run:$$failed"; exit 1; fi

# The script must stop on a missing SPEF and on a partition netlist that does
# not link, each with its own message. Two small netlists stand in for the
# levels, since neither case reaches the parasitics. It must also fail a case
# that meets setup and hold but whose long top wire brings the partition's
# first cells over the slew limit (tests/cases/flat_slew_*).
FLAT_BAD = $(BUILD)/flat_timing_bad

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/top/layout $(FLAT_BAD)/top/parasitics $(FLAT_BAD)/upper/layout $(FLAT_BAD)/upper/parasitics
	echo "module ferret_drs (core_clk); input core_clk; ferret_upper u_upper (.core_clk(core_clk)); endmodule" \
	    > $(FLAT_BAD)/top/layout/final.v
	echo "module ferret_other (core_clk); input core_clk; endmodule" > $(FLAT_BAD)/upper/layout/final.v
	touch $(FLAT_BAD)/top/parasitics/SS.spef
	! CORNER=SS MODE=func TOP_OUT=$(FLAT_BAD)/top UPPER_OUT=$(FLAT_BAD)/upper REPORT_DIR=$(FLAT_BAD)/no_spef \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/no_spef.log 2>&1
	grep -q '^FAIL func SS: missing .*upper/parasitics/SS.spef' $(FLAT_BAD)/no_spef.log
	touch $(FLAT_BAD)/upper/parasitics/SS.spef
	! CORNER=SS MODE=func TOP_OUT=$(FLAT_BAD)/top UPPER_OUT=$(FLAT_BAD)/upper REPORT_DIR=$(FLAT_BAD)/no_module \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/no_module.log 2>&1
	grep -q '^FAIL func SS: link:' $(FLAT_BAD)/no_module.log
	mkdir -p $(FLAT_BAD)/slew_top/layout $(FLAT_BAD)/slew_top/parasitics \
	    $(FLAT_BAD)/slew_upper/layout $(FLAT_BAD)/slew_upper/parasitics
	cp tests/cases/flat_slew_top.v      $(FLAT_BAD)/slew_top/layout/final.v
	cp tests/cases/flat_slew_top.spef   $(FLAT_BAD)/slew_top/parasitics/SS.spef
	cp tests/cases/flat_slew_upper.v    $(FLAT_BAD)/slew_upper/layout/final.v
	cp tests/cases/flat_slew_upper.spef $(FLAT_BAD)/slew_upper/parasitics/SS.spef
	! CORNER=SS MODE=func SDC=tests/cases/flat_slew.sdc TOP_OUT=$(FLAT_BAD)/slew_top \
	    UPPER_OUT=$(FLAT_BAD)/slew_upper REPORT_DIR=$(FLAT_BAD)/slew \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/slew.log 2>&1
	grep -Eq '^setup +WNS +[0-9.]+ ps' $(FLAT_BAD)/slew.log
	grep -Eq '^hold +WNS +[0-9.]+ ps' $(FLAT_BAD)/slew.log
	grep -Eq '^max slew +pins over the limit 2$$' $(FLAT_BAD)/slew.log
	grep -Eq '^  u_upper/input2/A +[0-9.]+ ps, limit 320.0$$' $(FLAT_BAD)/slew.log
	grep -q '^FAIL func SS: report in' $(FLAT_BAD)/slew.log
	@echo "flat timing fails on the bad cases as it should"

# -----------------------------------------------------------------------------
# Summed IR drop
# -----------------------------------------------------------------------------

IR_TOP_REPORT   ?= $(SIGNOFF_OUT)/ferret_drs/report.json
IR_UPPER_REPORT ?= $(SIGNOFF_OUT)/ferret_upper/report.json

.PHONY: ir-sum ir-sum-bad

ir-sum:
	python3 scripts/ir_sum.py --top $(IR_TOP_REPORT) --partition $(IR_UPPER_REPORT) \
	    --config signoff/ferret_drs.toml --bumps flow/top/bumps.csv

# A partition run without its ground figure, then one whose drop takes the
# sum over the limit
IR_BAD = $(BUILD)/ir_sum_bad

ir-sum-bad:
	mkdir -p $(IR_BAD)
	@echo '{"top": "ferret_drs", "checks": {"ir": {"items": [' \
	    '{"name": "drop/VDD_Q", "status": "pass", "text": "1.5 % (at most 2), 10.5 mV at top_cell (1, 1)"},' \
	    '{"name": "drop/VSS", "status": "pass", "text": "1.9 % (at most 2), 13.3 mV at top_cell (1, 1)"}]}}}' \
	    > $(IR_BAD)/top.json
	@echo '{"top": "ferret_upper", "checks": {"ir": {"items": [' \
	    '{"name": "drop/VDD", "status": "pass", "text": "0.3 % (at most 0.4), 2.1 mV at upper_cell (1, 1)"}]}}}' \
	    > $(IR_BAD)/no_ground.json
	@echo '{"top": "ferret_upper", "checks": {"ir": {"items": [' \
	    '{"name": "drop/VDD", "status": "pass", "text": "0.3 % (at most 0.4), 2.1 mV at upper_cell (1, 1)"},' \
	    '{"name": "drop/VSS", "status": "fail", "text": "0.6 % (at most 0.4), 4.2 mV at upper_cell (1, 1)"}]}}}' \
	    > $(IR_BAD)/over.json
	! python3 scripts/ir_sum.py --top $(IR_BAD)/top.json --partition $(IR_BAD)/no_ground.json > $(IR_BAD)/no_ground.log
	grep -q '^FAIL missing figure drop/VSS' $(IR_BAD)/no_ground.log
	! python3 scripts/ir_sum.py --top $(IR_BAD)/top.json --partition $(IR_BAD)/over.json > $(IR_BAD)/over.log
	grep -q '^FAIL VSS drops 2.500% at peak power' $(IR_BAD)/over.log
	@echo "IR sum fails on the bad cases as it should"

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

# Insertion delay and skew at the port registers, the macros and all
# registers of each level's final database, at SS on its extracted parasitics
CLOCK_CORNER ?= SS

.PHONY: clock-report
clock-report:
	$(call run_stage,$(UPPER_DIR),$(UPPER_ENV) STAGE=final CORNER_NAME=$(CLOCK_CORNER) SDC=constraints/ferret_upper.func.sdc,flow/scripts/clock_report.tcl,clock_report_$(CLOCK_CORNER))
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) STAGE=final CORNER_NAME=$(CLOCK_CORNER) SDC=constraints/ferret_drs.func.sdc,flow/scripts/clock_report.tcl,clock_report_$(CLOCK_CORNER))

# -----------------------------------------------------------------------------
# The top's drop with the partition's current spread along its supply straps
# -----------------------------------------------------------------------------

# Sign-off's ir check takes a hardened block's current in at one node of each
# supply pin, the middle of each of the partition's M7 straps. This analysis
# lets it in every 5.4 um, where the partition's own M6 straps cross them,
# and adds the partition's own drop as ir-sum does. It reads the top's
# sign-off run (layout, power per instance) and the partition's.
IR_DIST_DIR  ?= $(BUILD)/ir_distributed
IR_DIST_STEP ?= 5.4
IR_DIST_RUN  ?= $(SIGNOFF_OUT)/ferret_drs

.PHONY: ir-distributed ir-distributed-bad

ir-distributed:
	@status=0; \
	python3 scripts/ir_distributed.py --odb $(IR_DIST_RUN)/layout/final.odb --top-run $(IR_DIST_RUN) \
	    --partition-report $(IR_UPPER_REPORT) --config signoff/ferret_drs.toml \
	    --step $(IR_DIST_STEP) --out $(IR_DIST_DIR) || status=1; \
	if [ -f $(IR_DIST_DIR)/top.json ]; then \
	    python3 scripts/ir_sum.py --top $(IR_DIST_DIR)/top.json --partition $(IR_UPPER_REPORT) \
	        --config signoff/ferret_drs.toml --bumps flow/top/bumps.csv || status=1; \
	else status=1; fi; \
	exit $$status

# Whole straps, as sign-off takes them, must fail the top's 2% share
ir-distributed-bad:
	! $(MAKE) --no-print-directory IR_DIST_STEP=0 IR_DIST_DIR=$(BUILD)/ir_distributed_bad ir-distributed \
	    > $(BUILD)/ir_distributed_bad.log 2>&1
	grep -q '^FAIL VDD_Q: ' $(BUILD)/ir_distributed_bad.log
	@echo "the distributed IR analysis fails on whole straps as it should"
