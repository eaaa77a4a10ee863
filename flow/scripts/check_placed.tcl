# ==============================================================================
# check_placed.tcl : placed partition against constraint, macro and supply rules
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set failures 0

proc result {passed rule detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
}

proc first_names {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append shown ", ..." }
  return $shown
}

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A failing case edits the design in memory here.
if {[info exists ::env(PLACED_EDIT)] && $::env(PLACED_EDIT) ne ""} {
  source $::env(PLACED_EDIT)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every object query of the SDC is also run once for each of its patterns,
# so that a pattern that finds nothing is caught even when others in the
# same query do. Queries with -of_objects are judged whole.
set queries 0
set misses  {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc counted_query {command arguments} {
  global queries misses
  set options  {}
  set patterns {}
  set whole    0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -quiet {}
      -filter - -hsc {
        lappend options $word [lindex $arguments [incr index]]
      }
      -of_objects {
        lappend options $word [lindex $arguments [incr index]]
        set whole 1
      }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns $word
        }
      }
    }
  }
  incr queries
  if {$whole} {
    if {![llength [sdc_$command -quiet {*}$options {*}$patterns]]} {
      lappend misses "$command [string trim [join $arguments]]"
    }
  } else {
    foreach list $patterns {
      foreach pattern $list {
        if {![llength [sdc_$command -quiet {*}$options [list $pattern]]]} {
          lappend misses "$command $pattern"
        }
      }
    }
  }
  return [sdc_$command {*}$arguments]
}

foreach command $query_commands {
  rename $command sdc_$command
  proc $command {args} "counted_query $command \$args"
}
set sdc_error ""
foreach sdc $::env(PLACED_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    set sdc_error "[file tail $sdc]: $message"
    break
  }
}
foreach command $query_commands {
  rename $command ""
  rename sdc_$command $command
}

if {$sdc_error ne ""} {
  result 0 "sdc read" $sdc_error
}
result [expr {![llength $misses]}] "sdc objects" [expr {[llength $misses]
  ? "[llength $misses] of $queries queries find nothing: [first_names $misses]"
  : "$queries queries, each pattern finds an object"}]

# Unconstrained endpoints, as paths and as the constraint check lists them
set paths [find_timing_paths -unconstrained -path_group unconstrained -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
set loose [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
set listing $::env(PLACED_REPORTS)/unconstrained_endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $listing
set listed [expr {[file size $listing] > 0}]
if {[llength $loose]} {
  result 0 "endpoint constraints" "[llength $loose] unconstrained: [first_names $loose]"
} elseif {$listed} {
  result 0 "endpoint constraints" "unconstrained endpoints listed in $listing"
} else {
  result 1 "endpoint constraints" "[llength [sta::endpoints]] endpoints, none unconstrained"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Halo and orientations are those of the floorplan: MACRO_PLACE_HALO of the
# partition's settings, and the upright orientations R0 and MY.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  error "MACRO_PLACE_HALO must give two numbers, not '$::env(MACRO_PLACE_HALO)'"
}
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set orients $::env(MACRO_ORIENTATIONS)

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
  result 0 "macros" "no macro in [file tail $::env(PLACED_DEF)]"
}

# Core, placement status and orientation. OpenDB reads a DEF's FIXED as
# FIRM, so any status that placement may not move passes.
set outside  {}
set unfixed  {}
set turned   {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {![$inst isFixed]} {
    lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $orients} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result [expr {![llength $outside]}] "macros in core" [expr {[llength $outside]
  ? "[llength $outside] outside: [first_names $outside]" : "[llength $macros] macros"}]
result [expr {![llength $unfixed]}] "macros fixed" [expr {[llength $unfixed]
  ? "[llength $unfixed] movable: [first_names $unfixed]" : "[llength $macros] fixed in place"}]
result [expr {![llength $turned]}] "macro orientation" [expr {[llength $turned]
  ? "[llength $turned] not in $orients: [first_names $turned]" : "all in $orients"}]

# Overlap, each body against the other's body grown by the halo
set crowded {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] + $halo_x && [$b xMin] - $halo_x < [$a xMax] &&
        [$a yMin] < [$b yMax] + $halo_y && [$b yMin] - $halo_y < [$a yMax]} {
      lappend crowded "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    }
  }
}
result [expr {![llength $crowded]}] "macro overlap" [expr {[llength $crowded]
  ? "[llength $crowded] overlapping with [expr {double($halo_x) / $dbu}] x [expr {double($halo_y) / $dbu}] um halos: [first_names $crowded]"
  : "no body within another's [expr {double($halo_x) / $dbu}] x [expr {double($halo_y) / $dbu}] um halo"}]

# Grid: the origin on the row sites, and every signal pin on a track of
# its layer
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set tracks [dict create]
set off_grid {}
foreach inst $macros {
  if {([lindex [$inst getLocation] 0] - [$core xMin]) % $site != 0} {
    lappend off_grid "[$inst getName] origin off the ${site}-unit sites"
    continue
  }
  set missed 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set name  [$layer getName]
    if {![dict exists $tracks $name]} {
      set grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set lines [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
      dict set tracks $name [dict create horizontal $horizontal lines [lsort -integer -unique $lines]]
    }
    set box [$iterm getBBox]
    if {[dict get $tracks $name horizontal]} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer [dict get $tracks $name lines] $centre] < 0} { incr missed }
  }
  if {$missed} {
    lappend off_grid "[$inst getName] $missed pins off track"
  }
}
result [expr {![llength $off_grid]}] "macro grid" [expr {[llength $off_grid]
  ? [first_names $off_grid] : "origins on the sites, signal pins on tracks"}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unsupplied {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net  [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $unsupplied]}] "supply pins" [expr {[llength $unsupplied]
  ? "[llength $unsupplied] of $pins not on VDD or VSS: [first_names $unsupplied]"
  : "$pins pins on VDD and VSS"}]

# Every cell and macro pin reached by the grid of its net
foreach net {VDD VSS} {
  set faults $::env(PLACED_REPORTS)/power_grid_$net.rpt
  file delete $faults
  if {[catch {check_power_grid -net $net -error_file $faults} message]} {
    result 0 "power grid $net" "not every shape and cell reached ($message), see $faults"
  } else {
    result 1 "power grid $net" "every shape and cell reached"
  }
}

exit [expr {$failures ? 1 : 0}]
