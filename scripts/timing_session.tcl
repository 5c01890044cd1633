set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64}

# The fast views are taken with the same release dates as the slow ones, so
# that both corners use one set of cells. The macros have only a typical view.
proc read_corner_liberty {corner} {
  global platform macro_masters
  suppress_message STA 1212
  set slow_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*]]
  if {[llength $slow_libs] != 15} {
    error "expected 15 slow standard cell libraries, found [llength $slow_libs]"
  }
  foreach slow_lib $slow_libs {
    switch $corner {
      SS { set lib $slow_lib }
      FF { set lib [string map {_SS_ _FF_} $slow_lib] }
      default { error "unknown corner $corner" }
    }
    if {![file exists $lib]} {
      error "missing library $lib"
    }
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Any warning while the SDC is read means a name matched nothing.
proc read_mode_constraints {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  set problems [lsearch -all -inline [split $messages "\n"] {*WARNING*}]
  if {[llength $problems]} {
    error "constraints of $sdc:\n[join [lrange $problems 0 20] \n]"
  }
}

# Extracted parasitics when a SPEF is given, else the placement estimate,
# which is run again after any later set_load.
proc read_parasitics {} {
  global platform
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "missing SPEF $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    return "from $::env(SPEF)"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

proc open_database {} {
  set database $::env(DATABASE)
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database
}

proc apply_override {} {
  if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
    puts "override: $::env(OVERRIDE)"
    source $::env(OVERRIDE)
  }
}
