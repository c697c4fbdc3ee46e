# LAYOUT VARIABLES
# What the stages of flow/flow.mk take for revision 4.
REV4_OUTLINE_DEF := build/rev3/eco/$(TOP).def
REV4_LAYOUT_VARS := LAYOUT_DIR=$(REV4_LAYOUT_DIR) LAYOUT_NETLIST=$(REV4_SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(REV4_SDC) \
    LAYOUT_HOOKS=rev4/flow/settings.tcl \
    LAYOUT_SCRIPT_1_floorplan=rev4/flow/floorplan.tcl \
    LAYOUT_INPUTS_1_floorplan='rev4/flow/floorplan.tcl flow/scan_swap.tcl $(REV4_SYNTH_DIR)/$(TOP).v $(REV4_SDC) $(REV4_OUTLINE_DEF)' \
    LAYOUT_SCRIPT_3_pins=rev4/flow/pins.tcl \
    LAYOUT_INPUTS_3_pins='rev4/flow/pins.tcl $(REV4_OUTLINE_DEF)' \
    LAYOUT_SCRIPT_6_cts=rev4/flow/cts.tcl \
    LAYOUT_INPUTS_6_cts='rev4/flow/cts.tcl rev4/flow/scan_order.tcl'
