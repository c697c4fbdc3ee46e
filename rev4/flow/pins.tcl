set stage_input 2_macros
source flow/setup.tcl

# PINS OF THE FROZEN OUTLINE
# The pin placer assigns pins from the netlist's connections, so revision 4's netlist gives
# another order than revision 3's. Every signal pin is placed instead where revision 3's layout
# has it, with the same layer and shape. The supply pins come with the power grid.
set outline [open $outline_def]
set units 0
set in_pins 0
set placed 0
while {[gets $outline line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[string match "END PINS*" $line]} break
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set layer ""
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} continue
  if {$layer ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    set center [list [expr {double($x + ($x1 + $x2) / 2.0) / $units}] [expr {double($y + ($y1 + $y2) / 2.0) / $units}]]
    set size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    incr placed
    set layer ""
  }
}
close $outline
set signal_ports [llength [get_ports *]]
if {$placed != $signal_ports} {
  error "pins: $placed pins placed from $outline_def for $signal_ports ports"
}

save_stage 3_pins
