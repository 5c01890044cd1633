# The repair on the final wires. The ECO's second route moves wires after
# its timing repairs, so hold and slew are repaired here once more, by
# threshold voltage swaps alone: a swap between the kit's L, R and SL flavours
# keeps the outline and pins, and every wire stays. Each mode at SS and FF is
# loaded in a session of its own (eco_swap_scene.tcl), as sign-off times
# them. With two corners in one session the port delays would count from one
# reference register for both, where sign-off picks one for each corner.
#
# Slew first: the driver of the pins over their limit goes to a faster
# flavour (R to L to SL) where that brings some of them under the limit.
# Then hold: each endpoint that misses takes, one swap at a time, the slower
# flavour (SL to L to R) of a cell on its worst path, or another flavour of
# its own register, whichever gains it the most, until it has hold_margin.
# A trial of a swap in all six sessions passes if setup through each nearby
# pin stays at setup_margin or above (or where it was), hold through none of
# them falls under zero and no capacitance violation appears. A swap is kept
# if, made in all sessions, no endpoint newly misses setup, no pin newly
# exceeds its slew limit, hold's total negative slack grows in none, and
# hold's worst slack falls in none that met hold and by hold_tolerance at
# most in the others. A kept swap may so leave an endpoint beside the
# repaired path a fraction of a ps under zero, in a session that already
# misses hold by more. What cannot be fixed is listed in unfixed.txt with the
# reason.
set out_dir $::env(OUT_DIR)
set start_time [clock seconds]

# in ps; a swap's lighter input load speeds its driver, which costs the
# driver's other hold paths a few hundredths of a ps
set hold_margin 1.0
set hold_tolerance 0.1
set setup_margin 1.0
set steps_per_endpoint 4

set faster {R {L SL} L {SL} SL {}}
set slower {SL {L R} L {R} R {}}

proc options {master table} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return {}
  }
  lmap vt [dict get $table $vt] { string cat $base _ASAP7_75t_ $vt }
}

# sessions
set scenes {}
foreach mode {gen4 gen3 shift} {
  foreach corner {SS FF} {
    set scene ${mode}_$corner
    lappend scenes $scene
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set channel($scene) [open [list | openroad -no_init -no_splash -threads 1 -exit flow/eco_swap_scene.tcl 2>@1] r+]
    fconfigure $channel($scene) -buffering line
    set log($scene) [open $out_dir/scene_$scene.log w]
    fconfigure $log($scene) -buffering line
  }
}

proc receive {scene} {
  global channel log
  set replies {}
  set pieces ""
  while {1} {
    if {[gets $channel($scene) line] < 0} {
      error "eco swap: the session of $scene ended; see scene_$scene.log"
    }
    if {$line eq "@@end"} break
    if {[string match "@+*" $line]} {
      append pieces [string range $line 2 end]
    } elseif {$line eq "@@."} {
      set reply $pieces
      set pieces ""
      if {![string is list $reply]} {
        error "eco swap: $scene: a reply is not a list: [string range $reply 0 200]"
      }
      if {[lindex $reply 0] eq "error"} {
        error "eco swap: $scene: [lindex $reply 1]"
      }
      lappend replies $reply
    } else {
      puts $log($scene) $line
    }
  }
  return $replies
}

# one command to every session, and each session's replies
proc ask {command} {
  global scenes channel
  foreach scene $scenes {
    puts $channel($scene) $command
  }
  set answers {}
  foreach scene $scenes {
    dict set answers $scene [receive $scene]
  }
  return $answers
}

foreach scene $scenes {
  receive $scene
}
puts "eco swap: sessions loaded in [expr {[clock seconds] - $start_time}] s"

proc report_all {} {
  set result {}
  dict for {scene replies} [ask [list report 0]] {
    foreach reply $replies {
      dict lappend result [lindex $reply 0] [list $scene {*}[lrange $reply 1 end]]
    }
  }
  return $result
}

proc entries {report kind} {
  expr {[dict exists $report $kind] ? [dict get $report $kind] : {}}
}

