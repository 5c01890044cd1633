# One mode at one corner for eco_swap.tcl, loaded in the order that the
# sign-off's timing uses, so that both read the same slacks and slews. It
# answers one command a line on its standard input (report, slack, trial,
# check, swap, quit), each reply in lines that start with @@ and end with @@end.
# A reply goes out in pieces of at most 1,000 characters, each on a line that
# starts with @+, and a line @@. ends it: OpenROAD's standard output garbles
# longer lines (a check reply of 6,579 characters on run 25's routed database
# came out with 36 characters lost and a brace unmatched).
# Times are in ps.
source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)

# The SEQ views come from the stage's own copies, without the condition on
# the clock arc of the ICG cells: with it, OpenSTA passes no edge through a
# gate whose enable is held at 1 (scan_en in shift), and its registers would
# go untimed.
suppress_message STA 1212
set libs [lsort [glob $::env(CORNER_LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_2*.lib]]
if {[llength $libs] != 15} {
  error "eco swap: expected 15 standard cell libraries at $corner, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc read_parasitics {} {
  global spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics

# the mode's constraints, propagated clocks and the checks that sign-off adds
set ::clock_tree_built 1
utl::redirectStringBegin
source constraints/$mode.sdc
set messages [utl::redirectStringEnd]
set problems [lsearch -all -inline [split $messages "\n"] {*WARNING*}]
if {[llength $problems]} {
  error "eco swap: constraints of $mode:\n[join [lrange $problems 0 20] \n]"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the SDC's loads reach the nets' reduced models only when the SPEF is read again
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# properties are in the units above, path ends and worst slacks in seconds
proc ps {ns} {
  format %.3f [expr {$ns * 1000.0}]
}

proc ps_of_seconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc reply {args} {
  set line [join $args]
  for {set i 0} {$i < [string length $line]} {incr i 1000} {
    puts "@+[string range $line $i [expr {$i + 999}]]"
  }
  puts "@@."
}

# an endpoint by name: an instance pin or an output port
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# data cells of a path, from its startpoint on, as odb name and master
proc path_cells {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
    set pins [lreverse $pins]
  }
  set cells {}
  set on_data 0
  foreach pin $pins {
    if {[get_full_name $pin] eq $start} {
      set on_data 1
    }
    if {!$on_data || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend cells [list [$inst getName] [[$inst getMaster] getName]]
  }
  return $cells
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    lassign $line pin limit slew
    lappend found [list $pin $limit $slew]
  }
  return $found
}

proc summary {} {
  set words {}
  foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0.0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [$end slack]}]
    }
    lappend words $side [ps_of_seconds $worst] [llength $ends] [ps_of_seconds $total]
  }
  lappend words slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
  return $words
}

# report HOLD_BELOW: the summary, every hold endpoint under HOLD_BELOW ps
# with its worst path's data cells, and every pin over its slew limit with
# the driver of its net
proc report_scene {hold_below} {
  reply summary {*}[summary]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
                 -slack_max [expr {$hold_below / 1000.0}]] {
    reply hold [list [get_full_name [$end pin]]] [ps_of_seconds [$end slack]] [list [path_cells $end]]
  }
  foreach violation [slew_violations] {
    lassign $violation pin_name limit slew
    set pin [find_pin $pin_name]
    set driver {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$other instance]]
      set driver [list [$inst getName] [[$inst getMaster] getName]]
    }
    reply slew [list $pin_name] [ps $limit] [ps $slew] [list $driver]
  }
}

# slack PIN: the pin's hold slack, its worst hold path's data cells and the
# cell of the pin itself, whose flavour sets the hold time
proc slack_scene {pin_name} {
  set pin [find_pin $pin_name]
  set ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    reply slack [list $pin_name] none {} {}
    return
  }
  set end [lindex $ends 0]
  set end_cell {}
  if {[get_pins -quiet $pin_name] ne ""} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set end_cell [list [$inst getName] [[$inst getMaster] getName]]
  }
  reply slack [list $pin_name] [ps_of_seconds [$end slack]] [list [path_cells $end]] [list $end_cell]
}

