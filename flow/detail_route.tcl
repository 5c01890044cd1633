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

# saved before the fillers, so that a failure after routing keeps the routes
write_db $out_dir/${design}_unfilled.odb

# the repairs place RVT cells, and the filler step needs fillers for each
# implant that the rows hold
filler_placement [concat $filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
global_connect
write_db $out_dir/$design.odb
