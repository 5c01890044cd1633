# Leaf clock drivers, on the parasitics of the session that sources this file
# (eco.tcl: the extracted routes). cts.tcl sizes each clock gate copy and leaf
# buffer by its register count and groups registers by distance alone, so a
# copy of two registers may drive 30 um of wire on an ICGx1, or reach
# registers on both sides of a macro, whose net then runs around the macro. In
# run 27's global route the ICGx1 _159107__part2 drove u_store.slot_size[1164]
# and [1169], 19 um apart on either side of the line list's second macro, over
# guides that went down to the die's south edge and back: 366 ps of slew at
# SS, and at 598.7 ps the tree's latest arrival. In a session on that
# database with its global route parasitics, 37 leaf drivers were over 60 ps
# at SS; 24 were split at a macro and 13 sized up, and none stayed over.
#
# Each leaf driver (a clock gate or buffer whose loads are all register clock
# pins) whose worst slew at SS at its loads is over leaf_slew is mended:
# - when the box of its pins overlaps a macro, the loads beyond the macro's
#   middle, seen from the driver, move to a copy of the driver placed at their
#   centre, which shares its inputs (clock, enable and test enable);
# - then, while the slew is still over leaf_slew, the driver steps up one size
#   in its family, up to the largest.
# The nets that change are estimated from placement, as eco.tcl does for every
# net that the repairs change. Expects block, dbu and mode from eco.tcl.
set leaf_slew 60.0
set leaf_families {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  BUF {BUFx2 BUFx3 BUFx4 BUFx5}
}

set leaf_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend leaf_macros [$inst getBBox]
  }
}

# family, size index and threshold voltage suffix of a master, or {} when it is no leaf driver
proc leaf_size {master_name} {
  global leaf_families
  if {![regexp {^([A-Z]+)(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> family size vt]} {
    return {}
  }
  if {![dict exists $leaf_families $family]} {
    return {}
  }
  set index [lsearch -exact [dict get $leaf_families $family] $family$size]
  if {$index < 0} {
    return {}
  }
  return [list $family $index $vt]
}

# the output net of a leaf driver, or NULL: a clock net whose loads are all
# CLK pins of registers (clock gates are sequential masters too, and not leaves)
proc leaf_net {inst} {
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    return NULL
  }
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      return NULL
    }
    incr loads
  }
  return [expr {$loads > 0 ? $out : "NULL"}]
}

proc leaf_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Split the loads of a leaf net by the first macro that its pins' box
# overlaps: the loads on the far side of the macro's middle line, across the
# axis on which the pins spread wider, go to a copy of the driver. Returns the
# copy, or NULL when no macro lies between them.
proc leaf_split {inst net} {
  global block leaf_macros mode
  set pins [$net getTermBBox]
  foreach macro $leaf_macros {
    if {[$macro xMax] <= [$pins xMin] || [$macro xMin] >= [$pins xMax]
        || [$macro yMax] <= [$pins yMin] || [$macro yMin] >= [$pins yMax]} continue
    set axis [expr {[$pins dx] >= [$pins dy] ? 0 : 1}]
    set middle [lindex [box_centre $macro] $axis]
    set driver_side [expr {[lindex [box_centre [$inst getBBox]] $axis] < $middle}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set side [expr {[lindex [box_centre [[$iterm getInst] getBBox]] $axis] < $middle}]
      if {$side != $driver_side} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength [$net getITerms]] - 1} continue
    set name [$inst getName]_eco_${mode}_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      } elseif {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $copy setLocation [expr {round($sum_x / [llength $far] - $width / 2.0)}] \
      [expr {round($sum_y / [llength $far] - $height / 2.0)}]
    $copy setPlacementStatus PLACED
    return $copy
  }
  return NULL
}

proc leaf_upsize {inst} {
  global leaf_families leaf_slew
  set net [leaf_net $inst]
  set steps 0
  while {[leaf_worst_slew $net] > $leaf_slew} {
    lassign [leaf_size [[$inst getMaster] getName]] family index vt
    set ladder [dict get $leaf_families $family]
    if {$index + 1 >= [llength $ladder]} break
    # the first of the corners' libraries that hold the cell
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt] 0]
    incr steps
  }
  return $steps
}

report_worst_slack -max > /dev/null
set leaf_over {}
foreach inst [$block getInsts] {
  if {[leaf_size [[$inst getMaster] getName]] eq {}} continue
  set net [leaf_net $inst]
  if {$net eq "NULL"} continue
  set slew [leaf_worst_slew $net]
  if {$slew > $leaf_slew} {
    lappend leaf_over [list $inst $slew]
  }
}
set leaf_splits 0
set leaf_steps 0
set leaf_left 0
foreach entry $leaf_over {
  lassign $entry inst slew
  set net [leaf_net $inst]
  set before [[$inst getMaster] getName]
  set copy [leaf_split $inst $net]
  set drivers [list $inst]
  if {$copy ne "NULL"} {
    incr leaf_splits
    lappend drivers $copy
    # every net of the copy: its output, and the clock, enable and test
    # enable nets that gained a load
    foreach iterm [$copy getITerms] {
      set changed [$iterm getNet]
      if {$changed ne "NULL" && ![$changed isSpecial] && [$changed getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [get_nets [$changed getName]]
      }
    }
    est::estimate_parasitic_net [get_nets [$net getName]]
    report_worst_slack -max > /dev/null
  }
  set text {}
  foreach driver $drivers {
    incr leaf_steps [leaf_upsize $driver]
    set after [leaf_worst_slew [leaf_net $driver]]
    if {$after > $leaf_slew} {
      incr leaf_left
    }
    lappend text [format "%s %s, %d loads, %.1f ps" [$driver getName] [[$driver getMaster] getName] \
      [expr {[llength [[leaf_net $driver] getITerms]] - 1}] $after]
  }
  puts [format "eco clock leaf %s (%s, %.1f ps): %s" [$inst getName] $before $slew [join $text {; }]]
}
puts "eco clock leaves: [llength $leaf_over] over $leaf_slew ps at SS, $leaf_splits split at a macro,\
  $leaf_steps size steps, $leaf_left still over"
