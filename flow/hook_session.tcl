# ============================================================================
# hook_session.tcl  A flow hook run alone on a saved stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
             RM_IHPSG13_1P_64x64_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $masters {
  read_liberty $sram/${master}_slow_1p08V_125C.lib
}
read_db $::env(HOOK_DB)
read_sdc $::env(HOOK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

source $::env(HOOK_SCRIPT)
