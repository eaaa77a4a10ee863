# ==============================================================================
# top_pins_released.tcl : die pins where the released top has them
# ==============================================================================
# Chip integration has placed the top, so release 1.2 keeps every signal
# pin's layer, shape and place from the routed top of release 1.1
# (RELEASED_TOP_DEF). Each is placed here, which leaves the flow's pin
# placer nothing to move.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set file [open $::env(RELEASED_TOP_DEF)]
set def [read $file]
close $file

# The same die, so that the released places stand
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_x0 die_y0 die_x1 die_y1]} {
  error "no DIEAREA in $::env(RELEASED_TOP_DEF)"
}
set die [[ord::get_db_block] getDieArea]
if {[list $die_x0 $die_y0 $die_x1 $die_y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  error "released pins: the released die differs from this one"
}

set start [string first "\nPINS " $def]
set end   [string first "\nEND PINS" $def]
if {$start < 0 || $end < 0} {
  error "no PINS section in $::env(RELEASED_TOP_DEF)"
}

set placed 0
set section [string map [list "\n    - " "\x01"] [string range $def $start $end]]
foreach entry [lrange [split $section "\x01"] 1 end] {
  if {[string match "*+ USE POWER*" $entry] || [string match "*+ USE GROUND*" $entry]} continue
  if {![regexp {^\s*(\S+) \+ NET} $entry -> name]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
          $entry -> layer x0 y0 x1 y1 x y orient]} {
    error "pin $name: no single placed shape in the released top"
  }
  # place_pin takes the shape's centre and size, so only an upright shape
  # centred on its place is taken.
  if {$orient ne "N" || $x0 != -$x1 || $y0 != -$y1} {
    error "pin $name: shape not upright and centred in the released top"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  incr placed
}

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
}
puts "released pins: $placed placed of $ports signal ports"
if {$placed != $ports} {
  error "released pins: $placed pins placed for $ports ports"
}
