# REVISION 2
# Timing ECO rounds on the routed revision 1 database for the 888.9 ps clock. Each round reads
# the database of the one before; the last round's result is the revision 2 layout.
ECO_DIR ?= build/eco
ECO_PERIOD := 888.9
ECO_PERIOD_NS := 0.8889
ECO_ROUNDS := 1
ECO_SETUP_MARGIN_1 := 0
ECO_LAST := $(ECO_DIR)/round_$(lastword $(ECO_ROUNDS))
ECO_HANDOFF_DIR ?= build/handoff/rev2

.PHONY: eco eco-handoff

eco: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/stamps/round.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION) $(ECO_PERIOD) $(ECO_SETUP_MARGIN_1)' eco/timing_round.tcl $(LAYOUT_COMMON) \
	    $(LAYOUT_SDC) $(LAYOUT_HOOKS)

# $(call eco_round,N,INPUT_DB) runs round N on INPUT_DB with the extracted wires of revision 1.
define eco_round
@mkdir -p $(ECO_DIR)/logs
@echo "ECO round $(1) at $(ECO_PERIOD) ps"
@ECO_DIR=$(ECO_DIR) ECO_ROUND=$(1) ECO_PERIOD=$(ECO_PERIOD) ECO_INPUT_DB=$(2) \
    ECO_INPUT_SPEF=$(LAYOUT_DIR)/$(TOP).spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) $(LAYOUT_ENV) \
    $(PNR) -exit -no_splash -log $(ECO_DIR)/logs/round_$(1).log eco/timing_round.tcl > /dev/null 2>&1 \
    || { tail -30 $(ECO_DIR)/logs/round_$(1).log; exit 1; }
@cat $(ECO_DIR)/reports/round_$(1).txt
endef

$(ECO_DIR)/round_1.odb: $(LAYOUT_DIR)/8_finish.odb $(LAYOUT_DIR)/$(TOP).spef $(ECO_DIR)/stamps/round.sha
	$(call eco_round,1,$(LAYOUT_DIR)/8_finish.odb)

# The rounds change cell flavours only, so the scan chains, the floorplan and the revision 1
# wires stay valid for the checks of revision 2.
$(ECO_DIR)/$(TOP).def: $(ECO_LAST).odb
	cp $(ECO_LAST).def $@
	cp $(ECO_LAST).v $(ECO_DIR)/$(TOP).v
	cp $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/4_pdn.def $(ECO_DIR)/

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).def flow/merge_gds.py
	@echo "revision 2 GDS"
	@mkdir -p $(ECO_DIR)/logs
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(ECO_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/merge_gds.log; exit 1; }

# HAND-OFF
# The views of revision 2 come from the last round's database at 888.9 ps. The wires are those of
# revision 1, so its extracted parasitics serve.
$(ECO_DIR)/$(TOP)_%.lib: $(ECO_LAST).odb $(LAYOUT_DIR)/stamps/views.sha
	@echo "revision 2 views at $*"
	@cp $(LAYOUT_DIR)/$(TOP).spef $(ECO_DIR)/$(TOP).spef
	@LAYOUT_DIR=$(ECO_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) VIEW_STAGE=$(notdir $(ECO_LAST)) \
	    VIEW_CORNER=$* VIEW_CLOCK_PERIOD=$(ECO_PERIOD) VIEW_REVISION=2 $(PNR) -exit -no_splash -log $(ECO_DIR)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1 || { tail -30 $(ECO_DIR)/logs/views_$*.log; exit 1; }

$(ECO_DIR)/$(TOP).lef: $(ECO_DIR)/$(TOP)_slow.lib ;

eco-handoff: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).lef $(ECO_DIR)/$(TOP)_slow.lib $(ECO_DIR)/$(TOP)_fast.lib
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).lef $(ECO_DIR)/$(TOP)_slow.lib $(ECO_DIR)/$(TOP)_fast.lib \
	    $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).spef $(ECO_DIR)/$(TOP).def $(ECO_HANDOFF_DIR)/
	cp $(ECO_DIR)/views_slow.sdc $(ECO_HANDOFF_DIR)/$(TOP)_views.sdc
	printf 'set clk_period %s\n' $(ECO_PERIOD) > $(ECO_HANDOFF_DIR)/func.sdc
	cat constraints/func.sdc >> $(ECO_HANDOFF_DIR)/func.sdc
	cp constraints/shift.sdc $(ECO_HANDOFF_DIR)/
