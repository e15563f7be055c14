# ============================================================================
# route_picture.tcl  Picture of a routed DEF
# ============================================================================

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach lef [glob $sram_lef/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}]

# Fill cells are hidden, so that the wires over the rows stay readable.
save_image -resolution $resolution \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
