# =============================================================================
# handoff.mk  stand-alone SDC, hand-off set and its read-back
# =============================================================================

# The level folders are named in recipes only, since the Makefile may
# include this file ahead of its own folders.

HANDOFF                    ?= build/handoff
HANDOFF_SDC_DIR            ?= $(BUILD)/handoff_sdc
HANDOFF_READBACK           ?= $(BUILD)/handoff_readback
HANDOFF_CORNERS            ?= SS TT FF
HANDOFF_LEVELS              = ferret_upper ferret_drs
HANDOFF_MODES_ferret_upper  = func shift
HANDOFF_MODES_ferret_drs    = func func_qoff shift
HANDOFF_LOWER_ferret_drs    = ferret_upper

# Four threads a run, since the machine is shared with other jobs
HANDOFF_OPENROAD = openroad -threads 4 -no_init -no_splash -exit

# HANDOFF_BUILT=1 takes a build folder's final views as they stand, such as
# one copied from a run without its stage databases, where make would
# otherwise rebuild every stage before the final one.
HANDOFF_BUILT ?=

# The run whose build folder the read-back names in its summary
HANDOFF_RUN ?= $(BUILD)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

.PHONY: handoff-views
handoff-views:
	$(MAKE) top-final upper-final $(UPPER_LEF) $(UPPER_LIBS) $(TOP_DIR)/ferret_drs.lef \
	    $(foreach corner,SS TT FF,$(TOP_DIR)/ferret_drs_$(corner).lib) \
	    $(TOP_DIR)/pin_order.csv $(UPPER_DIR)/pin_order.csv

# -----------------------------------------------------------------------------
# Stand-alone SDC
# -----------------------------------------------------------------------------

# One OpenROAD run writes the file of a mode and corner from the committed
# constraints, and a second times the final database with that file alone
# and compares the port slacks. $(1) level, $(2) mode, $(3) corner
define handoff_sdc_run
	run=$(1).$(2).$(3); \
	echo "hand-off SDC $$run"; \
	if LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) MODE=$(2) CORNER_NAME=$(3) SDC=constraints/$(1).$(2).sdc \
	    OUT_DIR=$(HANDOFF_SDC_DIR) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$$run.log 2>&1; then \
	    LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) MODE=$(2) CORNER_NAME=$(3) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$$run.sdc \
	        RECORD=$(HANDOFF_SDC_DIR)/$$run.ports $(HANDOFF_OPENROAD) scripts/handoff_sdc_check.tcl \
	        > $(HANDOFF_SDC_DIR)/$$run.check.log 2>&1; \
	else \
	    echo "FAIL $$run: the generator stopped, see $(HANDOFF_SDC_DIR)/$$run.log" > $(HANDOFF_SDC_DIR)/$$run.check.log; \
	fi; \
	grep -h '^  \|^PASS\|^FAIL' $(HANDOFF_SDC_DIR)/$$run.check.log >> $(HANDOFF_SDC_DIR)/summary.txt; \
	tail -n 1 $(HANDOFF_SDC_DIR)/$$run.check.log; \
	tail -n 1 $(HANDOFF_SDC_DIR)/$$run.check.log | grep -q '^PASS' || failed="$$failed $$run";
endef

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(if $(HANDOFF_BUILT),,handoff-views)
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_sdc_run,$(level),$(mode),$(corner))))) \
	if [ -n "$$failed" ]; then echo "hand-off SDC failed:$$failed"; exit 1; fi

# Budgets counted from the clock's edge instead of its arrival at the
# registers must fail the comparison, and so must the committed file, which
# still sources the sign-off tool's sdc.tcl
HANDOFF_SDC_BAD = $(BUILD)/handoff_sdc_bad

handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)
	test -s $(HANDOFF_SDC_DIR)/ferret_upper.func.SS.sdc
	sed -E 's/^(set_input_delay +-clock core_clk -max +)[0-9.]+/\1700/' \
	    $(HANDOFF_SDC_DIR)/ferret_upper.func.SS.sdc > $(HANDOFF_SDC_BAD)/edge.sdc
	! LEVEL=ferret_upper LEVEL_DIR=$(BUILD)/ferret_upper MODE=func CORNER_NAME=SS HANDOFF_SDC=$(HANDOFF_SDC_BAD)/edge.sdc \
	    RECORD=$(HANDOFF_SDC_DIR)/ferret_upper.func.SS.ports $(HANDOFF_OPENROAD) scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_SDC_BAD)/edge.log 2>&1
	grep -q '^FAIL setup from inputs' $(HANDOFF_SDC_BAD)/edge.log
	! LEVEL=ferret_upper LEVEL_DIR=$(BUILD)/ferret_upper MODE=func CORNER_NAME=SS HANDOFF_SDC=constraints/ferret_upper.func.sdc \
	    RECORD=$(HANDOFF_SDC_DIR)/ferret_upper.func.SS.ports $(HANDOFF_OPENROAD) scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_SDC_BAD)/sourced.log 2>&1
	grep -q '^FAIL ferret_upper func SS: .* still sources the sign-off tool.s sdc.tcl' $(HANDOFF_SDC_BAD)/sourced.log
	@echo "hand-off SDC check fails on the bad cases as it should"

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------