proc sta_cell {inst} {
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  if {[sta::sta_to_db_inst $cell] ne $inst} {
    error "eco swap: no timing instance for [$inst getName]"
  }
  return $cell
}

# the pins whose timing a swap of the instance changes: its own, and the
# drivers of its input nets, whose load changes with the input capacitance
proc nearby_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [sta_cell $inst]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend pins $pin
    if {[sta::pin_direction $pin] eq "input"} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
    }
  }
  return $pins
}

proc through_slacks {pins} {
  lmap pin $pins { list [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]] }
}

# a watched pin's hold slack and slew; an output port has no slew limit of
# its own, and its slack comes from its worst path
proc watched_pins {names} {
  set values {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      lappend values [list [ps [get_property $pin slack_min]] [ps [get_property $pin slew_max]]]
      continue
    }
    set ends [sta::find_timing_paths -path_delay min -to [get_ports $name] -group_path_count 1]
    set slack [expr {[llength $ends] ? [ps_of_seconds [[lindex $ends 0] slack]] : "inf"}]
    lappend values [list $slack 0.0]
  }
  return $values
}

# A swap changes no fanout, so only slew and capacitance are counted, and
# max_fanout_violation_count crashes in this OpenROAD version. The count
# before a trial holds until the next swap.
set counts_before {}
proc counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# trial INSTANCE MASTER PINS: the instance takes the master and its old one
# again. The reply gives, before and after, the setup and hold slack through
# each nearby pin, the design's slew and capacitance violations, and the hold
# slack and slew at each of PINS.
proc trial_scene {inst_name master_name watched} {
  global db block counts_before
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: $inst_name or $master_name not found"
  }
  set old [$inst getMaster]
  set pins [nearby_pins $inst]
  if {$counts_before eq ""} {
    set counts_before [counts]
  }
  set before [list [through_slacks $pins] $counts_before [watched_pins $watched]]
  if {![$inst swapMaster $master]} {
    error "eco swap: swap of $inst_name to $master_name refused"
  }
  set after [list [through_slacks $pins] [counts] [watched_pins $watched]]
  if {![$inst swapMaster $old]} {
    error "eco swap: $inst_name could not take [$old getName] again"
  }
  reply trial [list $inst_name] $master_name [list $before] [list $after]
}

# check: every setup endpoint under zero, hold's worst and total negative
# slack, every pin over its slew limit and the count of capacitance
# violations
proc check_scene {} {
  set setup {}
  if {[sta::worst_slack_cmd max] < 0.0} {
    set setup [lmap end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -slack_max 0.0] {
      get_full_name [$end pin]
    }]
  }
  set hold_worst [ps_of_seconds [expr {min([sta::worst_slack_cmd min], 0.0)}]]
  set hold_total [ps_of_seconds [sta::total_negative_slack_cmd min]]
  set slew [lmap violation [slew_violations] { lindex $violation 0 }]
  reply check [list $setup] $hold_worst $hold_total [list $slew] [sta::max_capacitance_violation_count]
}

proc swap_scene {inst_name master_name} {
  global db block counts_before
  set counts_before {}
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: $inst_name or $master_name not found"
  }
  if {![$inst swapMaster $master]} {
    error "eco swap: swap of $inst_name to $master_name refused"
  }
}

sta::worst_slack_cmd max
puts "@@ready $mode $corner"
puts "@@end"
flush stdout

while {[gets stdin line] >= 0 && $line ne "quit"} {
  if {[catch {
    set arguments [lrange $line 1 end]
    switch -- [lindex $line 0] {
      report { report_scene {*}$arguments }
      slack { slack_scene {*}$arguments }
      check { check_scene }
      trial {
        foreach {inst_name master_name watched} $arguments {
          trial_scene $inst_name $master_name $watched
        }
      }
      swap {
        foreach {inst_name master_name} $arguments {
          swap_scene $inst_name $master_name
        }
      }
      default { error "eco swap: unknown command $line" }
    }
  } message]} {
    reply error [list $message]
  }
  puts "@@end"
  flush stdout
}
puts "@@end"
flush stdout
