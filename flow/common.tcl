set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64}

proc read_kit_lefs {} {
  global platform macro_masters primary_vt extra_vt
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [concat $primary_vt $extra_vt] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# slow corner only; the fakeram views are typical, hence their derate in the sdc
proc read_slow_liberty {} {
  global lib_dir macro_masters
  # the kit's libraries carry timing groups on output pins
  suppress_message STA 1212
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# A name in the SDC that matches nothing, an unclocked register or an
# unconstrained endpoint fails the stage. Scan inputs that are not stitched
# yet are left out, and so are endpoints that check_setup lists although a
# set_max_delay from an asynchronous input times them.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts $messages
  set problems [lsearch -all -inline [split $messages "\n"] {*WARNING*}]

  utl::redirectStringBegin
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    } elseif {[string match */SI $name] && [get_nets -quiet -of_objects $endpoint] in {"" NULL}} {
      continue
    }
    if {[llength [find_timing_paths -to $endpoint -path_delay max]]} continue
    lappend problems $name
  }
  if {[llength $problems]} {
    error "constraints of $sdc:\n[join [lrange $problems 0 20] \n]"
  }
}

# slow and fast corners in one session, for the tree and the repairs after it;
# the fakeram views are typical, so both corners read the same one
proc read_corner_liberty {} {
  global platform macro_masters primary_vt extra_vt
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt [concat $primary_vt $extra_vt] {
      set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
      foreach pattern [list AO_${vt_name}_${tag}_nldm_211120.lib.gz INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz \
          OA_${vt_name}_${tag}_nldm_211120.lib.gz SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz \
          SEQ_${vt_name}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$pattern
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}
