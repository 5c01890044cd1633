source [file join [file dirname [info script]] timing_session.tcl]
set mode $::env(MODE)
set report $::env(RESULT)

# The SDC measures the mean clock arrival as it is read, so parasitics come
# first, and again after the SDC's set_load.
read_corner_liberty $::env(CORNER)
open_database
read_parasitics
set ::clock_tree_built 1
read_mode_constraints constraints/$mode.sdc
puts "parasitics: [read_parasitics]"

file delete $report
foreach name {axi_wdata axi_wstrb dl_ready cl_data} {
  set section [open $report a]
  puts $section "to $name"
  close $section
  report_checks -to [get_ports $name*] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
}
