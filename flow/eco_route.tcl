# The ECO's routes: every signal net of the repaired design loses its wires,
# the design is global-routed again, and detail_route.tcl, the route stage's
# script, then routes the design from the start.
# Run 14 routed only the nets that its repairs touched and kept the others'
# wires. The detailed router's first pass then took 82% of the CPU time of the
# full route's first pass (2 h 44 min against 3 h 19 min), so it gained
# little, and twice it stopped with DRT-1231 ("does not have access point") on
# pins of nets that the repairs had not touched, in its third pass, while the
# full route of the same layout had reached no markers in eight passes.
# Run 26 kept no global route either: the new global route moved nets that the
# repairs had not touched onto detours (the AND3 output _057344_, 27 um
# between its pins, went straight up to M7 in the route stage and took 170
# guide boxes from M2 to M6 in the ECO's route, 4.6 fF against 27.5 fF), and
# gen4 setup on the new routes was -246.26 ps where the ECO had repaired it to
# -4.25 ps on the first routes. So a signal net that the repairs left with its
# wires keeps the route stage's guides, which the detailed router follows, and
# only the nets that the repairs changed or added take the new global route.
# Clock nets take the new global route too: the route stage's full route had
# sent some gated leaf nets on detours of up to 50 um (run 25: _090823__part3,
# whose six pins span 18 by 12 um), which the new route did not.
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

# the route stage's guides of every signal net that still has its wires
set kept {}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[$net getSigType] ne "CLOCK"} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {[llength $guides] > 0} {
        dict set kept [$net getName] $guides
      }
    }
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires removed from $removed nets, route stage guides of [dict size $kept] signal nets kept"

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

# the kept nets' guides replace the new ones
set restored 0
set box [odb::Rect]
dict for {name guides} $kept {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is gone after the global route"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
    $box init $x_min $y_min $x_max $y_max
    set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $to_term
  }
  incr restored
}
puts "eco route: route stage guides restored on $restored nets"
check_placement -verbose

global_connect
write_db $out_dir/${design}_grt.odb