proc summary_lines {report} {
  lmap entry [dict get $report summary] {
    lassign $entry scene - setup setup_count setup_tns - hold hold_count hold_tns - slew - capacitance
    format "%-9s setup %8.2f ps (%d, tns %.1f)  hold %7.2f ps (%d, tns %.1f)  slew %d  capacitance %d" \
      $scene $setup $setup_count $setup_tns $hold $hold_count $hold_tns $slew $capacitance
  }
}

# the violations that a kept swap is checked against, by session
proc check_all {} {
  set state {}
  dict for {scene replies} [ask check] {
    lassign [lindex $replies 0] - setup worst total slew capacitance
    dict set state $scene [list $setup $worst $total $slew $capacitance]
  }
  return $state
}

set state [check_all]
set swaps {}
set originals {}
set unfixed {}

# made in every session and kept, or taken back with the reason
proc keep {inst master old} {
  global state swaps originals hold_tolerance
  ask [list swap $inst $master]
  set new_state [check_all]
  set failure ""
  dict for {scene now} $new_state {
    lassign [dict get $state $scene] setup_before hold_before total_before slew_before capacitance_before
    lassign $now setup_after hold_after total_after slew_after capacitance_after
    foreach name $setup_after {
      if {$name ni $setup_before} {
        set failure "setup at $name in $scene"
      }
    }
    set floor [expr {$hold_before < 0.0 ? $hold_before - $hold_tolerance : 0.0}]
    if {$hold_after < $floor - 0.001} {
      set failure "hold wns [format %.3f $hold_after] ps in $scene"
    }
    if {$total_after < $total_before - 0.001} {
      set failure "hold tns [format %.3f $total_after] ps in $scene"
    }
    foreach name $slew_after {
      if {$name ni $slew_before} {
        set failure "slew at $name in $scene"
      }
    }
    if {$capacitance_after > $capacitance_before} {
      set failure "capacitance in $scene"
    }
    if {$failure ne ""} break
  }
  if {$failure ne ""} {
    ask [list swap $inst $old]
    puts "eco swap: $inst $old -> $master taken back ($failure)"
    return $failure
  }
  set state $new_state
  if {![dict exists $originals $inst]} {
    dict set originals $inst $old
  }
  dict set swaps $inst $master
  puts "eco swap: $inst $old -> $master"
  return ""
}

# the reason a trial fails in one session, or the empty string
proc trial_failure {scene reply} {
  global setup_margin
  lassign $reply - - - before after
  lassign $before through_before counts_before
  lassign $after through_after counts_after
  foreach pin_before $through_before pin_after $through_after {
    lassign $pin_before setup_before hold_before
    lassign $pin_after setup_after hold_after
    if {$setup_after < min($setup_before, $setup_margin)} {
      return "setup $setup_after ps in $scene"
    }
    if {$hold_before >= 0.0 && $hold_after < 0.0} {
      return "hold $hold_after ps in $scene"
    }
  }
  if {[lindex $counts_after 1] > [lindex $counts_before 1]} {
    return "a capacitance violation in $scene"
  }
  return ""
}

set report [report_all]
set summary_before [summary_lines $report]
puts [join $summary_before \n]

# slew: the violating pins of each driver, worst first
set limits {}
set excess {}
set pins_of {}
set master_of {}
foreach entry [entries $report slew] {
  lassign $entry scene pin limit slew driver
  dict set limits $pin $limit
  if {$driver eq ""} {
    dict set unfixed $pin "slew [format %.1f $slew] ps in $scene, driven by a port"
    continue
  }
  lassign $driver inst master
  dict set master_of $inst $master
  if {![dict exists $pins_of $inst] || $pin ni [dict get $pins_of $inst]} {
    dict lappend pins_of $inst $pin
  }
  set over [expr {$slew - $limit}]
  if {![dict exists $excess $inst] || [dict get $excess $inst] < $over} {
    dict set excess $inst $over
  }
}
set drivers [lsort -index 0 [lmap inst [dict keys $excess] { list $inst [dict get $excess $inst] }]]
set drivers [lmap entry [lsort -real -decreasing -index 1 $drivers] { lindex $entry 0 }]

