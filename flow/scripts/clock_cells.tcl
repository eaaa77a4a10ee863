# ==============================================================================
# clock_cells.tcl : placing and wiring cells of a hand-built clock tree
# ==============================================================================

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob \
    [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# A cell goes to the nearest site of the nearest row and is fixed there, so
# that legalization moves the logic around it instead.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_y [$box yMin]
    set spacing [$row getSpacing]
    set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $spacing) * $spacing}]
    set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
    set cost [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $site_x $row_y [$row getOrient]]
    }
  }
  lassign $best site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
}

# The buffer is named after the net that it drives, with _buffer added, since
# a net and an instance of one name confuse the reading of parasitics.
proc new_buffer {master name net_in x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
