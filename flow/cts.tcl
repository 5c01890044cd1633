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

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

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

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc free_point {x y} {
  global macro_boxes macro_halo core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 + 2.0 || $x > $core_x1 - 2.0 || $y < $core_y0 + 1.0 || $y > $core_y1 - 1.0} {
    return 0
  }
  set clearance [expr {$macro_halo + 1.0}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 0
    }
  }
  return 1
}

proc put_centre {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Clock inputs that fan out inside the mux get a buffer at the pin before the
# tree is built. clk_host and pclk each reach one test mux input and keep none.
set source_nets {}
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
    -location [list [microns $pin_x] [microns [lindex $nearest 1]]]
  set port_net [[$block findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "$port reaches [llength [$port_net getITerms]] pins after its buffer"
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set source_net [[$buffer findITerm Y] getNet]
  $source_net setSigType [$port_net getSigType]
  lappend source_nets $source_net
  $buffer setPlacementStatus PLACED
}

# Clock gates are split by location into copies that share the enable and
# test enable, each driving at most gate_sinks registers within gate_span um,
# and the tree builder skips the gated nets. Synthesis leaves single gates of
# up to 721 registers spread over the die, whose own subtrees set the latest
# arrival of the tree. Copies of more than four registers are ICGx5. Every
# size loads the tree with the same CLK pin, and smaller gates left groups of
# 8 to 16 registers close to 60 ps of slew at TT.
#
# Under clk_core a copy takes twelve registers at most, and its size follows
# its register count (ICGx5 above eight, ICGx3, ICGx2 and ICGx1 below), so
# that every copy delays the edge by about the same 30 to 40 ps at SS. Copies
# of 13 to 16 registers took 45 to 52 ps, and ICGx2 with one register 20.
set gate_span 20.0
set gate_sinks 16
set core_gate_sinks 12
set core_root [[[$block findInst u_clock_mux.u_core_test_mux] findITerm Y] getNet]

proc gate_size {count core} {
  if {!$core} {
    return [expr {$count <= 4 ? 2 : 5}]
  } elseif {$count <= 2} {
    return 1
  } elseif {$count <= 5} {
    return 2
  } elseif {$count <= 8} {
    return 3
  }
  return 5
}

proc split_sinks {sinks {limit 0}} {
  global gate_span gate_sinks dbu
  if {!$limit} {
    set limit $gate_sinks
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {max($width, $height) <= $gate_span && [llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

proc sink_list {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc group_centre {group} {
  set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  return [list $x $y]
}

# split and size the clock gates
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock_mux.* [$gate getName]]} continue
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks [sink_list $gated_net]
  if {![llength $sinks]} continue

  set core [expr {[[$gate findITerm CLK] getNet] eq $core_root}]
  set index 0
  foreach group [split_sinks $sinks [expr {$core ? $core_gate_sinks : $gate_sinks}]] {
    set size [gate_size [llength $group] $core]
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
    $part setLocation {*}[group_centre $group]
    $part setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr index
  }
}
puts "clock gates after splitting: [llength $gated_nets]"

# Leaf cells of clk_core. Its registers outside the clock gates are grouped
# in the same way behind a buffer each, BUFx5 for eight registers or more,
# BUFx3 for four to seven and BUFx2 below, whose delays follow the gates'
# over the same loads, and each macro clock pin gets a BUFx12f beside it.
# Every register and macro is then one leaf cell below the tree, and the
# taps see leaf cells alone.
set registers {}
set macro_pins {}
foreach sink [sink_list $core_root] {
  set iterm [lindex $sink 0]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $sink
  } elseif {![string match ICG* [$master getName]]} {
    lappend registers $sink
  }
}
set index 0
foreach group [split_sinks $registers $core_gate_sinks] {
  lassign [group_centre $group] x y
  set pins [lmap sink $group {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
  set size [expr {[llength $group] >= 8 ? 5 : ([llength $group] >= 4 ? 3 : 2)}]
  insert_buffer -buffer_cell BUFx${size}_ASAP7_75t_$primary_vt -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_$index
  incr index
}
set macro_buffer BUFx12f_ASAP7_75t_$primary_vt
foreach sink $macro_pins {
  lassign $sink iterm x y
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_macro_buffer_ -net_name clock_macro_net_
}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^BUFx(2|3|5|12f)_} [[$inst getMaster] getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
puts "clk_core leaf cells: [expr {[llength [$core_root getITerms]] - 1}] ($index register groups, [llength $macro_pins] macro pins)"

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
      lassign [group_centre $group] x y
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

# Taps. The leaf cells of clk_core are halved by count across the longer
# side of their spread, and each half again, which gives four groups of
# equal count; three such levels give 64 taps of about 66 leaf cells each.
# Every branch of the tree then carries the same load, and the builder gives
# every tap the same depth, where taps on a regular grid held 4 to 146 leaf
# cells and spread by 30 ps at the tap buffers alone.
proc halve {cells} {
  set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $cells]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc quarter {cells} {
  set quarters {}
  foreach half [halve $cells] {
    lappend quarters {*}[halve $half]
  }
  return $quarters
}

# The trunk point of a node is where the paths to its four branches, each
# with the length below its own point, come closest to equal, among free
# sites on a 1 um grid. A point on a macro is not free, so in the macro row
# every point is in a lane.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc merge_point {branches} {
  set xs [lsort -real [lmap branch $branches {lindex $branch 0}]]
  set ys [lsort -real [lmap branch $branches {lindex $branch 1}]]
  set best {}
  for {set x [expr {floor([lindex $xs 0])}]} {$x <= [lindex $xs end] + 1.0} {set x [expr {$x + 1.0}]} {
    for {set y [expr {floor([lindex $ys 0])}]} {$y <= [lindex $ys end] + 1.0} {set y [expr {$y + 1.0}]} {
      if {![free_point $x $y]} continue
      set lengths [lmap branch $branches {expr {[distance [list $x $y] $branch] + [lindex $branch 2]}}]
      set longest [tcl::mathfunc::max {*}$lengths]
      set cost [list [expr {$longest - [tcl::mathfunc::min {*}$lengths]}] $longest]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] - 1e-6
          || (abs([lindex $cost 0] - [lindex $best 0 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 0 1])} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "no free trunk point among $branches"
  }
  return [list [lindex $best 1] [lindex $best 2] [lindex $best 0 1]]
}

proc cell_centre {cells} {
  set xs [lsort -real [lmap cell $cells {microns [lindex $cell 1]}]]
  set ys [lsort -real [lmap cell $cells {microns [lindex $cell 2]}]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}] 0.0]
}

set quadrants {}
foreach quadrant_cells [quarter [sink_list $core_root]] {
  set groups {}
  foreach group_cells [quarter $quadrant_cells] {
    set group_taps [lmap tap_cells [quarter $group_cells] {list [cell_centre $tap_cells] $tap_cells}]
    set point [merge_point [lmap tap $group_taps {lindex $tap 0}]]
    lappend groups [list $point $group_taps]
  }
  set point [merge_point [lmap group $groups {lindex $group 0}]]
  lappend quadrants [list $point $groups]
}
set root_point [merge_point [lmap quadrant $quadrants {lindex $quadrant 0}]]
lassign $root_point root_x root_y root_length
puts [format "trunk root at (%.1f, %.1f) um, %.1f um of path to the farthest tap point" $root_x $root_y $root_length]

# The clock mux's clk_core path (both gates, their control flops, the OR and
# the test mux) is placed as one group just west of the root buffer, and the
# clock pins on the south edge reach it through their input buffers. The
# test muxes of clk_host and pclk stay by the pins, under their own trees,
# and so does the rate_ack synchronizer, a register on a leaf of clk_core.
set path_cells {u_clock_mux.u_gate_g4.u_icg u_clock_mux.u_gate_g3.u_icg u_clock_mux.u_core_or u_clock_mux.u_core_test_mux}
set group {}
foreach name $path_cells {
  lappend group [$block findInst $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_mux.* $name] || $name in $path_cells} continue
  if {$name in {u_clock_mux.u_host_test_mux u_clock_mux.u_pclk_test_mux u_clock_mux.u_test_invert}} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [$clock getNet] ni $source_nets} continue
  lappend group $inst
}
if {"NULL" in $group} {
  error "a cell of the clock mux path is missing"
}
set row_height 0.270
set group_width 6.0
set group_east [expr {$root_x - 2.0}]
set x [expr {$group_east - $group_width}]
set row 0
foreach inst $group {
  set width [microns [[$inst getMaster] getWidth]]
  if {$x + $width > $group_east} {
    incr row
    set x [expr {$group_east - $group_width}]
  }
  set offset [expr {($row % 2 ? 1 : -1) * (($row + 1) / 2) * $row_height}]
  put_centre $inst [expr {$x + $width / 2.0}] [expr {$root_y + $offset}]
  set x [expr {$x + $width + 0.108}]
}
puts [format "clock mux group of %d cells at (%.2f, %.2f) um" [llength $group] $root_x $root_y]

# Trunk of clk_core: a BUFx24 at the root beside the mux and at each
# quadrant's trunk point, and at each group's point a BUFx10 for each of its
# four taps, which drives that tap net.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_$primary_vt]
set tap_master [$db findMaster BUFx10_ASAP7_75t_$primary_vt]
set trunk_cells {}
set trunk_nets $source_nets
set trunk_points {}
set taps {}

proc trunk_buffer {name master input x y} {
  global block trunk_cells trunk_nets trunk_points
  dict set trunk_points $name [list $x $y]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  put_centre $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

set root_buffer [odb::dbInst_create $block $trunk_master clock_trunk_root]
set root_net [odb::dbNet_create $block clock_trunk_root_net]
$root_net setSigType CLOCK
[$root_buffer findITerm Y] connect $root_net
put_centre $root_buffer $root_x $root_y
lappend trunk_cells $root_buffer
lappend trunk_nets $core_root $root_net
set summary [open $out_dir/taps.txt w]
puts $summary "# tap x y leaf_cells group_x group_y quadrant_x quadrant_y"
set quadrant_index 0
foreach quadrant $quadrants {
  lassign $quadrant quadrant_point groups
  lassign $quadrant_point quadrant_x quadrant_y
  set quadrant_net [trunk_buffer clock_trunk_$quadrant_index $trunk_master $root_net $quadrant_x $quadrant_y]
  set group_index 0
  foreach group $groups {
    lassign $group group_point group_taps
    lassign $group_point group_x group_y
    set tap_index 0
    foreach tap $group_taps {
      lassign $tap tap_point tap_cells
      set name clock_tap_${quadrant_index}${group_index}${tap_index}
      set tap_net [trunk_buffer $name $tap_master $quadrant_net $group_x $group_y]
      dict set taps $name $tap_net
      foreach cell $tap_cells {
        set iterm [lindex $cell 0]
        $iterm disconnect
        $iterm connect $tap_net
      }
      puts $summary [format "%s %.1f %.1f %d %.1f %.1f %.1f %.1f" $name {*}[lrange $tap_point 0 1] [llength $tap_cells] \
        $group_x $group_y $quadrant_x $quadrant_y]
      incr tap_index
    }
    incr group_index
  }
  incr quadrant_index
}
close $summary
[$root_buffer findITerm A] connect $core_root
if {[llength [$core_root getITerms]] != 2} {
  error "clk_core's root net keeps [expr {[llength [$core_root getITerms]] - 2}] loads besides the trunk"
}
puts "taps: [dict size $taps]"

# Trunk wires at twice the spacing on the clock layers, so that their
# coupling is less, at the layers' minimum width. The kit's deck forbids a
# width that is an even multiple of the minimum (M6.W.3, M7.W.3), and every
# layer from M2 to M7 takes only rectangles (LEF58_RECTONLY).
create_ndr -name clock_trunk -spacing [list $min_clock_layer:$max_routing_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The timer keeps the clock network that it found before these edits, and
# repair_design buffers any net that it does not know as a clock, so the
# constraints are read again.
read_sdc constraints/tree.sdc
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
# registers in the macro channels on leaf wires of up to 130 um. It builds
# the tap nets, clk_host and pclk, and no gated net.
set host_root [[[$block findInst u_clock_mux.u_host_test_mux] findITerm Y] getNet]
set pclk_root [[[$block findInst u_clock_mux.u_pclk_test_mux] findITerm Y] getNet]
set tree_nets [concat [lmap net [dict values $taps] {$net getName}] [$host_root getName] [$pclk_root getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -no_obstruction_aware -dont_use_dummy_load -repair_clock_nets

# The builder's root buffer on a tap net only repeats the tap buffer beside
# it, so it is taken out and the tap buffer drives the clusters.
set tap_roots {}
dict for {key net} $taps {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      lappend tap_roots [[$iterm getInst] getName]
    }
  }
}
if {[llength $tap_roots]} {
  remove_buffers {*}$tap_roots
}
puts "tap root buffers taken out: [llength $tap_roots] of [dict size $taps]"

# The builder also moves the driver of each tap net to the centre of its
# sinks, which would turn the trunk's last level into one net to every
# tap point. The tap buffers go back to their trunk points.
foreach inst $trunk_cells {
  set name [$inst getName]
  if {[dict exists $trunk_points $name]} {
    put_centre $inst {*}[dict get $trunk_points $name]
  }
  set net [[$inst findITerm Y] getNet]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The builder groups macro pins by count alone, and two SRAM clock pins of
# 25 fF each on one BUFx8 leaf reached 112 ps of slew at TT in run 14, so
# every macro clock pin gets a buffer of its own beside it (those of clk_core
# have theirs already). A register that the builder hangs on a branch buffer
# far from its leaves (88 um of wire in run 14) gets one halfway along the
# wire. The source nets of the mux's control flops are left as they are.
set sink_buffer BUFx8_ASAP7_75t_$primary_vt
set far_sink 40.0
set buffered_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $source_nets} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [[$iterm getInst] getMaster]
    lassign [$iterm getAvgXY] found x y
    if {[$cell isBlock]} {
      if {![string match clock_macro_buffer* [[$driver getInst] getName]]} {
        lappend buffered_sinks [list $iterm $x $y]
      }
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

# The source clocks' last nets before the mux and the test mode select reach
# from the south edge to the group at the root. The fanout limit that shaped
# the leaf clusters is lifted for this repair.
read_sdc constraints/tree.sdc
set_max_fanout 100000 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# the trunk stays where it is through the later repairs
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect
write_db $out_dir/$design.odb
