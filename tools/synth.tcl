# ==============================================================================
# synth.tcl : gate-level synthesis of one hierarchy level
# ==============================================================================
# gatesyn tools/synth.tcl TOP SDC OUT_DIR FILE_LIST [BLACK_BOX ...]

lassign $argv top sdc out_dir file_list
set black_boxes [lrange $argv 4 end]
set platform    $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first because it sets the units and gives the registers and clock
# buffers. SLVT stays in reach for the worst paths, held to 35% of the cells.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [glob $lib_dir/fakeram*.lib]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [glob $platform/lef/fakeram*.lef]

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after the floorplan. The scan flops and fractional sizes stay out as in the
# platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file

# A hardened partition stays an instance, so only its ports are read.
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Registers pair by name with the RTL for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v

report_results
report_cell_usage
report_checks -path_count 5 -format full
