# CLOCK TREE
# With a skew bound of 30 ps the tree builder held back 47 ps for later growth and padded every
# gate with a short group behind it (the range words, the slot groups, the macro gates) with a
# delay chain above the gate. Those chains toggle in every idle cycle: 168 single-load buffers
# above the gates, against 39 in revision 4, took idle power to 12 % of full load. At 56 ps, the
# bound that the tree builder itself reported as leaving room, it pads 36, and the tree's own skew
# stays under 30 ps.
set clock_max_skew 56            ;# ps
source rev5/flow/settings.tcl
