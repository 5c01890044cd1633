source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
file mkdir $out_dir/lib
foreach vt [concat $primary_vt $extra_vt] {
  set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach pattern [list AO_${vt_name}_${tag}_nldm_211120.lib.gz INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz \
      OA_${vt_name}_${tag}_nldm_211120.lib.gz SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
  }

  # The ICG arcs' when condition passes no clock edge once SE is held at 1,
  # which left every gated register out of the shift view. A run-time copy
  # without it times the gates as sign-off does, in every mode.
  set seq asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  set source [open $platform/lib/NLDM/$seq]
  set text [read $source]
  close $source
  set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$removed != 40} {
    error "$seq: $removed clock gate conditions, expected 40"
  }
  set copy [open $out_dir/lib/$seq.[pid] w]
  puts -nonewline $copy $text
  close $copy
  file rename -force $out_dir/lib/$seq.[pid] $out_dir/lib/$seq
  read_liberty $out_dir/lib/$seq
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

set name ${design}_${mode}_$tag

# SDC as closed
# Read after the parasitics, as sign-off reads it, because the port delays
# refer to the register whose clock arrival is nearest the mean at this corner.
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out_dir/$name.sdc

  # The model leaves out every set_driving_cell: write_timing_model counts the
  # driver into the arcs (run 16, gen4 at SS: 7.8 ps on clk_g4, 27 ps on
  # clk_host, 6 to 7 ps on input constraints), and the chip times its own
  # driver into the pin's capacitance.
  set source [open $out_dir/$name.sdc]
  set model [open $out_dir/${name}_model.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $model $line
  }
  close $source
  close $model
  puts "views: $name.sdc written, $dropped driving cells left out of ${name}_model.sdc"
  exit
}

# Liberty
read_sdc $out_dir/${name}_model.sdc

write_timing_model -library_name $name -cell_name $design $out_dir/$name.lib
puts "views: $name.lib written"
