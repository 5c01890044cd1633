proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on their edges by name. The west and east links stay below the
# macro row, since pins beside a macro's back have no way in on M4. Clocks
# take the middle of the south edge, under the clock mux.
proc constrain_pins {} {
  global west_pins east_pins south_pins north_pins pin_layer_horizontal pin_layer_vertical

  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set middle [expr {($x0 + $x1) / 2.0}]
  set macro_row_bottom [expr {[$core yMax] / double($dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set macro_row_bottom [expr {min($macro_row_bottom, [lindex [$inst getLocation] 1] / double($dbu))}]
    }
  }
  set link_top [expr {$macro_row_bottom - 4.0}]

  set clocks {clk_g4 clk_g3 clk_host pclk scan_clk}
  set south_rest {}
  foreach pattern $south_pins {
    if {$pattern ni $clocks && $pattern ne "apb_*"} {
      lappend south_rest $pattern
    }
  }

  set_io_pin_constraint -pin_names $west_pins -region left:[expr {$y0 + 4.0}]-$link_top
  set_io_pin_constraint -pin_names $east_pins -region right:[expr {$y0 + 4.0}]-$link_top
  set_io_pin_constraint -pin_names $clocks -region bottom:[expr {$middle - 12.0}]-[expr {$middle + 12.0}]
  set_io_pin_constraint -pin_names {apb_*} -region bottom:[expr {$x0 + 8.0}]-[expr {$middle - 16.0}]
  set_io_pin_constraint -pin_names $south_rest -region bottom:[expr {$middle + 16.0}]-[expr {$x1 - 8.0}]

  if {[llength [ports_matching $north_pins]]} {
    error "pins were assigned to the north edge"
  }

  set assigned [ports_matching [concat $west_pins $east_pins $south_pins]]
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $assigned} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "ports without an edge: $unplaced"
  }

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}
