# REVISION 3
# Revision 2 with the resynchronization fix, made by a functional ECO on the routed revision 2
# database. The released RTL, bench, models and cases stay as they are: the fixed sources are a
# copy in the build folder with the patches of eco/rev3 applied, in the order of their names.
REV3_DIR ?= build/rev3
REV3_SRC := $(REV3_DIR)/src
REV3_PATCHES := $(sort $(wildcard eco/rev3/*.patch))
REV3_CASES := $(sort $(wildcard eco/rev3/cases/*.txt))
REV3_BASE_FILES := $(shell find rtl tb model tests -type f 2>/dev/null | sort)
REV3_RTL_FILES := $(addprefix $(REV3_SRC)/,$(RTL_FILES))
REV3_SYNTH_DIR := $(REV3_DIR)/synth

.PHONY: rev3 rev3-sources rev3-synth rev3-handoff rev3-model rev3-picture

rev3-sources: $(REV3_SRC)/applied

$(REV3_DIR)/stamps/sources.sha: FORCE
	@scripts/content_stamp $@ '' $(REV3_BASE_FILES) $(REV3_PATCHES) $(REV3_CASES)

$(REV3_SRC)/applied: $(REV3_DIR)/stamps/sources.sha
	@rm -rf $(REV3_SRC)
	@mkdir -p $(REV3_SRC)
	@cp -r rtl tb model tests $(REV3_SRC)/
	@for file in $(REV3_PATCHES); do \
	    echo "revision 3: $$file"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV3_SRC) < $$file || exit 1; \
	done
	@test -z "$(REV3_CASES)" || cp $(REV3_CASES) $(REV3_SRC)/tests/cases/
	@touch $@

# MODELS
# The fixed Murphi models and reference model, outside CI as for the released ones.
rev3-model: rev3-sources
	$(MAKE) -C $(REV3_SRC)/model BUILD=$(CURDIR)/$(REV3_DIR)/model model
	cd $(REV3_SRC) && python3 model/dtu_model.py --self-test

# SYNTHESIS OF THE FIXED RTL
# The reference for the equivalence of the revision 3 netlist, and the source of its patch logic.
rev3-synth: $(REV3_SYNTH_DIR)/$(TOP).v

$(REV3_SYNTH_DIR)/inputs.sha: $(REV3_SRC)/applied FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(REV3_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV3_SYNTH_DIR)/$(TOP).v: $(REV3_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(REV3_SYNTH_DIR),$(REV3_RTL_FILES))

# PATCH LOGIC
# The cells that the ECO adds to each window, mapped from eco/rev3/newest_key_patch.sv.
REV3_PATCH_DIR := $(REV3_DIR)/patch

$(REV3_PATCH_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS)' eco/rev3/newest_key_patch.sv \
	    eco/rev3/newest_key_patch.sdc tools/patch_synth.tcl tools/tools.mk

$(REV3_PATCH_DIR)/newest_key_patch.v: $(REV3_PATCH_DIR)/inputs.sha
	$(call run_patch_synthesis,$(REV3_PATCH_DIR),newest_key_patch,eco/rev3/newest_key_patch.sv,eco/rev3/newest_key_patch.sdc)

$(REV3_PATCH_DIR)/cells.tcl: $(REV3_PATCH_DIR)/newest_key_patch.v eco/rev3/patch_cells.py
	python3 eco/rev3/patch_cells.py $< $@

# FUNCTIONAL ECO
# The patch cells go into free sites beside the logic they join, and only the nets whose pins
# changed are routed again. The wires are then extracted anew for the timing rounds.
REV3_ECO_DIR := $(REV3_DIR)/eco

$(REV3_ECO_DIR)/stamps/functional.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION) $(ECO_PERIOD)' eco/rev3/functional_eco.tcl $(LAYOUT_COMMON) \
	    $(LAYOUT_SDC) $(LAYOUT_HOOKS)

$(REV3_ECO_DIR)/functional.odb: $(ECO_LAST).odb $(LAYOUT_DIR)/$(TOP).spef $(REV3_PATCH_DIR)/cells.tcl $(REV3_ECO_DIR)/stamps/functional.sha
	@mkdir -p $(REV3_ECO_DIR)/logs
	@echo "revision 3 functional ECO at $(ECO_PERIOD) ps"
	@REV3_ECO_DIR=$(REV3_ECO_DIR) REV3_INPUT_DB=$(ECO_LAST).odb REV3_INPUT_SPEF=$(LAYOUT_DIR)/$(TOP).spef REV3_PATCH_CELLS=$(REV3_PATCH_DIR)/cells.tcl \
	    REV3_PERIOD=$(ECO_PERIOD) $(LAYOUT_ENV) \
	    $(PNR) -exit -no_splash -log $(REV3_ECO_DIR)/logs/functional.log eco/rev3/functional_eco.tcl > /dev/null 2>&1 \
	    || { tail -30 $(REV3_ECO_DIR)/logs/functional.log; exit 1; }
	@cat $(REV3_ECO_DIR)/reports/functional.txt

# TIMING ROUNDS
# Each round reads the database before it with the wires of the revision 3 extraction.
REV3_ROUNDS := 1
REV3_SETUP_MARGIN_1 := 0
REV3_LAST := $(REV3_ECO_DIR)/round_$(lastword $(REV3_ROUNDS))

$(REV3_ECO_DIR)/stamps/round.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION) $(ECO_PERIOD) $(REV3_SETUP_MARGIN_1)' eco/timing_round.tcl \
	    $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_HOOKS)

$(REV3_ECO_DIR)/round_1.odb: $(REV3_ECO_DIR)/functional.odb $(REV3_ECO_DIR)/stamps/round.sha
	@echo "revision 3 timing round 1 at $(ECO_PERIOD) ps"
	@ECO_DIR=$(REV3_ECO_DIR) ECO_ROUND=1 ECO_PERIOD=$(ECO_PERIOD) ECO_INPUT_DB=$< \
	    ECO_INPUT_SPEF=$(REV3_ECO_DIR)/functional.spef ECO_SETUP_MARGIN=$(REV3_SETUP_MARGIN_1) $(LAYOUT_ENV) \
	    $(PNR) -exit -no_splash -log $(REV3_ECO_DIR)/logs/round_1.log eco/timing_round.tcl > /dev/null 2>&1 \
	    || { tail -30 $(REV3_ECO_DIR)/logs/round_1.log; exit 1; }
	@cat $(REV3_ECO_DIR)/reports/round_1.txt

# LAYOUT OF REVISION 3
# The rounds swap flavours in place, so the wires and their extraction are those of the functional
# ECO. Scan chains and floorplan are unchanged.
rev3: $(REV3_ECO_DIR)/$(TOP).gds

$(REV3_ECO_DIR)/$(TOP).def: $(REV3_LAST).odb
	cp $(REV3_LAST).def $@
	cp $(REV3_LAST).v $(REV3_ECO_DIR)/$(TOP).v
	cp $(REV3_ECO_DIR)/functional.spef $(REV3_ECO_DIR)/$(TOP).spef
	cp $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/4_pdn.def $(REV3_ECO_DIR)/

$(REV3_ECO_DIR)/$(TOP).gds: $(REV3_ECO_DIR)/$(TOP).def flow/merge_gds.py
	@echo "revision 3 GDS"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(REV3_ECO_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(REV3_ECO_DIR)/logs/merge_gds.log; exit 1; }

# HAND-OFF
REV3_HANDOFF_DIR ?= build/handoff/rev3

$(REV3_ECO_DIR)/$(TOP)_%.lib: $(REV3_ECO_DIR)/$(TOP).def $(LAYOUT_DIR)/stamps/views.sha
	@echo "revision 3 views at $*"
	@LAYOUT_DIR=$(REV3_ECO_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=$(notdir $(REV3_LAST)) \
	    VIEW_CORNER=$* VIEW_CLOCK_PERIOD=$(ECO_PERIOD) VIEW_REVISION=3 $(PNR) -exit -no_splash \
	    -log $(REV3_ECO_DIR)/logs/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(REV3_ECO_DIR)/logs/views_$*.log; exit 1; }

$(REV3_ECO_DIR)/$(TOP).lef: $(REV3_ECO_DIR)/$(TOP)_slow.lib ;

rev3-handoff: $(REV3_ECO_DIR)/$(TOP).gds $(REV3_ECO_DIR)/$(TOP).lef $(REV3_ECO_DIR)/$(TOP)_slow.lib \
    $(REV3_ECO_DIR)/$(TOP)_fast.lib
	@mkdir -p $(REV3_HANDOFF_DIR)
	cp $(REV3_ECO_DIR)/$(TOP).gds $(REV3_ECO_DIR)/$(TOP).lef $(REV3_ECO_DIR)/$(TOP)_slow.lib \
	    $(REV3_ECO_DIR)/$(TOP)_fast.lib $(REV3_ECO_DIR)/$(TOP).v $(REV3_ECO_DIR)/$(TOP).spef \
	    $(REV3_ECO_DIR)/$(TOP).def $(REV3_HANDOFF_DIR)/
	cp $(REV3_ECO_DIR)/views_slow.sdc $(REV3_HANDOFF_DIR)/$(TOP)_views.sdc
	printf 'set clk_period %s\n' $(ECO_PERIOD) > $(REV3_HANDOFF_DIR)/func.sdc
	cat constraints/func.sdc >> $(REV3_HANDOFF_DIR)/func.sdc
	cp constraints/shift.sdc $(REV3_HANDOFF_DIR)/

# PICTURE
# Where the patch cells (red) and register taps (green) stand among the macros, for the documents.
rev3-picture: $(REV3_ECO_DIR)/$(TOP).def eco/rev3/patch_picture.py
	$(PYTHON_EXE) eco/rev3/patch_picture.py $< doc/images/rev3_patch.png \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
