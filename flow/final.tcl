source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
# Every signal net with more than one pin must have wires: run 15's ECO wrote
# a database with 216 nets without any, and this stage passed it to the GDS.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wires: [lrange $unrouted 0 4]"
}
global_connect
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
# fillers and taps have no function, so the netlist leaves them out
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$design.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# parasitics for the views and the own checks; sign-off extracts its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
