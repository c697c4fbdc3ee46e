# REVISION 6
# Revision 5 with the idle case of the window fixed in metal alone. Its sources are revision 4's
# copy with the patches of rev6/ applied on top, in the order of their names.
REV6_DIR ?= build/rev6
REV6_SRC := $(REV6_DIR)/src
REV6_PATCHES := $(sort $(wildcard rev6/*.patch))
REV6_JSON := rev6/design.json
REV6_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV6_JSON) 2>/dev/null)
REV6_PERIOD := 888.9
REV6_PERIOD_NS := 0.8889
REV6_SDC := $(REV6_DIR)/func.sdc

.PHONY: rev6-sources rev6-synth

rev6-sources: $(REV6_SRC)/applied

$(REV6_DIR)/stamps/sources.sha: FORCE
	@scripts/content_stamp $@ '' $(REV3_BASE_FILES) $(REV3_PATCHES) $(REV3_CASES) $(REV4_PATCHES) $(REV6_PATCHES)

$(REV6_SRC)/applied: $(REV4_SRC)/applied $(REV6_DIR)/stamps/sources.sha
	@rm -rf $(REV6_SRC)
	@mkdir -p $(REV6_SRC)
	@cp -r $(REV4_SRC)/rtl $(REV4_SRC)/tb $(REV4_SRC)/model $(REV4_SRC)/tests $(REV6_SRC)/
	@for file in $(REV6_PATCHES); do \
	    echo "revision 6: $$file"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV6_SRC) < $$file || exit 1; \
	done
	@touch $@

# CONSTRAINTS
$(REV6_SDC): $(FUNC_SDC)
	@mkdir -p $(REV6_DIR)
	printf 'set clk_period %s\n' $(REV6_PERIOD) > $@
	cat $< >> $@

# SYNTHESIS
# The new RTL is synthesized with revision 4's settings. Its netlist is the reference that the
# ECO patches revision 5 towards, and the netlist that equivalence compares with.
REV6_SYNTH_DIR := $(REV6_DIR)/synth

rev6-synth: $(REV6_SYNTH_DIR)/counts.txt

$(REV6_SYNTH_DIR)/inputs.sha: $(REV6_SRC)/applied $(REV6_SDC) FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(REV6_RTL_FILES) $(REV6_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV6_SYNTH_DIR)/$(TOP).v: FUNC_SDC := $(REV6_SDC)
$(REV6_SYNTH_DIR)/$(TOP).v: $(REV6_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(REV6_SYNTH_DIR),$(REV6_RTL_FILES))

$(REV6_SYNTH_DIR)/counts.txt: $(REV6_SYNTH_DIR)/$(TOP).v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	tail -2 $@

# SPARE CELLS
# Equivalence compares revision 6's layout with its synthesis plus revision 5's spare cells,
# entered by the same script, so that every spare keeps its name and clock in both netlists.
REV6_SPARE_DIR := $(REV6_DIR)/spares

$(REV6_SPARE_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION)' $(REV6_SYNTH_DIR)/$(TOP).v $(REV6_SDC) rev5/flow/spare_netlist.tcl \
	    rev5/flow/settings.tcl rev4/flow/settings.tcl flow/settings.tcl flow/setup.tcl

$(REV6_SPARE_DIR)/$(TOP).v: $(REV6_SYNTH_DIR)/$(TOP).v $(REV6_SDC) $(REV6_SPARE_DIR)/inputs.sha
	@mkdir -p $(@D)
	@echo "revision 6 spare cells"
	@env LAYOUT_DIR=$(@D) LAYOUT_NETLIST=$< LAYOUT_SDC=$(REV6_SDC) LAYOUT_HOOKS=rev5/flow/settings.tcl SPARE_NETLIST=$@ \
	    $(PNR) -exit -no_splash -log $(@D)/spares.log rev5/flow/spare_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/spares.log; exit 1; }

# METAL-ONLY ECO
# The plan rewires the cells that start each window's early pass enable in revision 5's routed
# netlist, with new inputs from spare gates (rev6/eco/idle_fix_plan.py). The patched netlist must
# prove equal to revision 6's synthesis at every compare point, and the unpatched one must not,
# before any wire changes. Each round wires the plan into revision 5's routed database, routes only
# the changed nets and extracts the wires anew.
REV6_ECO_DIR := $(REV6_DIR)/eco
REV6_PLAN := $(REV6_ECO_DIR)/plan.json
REV6_PLAN_TCL := $(REV6_ECO_DIR)/plan.tcl
REV6_ROUNDS := 1
REV6_LAST := $(REV6_ECO_DIR)/round_$(lastword $(REV6_ROUNDS))
REV6_HANDOFF_DIR ?= build/handoff/rev6
REV6_ECO_VARS := LAYOUT_DIR=$(REV5_LAYOUT_DIR) LAYOUT_SDC=$(REV4_SDC) LAYOUT_HOOKS=rev5/flow/settings.tcl

.PHONY: rev6 rev6-handoff rev6-plan

rev6-plan: $(REV6_PLAN)

$(REV6_PLAN): $(REV5_LAYOUT_DIR)/$(TOP).v $(REV6_SYNTH_DIR)/$(TOP).v rev6/eco/idle_fix_plan.py rev6/eco/patch_proof.py
	@mkdir -p $(REV6_ECO_DIR)/logs
	@echo "revision 6 patch plan"
	@python3 -B rev6/eco/idle_fix_plan.py --old $(REV5_LAYOUT_DIR)/$(TOP).v --new $(REV6_SYNTH_DIR)/$(TOP).v \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --plan $@.tmp --tcl $(REV6_PLAN_TCL) > $(REV6_ECO_DIR)/logs/plan.log 2>&1 \
	    || { tail -30 $(REV6_ECO_DIR)/logs/plan.log; exit 1; }
	@python3 -B rev6/eco/patch_proof.py check --old $(REV5_LAYOUT_DIR)/$(TOP).v --new $(REV6_SYNTH_DIR)/$(TOP).v \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --plan $@.tmp --work $(REV6_ECO_DIR)/proof > $(REV6_ECO_DIR)/logs/plan_check.log 2>&1 \
	    || { tail -30 $(REV6_ECO_DIR)/logs/plan_check.log; exit 1; }
	@grep -E '^PLAN' $(REV6_ECO_DIR)/logs/plan.log
	@grep -E '^ *(proof|CHECK)' $(REV6_ECO_DIR)/logs/plan_check.log
	@if python3 -B rev6/eco/patch_proof.py check --old $(REV5_LAYOUT_DIR)/$(TOP).v --new $(REV6_SYNTH_DIR)/$(TOP).v \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(REV6_ECO_DIR)/proof_unpatched > $(REV6_ECO_DIR)/logs/unpatched_check.log 2>&1; then \
	    echo "revision 5's netlist unpatched passed the proof, so the proof cannot see the change"; exit 1; \
	fi
	@grep -E '^ *proof' $(REV6_ECO_DIR)/logs/unpatched_check.log | sed 's/^ */unpatched /'
	@mv $@.tmp $@

$(REV6_ECO_DIR)/stamps/round.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION)' rev6/eco/metal_eco.tcl rev6/eco/apply_patch.tcl $(LAYOUT_COMMON) \
	    rev5/flow/settings.tcl rev4/flow/settings.tcl $(REV4_SDC)

$(REV6_ECO_DIR)/round_1.odb: $(REV5_LAYOUT_DIR)/8_finish.odb $(REV5_LAYOUT_DIR)/$(TOP).spef $(REV6_PLAN) \
    $(REV6_ECO_DIR)/stamps/round.sha
	@echo "revision 6 ECO round 1"
	@env REV6_ECO_DIR=$(REV6_ECO_DIR) REV6_ROUND=1 REV6_PLAN=$(REV6_PLAN_TCL) REV6_INPUT_SPEF=$(REV5_LAYOUT_DIR)/$(TOP).spef \
	    $(REV6_ECO_VARS) $(PNR) -exit -no_splash -log $(REV6_ECO_DIR)/logs/round_1.log rev6/eco/metal_eco.tcl \
	    > /dev/null 2>&1 || { tail -30 $(REV6_ECO_DIR)/logs/round_1.log; exit 1; }
	@cat $(REV6_ECO_DIR)/reports/round_1.txt
	@python3 -B rev6/eco/wire_diff.py $(REV6_ECO_DIR)/round_1_before.def $(REV6_ECO_DIR)/round_1.def \
	    --changed $(REV6_ECO_DIR)/reports/round_1_nets.txt > $(REV6_ECO_DIR)/reports/round_1_wires.txt
	@grep -E '^(FIGURE|MOVED)' $(REV6_ECO_DIR)/reports/round_1_wires.txt

# LAYOUT OF REVISION 6
# The cells, the tree and the scan chains are revision 5's, so its chain record and floorplan serve.
rev6: $(REV6_ECO_DIR)/$(TOP).gds

$(REV6_ECO_DIR)/$(TOP).def: $(REV6_LAST).odb
	cp $(REV6_LAST).def $@
	cp $(REV6_LAST).v $(REV6_ECO_DIR)/$(TOP).v
	cp $(REV6_LAST).spef $(REV6_ECO_DIR)/$(TOP).spef
	cp $(REV5_LAYOUT_DIR)/scan_chains.txt $(REV5_LAYOUT_DIR)/4_pdn.def $(REV6_ECO_DIR)/

$(REV6_ECO_DIR)/$(TOP).gds: $(REV6_ECO_DIR)/$(TOP).def flow/merge_gds.py
	@echo "revision 6 GDS"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(REV6_ECO_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(REV6_ECO_DIR)/logs/merge_gds.log; exit 1; }

$(REV6_ECO_DIR)/$(TOP).png: $(REV6_ECO_DIR)/$(TOP).def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash -log $(REV6_ECO_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(REV6_ECO_DIR)/logs/picture.log; exit 1; }

# HAND-OFF
$(REV6_ECO_DIR)/$(TOP)_%.lib: $(REV6_ECO_DIR)/$(TOP).def $(LAYOUT_DIR)/stamps/views.sha
	@echo "revision 6 views at $*"
	@LAYOUT_DIR=$(REV6_ECO_DIR) LAYOUT_SDC=$(REV4_SDC) LAYOUT_HOOKS=rev5/flow/settings.tcl VIEW_STAGE=$(notdir $(REV6_LAST)) \
	    VIEW_CORNER=$* VIEW_REVISION=6 $(PNR) -exit -no_splash -log $(REV6_ECO_DIR)/logs/views_$*.log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -30 $(REV6_ECO_DIR)/logs/views_$*.log; exit 1; }

