# ==============================================================================
# top_cfg_fab_link.tcl : the clk_cfg to clk_fab scan link and crossings
# ==============================================================================
# One corner and one mode a session, on a routed top (TOP_DB) with its
# wires extracted. The report gives the chain 19 link from the clk_cfg
# lockup latch into the first clk_fab flop with the buffers on it and its
# hold check, and every path that the constraints (LINK_SDC) time between
# clk_cfg and clk_fab in either direction.

set corner   $::env(LINK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $::env(CHANNEL_VIEWS)/rtsa_channel_$corner.lib

read_db $::env(TOP_DB)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(LINK_SDC)

# ------------------------------------------------------------------------------
# The link
# ------------------------------------------------------------------------------
# The lockup latch of chain 19 whose output reaches a readout (clk_fab)
# scan flop through buffers, and that flop's scan pin.
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { lappend candidates $inst }
}
proc reach {net} {
  set buffers {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $buffers]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[$inst findITerm Y] getNet]
        lappend buffers "[$inst getName] $master"
      }
    }
    if {$next eq ""} { return {} }
    set net $next
  }
  return {}
}
set latch ""
set link ""
foreach inst $candidates {
  set found [reach [[$inst findITerm Q] getNet]]
  if {![llength $found]} continue
  set flop [[[lindex $found 0] getInst] getName]
  if {[string match u_readout.* $flop]} {
    set latch $inst
    set link $found
  }
}
if {$latch eq ""} { error "link: no lockup latch reaches a u_readout scan flop" }
lassign $link si buffers
set si_name "[[$si getInst] getName]/SI"
puts "link: [$latch getName]/Q to $si_name, [llength $buffers] buffers"
foreach buffer $buffers { puts "link buffer: $buffer" }

puts "link check, $::env(LINK_MODE), $corner"
report_checks -path_delay min -through [get_pins [$latch getName]/Q] -to [get_pins $si_name] \
  -unconstrained -digits 1
report_checks -path_delay max -through [get_pins [$latch getName]/Q] -to [get_pins $si_name] \
  -unconstrained -digits 1

# ------------------------------------------------------------------------------
# Every timed path between the two clocks
# ------------------------------------------------------------------------------
foreach {from to} {clk_cfg clk_fab clk_fab clk_cfg} {
  if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
    puts "crossing $from to $to: no such clocks in $::env(LINK_MODE)"
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    puts "crossing $from to $to, $delay: [llength $paths] endpoints timed"
    foreach path [lrange $paths 0 4] {
      puts [format "  %s slack %.1f ps" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
