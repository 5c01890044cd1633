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

# Loads are {iterm x y}, cut across the longer side into groups of at most count.
proc group_loads {loads count} {
  if {[llength $loads] <= $count} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {([llength $loads] + $count - 1) / $count}]
  set cut [expr {[llength $loads] * ($groups / 2) / $groups}]
  return [concat [group_loads [lrange $sorted 0 [expr {$cut - 1}]] $count] \
    [group_loads [lrange $sorted $cut end] $count]]
}

# One buffer at the centre of each group, level by level with the group
# sizes given. The net is edited in the database, so its parasitics are
# estimated once afterwards rather than after every buffer.
proc buffer_tree {net sizes prefix} {
  global block primary_vt
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set buffers {}
  foreach size $sizes {
    set inputs {}
    foreach group [group_loads $loads $size] {
      set name ${prefix}_[llength $buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $name
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
    set loads $inputs
  }
  return $buffers
}

# scan_en trees
# scan_en reaches 28,560 scan flop and clock gate pins. Left whole, it is
# estimated again each time repair touches one of its cells, which took 25
# minutes of the first timing-driven repair in run 16. Groups of 300 from
# the first spread stand in while the cells move. They are taken apart
# afterwards, and the tree is built again from where the cells end up.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set coarse_buffers [buffer_tree $scan_enable {300} scan_en_coarse]

global_placement -timing_driven -routability_driven -density $place_density

# scan_en tree from where the cells ended
foreach name $coarse_buffers {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "scan_en buffer $name was removed during placement"
  }
  set branch [[$buffer findITerm Y] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}
buffer_tree $scan_enable {64 24} scan_en_tree
estimate_parasitics -placement

# A buffer at every port that switches. buffer_ports skips inputs under
# case analysis, so test_mode and scan_en get theirs by insert_buffer,
# which crashes in its name uniquifier unless both names are given.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt
foreach name {test_mode scan_en} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
    -buffer_name ${name}_input_buffer -net_name ${name}_buffered
}

# repair_design leaves nets under case analysis alone, so the constant on
# scan_en is lifted while its tree is sized and repaired.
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
