# ==============================================================================
# top_cts.tcl : clk_core trunk, clk_fab branch and tree nets
# ==============================================================================

set block [ord::get_db_block]

# The tree runs on M4 to M7, so its wires are estimated as M5 rather than
# with the platform's slower mean clock layer.
set_wire_rc -clock -layer M5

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

# Everything but the clk_fab gate leaves the root net for the tap nets
# below.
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
# From the root the trunk runs west on M6 along the north band and south on
# M7 beside the partitions' east edges to a tap level with the middle of the
# column. Two branches of equal length reach taps between chan0 and chan1 and
# between chan2 and chan3, and each of those drives two partition pins 33 um
# away through a buffer beside the pin.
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
set leaf_buffer  BUFx12f_ASAP7_75t_SL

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
set leaf_nets {}
foreach inst $partitions pin_y $pin_ys index {0 1 2 3} {
  set branch [lindex $branches [expr {$index / 2}]]
  set leaf [new_buffer $leaf_buffer clk_core_leaf$index $branch $column_x $pin_y]
  move_load [$inst findITerm clk_core] $leaf
  lappend leaf_nets $leaf
}

# The trunk is routed wide on M6 and M7, and the four leaf branches are kept
# to one length.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat $trunk_nets $leaf_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]
set_net_routing -match_length 2.0 [get_nets [lmap net $branches { $net getName }]]
set_net_routing -match_length 2.0 [get_nets [lmap net $leaf_nets { $net getName }]]

# ------------------------------------------------------------------------------
# Top registers and clk_fab branch
# ------------------------------------------------------------------------------
# The top's own sinks wait on a delay line of TOP_TREE_DELAY buffers, so that
# their tree ends level with the partitions' registers behind the trunk.
set delay_buffer BUFx4_ASAP7_75t_SL
set head_buffer  BUFx24_ASAP7_75t_SL
set line_y       [expr {$root_y - [microns 3.24]}]
set line $root_net
for {set stage 0} {$stage < $::env(TOP_TREE_DELAY)} {incr stage} {
  set line [new_buffer $delay_buffer clk_core_delay$stage $line \
              [expr {$root_x - [microns [expr {4.0 + 0.648 * $stage}]]}] $line_y]
}
set top_net [new_buffer $head_buffer clk_core_top $line \
               [expr {$root_x - [microns 4.0]}] [expr {$root_y - [microns 4.32]}]]

# The clk_fab gate and its root mux take their clock from the delay line
# beside the root, after FAB_TAP of its stages, and not from the register
# tree. Behind the register tree the clk_fab registers would arrive a whole
# tree late, far over their 420 ps.
set fab_line [$block findNet clk_core_delay[expr {$::env(FAB_TAP) - 1}]]
move_load [$fab_gate findITerm CLK] $fab_line
place_at $fab_gate [expr {$root_x - [microns 2.0]}] [expr {$root_y - [microns 6.48]}]
place_at $fab_mux  [expr {$root_x - [microns 2.0]}] [expr {$root_y - [microns 7.56]}]
place_at [find_inst {u_rst_clk.u_mux_fab.u_inv}] \
  [expr {$root_x - [microns 4.0]}] [expr {$root_y - [microns 7.56]}]

# SRAM clock pins come off before the tree is built and are hung on it
# afterwards, ahead of the registers. The tree builder would otherwise put
# them on a macro tree of their own.
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rtsa_channel"} continue
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
  } else {
    move_load $iterm $top_net
  }
}

set fixed_cells [lmap inst [$block getInsts] {
  if {![string match clk_core_* [$inst getName]]} continue
  $inst getName
}]
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets [lmap net [concat $trunk_nets $leaf_nets] { $net getName }]]

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------
# The builder works only on the nets listed, so the root and the trunk stay
# as placed. It balances a tree against the delay behind each clock gate
# only where that delay exists already, so the trees behind the gates are
# built first, then the clk_fab, clk_smp and clk_cfg roots, and the top's
# register tree last, by the flow's own call.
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

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [$top_net getName]]
puts "clock tree: [llength $gated_nets] gated nets and [llength $root_nets] roots built,\
  trunk of [llength $trunk_nets] nets and [llength $leaf_nets] leaves placed"
