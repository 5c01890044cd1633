# The ECO's last step, on the database that it routed again: gen4 setup on the
# extracted parasitics of the new routes is repaired by threshold voltage swaps
# alone. The kit's L, R and SL cells of one function and size have the same
# outline and pins and differ only in their implant layers, so a swap keeps
# every wire and nothing is routed again. SLVT cells, which the repairs from
# the tree onwards also use, are allowed here, and the share of every SLVT
# cell in the design must stay within slvt_share_max percent of the cells.
# Hold is reported after the swaps in gen4; the final stage times every mode.
# This session only chooses the swaps and lists them in swaps.txt: in it the
# repair takes the wires off the nets of every swapped cell (run 15 wrote
# such a database, and sign-off's LVS found 216 open nets on it), so
# eco_vt_apply.tcl makes the same swaps on the routed database in a session
# of its own, with no repair or router running.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/gen4.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# As in eco.tcl, the nets of a changed cell are estimated from placement, and
# every other net has its extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

proc slack_line {} {
  utl::redirectStringBegin
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  set text [utl::redirectStringEnd]
  return [join [split [string trim $text] \n] {, }]
}

# the master of each instance before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set slack_before [slack_line]

# The global router follows each swap in an incremental session; without one
# the first swap crashed in its database callback (signal 11 in
# grt::GlobalRouter::addDirtyNet). Its routes are guides only and are not
# used after this step.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
global_route -start_incremental
# the swap-only move list of this OpenROAD version
repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns 100 -skip_last_gasp
global_route -end_incremental

set slack_after [slack_line]

# every changed instance must keep its function and size: the master's name
# may change only in its threshold voltage suffix
set swapped 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  set old [dict get $before [$inst getName]]
  if {$old eq $master} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
  if {$old_base ne $new_base || $old_base eq $old} {
    error "eco vt: [$inst getName] changed from $old to $master, which is more than a threshold voltage swap"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco vt: the number of instances changed"
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_share_max} {
  error [format "eco vt: SLVT share %.2f%% over %s%%" $share $slvt_share_max]
}

set swaps [open $out_dir/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps

set summary [open $out_dir/eco_vt.txt w]
puts $summary "before (setup wns, tns, hold wns, tns): $slack_before"
puts $summary "after (setup wns, tns, hold wns, tns): $slack_after"
puts $summary [format "swaps chosen %d; SLVT %d of %d cells (%.2f%%)" $swapped $slvt $cells $share]
close $summary
puts "eco vt: swaps chosen $swapped, SLVT $slvt of $cells"
