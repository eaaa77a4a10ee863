# ==============================================================================
# top_pdn.tcl : power grid of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# The rails and M5 straps stop at the partitions, whose abstracts close M1 to
# M5, and at the keep-out. M6 and M7 run over the partitions and SRAMs, and
# the M8 and M9 mesh carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch  5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0

# pdngen's default cut arrays break the via spacing rules above M6, so the
# M6-M7 and M8-M9 vias get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Grid banks
# ------------------------------------------------------------------------------
# The SRAM rails run on M4 under the M5 straps.
define_pdn_grid -name grid_banks -voltage_domains CORE -macro \
  -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid grid_banks -layers {M4 M5}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Each partition's supply pins are its M5 straps, joined where the M6 straps
# cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells rtsa_channel -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
