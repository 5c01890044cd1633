# ECO on the routed database: the timing that the extracted wires give is
# repaired in one mode, and only the nets that the repair touched are routed
# again. MODE is gen4 or gen3 (setup and hold) or shift (hold only). With
# REROUTE 0 the touched nets only lose their wires and are listed, so that the
# next mode repairs on top and one reroute serves every mode.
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
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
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

# every violating endpoint, not only the worst
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $eco_setup_passes -skip_last_gasp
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

if {!$::env(REROUTE)} {
  write_db $out_dir/$design.odb
  exit
}

# the nets without wires, from this mode and the ones before it
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set summary [open $out_dir/eco_$mode.txt a]
puts $summary "nets routed again $unrouted"
close $summary
puts "eco $mode: nets routed again $unrouted"

# Guides again for the changed netlist, then the router routes the nets that
# have no wires; the untouched nets keep theirs.
# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wires block the pin's access. Those nets lose their wires too and
# the route is run again.
# The reroute ends after eco_route_end_iteration passes: run 13's went from
# 4,417 markers after its first pass to 1,047 after its fifth and held 1,047
# through the 59 passes left (about 70 minutes), while the full detailed route
# of the same layout reached no markers in eight passes.
set eco_route_end_iteration 24
if {$unrouted > 0} {
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion_repaired_$mode.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $out_dir/route_drc_$mode.rpt \
        -droute_end_iter $eco_route_end_iteration -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || $blocked eq "" || $attempt == 3} {
      error "detailed_route: $message"
    }
    foreach {line pin_name} $blocked {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "DRT-1231 on $pin_name, which names no connected pin"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco $mode: wires of [$net getName] removed for $pin_name"
    }
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
# the markers that the reroute left, for the record; the stage goes on with
# them, and the sign-off's routing, DRC and LVS checks judge the layout
set markers "no reroute"
if {$unrouted > 0} {
  if {[catch {
    set report [open $out_dir/route_drc_$mode.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
  }]} {
    set markers "unknown (route_drc_$mode.rpt not read)"
  }
}
set summary [open $out_dir/eco_$mode.txt a]
puts $summary "markers after the reroute: $markers"
close $summary
puts "eco $mode: markers after the reroute: $markers"
filler_placement [concat $filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
global_connect
write_db $out_dir/$design.odb
