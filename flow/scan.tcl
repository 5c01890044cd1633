source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on ASAP7, so each functional flop is swapped for its
# scan twin by hand: a new instance of the same name takes over D, CLK and
# QN, and gets SE from scan_en. SI stays open until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

proc swap_to_scan {inst scan_master} {
  global block scan_enable
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

set swapped 0
set off_chain {}
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
  if {[regexp {^(DFFHQNx[1-3])_ASAP7_75t_(\w+)$} $name -> function vt]} {
    set scan_name "[dict get $scan_swap $function]_ASAP7_75t_$vt"
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no master $scan_name"
    }
    swap_to_scan $inst $scan_master
    incr swapped
  } elseif {[string match DFFASRHQN* $name]} {
    lappend off_chain "[$inst getName] $name"
  } elseif {[string match SDFH* $name]} {
    continue
  } else {
    lappend others "[$inst getName] $name"
  }
}
if {[llength $others]} {
  error "flops without a scan twin: [join $others {, }]"
}

# clock gates that synthesis inferred have SE tied low; in shift they
# must pass the clock, so SE takes scan_en. The mux's own gates stay.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_clock_mux* [$inst getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_enable
    incr gates
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set list_file [open $out_dir/off_chain.txt w]
foreach entry [lsort -dictionary $off_chain] {
  puts $list_file $entry
}
close $list_file
puts "swapped $swapped flops to scan, [llength $off_chain] kept off the chains, $gates clock gates on scan_en"

write_db $out_dir/$design.odb
