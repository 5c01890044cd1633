source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt [concat $primary_vt $extra_vt] {
  set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach pattern [list AO_${vt_name}_${tag}_nldm_211120.lib.gz INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz \
      OA_${vt_name}_${tag}_nldm_211120.lib.gz SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz \
      SEQ_${vt_name}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

# The integrator's own drivers replace the SDC's at the ports; left in, the
# driving cell would count in every arc of the view.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out_dir/${design}_${mode}_$corner.lib
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
