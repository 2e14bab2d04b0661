source flow/settings.tcl

set out_dir $::env(SYNTH_OUT)
set top dorado_bf

set_thread_count $::env(THREADS)

# libraries, macro view last
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $synth_dont_use

read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers keep their names and stay, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff -read_dir [pwd]/build/grade $sdc
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
