# ==============================================================================
# flat_design.tcl : corner libraries, netlists, parasitics and constraints
# ==============================================================================
# Sourced by the flat timing and clock checks. One session holds one corner
# in one mode: FLAT_CORNER (SS, TT or FF) and FLAT_MODE (func or shift). The
# design comes from TOP_NETLIST, TOP_SPEF, TOP_SDC, CHANNEL_NETLIST,
# CHANNEL_SPEF and CHANNEL_SDC, the SDCs being those of the mode.

proc fail {message} {
  puts "FAIL  inputs                 $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file isfile $path]} { fail "no file at $path ($name)" }
  return $path
}

set corner  [input FLAT_CORNER]
set mode    [input FLAT_MODE]
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
set module  rtsa_channel
set flat    [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
puts "[expr {$flat ? "rtsa_top with $module" : $module}]: $mode at $corner"

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# The SRAM views hold one typical corner only. Each level's SDC derates its
# own SRAMs by 10%.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_256x256} {
  read_liberty $lib_dir/$sram.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# Without a top netlist the partition is loaded alone.
set copies {}
if {$flat} {
  read_verilog [input_file TOP_NETLIST]
  read_verilog [input_file CHANNEL_NETLIST]
  link_design rtsa_top
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $module" *] { get_full_name $cell }]]
  if {![llength $copies]} { fail "the top holds no $module" }
  puts "partition copies: $copies"

  read_spef [input_file TOP_SPEF]
  set channel_spef [input_file CHANNEL_SPEF]
  foreach copy $copies {
    read_spef -path $copy $channel_spef
  }
} else {
  read_verilog [input_file CHANNEL_NETLIST]
  link_design $module
  read_spef [input_file CHANNEL_SPEF]
}

# A driver that the SPEF covers only in part is timed with a guess for the
# rest. Drivers with no parasitics at all are only counted, since tie cells
# and unused outputs have none.
with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]
if {[regexp {(\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  fail "$partial drivers only partly annotated by the SPEF"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [input_file [expr {$flat ? "TOP_SDC" : "CHANNEL_SDC"}]]

# The top's SDC sees each partition as a block and holds none of its inner
# exceptions. The partition's own SDC is therefore read again for each copy
# in a second interpreter, in which only the exceptions act, with its ports
# taken as the copy's pins and its clocks as the top clocks that reach them.
proc clock_at {copy port} {
  set starts [lmap pin [get_fanin -to [get_pins $copy/$port] -flat -startpoints_only] { get_full_name $pin }]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $starts} { lappend found [get_name $clock] }
    }
  }
  return [lsort -unique $found]
}

proc translate {words} {
  set result {}
  foreach word $words {
    switch -- [lindex $word 0] {
      @clocks { lappend result [get_clocks [lrange $word 1 end]] }
      @pins {
        if {[lindex $result end] in {-from -to}} { lset result end -through }
        lappend result [get_pins [lrange $word 1 end]]
      }
      @cells { lappend result [get_cells [lrange $word 1 end]] }
      @cell_pins {
        lappend result [get_pins -of_objects [get_cells [lrange $word 2 end]] -filter [lindex $word 1]]
      }
      default { lappend result $word }
    }
  }
  return $result
}

# A partition clock stands for the top clocks that reach its ports.
proc copy_clock {copy args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set names {}
  foreach word $args {
    if {[lindex $word 0] ne "@pins"} continue
    foreach pin [lrange $word 1 end] {
      lappend names {*}[clock_at $copy [string range $pin [string length $copy/] end]]
    }
  }
  dict set ::copy_clock_names $name [lsort -unique $names]
  return ""
}

proc copy_clocks {args} {
  set mapped {}
  foreach name [lindex $args end] { lappend mapped {*}[dict get $::copy_clock_names $name] }
  return [list @clocks {*}[lsort -unique $mapped]]
}

proc copy_ports {copy args} {
  return [list @pins {*}[lmap name [lindex $args end] { string cat $copy / $name }]]
}

# Cells of the partition's own SDC are the copy's cells, and their pins are
# taken by -of_objects with the SDC's own filter.
proc copy_cells {copy args} {
  return [list @cells {*}[lmap name [lindex $args end] { string cat $copy / $name }]]
}

proc copy_pins {args} {
  set cells  [lindex $args [expr {[lsearch -exact $args -of_objects] + 1}]]
  set filter [lindex $args [expr {[lsearch -exact $args -filter] + 1}]]
  if {[lindex $cells 0] ne "@cells" || $filter eq ""} {
    error "flat timing reads partition pins only as -of_objects of cells with a filter: $args"
  }
  return [list @cell_pins $filter {*}[lrange $cells 1 end]]
}

# The timer reads each caller's command line as a list to name the SDC line,
# so the command is run from a plain list.
proc copy_exception {command args} {
  set words [linsert [translate $args] 0 $command]
  eval $words
}

# The top's SDC derates only its own SRAM. A derate of the partition's SDC
# that names library cells applies to the partition's SRAMs wherever they
# stand, so it is taken over as it is. Derates without cells equal the top's.
proc copy_lib_cells {args} {
  return [list @lib_cells {*}[lindex $args end]]
}

proc copy_derate {args} {
  set cells [lindex $args end]
  if {[lindex $cells 0] ne "@lib_cells"} {
    return ""
  }
  set lib_cells [get_lib_cells [lrange $cells 1 end]]
  set_timing_derate {*}[lrange $args 0 end-1] $lib_cells
  puts "partition derate [lrange $args 0 end-1] on [llength $lib_cells] library cells"
  return ""
}

proc partition_exceptions {copy sdc} {
  set ::copy_clock_names {}
  set reader [interp create]
  $reader eval {
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
  }
  $reader alias create_clock copy_clock $copy
  $reader alias get_clocks copy_clocks
  $reader alias get_ports copy_ports $copy
  $reader alias get_cells copy_cells $copy
  $reader alias get_pins copy_pins
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    $reader alias $command copy_exception $command
  }
  $reader alias get_lib_cells copy_lib_cells
  $reader alias set_timing_derate copy_derate
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  interp delete $reader
  puts "$copy clocks: $::copy_clock_names"
}

foreach copy $copies {
  partition_exceptions $copy [input_file CHANNEL_SDC]
}
set_propagated_clock [all_clocks]

