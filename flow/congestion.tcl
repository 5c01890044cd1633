source flow/settings.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt

# the heat maps fill only in a session with the gui, offscreen here
gui::dump_heatmap Routing $out_dir/routing_congestion.csv
gui::dump_heatmap RUDY $out_dir/rudy.csv

# The aligner and open-line store, by the box that holds the middle 80% of
# their named cells in x and in y. Synthesis keeps the names of registers
# only, and a few of them sit by the macros.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_arrival.u_aligner* [$inst getName]] && ![string match u_arrival.u_open_lines* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.1 * [llength $xs])}]
set high [expr {int(0.9 * [llength $xs])}]
set x0 [lindex $xs $low]
set x1 [lindex $xs $high]
set y0 [lindex $ys $low]
set y1 [lindex $ys $high]

proc region_summary {file x0 y0 x1 y1} {
  set handle [open $file]
  gets $handle
  set inside {}
  set all {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] left bottom right top value
    lappend all $value
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $value
    }
  }
  close $handle
  set mean [expr {[tcl::mathop::+ {*}$inside] / double([llength $inside])}]
  return [format "region mean %.1f%%, region max %.1f%%, design max %.1f%%" \
    $mean [tcl::mathfunc::max {*}$inside] [tcl::mathfunc::max {*}$all]]
}

set report [open $out_dir/aligner_congestion.rpt w]
puts $report [format "aligner and open lines, %d named cells: %.1f %.1f %.1f %.1f um" [llength $xs] $x0 $y0 $x1 $y1]
puts $report "routing [region_summary $out_dir/routing_congestion.csv $x0 $y0 $x1 $y1]"
puts $report "rudy [region_summary $out_dir/rudy.csv $x0 $y0 $x1 $y1]"
close $report
puts [exec cat $out_dir/aligner_congestion.rpt]
