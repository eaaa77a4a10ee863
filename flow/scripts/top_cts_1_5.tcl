# ==============================================================================
# top_cts_1_5.tcl : clk_core trunk, delay line and the top's sink groups
# ==============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_cells.tcl]

# ------------------------------------------------------------------------------
# Root
# ------------------------------------------------------------------------------
# The root mux stands beside the clk_core port, so the long scan_clk wire to
# it matters only in shift.
set port     [$block findBTerm clk_core]
set port_box [$port getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [expr {[$port_box yMin] - [microns 4.0]}]

set root_mux [find_inst {u_rst_clk.u_mux_core.u_mux}]
place_at $root_mux [expr {$root_x - [microns 1.0]}] $root_y
place_at [find_inst {u_rst_clk.u_mux_core.u_inv}] [expr {$root_x - [microns 3.0]}] $root_y
set root_net [[$root_mux findITerm Y] getNet]

set fab_gate [find_inst {u_rst_clk.u_gate_fab.u_icg}]
set fab_mux  [find_inst {u_rst_clk.u_mux_fab.u_mux}]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[$iterm getInst] eq $fab_gate} continue
  lappend root_loads $iterm
}

# ------------------------------------------------------------------------------
# Partition trunk
# ------------------------------------------------------------------------------
# West on M6 along the north band, south on M7 beside the partitions' east
# edges to a tap level with the middle of the column, then two branches of
# equal length, each to two partition pins 33 um away. The branches drive
# the pins without the leaf buffers of earlier releases, which took 13 ps
# that the insertion aim of the release does not leave (run r30).
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtsa_channel"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -index 0 $partitions] { lindex $entry 1 }]

set pin_ys {}
foreach inst $partitions {
  set pin_box [[$inst findITerm clk_core] getBBox]
  set pin_x   [$pin_box xMax]
  lappend pin_ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}
