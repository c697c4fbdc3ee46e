# REVISION 5
# Revision 4's netlist laid out anew with spare cells in the base layers, at revision 4's clock.
REV5_DIR ?= build/rev5
REV5_JSON := rev5/design.json
REV5_LAYOUT_DIR := $(REV5_DIR)/layout
REV5_HANDOFF_DIR ?= build/handoff/rev5
REV5_SYNTH_DIR := $(REV5_DIR)/synth
include rev5/flow/layout.mk

# SPARE CELLS
# The spares enter the netlist before the layout, so that equivalence finds each one under its own
# name in both netlists. Their places are chosen at the start of the placement stage.
$(REV5_SYNTH_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION)' $(REV4_SYNTH_DIR)/$(TOP).v $(REV4_SDC) rev5/flow/spare_netlist.tcl \
	    rev5/flow/settings.tcl rev4/flow/settings.tcl flow/settings.tcl flow/setup.tcl

$(REV5_SYNTH_DIR)/$(TOP).v: $(REV4_SYNTH_DIR)/$(TOP).v $(REV4_SDC) $(REV5_SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	@echo "revision 5 spare cells"
	@env LAYOUT_DIR=$(@D) LAYOUT_NETLIST=$< LAYOUT_SDC=$(REV4_SDC) LAYOUT_HOOKS=rev5/flow/settings.tcl SPARE_NETLIST=$@ \
	    $(PNR) -exit -no_splash -log $(@D)/spares.log rev5/flow/spare_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/spares.log; exit 1; }

.PHONY: rev5 rev5-layout rev5-handoff rev5-checks rev5-spare-report

rev5: rev5-layout

rev5-layout: $(REV5_SYNTH_DIR)/$(TOP).v $(REV4_SDC) $(REV4_OUTLINE_DEF)
	@$(MAKE) --no-print-directory layout $(REV5_LAYOUT_VARS)

# Sign-off's frozen check starts from revision 4's routed DEF, so that layout comes with the views.
rev5-handoff: rev5-layout rev4-layout
	@VIEW_REVISION=5 $(MAKE) --no-print-directory layout-handoff $(REV5_LAYOUT_VARS) HANDOFF_DIR=$(REV5_HANDOFF_DIR) \
	    HANDOFF_PERIOD=$(REV4_PERIOD)

# OWN CHECKS
rev5-checks:
	@$(MAKE) --no-print-directory -k own-checks LAYOUT_DIR=$(REV5_LAYOUT_DIR) CLOCK_PERIOD_NS=$(REV4_PERIOD_NS) \
	    DESIGN_JSON=$(REV5_JSON) IDLE_LIMIT_PCT=10 SPARE_AUDIT=--expect-unused

# SPARE REPORT
# A record, not a check: the spares by type and cluster with their reach and the free tracks over
# them, and their power from sign-off's run and from the power breakdown's idle window.
rev5-spare-report:
	python3 -B scripts/spare_report.py $(REV5_LAYOUT_DIR)/$(TOP).def --chains $(REV5_LAYOUT_DIR)/scan_chains.txt \
	    --expect-unused --tracks --power build/signoff/$(TOP)_rev5/power/instances.tsv \
	    --idle-power build/checks/rev5/power_breakdown/idle_instances.txt
