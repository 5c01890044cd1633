source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_corner_liberty
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_sdc constraints/tree.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the clock mux's cells in the primary Vt, since they sit ahead of the whole tree
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match u_clock_mux.* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG|OR2|AO22)\w*_ASAP7_75t_R$} $name]} continue
  set twin [$db findMaster [regsub {_R$} $name _$primary_vt]]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "no $primary_vt twin for [$inst getName] ($name)"
  }
}
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/$design.odb
