source [file join [file dirname [info script]] timing_session.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set result_file $::env(RESULT)

read_corner_liberty $corner
open_database
read_mode_constraints constraints/$mode.sdc
apply_override
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves
# every gated register without a clock in shift. The constant is lifted
# here, since scan_en changes no delay on the tree.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set parasitics [read_parasitics]
puts "parasitics: $parasitics"

# trees and the clock that each carries in this mode
set core_clock [dict get {gen4 clk_g4 gen3 clk_g3 shift scan_clk} $mode]
set trees [list \
  clk_core u_clock_mux.u_core_test_mux/Y $core_clock \
  clk_host u_clock_mux.u_host_test_mux/Y [expr {$mode eq "shift" ? "scan_clk" : "clk_host"}] \
  pclk u_clock_mux.u_pclk_test_mux/Y [expr {$mode eq "shift" ? "scan_clk" : "pclk"}]]

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# arrivals everywhere, before they are read
report_worst_slack -max > /dev/null

# Walk each tree from its root through buffers, inverters and clock gates.
# Every other load must be a register or macro clock pin, and the sink's
# latency is its arrival less the time of the source edge that reaches it.
set sink_file [open [file rootname $result_file].sinks w]
set result [open $result_file w]
foreach {tree root_name clock_name} $trees {
  set root [get_pins -quiet $root_name]
  if {$root eq ""} {
    error "no root pin $root_name for $tree"
  }
  set clock [get_clocks $clock_name]
  set rise_time [sta::time_sta_ui [$clock time rise]]
  set fall_time [sta::time_sta_ui [$clock time fall]]
  set registers 0
  set macros 0
  set latest {-1e30 none}
  set earliest {1e30 none}
  set unclocked {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending driver inverted]
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      set master [get_property $inst ref_name]
      set lib_cell [get_lib_cells -of_objects $inst]
      if {[string match ICG* $master]} {
        if {[get_property $load lib_pin_name] ne "CLK"} {
          error "$tree reaches [get_full_name $load] of a clock gate"
        }
        lappend pending [get_pins -of_objects $inst -filter "direction==output"] $inverted
      } elseif {[$lib_cell is_buffer]} {
        lappend pending [get_pins -of_objects $inst -filter "direction==output"] $inverted
      } elseif {[$lib_cell is_inverter]} {
        lappend pending [get_pins -of_objects $inst -filter "direction==output"] [expr {!$inverted}]
      } elseif {[dict exists $register_clock_pins [get_full_name $load]]
                || ($master in $macro_masters && [get_property [$load liberty_port] is_clock])} {
        if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
          error "[get_full_name $load] is a falling-edge register ($master)"
        }
        set clocks [lmap found [get_property $load clocks] { get_property $found name }]
        if {$clocks ne [list $clock_name]} {
          lappend unclocked "[get_full_name $load] ([join $clocks {, }])"
          continue
        }
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
          lappend unclocked "[get_full_name $load] (no rising edge)"
          continue
        }
        set latency [expr {$arrival - ($inverted ? $fall_time : $rise_time)}]
        if {$master in $macro_masters} {
          incr macros
        } else {
          incr registers
        }
        if {$latency > [lindex $latest 0]} {
          set latest [list $latency [get_full_name $load]]
        }
        if {$latency < [lindex $earliest 0]} {
          set earliest [list $latency [get_full_name $load]]
        }
        puts $sink_file [format "%s %s %.1f" $tree [get_full_name $load] $latency]
      } else {
        error "$tree reaches [get_full_name $load] ($master), which is neither a tree cell nor a clock pin"
      }
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] sinks of $tree are not clocked by $clock_name alone:\n[join [lrange $unclocked 0 9] \n]"
  }
  puts $result [join [list $tree $clock_name $registers $macros \
    [format %.1f [lindex $latest 0]] [lindex $latest 1] \
    [format %.1f [lindex $earliest 0]] [lindex $earliest 1] $parasitics] "\t"]
}
close $result
close $sink_file
