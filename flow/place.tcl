source flow/settings.tcl
source flow/common.tcl
source flow/pins.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_slow_liberty
read_db $::env(INPUT_DB)
read_constraints constraints/gen4.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# pins by edge, placed against a first spread of the cells
global_placement -skip_io -density $place_density
constrain_pins

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# A buffer at every port that switches. buffer_ports skips inputs under
# case analysis, so test_mode and scan_en get theirs by insert_buffer,
# which crashes in its name uniquifier unless both names are given.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt
foreach name {test_mode scan_en} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
    -buffer_name ${name}_input_buffer -net_name ${name}_buffered
}

# repair_design leaves nets under case analysis alone, and scan_en reaches
# every scan flop and clock gate, so its constant is lifted while the
# buffer tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_vt/H

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# every supply pin on its net, repair's buffers and ties included, and both nets whole
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# gen4 at the slow corner here; gen3 in a session of its own (timing.tcl)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format summary > $out_dir/timing_gen4.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $out_dir/timing_gen4.rpt
report_wns > $out_dir/wns_gen4.rpt
report_tns >> $out_dir/wns_gen4.rpt
utl::redirectFileBegin $out_dir/area.rpt
report_design_area
utl::redirectFileEnd
