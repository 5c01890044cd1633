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
set dbu [$block getDbUnitsPerMicron]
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

# Clock sources. cts.tcl buffers clk_g4, clk_g3 and scan_clk at their pins,
# and the buffers of clk_g4 and clk_g3 drove the clock mux's registers and
# gate, about 120 um away, over one net each. The global router keeps a clock
# net on the clock layers only when it clocks no register directly, so those
# nets ran on M2 and M3 (run 25: 98 um of M3 from clk_g4), and the mux's
# registers saw 188.3 ps of slew at TT against 60 ps. A buffer beside the
# loads leaves the long wire with no register on it, so that it is routed on
# the clock layers, and the loads get a short net of their own. A source
# that clocks no register, whose loads lie within source_reach of its pin
# buffer, or that has had its load buffer from an earlier mode, is left as it
# is. scan_clk drives the three test muxes alone, which lie far apart, and is
# already routed on the clock layers: run 26 gave it a load buffer, whose
# detour raised the insertion of clk_host in shift at SS from 288.9 to
# 389.9 ps and that of pclk from 274.0 to 362.7 ps.
set source_reach 30.0
foreach port {clk_g4 clk_g3 scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "$port reaches [llength [$port_net getITerms]] pins, not its pin buffer alone"
  }
  set pin_buffer [[lindex [$port_net getITerms] 0] getInst]
  set source_net [[$pin_buffer findITerm Y] getNet]
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  set buffered 0
  set registers 0
  foreach iterm [$source_net getITerms] {
    if {[$iterm getInst] eq $pin_buffer} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
    if {[string match "${port}_load_buffer*" [[$iterm getInst] getName]]} {
      set buffered 1
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$loads == 0} {
    error "$port: [$source_net getName] has no load"
  }
  set box [$pin_buffer getBBox]
  set load_x [expr {$sum_x / $loads / $dbu}]
  set load_y [expr {$sum_y / $loads / $dbu}]
  set reach [expr {abs($load_x - ([$box xMin] + [$box xMax]) / 2.0 / $dbu)
                   + abs($load_y - ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
  if {$buffered || $registers == 0 || $reach <= $source_reach} {
    puts [format "eco clock source %s: %d loads, %d of them registers, %.1f um from the pin buffer, kept" \
      $port $loads $registers $reach]
    continue
  }
  insert_buffer -net [$source_net getName] -buffer_cell $clock_root_buffer \
    -buffer_name ${port}_load_buffer -net_name ${port}_trunk \
    -location [list $load_x $load_y]
  # the pin buffer now drives the load buffer alone, which drives the loads
  set trunk [[$pin_buffer findITerm Y] getNet]
  if {[llength [$trunk getITerms]] != 2} {
    error "$port: [$trunk getName] has [llength [$trunk getITerms]] pins after the load buffer"
  }
  foreach iterm [$trunk getITerms] {
    if {[$iterm getInst] ne $pin_buffer} {
      set load_buffer [$iterm getInst]
    }
  }
  $load_buffer setPlacementStatus PLACED
  set load_net [[$load_buffer findITerm Y] getNet]
  $trunk setSigType CLOCK
  $load_net setSigType CLOCK
  puts [format "eco clock source %s: %d loads %.1f um from the pin buffer; %s at (%.1f, %.1f) on %s drives %d loads on %s" \
    $port $loads $reach [$load_buffer getName] $load_x $load_y [$trunk getName] \
    [expr {[llength [$load_net getITerms]] - 1}] [$load_net getName]]
}

# leaf clock drivers over their slew, split at a macro or sized up
source flow/eco_clock_leaves.tcl

# The timer keeps the clock network that it found before the clock edits, and
# repair_design buffers any net that it does not know as a clock, so the
# constraints are read again.
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
} else {
  read_constraints constraints/$mode.sdc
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