set column_x [expr {$pin_x + [microns 1.5]}]
set middle_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 3]) / 2}]
set south_y  [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
set north_y  [expr {([lindex $pin_ys 2] + [lindex $pin_ys 3]) / 2}]

set trunk_buffer BUFx24_ASAP7_75t_SL

set trunk_west  [new_buffer $trunk_buffer clk_core_trunk_root $root_net \
                   [expr {$root_x - [microns 8.0]}] $root_y]
set trunk_south [new_buffer $trunk_buffer clk_core_trunk_corner $trunk_west \
                   $column_x $root_y]
set tap         [new_buffer $trunk_buffer clk_core_trunk_tap $trunk_south \
                   $column_x $middle_y]
set branches [list \
  [new_buffer $trunk_buffer clk_core_branch_south $tap $column_x $south_y] \
  [new_buffer $trunk_buffer clk_core_branch_north $tap $column_x $north_y]]

set trunk_nets [list $trunk_west $trunk_south $tap {*}$branches]
foreach inst $partitions index {0 1 2 3} {
  move_load [$inst findITerm clk_core] [lindex $branches [expr {$index / 2}]]
}
# The trunk keeps the default rule. The router writes a rule of twice the
# width on M6 and M7 at the least width without its spacing, since the
# cuts under it would have to be as wide (run r30), so such a rule only
# made the tree's estimate of the trunk wrong.
set ::trunk_nets  [lmap net $trunk_nets { $net getName }]
set ::branch_nets [lmap net $branches { $net getName }]
source $::env(TRUNK_ROUTING_TCL)

# ------------------------------------------------------------------------------
# Delay line
# ------------------------------------------------------------------------------
# The top's sinks wait on a line of DELAY_STAGES buffers beside the root, so
# that they end level with the partitions' registers behind the trunk. Each
# sink group takes its clock from one stage of the line, GROUP_TAP at
# first, and the step after the tree moves each group to the stage that
# meets the partitions' window. The first stage is small, so that the root
# mux drives the trunk as in earlier releases.
set line_y [expr {$root_y - [microns 3.24]}]
set line   $root_net
set stages {}
for {set stage 0} {$stage < $::env(DELAY_STAGES)} {incr stage} {
  set delay_buffer [expr {$stage == 0 ? "BUFx4_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
  set line [new_buffer $delay_buffer clk_core_delay$stage $line \
              [expr {$root_x - [microns [expr {4.0 + 1.08 * $stage}]]}] $line_y]
  lappend stages $line
}

# The clk_fab gate and its root mux take their clock after FAB_TAP stages.
# Behind the register tree the clk_fab registers would arrive a whole tree
# late, far over their 420 ps.
move_load [$fab_gate findITerm CLK] [lindex $stages [expr {$::env(FAB_TAP) - 1}]]
place_at $fab_gate [expr {$root_x - [microns 2.0]}] [expr {$root_y - [microns 6.48]}]
place_at $fab_mux  [expr {$root_x - [microns 2.0]}] [expr {$root_y - [microns 7.56]}]
place_at [find_inst {u_rst_clk.u_mux_fab.u_inv}] \
  [expr {$root_x - [microns 4.0]}] [expr {$root_y - [microns 7.56]}]

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------
# The synchronizers in the strip west of the partitions, each grid bank's
# lane gates and its other registers, the readout's row gates and its
# other registers, and the control units of the north band. SRAM clock
# pins come off now and are hung on the built tree ahead of the registers,
# because the tree builder would put them on a macro tree of their own.
proc sink_group {inst strip_x} {
  lassign [$inst getLocation] x y
  if {$x < $strip_x} { return west }
  set unit [lindex [split [$inst getName] .] 0]
  if {![regexp {^u_(grid[0-3]|readout)$} $unit -> name]} { return north }
  if {[string match ICG* [[$inst getMaster] getName]]} { return ${name}_gates }
  return $name
}

set strip_x [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set groups {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rtsa_channel"} continue
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    continue
  }
  dict lappend groups [sink_group $inst $strip_x] $iterm
}

set head_buffer BUFx24_ASAP7_75t_SL
set head_y      [expr {$root_y - [microns 4.32]}]
set tap_net     [lindex $stages [expr {$::env(GROUP_TAP) - 1}]]
set head_nets   {}
set index 0
foreach group [lsort [dict keys $groups]] {
  set head [new_buffer $head_buffer clk_core_head_$group $tap_net \
              [expr {$root_x - [microns [expr {4.0 + 1.728 * $index}]]}] $head_y]
  foreach iterm [dict get $groups $group] { move_load $iterm $head }
  lappend head_nets [$head getName]
  puts "clock tree: group $group, [llength [dict get $groups $group]] sinks"
  incr index
}

# The line and the heads stand in rows with taps, so the flow's
# legalization may move them to the nearest free sites.
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_(delay|head)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

set fixed_cells [lmap inst [$block getInsts] {
  if {![string match clk_core_* [$inst getName]]} continue
  $inst getName
}]
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets $::trunk_nets]

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------
# The builder works only on the nets listed, so the root, the trunk and the
# delay line stay as placed. The trees behind the clock gates are built
# first, so that each group's tree is balanced against them, then the
# clk_fab, clk_smp and clk_cfg roots, and the groups last, by the flow's own
# call.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend gated_nets [$gated getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

set root_nets [list [[[$fab_mux findITerm Y] getNet] getName]]
foreach index {0 1 2 3} {
  set smp_mux [find_inst "u_rst_clk.g_smp_root*$index*.u_mux_smp.u_mux"]
  lappend root_nets [[[$smp_mux findITerm Y] getNet] getName]
}
lappend root_nets [[[[find_inst {u_rst_clk.u_mux_cfg.u_mux}] findITerm Y] getNet] getName]
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $root_nets

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $head_nets]]
puts "clock tree: [llength $gated_nets] gated nets and [llength $root_nets] roots built,\
  [llength $head_nets] sink groups on a line of [llength $stages] stages"
