# ============================================================================
# pdn.tcl  Core ring, top-metal mesh and SRAM straps
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Ring and mesh are 10 and 8 um wide. TopMetal2 wider than 5 um needs 5 um
# to a neighbour that runs beside it for over 50 um, so the ring pair is
# spaced by exactly that.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 100.0 -offset 50.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 100.0 -offset 50.0 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAM straps
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins that the
# core grid never reaches. Metal5 straps cross them at a 20 um pitch, which
# puts VDD over both the periphery and the array part of every macro, and
# join the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -halo 2.0 -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 2.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
