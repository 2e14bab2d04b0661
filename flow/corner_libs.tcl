# timing views of each corner, the SRAM's from the kit
set corner_libs [list \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]
