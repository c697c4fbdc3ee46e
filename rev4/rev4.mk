# REVISION 4
# Revision 3's function with lower power, laid out anew at 888.9 ps. Its sources are revision 3's
# copy with the patches of rev4/ applied on top, in the order of their names.
REV4_DIR ?= build/rev4
REV4_SRC := $(REV4_DIR)/src
REV4_PATCHES := $(sort $(wildcard rev4/*.patch))
REV4_JSON := rev4/design.json
REV4_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV4_JSON) 2>/dev/null)
REV4_PERIOD := 888.9
REV4_PERIOD_NS := 0.8889
REV4_SDC := $(REV4_DIR)/func.sdc

.PHONY: rev4 rev4-sources rev4-synth rev4-layout rev4-handoff rev4-checks

rev4-sources: $(REV4_SRC)/applied

$(REV4_DIR)/stamps/sources.sha: FORCE
	@scripts/content_stamp $@ '' $(REV3_BASE_FILES) $(REV3_PATCHES) $(REV3_CASES) $(REV4_PATCHES)

$(REV4_SRC)/applied: $(REV3_SRC)/applied $(REV4_DIR)/stamps/sources.sha
	@rm -rf $(REV4_SRC)
	@mkdir -p $(REV4_SRC)
	@cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/model $(REV3_SRC)/tests $(REV4_SRC)/
	@for file in $(REV4_PATCHES); do \
	    echo "revision 4: $$file"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV4_SRC) < $$file || exit 1; \
	done
	@touch $@

# CONSTRAINTS
# The functional constraints at the revision 4 clock, for synthesis and layout.
$(REV4_SDC): $(FUNC_SDC)
	@mkdir -p $(REV4_DIR)
	printf 'set clk_period %s\n' $(REV4_PERIOD) > $@
	cat $< >> $@

# SYNTHESIS
REV4_SYNTH_DIR := $(REV4_DIR)/synth

rev4-synth: $(REV4_SYNTH_DIR)/counts.txt

$(REV4_SYNTH_DIR)/inputs.sha: $(REV4_SRC)/applied $(REV4_SDC) FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(REV4_RTL_FILES) $(REV4_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV4_SYNTH_DIR)/$(TOP).v: FUNC_SDC := $(REV4_SDC)
$(REV4_SYNTH_DIR)/$(TOP).v: $(REV4_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(REV4_SYNTH_DIR),$(REV4_RTL_FILES))

$(REV4_SYNTH_DIR)/counts.txt: $(REV4_SYNTH_DIR)/$(TOP).v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	tail -2 $@

# LAYOUT
# The stages of flow/ run in a folder of their own, with the settings, outline, pins and clock
# structure scripts of rev4/flow in place of the released ones. The outline and pins are read from
# revision 3's layout, which revision 4 replaces.
REV4_LAYOUT_DIR := $(REV4_DIR)/layout
REV4_HANDOFF_DIR ?= build/handoff/rev4
include rev4/flow/layout.mk

rev4: rev4-layout

rev4-layout: $(REV4_SYNTH_DIR)/$(TOP).v $(REV4_SDC) $(REV4_OUTLINE_DEF)
	@$(MAKE) --no-print-directory layout $(REV4_LAYOUT_VARS)

rev4-handoff: rev4-layout
	@VIEW_REVISION=4 $(MAKE) --no-print-directory layout-handoff $(REV4_LAYOUT_VARS) HANDOFF_DIR=$(REV4_HANDOFF_DIR) \
	    HANDOFF_PERIOD=$(REV4_PERIOD)

# OWN CHECKS
# Idle power is held to 10 % of full load for revision 4, against 15 % for revisions 1 to 3.
rev4-checks:
	@$(MAKE) --no-print-directory -k own-checks LAYOUT_DIR=$(REV4_LAYOUT_DIR) CLOCK_PERIOD_NS=$(REV4_PERIOD_NS) \
	    DESIGN_JSON=$(REV4_JSON) IDLE_LIMIT_PCT=10

# GATING SLACK
# The setup check at SS of every clock gate's enable, after the tree on placement parasitics and
# after routing on the extracted wires. The gates new in revision 4 must be found and met.
REV4_NEW_GATES := g_window?0?.u_window.u_window_gate.u_cell g_window?1?.u_window.u_window_gate.u_cell \
    u_registers.u_control_gate.u_cell

.PHONY: rev4-gating-slack

rev4-gating-slack:
	@mkdir -p $(REV4_LAYOUT_DIR)/reports
	@status=0; \
	for stage in 6_cts 8_finish; do \
	    spef=; [ $$stage = 8_finish ] && spef=GATING_SPEF=$(REV4_LAYOUT_DIR)/$(TOP).spef; \
	    env LAYOUT_DIR=$(REV4_LAYOUT_DIR) LAYOUT_SDC=$(REV4_SDC) LAYOUT_HOOKS=rev4/flow/settings.tcl \
	        GATING_STAGE=$$stage GATING_NEW='$(REV4_NEW_GATES)' $$spef \
	        $(PNR) -exit -no_splash -threads 4 scripts/gating_slack.tcl > $(REV4_LAYOUT_DIR)/reports/gating_$$stage.txt 2>&1 \
	        || status=1; \
	    echo "gating slack after $$stage:"; \
	    grep -E '^(NEW|GATES|PASS|FAIL|gating)' $(REV4_LAYOUT_DIR)/reports/gating_$$stage.txt; \
	done; \
	exit $$status

# EQUIVALENCE
# The routed netlist against revision 4's RTL, with revision 4's synthesis stages as hints.
.PHONY: rev4-equivalence

rev4-equivalence: RTL_FILES := $(REV4_RTL_FILES)
rev4-equivalence:
	$(call run_equivalence,$(REV4_DIR)/equivalence,$(REV4_LAYOUT_DIR)/$(TOP).v,$(REV4_SYNTH_DIR)/stages)

include rev4/formal/formal.mk
