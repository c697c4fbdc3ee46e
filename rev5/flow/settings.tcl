source rev4/flow/settings.tcl

# SPARE CELLS
# Each unit gets clusters at the centres of its cells: name, cells, cells left out, clusters, and
# how many of them carry a clock gate with flip-flops. The window's head, slot state and release
# logic, the compressor's lanes and the packer have the most.
set spare_units {
  {window0_head     {g_window\[0\].u_window.*} {*.u_slots.* *.u_checkpoints.*} 2 1}
  {window0_slots    {g_window\[0\].u_window.u_slots.*} {} 1 1}
  {window0_release  {g_window\[0\].u_window.u_checkpoints.*} {} 1 0}
  {window1_head     {g_window\[1\].u_window.*} {*.u_slots.* *.u_checkpoints.*} 2 1}
  {window1_slots    {g_window\[1\].u_window.u_slots.*} {} 1 1}
  {window1_release  {g_window\[1\].u_window.u_checkpoints.*} {} 1 0}
  {compressor       {u_compressor.*} {} 3 2}
  {packer           {u_packer.*} {} 3 2}
  {ingress          {g_ingress\[*\].u_ingress.*} {} 2 2}
  {trace_fifo       {u_trace_fifo.*} {} 1 1}
  {registers        {u_registers.*} {} 1 1}
  {register_port    {u_reg_port.*} {} 1 0}
  {credit           {u_credit.*} {} 1 0}
  {release_timer    {u_release_timer.*} {} 1 0}
  {atb_control      {u_atb_control.*} {} 1 0}
}
set spare_logic {
  INVx2_ASAP7_75t_L 1  BUFx4f_ASAP7_75t_L 1  NAND2xp5_ASAP7_75t_L 2  NOR2xp33_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2  OR2x2_ASAP7_75t_L 2  NAND3xp33_ASAP7_75t_L 1  NOR3xp33_ASAP7_75t_L 1
  AOI21xp5_ASAP7_75t_L 1  OAI21xp5_ASAP7_75t_L 1  AOI22xp5_ASAP7_75t_L 1  XOR2xp5_ASAP7_75t_L 1
}
set spare_gate_master ICGx1_ASAP7_75t_R
set spare_flop_master DFFHQNx1_ASAP7_75t_R   ;# swapped for its scan twin with the rest
set spare_flops 2
set spare_hold_master INVx1_ASAP7_75t_L     ;# holds the spare clock gate closed
set spare_row_cells 6
set spare_gate_keepout 20.0      ;# um square kept free for the root clock gates
lappend leaf_gate_paths {spare_*}

# The spares are placed at the start of the placement stage, and guarded from the tree on.
if {$stage_input eq "4_pdn"} {
  source rev5/flow/spares.tcl
}
if {$stage_input in {6_cts 7_route}} {
  set_dont_touch [get_cells spare_*]
}
