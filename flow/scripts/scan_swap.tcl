# ==============================================================================
# scan_swap.tcl : mux-D scan flops in place of plain flops
# ==============================================================================

# The router tools have no scan insertion for this kit, so each DFFHQN is
# rebuilt as the SDFH of the same size and threshold. SE joins scan_en, and SI
# stays open until the chains are stitched after the first placement.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A synchronizer's first stage must feed only its second stage, so it stays
# a plain flop and out of the chains.
set unscanned {*.stage1$*}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $unscanned $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops now SDFH, $kept synchronizer stages left plain"
