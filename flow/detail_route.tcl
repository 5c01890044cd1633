source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
if {![grt::have_routes]} {
  error "no global routes in $::env(INPUT_DB)"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

# the kit's LEF states no antenna rules, so there is nothing to repair; the
# check still runs for the record
check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# the stage's database; flow/fill.tcl adds the fillers in a stage of its own,
# so that a change to them does not route the design again
write_db $out_dir/${design}_unfilled.odb
