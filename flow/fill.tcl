# The fillers of the routed design, in their own stage after detailed route
# (flow/detail_route.tcl) and after the ECO's second detailed route.
# Every row needs fillers of each implant that its cells carry: the kit's cells
# are LVT, and the repairs of the tree stage, global route and the ECO place
# RVT and SLVT cells too.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
filler_placement [concat $filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
if {![design_is_routed]} {
  error "unrouted nets after the fillers"
}
write_db $out_dir/$design.odb
