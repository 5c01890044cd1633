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

# cts.tcl's rule for the trunk nets drew M6 and M7 at twice their minimum
# width, 64 nm. The kit's deck forbids a width that is an even multiple of the
# minimum (M6.W.3, M7.W.3: run 25 had 5 and 2 markers, all on trunk wires in
# the windows drawn), and the layers' LEF58_WIDTHTABLE lists 32, 160, 288 nm
# and wider. Every net is routed again here, so such widths of a rule go back
# to the layer's minimum, and the rule keeps its wider spacing.
set tech [[ord::get_db] getTech]
set narrowed 0
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set width [$layer_rule getWidth]
    set minimum [$layer getWidth]
    if {$width > $minimum && $width % (2 * $minimum) == 0} {
      puts "eco route: rule [$rule getName] on [$layer getName] from $width to $minimum dbu"
      $layer_rule setWidth $minimum
      incr narrowed
    }
  }
}
puts "eco route: $narrowed layer widths of non-default rules narrowed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose
check_placement -verbose

global_connect
write_db $out_dir/${design}_grt.odb
