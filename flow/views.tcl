source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb

# netlist for LVS, fill and supplies included
write_verilog -include_pwr_gnd $views_dir/$top.lvs.v

# parasitics with the kit's one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/$top.typ.spef

# Every layer with shapes is blocked over the whole die, which closes Metal1 to TopMetal1 to the chip and
# leaves TopMetal2 free.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef.raw