# Each option is counted by its watched pins over the limit, in all
# sessions together; the option with the fewest is kept if it has fewer than
# before (the smaller step on a tie).
foreach inst $drivers {
  set pins [lsort [dict get $pins_of $inst]]
  set master [dict get $master_of $inst]
  set reasons {}
  set best ""
  foreach option [options $master $faster] {
    set answers [ask [list trial $inst $option $pins]]
    set failure ""
    set over_before 0
    set over_after 0
    set worst_after 0.0
    dict for {scene replies} $answers {
      set reply [lindex $replies 0]
      set failure [trial_failure $scene $reply]
      if {$failure ne ""} break
      foreach before [lindex $reply 3 2] after [lindex $reply 4 2] pin $pins {
        set limit [dict get $limits $pin]
        if {[lindex $before 1] > $limit} {
          incr over_before
        }
        if {[lindex $after 1] > $limit} {
          incr over_after
          set worst_after [expr {max($worst_after, [lindex $after 1])}]
        }
      }
    }
    if {$failure ne ""} {
      lappend reasons "$option fails for $failure"
    } elseif {$over_after >= $over_before} {
      lappend reasons "$option leaves [format %.1f $worst_after] ps"
    } elseif {$best eq "" || $over_after < [lindex $best 1]} {
      set best [list $option $over_after $over_before $worst_after]
    }
  }
  if {$best ne ""} {
    lassign $best option over_after over_before worst_after
    set failure [keep $inst $option $master]
    if {$failure ne ""} {
      lappend reasons "$option taken back for $failure"
    } elseif {$over_after > 0} {
      set reasons [list "$option kept, $over_after of $over_before misses in all sessions left, up to [format %.1f $worst_after] ps"]
    } else {
      set reasons {}
    }
  } elseif {![llength $reasons]} {
    lappend reasons "no faster flavour"
  }
  if {[llength $reasons]} {
    foreach pin $pins {
      dict set unfixed $pin "slew, driver $inst ($master): [join $reasons {; }]"
    }
  }
}

