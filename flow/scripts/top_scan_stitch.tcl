# ==============================================================================
# top_scan_stitch.tcl : top-level scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# The clocks are those that timing traces to each CLK pin in functional mode,
# so a gated branch stays with its root clock and clk_fab stands apart.
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend clock_of $inst [get_name $clock]
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $clock_of $inst]} {
    set key [join [lsort -unique [dict get $clock_of $inst]] +]
  } else {
    puts "scan stitch: [$inst getName] has no clock in functional mode"
    set key unclocked
  }
  dict set clock_of $inst $key
  dict lappend groups $key $inst
}

# Flops in serpentine order over bands of 20 rows, west to east on even
# bands.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {$y / $band}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# The largest clock goes first, so that a chain changes clock as seldom as
# possible. The clk_cfg flops come next and never end the last chain, since
# in functional mode the chain ends are timed against clk_core, to which
# clk_cfg is asynchronous.
set band    [expr {round(5.4 * $dbu)}]
set sizes   [lmap key [dict keys $groups] { list [llength [dict get $groups $key]] $key }]
set sizes   [lsort -integer -decreasing -index 0 $sizes]
set cfg     [lsearch -all -inline -glob -index 1 $sizes *clk_cfg*]
set others  [lsearch -all -inline -not -glob -index 1 $sizes *clk_cfg*]
set ordered {}
foreach entry [concat [lrange $others 0 0] $cfg [lrange $others 1 end]] {
  lassign $entry size key
  puts [format "scan stitch: %-16s %5d flops" $key $size]
  lappend ordered {*}[serpentine [dict get $groups $key] $band]
}

# ------------------------------------------------------------------------------
# Chains 16 to 19
# ------------------------------------------------------------------------------
# Chains 0 to 15 run inside the partitions, whose scan pins the RTL wires to
# the die ports.
set first_chain  16
set chain_count  4
set chain_length [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port  [expr {$first_chain + $chain}]
  set flops [lrange $ordered [expr {$chain * $chain_length}] \
                             [expr {($chain + 1) * $chain_length - 1}]]

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $link
  }

  # A DLLx1 on the launching clock holds the bit for half a cycle wherever
  # the chain passes from one clock tree to another, since the trees are
  # skewed apart in shift.
  set previous_key  ""
  set previous_flop ""
  foreach flop $flops {
    set key [dict get $clock_of $flop]
    if {$previous_key ne "" && $key ne $previous_key} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_[incr lockups]"]
      [$lockup findITerm D] connect $link
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set link [output_net $lockup Q]
    }
    [$flop findITerm SI] connect $link
    set link [output_net $flop QN]
    set previous_key  $key
    set previous_flop $flop
  }

  # The RTL ties these outputs low. The tie goes, and a buffer drives the
  # port from the last flop.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set port_net [$scan_out getNet]
  if {[llength [$port_net getBTerms]] > 1} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$port"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net

  puts "scan chain $port: [llength $flops] flops"
}
puts "scan stitch: $lockups lockup latches"

# The grid's connection rules were applied before the latches and buffers
# existed, so they are applied again.
global_connect
