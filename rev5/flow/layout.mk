# LAYOUT VARIABLES
# Revision 4's outline, pins and clock structure scripts on the netlist with spare cells, which
# the settings place at the start of the placement stage.
REV5_LAYOUT_VARS := LAYOUT_DIR=$(REV5_LAYOUT_DIR) LAYOUT_NETLIST=$(REV5_SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(REV4_SDC) \
    LAYOUT_HOOKS=rev5/flow/settings.tcl \
    LAYOUT_COMMON='flow/settings.tcl flow/setup.tcl rev4/flow/settings.tcl tools/layout_hooks.tcl' \
    LAYOUT_SCRIPT_1_floorplan=rev4/flow/floorplan.tcl \
    LAYOUT_INPUTS_1_floorplan='rev4/flow/floorplan.tcl flow/scan_swap.tcl $(REV5_SYNTH_DIR)/$(TOP).v $(REV4_SDC) $(REV4_OUTLINE_DEF)' \
    LAYOUT_SCRIPT_3_pins=rev4/flow/pins.tcl \
    LAYOUT_INPUTS_3_pins='rev4/flow/pins.tcl $(REV4_OUTLINE_DEF)' \
    LAYOUT_INPUTS_5_place='flow/place.tcl flow/clock_gates.tcl flow/scan_stitch.tcl flow/scan_trace.tcl rev5/flow/spares.tcl' \
    LAYOUT_SCRIPT_6_cts=rev4/flow/cts.tcl \
    LAYOUT_INPUTS_6_cts='rev4/flow/cts.tcl rev4/flow/scan_order.tcl'
