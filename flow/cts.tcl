source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Clock inputs that fan out inside the mux get a buffer at the pin before the
# tree is built. clk_host and pclk each reach one test mux input and keep none.
foreach port {clk_g4 clk_g3 scan_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs([$row_box yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$row_box yMin]]
    }
  }
  insert_buffer -net $port -buffer_cell $clock_root_buffer \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered \
    -location [list [expr {$pin_x / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]]
  set port_net [[$block findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "$port reaches [llength [$port_net getITerms]] pins after its buffer"
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  [[$buffer findITerm Y] getNet] setSigType [$port_net getSigType]
  $buffer setPlacementStatus PLACED
}

# Clock gates are split by location into copies that share the enable and
# test enable, each driving at most gate_sinks registers within gate_span um,
# and the tree builder skips the gated nets. Synthesis leaves single gates of
# up to 721 registers spread over the die, whose own subtrees set the latest
# arrival of the tree. Copies of more than four registers are ICGx5. Every
# size loads the tree with the same CLK pin, and smaller gates left groups of
# 8 to 16 registers close to 60 ps of slew at TT.
set gate_span 20.0
set gate_sinks 16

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
    set size [expr {[llength $group] <= 4 ? 2 : 5}]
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

# The copies of a split gate share its enable and test enable, so these nets
# reach across the die. Each gets a buffer tree of its own, eight loads to a
# buffer within 40 um, before repair_design sees it. The test enables need
# theirs because the later repairs hold scan_en constant and never see them,
# while repair_design alone leaves them just under the Liberty limit.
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

proc buffer_loads {net prefix} {
  global block tree_buffer tree_buffers
  set loads {}
  foreach iterm [$net getITerms] {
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
      set index [dict get $tree_buffers $prefix]
      dict incr tree_buffers $prefix
      set buffer [odb::dbInst_create $block $tree_buffer "${prefix}_buffer_$index"]
      set branch [odb::dbNet_create $block "${prefix}_branch_$index"]
      [$buffer findITerm A] connect $net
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

set tree_buffer [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set tree_buffers {enable 0 test_enable 0}
set enable_nets {}
set test_enable_nets {}
foreach gated_name $gated_nets {
  set gate [[[$block findNet $gated_name] getFirstOutput] getInst]
  foreach {pin nets} {ENA enable_nets SE test_enable_nets} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set $nets [$net getName] $net
    }
  }
}

dict for {name net} $enable_nets {
  buffer_loads $net enable
}
dict for {name net} $test_enable_nets {
  buffer_loads $net test_enable
}
puts "enable buffers: [dict get $tree_buffers enable], test enable buffers: [dict get $tree_buffers test_enable]"
set_cts_config -skip_nets $gated_nets
detailed_placement

# the trunks above those trees, and the rest of the design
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

# The builder groups macro pins by count alone, and two SRAM clock pins of
# 25 fF each on one BUFx8 leaf reached 112 ps of slew at TT in run 14, so
# every macro clock pin gets a buffer of its own beside it. A register that
# the builder hangs on a branch buffer far from its leaves (88 um of wire in
# run 14) gets one halfway along the wire.
set sink_buffer BUFx8_ASAP7_75t_$primary_vt
set far_sink 40.0
set buffered_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [[$iterm getInst] getMaster]
    lassign [$iterm getAvgXY] found x y
    if {[$cell isBlock]} {
      lappend buffered_sinks [list $iterm $x $y]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$cell getName]]
              && (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_sink} {
      lappend buffered_sinks [list $iterm [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    }
  }
}
foreach sink $buffered_sinks {
  lassign $sink iterm x y
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $sink_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_sink_buffer_ -net_name clock_sink_net_
  [$iterm getNet] setSigType CLOCK
  puts "clock sink buffer for $pin_name"
}
detailed_placement

# The builder moves each test mux to the centre of its tree, which stretches
# the test mode select and the source clocks' last nets before the muxes.
# The fanout limit that shaped the leaf clusters is lifted for this repair.
set_max_fanout 100000 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/$design.odb
