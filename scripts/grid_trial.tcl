# Grid trial, for choosing strap sizes; not a check. It takes a final
# database, takes off its signal wires and its supply grid, builds the core
# and macro grids of flow/grid.tcl again with the vertical M7 straps given by
# STRAP_WIDTH and STRAP_PITCH (um), feeds the net NET only at the points of
# signoff/bumps.toml (squares on M9 as wide as the strap), and solves its
# static drop with the instance powers of POWERS, a Tcl file that sets the
# dict `watts` (instance name -> W), at the supply VOLTS (default 0.7 V, the
# typical corner; 0.63 V at SS). The grid commands are read from flow/grid.tcl.
#
#   DB=build/flow/final/murrelet_rse.odb POWERS=watts.tcl NET=VDD \
#   STRAP_WIDTH=0.544 STRAP_PITCH=1.6 openroad -no_init -exit scripts/grid_trial.tcl
foreach name {DB POWERS NET STRAP_WIDTH STRAP_PITCH} {
  if {![info exists ::env($name)]} { error "grid_trial: $name is not set" }
}
set netname $::env(NET)
set here [file dirname [file dirname [file normalize [info script]]]]
# BUMPS names another feed point file, such as one that scripts/bump_sources.py
# wrote from a trial grid saved with SAVE_DB
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "$here/signoff/bumps.toml"}]
set sources [exec python3 -c {
import sys, tomllib
d = tomllib.load(open(sys.argv[1], 'rb'))['power']
key = 'sources.' + sys.argv[2]
pts = d[key] if key in d else d['sources'][sys.argv[2]]
print(' '.join(f'{x} {y}' for layer, x, y in pts))
} $bumps $netname]
if {[llength $sources] == 0} { error "grid_trial: no feed points for $netname" }

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 1 }
source $here/flow/settings.tcl
# the macro list of flow/common.tcl, whose library set-up needs the flow's folders
set macro_masters {}
set fh [open $here/flow/common.tcl]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^set macro_masters \{(.*)\}$} $line -> macro_masters]} break
}
close $fh
if {$macro_masters eq ""} { error "grid_trial: flow/common.tcl sets no macro_masters" }
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
    foreach bt [$net getBTerms] { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
  } elseif {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the grid commands of flow/grid.tcl, from its supplies to pdngen, with the
# M7 strap width and pitch replaced
set fh [open $here/flow/grid.tcl]
set grid_text [read $fh]
close $fh
set first [string first "# supplies" $grid_text]
set last [string first "\npdngen\n" $grid_text]
if {$first < 0 || $last < 0} { error "grid_trial: flow/grid.tcl has no supplies section or no pdngen" }
set grid_text [string range $grid_text $first [expr {$last + 7}]]
foreach {name value} [list strap_width $::env(STRAP_WIDTH) strap_pitch $::env(STRAP_PITCH)] {
  if {![regsub -line "^set $name .*\$" $grid_text "set $name $value" grid_text]} {
    error "grid_trial: flow/grid.tcl does not set $name"
  }
}
# GRID_SUBST, a Tcl list of text pairs {old new ...}, changes other grid
# commands for a trial; each old text must be found
if {[info exists ::env(GRID_SUBST)]} {
  foreach {old new} $::env(GRID_SUBST) {
    if {[string first $old $grid_text] < 0} { error "grid_trial: no '$old' in the grid commands" }
    set grid_text [string map [list $old $new] $grid_text]
  }
}
# set_layer_rc would override the sheet resistances below in the solver
regsub -all -line {^set_layer_rc .*$} $grid_text {} grid_text
eval $grid_text

if {[info exists ::env(SAVE_DB)]} { write_db $::env(SAVE_DB) }

# The net's pins become the feed points: squares as wide as the M9 strap under
# each point, kept inside the strap, as the sign-off command sizes its sources.
set net [$block findNet $netname]
foreach bt [$net getBTerms] { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach {x y} $sources {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set strap {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMin] <= $cy && $cy <= [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap ne ""} break
  }
  if {$strap eq ""} { error "grid_trial: the feed point $x $y lies on no M9 strap of $netname" }
  set width [expr {min([$strap getDX], [$strap getDY])}]
  set left [expr {min(max($cx - $width / 2, [$strap xMin]), [$strap xMax] - $width)}]
  set low [expr {min(max($cy - $width / 2, [$strap yMin]), [$strap yMax] - $width)}]
  odb::dbBox_create $pin [$tech findLayer M9] $left $low [expr {$left + $width}] [expr {$low + $width}]
}
$pin setPlacementStatus FIRM

# sheet and cut resistances (ohm) as the sign-off command's drop analysis sets them
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set volts [expr {[info exists ::env(VOLTS)] ? $::env(VOLTS) : 0.7}]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
source $::env(POWERS)
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
if {$powered == 0} { error "grid_trial: no instance of POWERS is in the database" }
puts "grid_trial: $powered instances powered, M7 straps $strap_width um at $strap_pitch um, [expr {[llength $sources] / 2}] feed points"
# VOLTAGE_FILE and CURRENT_FILE keep each node's voltage and each segment's current
set outputs {}
if {[info exists ::env(VOLTAGE_FILE)]} { lappend outputs -voltage_file $::env(VOLTAGE_FILE) }
if {[info exists ::env(CURRENT_FILE)]} { lappend outputs -enable_em -em_outfile $::env(CURRENT_FILE) }
analyze_power_grid -net $netname {*}$outputs
