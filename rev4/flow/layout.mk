# LAYOUT VARIABLES
# What the stages of flow/flow.mk take for revision 4.
REV4_LAYOUT_VARS := LAYOUT_DIR=$(REV4_LAYOUT_DIR) LAYOUT_NETLIST=$(REV4_SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(REV4_SDC) \
    LAYOUT_HOOKS=rev4/flow/settings.tcl \
    LAYOUT_SCRIPT_6_cts=rev4/flow/cts.tcl \
    LAYOUT_INPUTS_6_cts='rev4/flow/cts.tcl rev4/flow/scan_order.tcl'
