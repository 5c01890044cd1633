source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

# congestion_verdict REPORT: {accepted|congested|unparsed EDGES MOST}, from a
# congestion report (one marker per gcell edge: "violation type:", then
# "srcs:", "comment: capacity:C usage:U overflow:O" and "bbox" lines).
# accepted: at most accepted_edges edges, each over by one track.
set accepted_edges 8
proc congestion_verdict {path} {
  global accepted_edges
  set edges 0
  set most 0
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(srcs:|bbox = )} $line]} continue
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
      incr edges
    } elseif {[regexp {^comment: capacity:-?[0-9]+ usage:[0-9]+ overflow:(-?[0-9]+)$} $line -> over]} {
      set most [expr {max($most, $over)}]
    } else {
      return [list unparsed $edges $most]
    }
  }
  if {$edges <= $accepted_edges && $most <= 1} {
    return [list accepted $edges $most]
  }
  return [list congested $edges $most]
}
# CONGESTION_REPORT set: print the verdict on that report and stop (the
# check of make check_congestion)
if {[info exists ::env(CONGESTION_REPORT)]} {
  puts "verdict [congestion_verdict $::env(CONGESTION_REPORT)]"
  exit
}

read_corner_liberty
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints constraints/gen4.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# SLVT cells are allowed in the repairs, as in flow/repair.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose

# repairs on global-route parasitics, then the moved cells' nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $route_setup_passes -skip_last_gasp

# Hold repair on global-route parasitics routes the design again after each
# buffer, and made no progress in 25 minutes at this size. The routes'
# parasitics are fixed in a SPEF instead, and the buffers it adds are
# estimated from placement.
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/global_route_$corner.spef
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# The global router does not know the hold buffers' nets, so the placement is
# legalized and the design routed again from the start.
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion_repaired.rpt

# The second route loads the nets beside the hold buffers anew (a flop output
# was left at 38 fF on d185d2d), so slew and setup are repaired once more on
# its own parasitics, and only the changed nets are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $route_setup_passes -skip_last_gasp
detailed_placement

# The incremental route has no rip-up iterations of its own. On 989e91e it
# left five gcells over by one track beside the clock mux after this repair,
# where the full route before it had none. The router keeps the report name
# of its last full route, so both names are read, and a missing report counts
# as congestion. A report of at most $accepted_edges gcell edges, each over by
# one track, is left to the detailed router, which routes by track. The full
# routes that runs 22 and 23 made after such an incremental route still left
# three and two edges over by one track at the clock mux, and their timing
# came from no repair: run 23 ended the stage at -188.52 ps after -65.45 ps at
# its last repair. Any larger, unreported or unparsed overflow is followed by
# a full route with its iterations, which fails the stage on GRT-0116 if
# overflow remains.
file delete -force $out_dir/congestion_repaired.rpt $out_dir/congestion_final.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_final.rpt
set verdict {missing 0 0}
foreach report {congestion_repaired.rpt congestion_final.rpt} {
  if {[file exists $out_dir/$report]} {
    set verdict [congestion_verdict $out_dir/$report]
    file copy -force $out_dir/$report $out_dir/congestion_incremental.rpt
    if {[lindex $verdict 0] ne "accepted" || [lindex $verdict 1] > 0} {
      break
    }
  }
}
lassign $verdict state edges most
puts "global_route: incremental route $state, $edges gcell edges over capacity, at most $most tracks"
if {$state ne "accepted"} {
  puts "global_route: routing every net again"
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion_final.rpt
}

check_placement -verbose

global_connect
write_db $out_dir/$design.odb
write_guides $out_dir/$design.guide
