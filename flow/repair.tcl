source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)

read_corner_liberty
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# the constant on scan_en is lifted to keep the gated registers timed
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
} else {
  read_constraints constraints/$mode.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# SLVT cells are allowed in the setup repairs from the tree onwards. On the
# tree stage's database of 989e91e, 50 passes of the gen4 setup repair with
# them took the slack from -82.81 ps to -21.35 ps by 356 resizes (349 SLVT
# cells, 0.27%), where the repair without them stopped at -84.23 ps; the
# worst endpoints are clock gate enables. Hold is repaired after setup in
# each session, and the ECO's swaps keep the share within slvt_share_max.
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -$parasitics

# setup in the functional modes, hold in every mode, on the one shared tree
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $setup_passes -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
write_db $out_dir/$design.odb