$(REV6_ECO_DIR)/$(TOP).lef: $(REV6_ECO_DIR)/$(TOP)_slow.lib ;

# Sign-off's equivalence reference, revision 6's synthesis with the spare cells, comes with the views.
rev6-handoff: $(REV6_ECO_DIR)/$(TOP).gds $(REV6_ECO_DIR)/$(TOP).lef $(REV6_ECO_DIR)/$(TOP)_slow.lib $(REV6_ECO_DIR)/$(TOP)_fast.lib \
    $(REV6_SPARE_DIR)/$(TOP).v
	@mkdir -p $(REV6_HANDOFF_DIR)
	cp $(REV6_ECO_DIR)/$(TOP).gds $(REV6_ECO_DIR)/$(TOP).lef $(REV6_ECO_DIR)/$(TOP)_slow.lib $(REV6_ECO_DIR)/$(TOP)_fast.lib \
	    $(REV6_ECO_DIR)/$(TOP).v $(REV6_ECO_DIR)/$(TOP).spef $(REV6_ECO_DIR)/$(TOP).def $(REV6_HANDOFF_DIR)/
	cp $(REV6_ECO_DIR)/views_slow.sdc $(REV6_HANDOFF_DIR)/$(TOP)_views.sdc
	cp $(REV6_SDC) $(REV6_HANDOFF_DIR)/func.sdc
	cp constraints/shift.sdc $(REV6_HANDOFF_DIR)/