# hold: each endpoint that misses, worst first, in passes until none gains
proc hold_endpoints {report} {
  set worst {}
  foreach entry [entries $report hold] {
    lassign $entry scene pin slack
    if {![dict exists $worst $pin] || [dict get $worst $pin] > $slack} {
      dict set worst $pin $slack
    }
  }
  set endpoints [lsort -index 0 [lmap pin [dict keys $worst] { list $pin [dict get $worst $pin] }]]
  lmap entry [lsort -real -index 1 $endpoints] { lindex $entry 0 }
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints [hold_endpoints [report_all]]
  puts "eco swap: hold pass $pass, [llength $endpoints] endpoints"
  set gained 0
  foreach endpoint $endpoints {
    set refused {}
    set taken_back {}
    for {set step 0} {$step < $steps_per_endpoint} {incr step} {
      set worst 1e9
      set candidates {}
      dict for {scene replies} [ask [list slack $endpoint]] {
        lassign [lindex $replies 0] - - slack cells end_cell
        if {$slack eq "none"} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack >= $hold_margin} continue
        set choices {}
        foreach cell $cells {
          lassign $cell inst master
          lappend choices $inst $master [options $master $slower]
        }
        # the endpoint's own register, whose hold time differs by flavour
        if {$end_cell ne ""} {
          lassign $end_cell inst master
          lappend choices $inst $master [concat [options $master $faster] [options $master $slower]]
        }
        foreach {inst master flavours} $choices {
          foreach option $flavours {
            if {"$inst $option" ni $refused} {
              dict set candidates "$inst $option" [list $inst $option $master]
            }
          }
        }
      }
      if {$worst >= $hold_margin} {
        dict unset unfixed $endpoint
        break
      }
      if {![dict size $candidates]} {
        if {$worst < 0.0} {
          dict set unfixed $endpoint "hold [format %.2f $worst] ps: no cell on its worst path has a slower flavour left"
        }
        break
      }
      set keys [lsort [dict keys $candidates]]
      set command [list trial]
      foreach key $keys {
        lassign [dict get $candidates $key] inst option
        lappend command $inst $option [list $endpoint]
      }
      set answers [ask $command]
      set best ""
      set best_slack $worst
      set reasons {}
      set index -1
      foreach key $keys {
        incr index
        set failure ""
        set slack 1e9
        dict for {scene replies} $answers {
          set reply [lindex $replies $index]
          set failure [trial_failure $scene $reply]
          if {$failure ne ""} break
          set slack [expr {min($slack, [lindex $reply 4 2 0 0])}]
        }
        if {$failure ne ""} {
          lappend reasons "[lindex [dict get $candidates $key] 1]: $failure"
        } elseif {$slack > $best_slack + 0.01} {
          set best $key
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        if {$worst < 0.0} {
          set why [concat $taken_back $reasons]
          set why [expr {[llength $why] ? [join $why {; }] : "no other flavour on its worst path gains"}]
          dict set unfixed $endpoint "hold [format %.2f $worst] ps: $why"
        }
        break
      }
      lassign [dict get $candidates $best] inst option master
      set failure [keep $inst $option $master]
      if {$failure ne ""} {
        lappend refused $best
        lappend taken_back "$inst to $option taken back for $failure"
        dict set unfixed $endpoint "hold [format %.2f $worst] ps: [join $taken_back {; }]"
        continue
      }
      incr gained
      if {$best_slack >= 0.0} {
        dict unset unfixed $endpoint
      } else {
        dict set unfixed $endpoint "hold [format %.2f $best_slack] ps after [expr {$step + 1}] swaps on its paths"
      }
    }
  }
  if {!$gained} break
}

set report [report_all]
set summary_after [summary_lines $report]
puts [join $summary_after \n]

# no session may end with more violations of any kind than it began with
foreach line_before $summary_before line_after $summary_after {
  regexp {\((\d+),.*\((\d+),.*slew (\d+)  capacitance (\d+)} $line_before -> setup0 hold0 slew0 capacitance0
  regexp {\((\d+),.*\((\d+),.*slew (\d+)  capacitance (\d+)} $line_after -> setup1 hold1 slew1 capacitance1
  if {$setup1 > $setup0 || $hold1 > $hold0 || $slew1 > $slew0 || $capacitance1 > $capacitance0} {
    error "eco swap: more violations after the swaps than before:\n$line_before\n$line_after"
  }
}

foreach scene $scenes {
  puts $channel($scene) quit
  receive $scene
  close $channel($scene)
  close $log($scene)
}

set file [open $out_dir/swaps.txt w]
set count 0
foreach inst [lsort [dict keys $swaps]] {
  if {[dict get $swaps $inst] ne [dict get $originals $inst]} {
    puts $file "$inst [dict get $swaps $inst]"
    incr count
  }
}
close $file

# the pins still over after the swaps, with the reason where one was found
set still_open {}
foreach entry [concat [entries $report hold] [entries $report slew]] {
  dict set still_open [lindex $entry 1] 1
}
set file [open $out_dir/unfixed.txt w]
foreach pin [lsort [dict keys $still_open]] {
  set reason "over after the swaps"
  if {[dict exists $unfixed $pin]} {
    set reason [dict get $unfixed $pin]
  }
  puts $file "$pin: $reason"
}
close $file

set file [open $out_dir/eco_swap.txt w]
puts $file "before (worst, violations, tns)\n[join $summary_before \n]"
puts $file "after\n[join $summary_after \n]"
puts $file "swaps $count, pins left open [dict size $still_open], [expr {[clock seconds] - $start_time}] s"
close $file
puts "eco swap: $count swaps, [dict size $still_open] pins left open"
