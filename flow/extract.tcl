# The kit's technology LEF leaves the resistance of Via3 commented out, and
# every other cut layer has one. Sign-off extracts with 20 ohm a cut there,
# as on Via2 and Via4, so that value is set here.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(EXTRACT_DEF)

[[ord::get_db_tech] findLayer Via3] setResistance 20.0

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
