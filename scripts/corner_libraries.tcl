# Kit libraries of one corner, named as sign-off names it ($corner)
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set views [dict create \
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads macros
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cells.lib]
read_liberty [file join $kit sg13g2_io lib sg13g2_io_$pads.lib]
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [file join $kit sg13g2_sram lib ${macro}_$macros.lib]
}
