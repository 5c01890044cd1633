# The ECO's routes: every signal net of the repaired design loses its wires and
# is global-routed again, and detail_route.tcl, the route stage's script, then
# routes the design from the start.
# Run 14 routed only the nets that its repairs touched and kept the others'
# wires. The detailed router's first pass then took 82% of the CPU time of the
# full route's first pass (2 h 44 min against 3 h 19 min), so it gained
# little, and twice it stopped with DRT-1231 ("does not have access point") on
# pins of nets that the repairs had not touched, in its third pass, while the
# full route of the same layout had reached no markers in eight passes.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/gen4.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires removed from $removed nets"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose
check_placement -verbose

global_connect
write_db $out_dir/${design}_grt.odb
