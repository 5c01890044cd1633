# The threshold voltage swaps that eco_vt.tcl or eco_swap.tcl chose (SWAPS),
# made on the routed database in a session with no repair or router, so that
# every wire stays. The stage fails if a signal net loses its wires, if a swap
# names an unknown cell or master, or if a swap changes more than the
# threshold voltage.
source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets $block]
if {$unrouted_before != 0} {
  error "eco vt apply: $unrouted_before signal nets have no wires before the swaps"
}

set applied 0
set file [open $::env(SWAPS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  # the names hold backslashes, so the line is split on spaces, not read as a list
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "eco vt apply: unparsed line in $::env(SWAPS): $line"
  }
  lassign $fields inst_name master_name
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco vt apply: $inst_name or $master_name not found"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
  if {$old_base ne $new_base || $old_base eq $old
      || [[$inst getMaster] getWidth] != [$master getWidth]
      || [[$inst getMaster] getHeight] != [$master getHeight]} {
    error "eco vt apply: $inst_name from $old to $master_name is more than a threshold voltage swap"
  }
  if {![$inst swapMaster $master]} {
    error "eco vt apply: swap of $inst_name to $master_name refused"
  }
  incr applied
}
close $file

set unrouted_after [unrouted_nets $block]
if {$unrouted_after != 0} {
  error "eco vt apply: $unrouted_after signal nets lost their wires in the swaps"
}
set summary_file $out_dir/eco_vt.txt
if {[info exists ::env(SUMMARY)]} {
  set summary_file $::env(SUMMARY)
}
set summary [open $summary_file a]
puts $summary "swaps made on the routed database $applied; signal nets without wires 0"
close $summary
puts "eco vt apply: $applied swaps, no signal net without wires"
write_db $out_dir/$design.odb
