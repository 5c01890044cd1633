source [file join [file dirname [info script]] timing_session.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set result_file $::env(RESULT)

read_corner_liberty $corner
open_database
read_mode_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Budgets of each interface: clock, outside delay in ps, and the tree whose
# insertion the partner's clock arrives at. The partner's registers are
# clocked that late, so its launch is later and its capture is later by the
# same amount. The insertions come from check_timing.py, scaled at FF.
set partner $::env(PARTNER_INSERTION)
foreach tree {clk_core clk_host pclk} {
  if {![dict exists $partner $tree] || ![string is double -strict [dict get $partner $tree]]} {
    error "no partner insertion for $tree in '$partner'"
  }
}
puts "partner insertion: $partner"
set core_clock [dict get {gen4 clk_g4 gen3 clk_g3} $mode]
set core_period [get_property [get_clocks $core_clock] period]
set interfaces [list \
  transport $core_clock [expr {0.35 * $core_period}] clk_core {tl_valid tl_last tl_data*} {tl_ready rate_ack} \
  descriptor $core_clock [expr {0.40 * $core_period}] clk_core {dl_valid dl_data*} {dl_ready} \
  completion $core_clock [expr {0.40 * $core_period}] clk_core {cl_ready} {cl_valid cl_data*} \
  axi clk_host 650 clk_host {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid} \
    {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_awvalid
     axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready} \
  apb pclk 4000 pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}]

# clocks, asynchronous inputs and scan ports have no port budget here
set exempt {clk_g4 clk_g3 clk_host pclk scan_clk rate_sel clk_rst_n core_rst_n host_rst_n presetn
  test_mode scan_en scan_in* scan_out*}

set assigned {}
foreach {interface clock outside tree inputs outputs} $interfaces {
  set insertion [dict get $partner $tree]
  set input_ports [get_ports $inputs]
  set output_ports [get_ports $outputs]
  set_input_delay -clock $clock -max [expr {$insertion + $outside}] $input_ports
  set_input_delay -clock $clock -min $insertion $input_ports
  set_output_delay -clock $clock -max [expr {$outside - $insertion}] $output_ports
  set_output_delay -clock $clock -min [expr {-$insertion}] $output_ports
  foreach port $input_ports {
    dict set assigned [get_full_name $port] [list $interface input]
  }
  foreach port $output_ports {
    dict set assigned [get_full_name $port] [list $interface output]
  }
}

set exempt_ports {}
foreach port [get_ports $exempt] {
  dict set exempt_ports [get_full_name $port] 1
}
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $assigned $name] && ![dict exists $exempt_ports $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports without a budget: [join $missing {, }]"
}

apply_override
set parasitics [read_parasitics]
puts "parasitics: $parasitics"

# An output that a tie cell drives through buffers, or an input that reaches
# nothing but buffers, has no path. Any other port without one is an error.
proc through_buffers {port direction} {
  set found {}
  set pending [list [[sta::sta_to_db_port $port] getNet]]
  set facing [expr {$direction eq "input" ? "INPUT" : "OUTPUT"}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $facing} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[lindex [get_lib_cells */$master] 0] is_buffer]} {
        foreach other [$inst getITerms] {
          if {[$other getIoType] ni [list $facing POWER GROUND] && [$other getSigType] eq "SIGNAL"} {
            lappend pending [$other getNet]
          }
        }
      } else {
        lappend found $master
      }
    }
  }
  return $found
}

# Slack at a port is the worst of the paths that start or end there, and
# infinite where none does.
proc worst_slack {port delay} {
  set slack [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {[string toupper $slack] eq "INF"} {
    return none
  }
  return $slack
}

proc port_state {port direction} {
  set ends [through_buffers $port $direction]
  if {$direction eq "output" && [llength $ends] == 1 && [string match TIE* [lindex $ends 0]]} {
    return constant
  }
  if {$direction eq "input" && ![llength $ends]} {
    return unloaded
  }
  return timed
}

# Setup is taken at the slow corner only.
set result [open $result_file w]
dict for {name kind} $assigned {
  set port [get_ports $name]
  set direction [lindex $kind 1]
  set state [port_state $port $direction]
  set setup -
  set hold -
  if {$state eq "timed"} {
    if {$corner eq "SS"} {
      set setup [worst_slack $port max]
    }
    set hold [worst_slack $port min]
  }
  puts $result [join [list $name {*}$kind $state $setup $hold $parasitics] "\t"]
}
close $result

# worst path of each interface and direction, for the record
set report [file rootname $result_file].rpt
file delete $report
foreach {interface clock outside tree inputs outputs} $interfaces {
  foreach {direction ports} [list input [get_ports $inputs] output [get_ports $outputs]] {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set delays [expr {$corner eq "SS" ? {max min} : {min}}]
    foreach delay $delays {
      set section [open $report a]
      puts $section "$interface $direction, [expr {$delay eq "max" ? "setup" : "hold"}]"
      close $section
      report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
    }
  }
}