# OWN CHECKS
# The parked-window check must fail on revision 5's routed netlist and pass on revision 6's, so
# the pair is judged together.
REV6_CHECKS := four-state scan-shift idle-power clock-report vt-mix floorplan
REV6_CHECK_VARS := LAYOUT_DIR=$(REV6_ECO_DIR) CLOCK_PERIOD_NS=$(REV6_PERIOD_NS) DESIGN_JSON=$(REV6_JSON) \
    IDLE_LIMIT_PCT=10 SPARE_AUDIT=--tracks

.PHONY: rev6-checks idle-case-pair

rev6-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k $(REV6_CHECKS) $(REV6_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory rev6-gate-checks || status=1; \
	$(MAKE) --no-print-directory idle-case-pair || status=1; \
	exit $$status

idle-case-pair:
	@mkdir -p $(CHECK_OUT)
	@if $(MAKE) --no-print-directory idle-case LAYOUT_DIR=$(REV5_LAYOUT_DIR) CLOCK_PERIOD_NS=$(REV6_PERIOD_NS) \
	    DESIGN_JSON=$(REV5_JSON) CHECK_OUT=$(CHECK_OUT)/rev5_case > $(CHECK_OUT)/idle_case_rev5.log 2>&1; then \
	    echo "idle-case: revision 5's netlist passed, so the check cannot see the case"; echo FAIL; exit 1; \
	fi
	@grep -E '^(FIGURE|FAIL)' $(CHECK_OUT)/idle_case_rev5.log | sed 's/^/revision 5: /'
	$(MAKE) --no-print-directory idle-case LAYOUT_DIR=$(REV6_ECO_DIR) CLOCK_PERIOD_NS=$(REV6_PERIOD_NS) DESIGN_JSON=$(REV6_JSON)

include rev6/checks.mk
