# REVISION 7
# Revision 6's function with the flush, register port and newest-key repairs, synthesized and laid
# out anew at 888.9 ps with revision 5's spare cells. The same layout is signed off at 888.9 ps
# (1.125 GHz) and at 925.9 ps (1.08 GHz). Its sources are revision 6's copy with the patches of
# rev7/ applied on top, in the order of their names.
REV7_DIR ?= build/rev7
REV7_SRC := $(REV7_DIR)/src
REV7_PATCHES := $(sort $(wildcard rev7/*.patch))
REV7_JSON := rev7/design.json
REV7_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV7_JSON) 2>/dev/null)
REV7_PERIOD := 888.9
REV7_PERIOD_NS := 0.8889
REV7_SLOW_PERIOD := 925.9
REV7_SLOW_PERIOD_NS := 0.9259
REV7_SDC := $(REV7_DIR)/func.sdc
REV7_SLOW_SDC := $(REV7_DIR)/func_1080.sdc

.PHONY: rev7-sources rev7-synth rev7 rev7-layout rev7-handoff rev7-checks rev7-slow-checks rev7-gate-checks

rev7-sources: $(REV7_SRC)/applied

$(REV7_DIR)/stamps/sources.sha: FORCE
	@scripts/content_stamp $@ '' $(REV3_BASE_FILES) $(REV3_PATCHES) $(REV3_CASES) $(REV4_PATCHES) $(REV6_PATCHES) \
	    $(REV7_PATCHES)

$(REV7_SRC)/applied: $(REV6_SRC)/applied $(REV7_DIR)/stamps/sources.sha
	@rm -rf $(REV7_SRC)
	@mkdir -p $(REV7_SRC)
	@cp -r $(REV6_SRC)/rtl $(REV6_SRC)/tb $(REV6_SRC)/model $(REV6_SRC)/tests $(REV7_SRC)/
	@for file in $(REV7_PATCHES); do \
	    echo "revision 7: $$file"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV7_SRC) < $$file || exit 1; \
	done
	@touch $@

# CONSTRAINTS
# One file for each clock, with the period at its head, for synthesis, layout and the hand-off.
$(REV7_SDC): $(FUNC_SDC)
	@mkdir -p $(REV7_DIR)
	printf 'set clk_period %s\n' $(REV7_PERIOD) > $@
	cat $< >> $@

$(REV7_SLOW_SDC): $(FUNC_SDC)
	@mkdir -p $(REV7_DIR)
	printf 'set clk_period %s\n' $(REV7_SLOW_PERIOD) > $@
	cat $< >> $@

# SYNTHESIS
REV7_SYNTH_DIR := $(REV7_DIR)/synth

rev7-synth: $(REV7_SYNTH_DIR)/counts.txt

$(REV7_SYNTH_DIR)/inputs.sha: $(REV7_SRC)/applied $(REV7_SDC) FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(REV7_RTL_FILES) $(REV7_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV7_SYNTH_DIR)/$(TOP).v: FUNC_SDC := $(REV7_SDC)
$(REV7_SYNTH_DIR)/$(TOP).v: $(REV7_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(REV7_SYNTH_DIR),$(REV7_RTL_FILES))

$(REV7_SYNTH_DIR)/counts.txt: $(REV7_SYNTH_DIR)/$(TOP).v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	tail -2 $@

# SPARE CELLS
# Revision 5's spare cells, entered into the netlist before the layout, so that equivalence finds
# each one under its own name in both netlists.
REV7_SPARE_DIR := $(REV7_DIR)/spares

$(REV7_SPARE_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION)' $(REV7_SYNTH_DIR)/$(TOP).v $(REV7_SDC) rev5/flow/spare_netlist.tcl \
	    rev5/flow/settings.tcl rev4/flow/settings.tcl flow/settings.tcl flow/setup.tcl

$(REV7_SPARE_DIR)/$(TOP).v: $(REV7_SYNTH_DIR)/$(TOP).v $(REV7_SDC) $(REV7_SPARE_DIR)/inputs.sha
	@mkdir -p $(@D)
	@echo "revision 7 spare cells"
	@env LAYOUT_DIR=$(@D) LAYOUT_NETLIST=$< LAYOUT_SDC=$(REV7_SDC) LAYOUT_HOOKS=rev5/flow/settings.tcl SPARE_NETLIST=$@ \
	    $(PNR) -exit -no_splash -log $(@D)/spares.log rev5/flow/spare_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/spares.log; exit 1; }

# LAYOUT
# Revision 5's scripts and settings on the repaired netlist, with revision 3's outline and pins and
# the tree's skew bound of rev7/flow.
REV7_LAYOUT_DIR := $(REV7_DIR)/layout
REV7_HANDOFF_DIR ?= build/handoff/rev7
REV7_SLOW_HANDOFF_DIR ?= build/handoff/rev7_1080
REV7_LAYOUT_VARS := LAYOUT_DIR=$(REV7_LAYOUT_DIR) LAYOUT_NETLIST=$(REV7_SPARE_DIR)/$(TOP).v LAYOUT_SDC=$(REV7_SDC) \
    LAYOUT_HOOKS=rev7/flow/settings.tcl \
    LAYOUT_COMMON='flow/settings.tcl flow/setup.tcl rev4/flow/settings.tcl rev5/flow/settings.tcl tools/layout_hooks.tcl' \
    LAYOUT_SCRIPT_1_floorplan=rev4/flow/floorplan.tcl \
    LAYOUT_INPUTS_1_floorplan='rev4/flow/floorplan.tcl flow/scan_swap.tcl $(REV7_SPARE_DIR)/$(TOP).v $(REV7_SDC) $(REV4_OUTLINE_DEF)' \
    LAYOUT_SCRIPT_3_pins=rev4/flow/pins.tcl \
    LAYOUT_INPUTS_3_pins='rev4/flow/pins.tcl $(REV4_OUTLINE_DEF)' \
    LAYOUT_INPUTS_5_place='flow/place.tcl flow/clock_gates.tcl flow/scan_stitch.tcl flow/scan_trace.tcl rev5/flow/spares.tcl' \
    LAYOUT_SCRIPT_6_cts=rev4/flow/cts.tcl \
    LAYOUT_INPUTS_6_cts='rev4/flow/cts.tcl rev4/flow/scan_order.tcl'

rev7: rev7-layout

rev7-layout: $(REV7_SPARE_DIR)/$(TOP).v $(REV7_SDC) $(REV4_OUTLINE_DEF)
	@$(MAKE) --no-print-directory layout $(REV7_LAYOUT_VARS)

# HAND-OFF
# The 1.08 GHz part has the same layout with views written at its own clock. Sign-off's frozen
# checks start from the routed DEFs of revisions 6 and 1, so those layouts come with the views.
REV7_SLOW_VIEW_DIR := $(REV7_DIR)/views_1080

$(REV7_SLOW_VIEW_DIR)/$(TOP)_%.lib: $(REV7_LAYOUT_DIR)/$(TOP).def $(REV7_SLOW_SDC) $(LAYOUT_DIR)/stamps/views.sha
	@mkdir -p $(@D)/logs
	@cp $(REV7_LAYOUT_DIR)/8_finish.odb $(REV7_LAYOUT_DIR)/$(TOP).spef $(@D)/
	@echo "revision 7 views at $* for 925.9 ps"
	@LAYOUT_DIR=$(@D) LAYOUT_SDC=$(REV7_SLOW_SDC) LAYOUT_HOOKS=rev7/flow/settings.tcl VIEW_CORNER=$* VIEW_REVISION=7 \
	    $(PNR) -exit -no_splash -log $(@D)/logs/views_$*.log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -30 $(@D)/logs/views_$*.log; exit 1; }

$(REV7_SLOW_VIEW_DIR)/$(TOP).lef: $(REV7_SLOW_VIEW_DIR)/$(TOP)_slow.lib ;

rev7-handoff: rev7-layout rev6 layout $(REV7_SLOW_VIEW_DIR)/$(TOP).lef $(REV7_SLOW_VIEW_DIR)/$(TOP)_slow.lib \
    $(REV7_SLOW_VIEW_DIR)/$(TOP)_fast.lib
	@VIEW_REVISION=7 $(MAKE) --no-print-directory layout-handoff $(REV7_LAYOUT_VARS) HANDOFF_DIR=$(REV7_HANDOFF_DIR) \
	    HANDOFF_PERIOD=$(REV7_PERIOD)
	@mkdir -p $(REV7_SLOW_HANDOFF_DIR)
	cp $(REV7_LAYOUT_DIR)/$(TOP).gds $(REV7_LAYOUT_DIR)/$(TOP).v $(REV7_LAYOUT_DIR)/$(TOP).spef \
	    $(REV7_LAYOUT_DIR)/$(TOP).def $(REV7_SLOW_HANDOFF_DIR)/
	cp $(REV7_SLOW_VIEW_DIR)/$(TOP).lef $(REV7_SLOW_VIEW_DIR)/$(TOP)_slow.lib $(REV7_SLOW_VIEW_DIR)/$(TOP)_fast.lib \
	    $(REV7_SLOW_HANDOFF_DIR)/
	cp $(REV7_SLOW_VIEW_DIR)/views_slow.sdc $(REV7_SLOW_HANDOFF_DIR)/$(TOP)_views.sdc
	cp $(REV7_SLOW_SDC) $(REV7_SLOW_HANDOFF_DIR)/func.sdc
	cp constraints/shift.sdc $(REV7_SLOW_HANDOFF_DIR)/

# OWN CHECKS
# Each clock has its own idle figures. The parked window is held to the 15 % of the requirements.
REV7_CHECKS := four-state scan-shift idle-power clock-report vt-mix floorplan
REV7_CHECK_VARS := LAYOUT_DIR=$(REV7_LAYOUT_DIR) DESIGN_JSON=$(REV7_JSON) IDLE_LIMIT_PCT=10 SPARE_AUDIT=--expect-unused

rev7-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k $(REV7_CHECKS) $(REV7_CHECK_VARS) CLOCK_PERIOD_NS=$(REV7_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory rev7-gate-checks || status=1; \
	$(MAKE) --no-print-directory idle-case LAYOUT_DIR=$(REV7_LAYOUT_DIR) CLOCK_PERIOD_NS=$(REV7_PERIOD_NS) \
	    DESIGN_JSON=$(REV7_JSON) IDLE_CASE_LIMIT_PCT=15 || status=1; \
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC=$(REV7_HANDOFF_DIR)/func.sdc HANDOFF_PERIOD=$(REV7_PERIOD) \
	    || status=1; \
	exit $$status

rev7-slow-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k idle-power $(REV7_CHECK_VARS) CLOCK_PERIOD_NS=$(REV7_SLOW_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory idle-case LAYOUT_DIR=$(REV7_LAYOUT_DIR) CLOCK_PERIOD_NS=$(REV7_SLOW_PERIOD_NS) \
	    DESIGN_JSON=$(REV7_JSON) IDLE_CASE_LIMIT_PCT=15 || status=1; \
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC=$(REV7_SLOW_HANDOFF_DIR)/func.sdc \
	    HANDOFF_PERIOD=$(REV7_SLOW_PERIOD) || status=1; \
	exit $$status

rev7-gate-checks: IDLE_CASE_CHECKS := $(REV7_SRC)/tb/dtu_gate_checks.sv
rev7-gate-checks:
	@status=0; \
	$(MAKE) --no-print-directory gate-checks DESIGN_JSON=$(REV7_JSON) CLOCK_PERIOD_NS=$(REV7_PERIOD_NS) \
	    GATE_CHECKERS='$(REV6_GATE_CHECKERS)' || status=1; \
	$(call idle_case_gates,$(REV7_JSON),$(REV7_PERIOD_NS)) || status=1; \
	exit $$status

# FORMAL PROOFS
# Revision 6's proofs and bad inputs, on revision 7's window.
.PHONY: rev7-gate-proof

rev7-gate-proof: $(REV7_SRC)/applied
	@rm -rf $(REV7_DIR)/formal/variants
	@$(MAKE) --no-print-directory rev6-gate-proof REV6_FORMAL_DIR=$(REV7_DIR)/formal REV6_FORMAL_RTL=$(abspath $(REV7_SRC))/rtl
