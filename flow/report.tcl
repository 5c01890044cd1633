source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)

read_corner_liberty
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# the constant on scan_en is lifted to keep the gated registers timed
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
} else {
  read_constraints constraints/$mode.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $parasitics]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
} else {
  estimate_parasitics -$parasitics
}

set report $out_dir/timing_$mode.rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format summary > $report.$corner.setup
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format summary > $report.$corner.hold
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_clock_skew -setup > $out_dir/skew_$mode.rpt
report_clock_skew -hold >> $out_dir/skew_$mode.rpt

utl::redirectFileBegin $out_dir/wns_$mode.rpt
puts "$mode setup"
report_wns -max
report_tns -max
puts "$mode hold"
report_wns -min
report_tns -min
utl::redirectFileEnd
