# ECO on the routed database: the timing that the extracted wires give is
# repaired in one mode. MODE is gen4 or gen3 (setup and hold) or shift (hold
# only). The nets that the repair touched lose their wires and are listed, so
# that the next mode repairs on top of it with those nets' parasitics
# estimated; eco_route.tcl and the route stage's detail_route.tcl then route
# the repaired design again.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
} else {
  read_constraints constraints/$mode.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# SLVT cells are allowed in the repairs, as in flow/repair.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the fillers make room for the cells that the repairs add
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every routed net has the parasitics that eco_extract.tcl extracted in a
# session of its own, since extraction drops the router's patches from the
# database that is routed again here. The nets that the repairs change or add
# are estimated from placement, and no global route is run before the
# repairs. With estimates from global routes the setup repair ended 17 ps
# short of what the extracted wires then gave, and repair_design stopped with
# RSZ-0074 on nets whose global routes missed some of their pins.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

proc slack_summary {tag} {
  global out_dir mode
  utl::redirectStringBegin
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  set text [utl::redirectStringEnd]
  set file [open $out_dir/slack_$mode.rpt a]
  puts $file "$tag (setup wns, tns, hold wns, tns): [join [split [string trim $text] \n] {, }]"
  close $file
}
file delete $out_dir/slack_$mode.rpt
slack_summary before

# every instance's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The test enables of the split clock gates are held by the constant on
# scan_en in gen4 and gen3, under which repair_design sees no slew on them, so
# the constant is lifted while they are buffered.
if {$mode ne "shift"} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Every violating endpoint, not only the worst, with a margin for the new
# routes: eco_route.tcl routes every net again, so each repaired path gets new
# wires. From global route to detailed route the gen4 worst slack of run 14
# moved by 8.8 ps (-87.1 to -95.9 ps); the margin is set above that.
set eco_setup_margin 10
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
slack_summary repaired

# the touched nets: every net on a new cell, or on a cell with a new master or place
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
set touched_list [open $out_dir/touched_$mode.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_list $name
  incr rerouted
}
close $touched_list
set summary [open $out_dir/eco_$mode.txt w]
puts $summary "new cells $new_cells, changed cells $changed_cells, nets touched $rerouted"
close $summary
puts "eco $mode: new cells $new_cells, changed cells $changed_cells, nets touched $rerouted"

write_db $out_dir/$design.odb
