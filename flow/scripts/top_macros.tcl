# ==============================================================================
# top_macros.tcl : partition column, grid banks and keep-out
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# Rows are split around an area that must stay free, so that neither taps
# nor followpin rails are drawn inside it.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + (($x1 - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL \
        $east_sites $spacing
    }
  }
}

proc keep_clear {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  cut_rows $x0 $y0 $x1 $y1
}

proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "%-24s %-3s %9.3f %9.3f  %9.3f %9.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Macro origins lie on a common multiple of the site width and the M3 and M5
# pitches in x (0.432 um) and of the M4 pitch in y (0.048 um). Every block
# and SRAM pin then sits on a top-level routing track.
set grid_x [microns 0.432]
set grid_y [microns 0.048]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------
set keepout   [microns 50.0]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]

keep_clear $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keepout_x $keepout_y [$die xMax] [$die yMax]
}

# ------------------------------------------------------------------------------
# Partition column
# ------------------------------------------------------------------------------
# Four partitions stand along the west edge, chan0 at the south, each in R0
# so that its sample pins face the west edge and the rest face the top.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtsa_channel"} continue
  if {[regexp {^u_chan(\d+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 4} {
  error "expected four partitions u_chan0 to u_chan3, found [dict keys $partitions]"
}

set partition_width  [[[dict get $partitions 0] getMaster] getWidth]
set partition_height [[[dict get $partitions 0] getMaster] getHeight]
set strip            [microns 8.0]
set channel_gap      [microns 5.0]
set step             [snap_up [expr {$partition_height + $channel_gap}] $grid_y]
set column_height    [expr {3 * $step + $partition_height}]

if {$column_height > [$die dy]} {
  error "partition column of [expr {double($column_height) / $dbu}] um exceeds the die"
}
set partition_x [snap_up [expr {[$die xMin] + $strip}] $grid_x]
set partition_y [snap_up [expr {[$die yMin] + ([$die dy] - $column_height) / 2}] $grid_y]

foreach index {0 1 2 3} {
  place_fixed [dict get $partitions $index] R0 \
    $partition_x [expr {$partition_y + $index * $step}]
}
set partition_east [expr {$partition_x + $partition_width}]

# The channels and the margins above and below the column are left to the
# router, since cells there crowd the partitions' pin edges. The west strip
# stays open for the port buffers and the sample clock muxes.
set edges [list [$die yMin]]
foreach index {0 1 2 3} {
  set y [expr {$partition_y + $index * $step}]
  lappend edges $y [expr {$y + $partition_height}]
}
lappend edges [$die yMax]
foreach {y0 y1} $edges {
  if {$y1 > $y0} {
    keep_clear $partition_x $y0 $partition_east $y1
  }
}

# ------------------------------------------------------------------------------
# Grid banks
# ------------------------------------------------------------------------------
# Banks 2c and 2c+1 belong to channel c. Each pair faces its pin edges across
# the grid engine's gap, the even bank mirrored. The backs of neighbouring
# pairs stand 0.4 um apart, since the banks' M1 to M4 obstructions break
# the metal spacing rule where they abut. Channels 0 and 1 take the south
# row, 2 and 3 the row above.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {[regexp {^u_grid_bank(\d+)\.} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  error "expected eight grid banks, found [dict keys $banks]"
}

set bank_width  [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set logic_gap   [microns 8.0]
set engine_gap  [microns 10.5]
set row_gap     [microns 5.0]
set pair_gap    [microns 0.4]
set rows_x      [snap_up [expr {$partition_east + $logic_gap}] $grid_x]

foreach {row channels} {0 {0 1} 1 {2 3}} {
  set y [snap_up [expr {$partition_y + $row * ($bank_height + $row_gap)}] $grid_y]
  set x $rows_x
  foreach channel $channels {
    place_fixed [dict get $banks [expr {2 * $channel}]] MY $x $y
    set x [snap_up [expr {$x + $bank_width + $engine_gap}] $grid_x]
    place_fixed [dict get $banks [expr {2 * $channel + 1}]] R0 $x $y
    set x [snap_up [expr {$x + $bank_width + $pair_gap}] $grid_x]
  }
  if {$x > [$die xMax]} {
    error "grid bank row $row ends at [expr {double($x) / $dbu}] um, beyond the die"
  }
}

# ------------------------------------------------------------------------------
# Sample clock muxes
# ------------------------------------------------------------------------------
# Each clk_smp root mux is drawn into the west strip, level with its
# partition's clk_smp pin, by a region that holds for global placement. The
# control units and the readout need none, since their pins and the grid
# banks draw them to their bands.
set margin [microns 1.0]
set half   [microns 3.0]
foreach index {0 1 2 3} {
  set inst    [dict get $partitions $index]
  set pin_box [[[$inst findITerm clk_smp] getMTerm] getBBox]
  set pin_y   [expr {[[$inst getBBox] yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set region [odb::dbRegion_create $block clk_smp$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$die xMin] [expr {$pin_y - $half}] \
    [expr {$partition_x - $margin}] [expr {$pin_y + $half}]

  set pattern [format {^u_rst_clk\.g_smp_root\\?\[%d\\?\]\.} $index]
  foreach cell [$block getInsts] {
    if {[regexp $pattern [$cell getName]]} {
      $region addInst $cell
    }
  }
  puts "clk_smp$index mux: [llength [$region getRegionInsts]] cells"
}