# The stand-alone SDC files, one for each mode and corner, stand beside the
# views. The committed constraints go under constraints/, since they read
# the sign-off tool's sdc.tcl.
.PHONY: handoff-set
handoff-set: handoff-sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ferret_drs/constraints $(HANDOFF)/ferret_upper/constraints
	for level in $(HANDOFF_LEVELS); do \
	    dir=$(BUILD)/$$level; out=$(HANDOFF)/$$level; \
	    cp $$dir/final.gds $$out/$$level.gds; \
	    cp $$dir/final.v $$out/$$level.v; \
	    cp $$dir/$$level.lef $$dir/$${level}_*.lib $$out/; \
	    for corner in SS TT FF; do cp $$dir/final.$$corner.spef $$out/$$level.$$corner.spef; done; \
	    cp $$dir/pin_order.csv $$out/$$level.pins.csv; \
	    cp $$dir/scan_chains.json $$out/$$level.scan_chains.json; \
	    cp constraints/$$level.*.sdc $$out/constraints/; \
	    cp $(HANDOFF_SDC_DIR)/$$level.*.sdc $$out/; \
	done
	cp upf/ferret_drs.upf $(HANDOFF)/ferret_drs/
	ls -l $(HANDOFF)/*

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

# $(1) level, $(2) mode, $(3) corner
define handoff_readback_run
	run=$(1).$(2).$(3); \
	echo "read-back $$run"; \
	LEVEL=$(1) LOWER="$(HANDOFF_LOWER_$(1))" HANDOFF_DIR=$(HANDOFF) MODE=$(2) CORNER_NAME=$(3) \
	    $(HANDOFF_OPENROAD) scripts/readback.tcl > $(HANDOFF_READBACK)/$$run.log 2>&1 || failed="$$failed $$run"; \
	sed -n '/^== /,$$p' $(HANDOFF_READBACK)/$$run.log | grep -v '^HEAD \|^ROW \|^NOTE ' >> $(HANDOFF_READBACK)/runs.txt; \
	grep -h '^NOTE ' $(HANDOFF_READBACK)/$$run.log >> $(HANDOFF_READBACK)/notes.txt; \
	grep -h '^ROW ' $(HANDOFF_READBACK)/$$run.log >> $(HANDOFF_READBACK)/rows.txt || \
	    echo "ROW  $(1) $(2) $(3): read-back stopped, see $(HANDOFF_READBACK)/$$run.log" >> $(HANDOFF_READBACK)/rows.txt; \
	[ -s $(HANDOFF_READBACK)/head.txt ] || grep -h '^HEAD ' $(HANDOFF_READBACK)/$$run.log > $(HANDOFF_READBACK)/head.txt;
endef

.PHONY: handoff-readback handoff-readback-bad
handoff-readback:
	test -d $(HANDOFF)/ferret_drs && test -d $(HANDOFF)/ferret_upper
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
	    $(call handoff_readback_run,$(level),$(mode),$(corner))))) \
	{ echo "# Written by make handoff-readback (scripts/readback.tcl)"; \
	  echo "# Hand-off set $(HANDOFF), from the build folder of $(HANDOFF_RUN)"; \
	  echo "# Slack in ps, worst over all paths, from inputs and to outputs"; echo; \
	  cut -c6- $(HANDOFF_READBACK)/head.txt; \
	  cut -c6- $(HANDOFF_READBACK)/rows.txt; \
	  if [ -s $(HANDOFF_READBACK)/notes.txt ]; then echo; cut -c6- $(HANDOFF_READBACK)/notes.txt; fi; \
	  } > $(HANDOFF_READBACK)/readback.txt; \
	cat $(HANDOFF_READBACK)/readback.txt; \
	echo "details: $(HANDOFF_READBACK)/runs.txt"; \
	if [ -n "$$failed" ]; then echo "read-back failed:$$failed"; exit 1; fi

# An SDC naming a port that the partition lacks, and a netlist with a cell
# that no view defines, must each fail the read-back
HANDOFF_READBACK_BAD = $(BUILD)/handoff_readback_bad

handoff-readback-bad:
	rm -rf $(HANDOFF_READBACK_BAD)
	mkdir -p $(HANDOFF_READBACK_BAD)
	! LEVEL=ferret_upper HANDOFF_DIR=$(HANDOFF) MODE=func CORNER_NAME=SS SDC=tests/cases/handoff_unmatched.sdc \
	    $(HANDOFF_OPENROAD) scripts/readback.tcl > $(HANDOFF_READBACK_BAD)/unmatched.log 2>&1
	grep -q "^FAIL ferret_upper func SS: unmatched in handoff_unmatched.sdc: .*link_read_address" \
	    $(HANDOFF_READBACK_BAD)/unmatched.log
	! LEVEL=ferret_upper HANDOFF_DIR=$(HANDOFF) MODE=func CORNER_NAME=SS NETLIST=tests/cases/handoff_unlinked.v \
	    $(HANDOFF_OPENROAD) scripts/readback.tcl > $(HANDOFF_READBACK_BAD)/unlinked.log 2>&1
	grep -q "^FAIL ferret_upper func SS: link: " $(HANDOFF_READBACK_BAD)/unlinked.log
	@echo "read-back fails on the bad cases as it should"
