source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)

read_slow_liberty
read_db $::env(INPUT_DB)
read_constraints constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format summary > $out_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $out_dir/timing_$mode.rpt
report_wns > $out_dir/wns_$mode.rpt
report_tns >> $out_dir/wns_$mode.rpt
