# LAYOUT
# Each stage reads the database of the stage before it and writes its own .odb and .def into
# $(LAYOUT_DIR). The .odb restarts the next stage, and the DEF serves every other tool.
TOP ?= binnacle_dtu
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/$(TOP).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
OPENROAD ?= openroad

LAYOUT_SCRIPT_1_floorplan ?= flow/floorplan.tcl
LAYOUT_SCRIPT_2_macros ?= flow/macros.tcl
LAYOUT_SCRIPT_3_pins ?= flow/pins.tcl
LAYOUT_SCRIPT_4_pdn ?= flow/pdn.tcl
LAYOUT_SCRIPT_5_place ?= flow/place.tcl
LAYOUT_SCRIPT_6_cts ?= flow/cts.tcl
LAYOUT_SCRIPT_7_route ?= flow/route.tcl
LAYOUT_SCRIPT_8_finish ?= flow/finish.tcl
LAYOUT_COMMON ?= flow/settings.tcl flow/setup.tcl

LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef $(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# $(call layout_stage,STAGE) runs the stage's script and keeps its log.
define layout_stage
@mkdir -p $(LAYOUT_DIR)/logs
@echo "layout stage $(1)"
@$(LAYOUT_ENV) $(PNR) -exit -no_splash -log $(LAYOUT_DIR)/logs/$(1).log $(LAYOUT_SCRIPT_$(1)) \
    > /dev/null 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: layout layout-floorplan layout-place layout-cts layout-route layout-views layout-handoff layout-clean FORCE

layout: $(LAYOUT_DIR)/$(TOP).gds $(LAYOUT_DIR)/$(TOP).png
layout-floorplan: $(LAYOUT_DIR)/4_pdn.odb
layout-place: $(LAYOUT_DIR)/5_place.odb
layout-cts: $(LAYOUT_DIR)/6_cts.odb
layout-route: $(LAYOUT_DIR)/7_route.odb
layout-views: $(LAYOUT_DIR)/$(TOP)_slow.lib $(LAYOUT_DIR)/$(TOP)_fast.lib

# STAGES
# A content stamp holds each stage's own scripts and settings, so that a stage is redone when
# their content changes, not their dates.
LAYOUT_INPUTS_1_floorplan := flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC)
LAYOUT_INPUTS_2_macros := flow/macros.tcl
LAYOUT_INPUTS_3_pins := flow/pins.tcl
LAYOUT_INPUTS_4_pdn := flow/pdn.tcl
LAYOUT_INPUTS_5_place := flow/place.tcl flow/clock_gates.tcl flow/scan_stitch.tcl flow/scan_trace.tcl
LAYOUT_INPUTS_6_cts := flow/cts.tcl
LAYOUT_INPUTS_7_route := flow/route.tcl
LAYOUT_INPUTS_8_finish := flow/finish.tcl flow/scan_trace.tcl

$(LAYOUT_DIR)/stamps/%.sha: FORCE
	@scripts/content_stamp $@ '$(PNR_VERSION)' $(LAYOUT_INPUTS_$*) $(LAYOUT_COMMON) $(LAYOUT_HOOKS)

$(LAYOUT_DIR)/stamps/1_floorplan.sha: $(LAYOUT_NETLIST)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/stamps/1_floorplan.sha $(LAYOUT_NETLIST)
	$(call layout_stage,1_floorplan)

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/stamps/2_macros.sha $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,2_macros)

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/stamps/3_pins.sha $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,3_pins)

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/stamps/4_pdn.sha $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,4_pdn)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/stamps/5_place.sha $(LAYOUT_DIR)/4_pdn.odb
	$(call layout_stage,5_place)

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/stamps/6_cts.sha $(LAYOUT_DIR)/5_place.odb
	$(call layout_stage,6_cts)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/stamps/7_route.sha $(LAYOUT_DIR)/6_cts.odb
	$(call layout_stage,7_route)

$(LAYOUT_DIR)/8_finish.odb: $(LAYOUT_DIR)/stamps/8_finish.sha $(LAYOUT_DIR)/7_route.odb
	$(call layout_stage,8_finish)

# The placed DEF, netlist and scan chain record for the early check, equivalence and the scan
# simulation come with the placement stage.
$(LAYOUT_DIR)/5_1_global_place.def $(LAYOUT_DIR)/5_1_global_place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_place.odb ;
$(LAYOUT_DIR)/$(TOP).def $(LAYOUT_DIR)/$(TOP).v $(LAYOUT_DIR)/$(TOP).spef: $(LAYOUT_DIR)/8_finish.odb ;

# GDS AND PICTURE
# The register files come without a layout and stay empty cells in the GDS.
$(LAYOUT_DIR)/$(TOP).gds: $(LAYOUT_DIR)/$(TOP).def flow/merge_gds.py
	@echo "layout GDS"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(LAYOUT_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/merge_gds.log; exit 1; }

$(LAYOUT_DIR)/$(TOP).png: $(LAYOUT_DIR)/$(TOP).def flow/picture.tcl
	@echo "layout picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash -log $(LAYOUT_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# HAND-OFF VIEWS
$(LAYOUT_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/8_finish.odb $(LAYOUT_DIR)/stamps/views.sha
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout views at $*"
	@$(LAYOUT_ENV) VIEW_CORNER=$* $(PNR) -exit -no_splash -log $(LAYOUT_DIR)/logs/views_$*.log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(LAYOUT_DIR)/$(TOP).lef: $(LAYOUT_DIR)/$(TOP)_slow.lib ;

LAYOUT_INPUTS_views := flow/views.tcl

# HAND-OFF
# The views of revision 1 for chip integration, gathered in one folder. Its functional constraints
# carry the revision's clock period at their head, so that they time the block when read alone.
HANDOFF_DIR ?= build/handoff/rev1
HANDOFF_PERIOD ?= 925.9

layout-handoff: $(LAYOUT_DIR)/$(TOP).gds $(LAYOUT_DIR)/$(TOP).lef $(LAYOUT_DIR)/$(TOP)_slow.lib $(LAYOUT_DIR)/$(TOP)_fast.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/$(TOP).gds $(LAYOUT_DIR)/$(TOP).lef $(LAYOUT_DIR)/$(TOP)_slow.lib $(LAYOUT_DIR)/$(TOP)_fast.lib \
	    $(LAYOUT_DIR)/$(TOP).v $(LAYOUT_DIR)/$(TOP).spef $(LAYOUT_DIR)/$(TOP).def $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/views_slow.sdc $(HANDOFF_DIR)/$(TOP)_views.sdc
	printf 'set clk_period %s\n' $(HANDOFF_PERIOD) > $(HANDOFF_DIR)/func.sdc
	cat constraints/func.sdc >> $(HANDOFF_DIR)/func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/

layout-clean:
	rm -rf $(LAYOUT_DIR)

FORCE:
