source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# domain roots: the outputs of the clock mux's test muxes
set roots {}
foreach {domain mux} $scan_domain_roots {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no clock root $mux"
  }
  dict set roots [[$inst findITerm Y] getNet] $domain
}

# a flop's domain, found by walking its clock back through clock gates and buffers
proc clock_domain {iterm} {
  global roots
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $roots $net]} {
      return [dict get $roots $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[[$driver getInst] findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# the flop that a synchronizer's first stage feeds, through buffers and inverters
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set name [[[$sink getInst] getMaster] getName]
      if {[string match SDFH* $name] && [[$sink getMTerm] getName] eq "D"} {
        return [$sink getInst]
      }
      if {[regexp {^(BUF|INV|HB)} $name]} {
        set next [[[$sink getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# scan flops by domain; a synchronizer's two stages travel as one unit, so that
# the first stage's output reaches no flop but the second stage
set units {}
set off_domain {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {\.meta(\\\[\d+\\\])?\$} [$inst getName]]} {
    set second [second_stage $inst]
    if {$second eq "NULL"} {
      error "no second stage behind [$inst getName]"
    }
    dict set followers $second $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $followers $inst]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend off_domain [$inst getName]
    continue
  }
  set members [list $inst]
  set first [lindex $members 0]
  if {[regexp {\.meta(\\\[\d+\\\])?\$} [$inst getName]]} {
    lappend members [second_stage $inst]
  }
  set box [$first getBBox]
  set leaf [[[$first findITerm CLK] getNet] getName]
  dict lappend units $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members $leaf]
}
if {[llength $off_domain]} {
  error "scan flops outside the clock domains: [join [lrange $off_domain 0 9] {, }]"
}

# The chains are stitched after the clock tree, so that neighbours on a chain
# share a leaf of the tree wherever they can and the hop from one flop's QN to
# the next one's SI sees no skew. A unit's leaf is the net on its first flop's
# clock pin; a net with more units than a leaf cluster has (before a tree, or
# an unbuffered clock) gives each of its units a leaf of its own.
set leaf_size_max 64

# nearest-neighbour order of items {x y ...}, from a start point
proc nearest_order {items x y} {
  set remaining $items
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $current
    lassign $current x y
  }
  return $order
}

# leaves of one domain as {x y units}, x and y their centroid
proc domain_leaves {units} {
  global leaf_size_max
  set by_net {}
  foreach unit $units {
    dict lappend by_net [lindex $unit 3] $unit
  }
  set leaves {}
  dict for {net members} $by_net {
    if {[llength $members] > $leaf_size_max} {
      foreach unit $members {
        lappend leaves [list [lindex $unit 0] [lindex $unit 1] [list $unit]]
      }
      continue
    }
    set sx 0
    set sy 0
    foreach unit $members {
      set sx [expr {$sx + [lindex $unit 0]}]
      set sy [expr {$sy + [lindex $unit 1]}]
    }
    set n [llength $members]
    lappend leaves [list [expr {$sx / $n}] [expr {$sy / $n}] $members]
  }
  return $leaves
}

# Chains in a domain with several: split west to east into strips of about
# equal count, whole leaves each; order each strip's leaves by nearest
# neighbour from its south end, and the units of each leaf by nearest
# neighbour from where the chain stands.
proc order_strip {leaves} {
  set start [lindex [lsort -real -index 1 $leaves] 0]
  set order {}
  set x [lindex $start 0]
  set y [lindex $start 1]
  foreach leaf [nearest_order $leaves $x $y] {
    foreach unit [nearest_order [lindex $leaf 2] $x $y] {
      lappend order $unit
      lassign $unit x y
    }
  }
  return $order
}

set chains {}
set chain 0
set leaf_count 0
foreach {domain count} $scan_chains_per_domain {
  if {![dict exists $units $domain]} {
    error "no scan flops in $domain"
  }
  set leaves [lsort -real -index 0 [domain_leaves [dict get $units $domain]]]
  incr leaf_count [llength $leaves]
  set total [llength [dict get $units $domain]]
  set strips {}
  set strip {}
  set taken 0
  set part 0
  foreach leaf $leaves {
    lappend strip $leaf
    incr taken [llength [lindex $leaf 2]]
    if {$part < $count - 1 && $taken >= ($part + 1) * $total / $count} {
      lappend strips $strip
      set strip {}
      incr part
    }
  }
  lappend strips $strip
  if {[llength $strips] != $count} {
    error "$domain gave [llength $strips] strips for $count chains"
  }
  foreach strip $strips {
    set flops {}
    foreach unit [order_strip $strip] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains [list $chain $domain $flops]
    incr chain
  }
}
puts "leaves: $leaf_count"

# stitch: buffered scan_in to the first SI, QN to the next SI, the last QN to
# the scan_out buffer that synthesis left on a tie
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set summary [open $out_dir/chains.txt w]
puts $summary "# chain domain scan_in scan_out flops"
set order_file [open $out_dir/chain_order.txt w]
set hops 0
set leaf_changes 0
foreach entry $chains {
  lassign $entry chain domain flops
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"

  set in_net [port_net $in_name]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $buffered
  set pin [lindex [[$block findBTerm $in_name] getBPins] 0]
  set pin_box [$pin getBBox]
  $in_buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $in_buffer setPlacementStatus PLACED

  set previous $buffered
  set position 0
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    incr hops
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$flop getName] is on two chains"
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $previous
    }
    puts $order_file "$chain $position [$flop getName]"
    incr position
  }

  set out_net [port_net $out_name]
  set out_buffer [$out_net getFirstOutput]
  if {$out_buffer eq "NULL" || ![string match BUF* [[[$out_buffer getInst] getMaster] getName]]} {
    error "$out_name has no output buffer"
  }
  set buffer_input [[$out_buffer getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts $summary "$chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  puts "chain $chain in $domain: [llength $flops] flops"
}
close $summary
close $order_file
puts "hops between flops of different clock nets: $leaf_changes of $hops"

global_connect
detailed_placement
check_placement -verbose

write_db $out_dir/$design.odb
write_verilog $out_dir/$design.v
