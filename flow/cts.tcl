source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_sdc constraints/tree.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the clock mux's cells in the primary Vt, since they sit ahead of the whole tree
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match u_clock_mux.* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG|OR2|AO22)\w*_ASAP7_75t_R$} $name]} continue
  set twin [$db findMaster [regsub {_R$} $name _$primary_vt]]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "no $primary_vt twin for [$inst getName] ($name)"
  }
}

# Clock gates are split by location into copies that share the enable and
# test enable, each driving at most gate_sinks registers within gate_span um,
# and the tree builder skips the gated nets. Synthesis leaves single gates of
# up to 721 registers spread over the die, whose own subtrees set the latest
# arrival of the tree.
set gate_span 20.0
set gate_sinks 16
set dbu [$block getDbUnitsPerMicron]

proc split_sinks {sinks} {
  global gate_span gate_sinks dbu
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {max($width, $height) <= $gate_span && [llength $sinks] <= $gate_sinks} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# split and size the clock gates
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock_mux.* [$gate getName]]} continue
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue

  set index 0
  foreach group [split_sinks $sinks] {
    set size [expr {[llength $group] <= 8 ? 2 : 3}]
    set master [$db findMaster ICGx${size}_ASAP7_75t_$primary_vt]
    if {$index == 0} {
      set part $gate
      set net $gated_net
      if {$master eq "NULL" || ![$gate swapMaster $master]} {
        error "cannot size clock gate [$gate getName] to ICGx$size"
      }
    } else {
      set part [odb::dbInst_create $block $master "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        set input_net [[$gate findITerm $pin] getNet]
        if {$input_net ne "NULL"} {
          [$part findITerm $pin] connect $input_net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_part$index"]
      $net setSigType [$gated_net getSigType]
      [$part findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $part setLocation $x $y
    $part setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr index
  }
}
puts "clock gates after splitting: [llength $gated_nets]"

# The copies of a split gate share its enable, so each enable net that
# reaches more than eight copies gets a buffer tree of its own, eight loads
# to a buffer within 40 um, before repair_design sees it.
proc group_loads {loads span count} {
  global dbu
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {max($width, $height) <= $span && [llength $loads] <= $count} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [group_loads [lrange $sorted $half end] $span $count]]
}

set enable_buffer [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set enable_buffers 0
set enable_nets {}
foreach gated_name $gated_nets {
  set gate [[[$block findNet $gated_name] getFirstOutput] getInst]
  set enable [[$gate findITerm ENA] getNet]
  if {$enable ne "NULL"} {
    dict set enable_nets [$enable getName] $enable
  }
}
dict for {name enable} $enable_nets {
  set loads {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set level 0
  while {[llength $loads] > 8} {
    set next {}
    foreach group [group_loads $loads [expr {40.0 * ($level + 1)}] 8] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set buffer [odb::dbInst_create $block $enable_buffer "enable_buffer_$enable_buffers"]
      set branch [odb::dbNet_create $block "enable_branch_$enable_buffers"]
      incr enable_buffers
      [$buffer findITerm A] connect $enable
      [$buffer findITerm Y] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    if {[llength $next] == [llength $loads]} break
    set loads $next
    incr level
  }
}
puts "enable buffers: $enable_buffers"
set_cts_config -skip_nets $gated_nets
detailed_placement

# The copies of a split gate share its enable and test enable nets, which
# now reach across the die and are buffered here.
estimate_parasitics -placement
repair_design
detailed_placement

# Leaf regions and leaf clusters of at most ten sinks keep the last branch
# buffers near their leaves. The limit is set after repair_design, which
# would otherwise split every net of more than ten loads.
set_max_fanout 10 [current_design]

# Gates and macros are grouped eight to a leaf within 30 um (the default
# groups of four span up to 176 um). The builder ignores the macros as
# obstructions, because branch points moved off the line macros left the
# registers in the macro channels on leaf wires of up to 130 um.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -no_obstruction_aware -dont_use_dummy_load -repair_clock_nets
detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/$design.odb
