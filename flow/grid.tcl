source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Rails and M5 as in the platform's grid. M6 straps come at 3.6 um, two
# thirds of the platform's pitch, since M6 is the only horizontal supply
# layer besides M8 and the only way down to the macros' M5 straps. M6 and M8
# are both horizontal, so vertical M7 straps join them. Signals use under 5%
# of M7, so its straps are dense: 0.544 um, the widest entry of M7's width
# table and under its 640 nm maximum width, at 1.6 um pitch, which keeps
# about two thirds of M7 as strap metal and a gap of 0.256 um between straps.
set strap_width 0.544
set strap_pitch 1.6

# M8 and M9 straps are 2.0 um wide, the most that M8 may be, with the 1.0 um
# that the deck asks between them. M9 is vertical, so each bump feeds the
# middle of an M9 strap. M8 runs at an eighth of the bump pitch, placed so
# that every bump row of scripts/bump_sources.py lies between a VSS strap
# just below it and a VDD strap just above, each reaching about 0.4 um under
# the feed. A feed that misses the M8 straps of its net crowds its current
# into one M9 strap: 0.6 um away, scripts/grid_trial.tcl on run 16's layout
# gave 3.7% on VSS instead of 2.3%.
set mesh_width 2.0
set m9_pitch 6.0
set bump_pitch 50.0
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_rows [expr {max(1, int($die_height / $bump_pitch))}]
set first_row [expr {[$die yMin] / double($dbu) + ($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set m8_pitch [expr {$bump_pitch / 8.0}]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_offset [expr {round(1000 * fmod($first_row - $m8_pitch / 4.0 - $core_low, $m8_pitch)) / 1000.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2.0 - $mesh_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts, and pdngen's default arrays
# leave 34; V8 arrays break the GDS check without a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps across the M4 supply pins of each one, dense enough
# that a corner macro sits no more than a few mV under the grid around it.
# The drop analysis draws each macro's current at the middle of its supply
# pins, so one VSS and VDD pair straddles the middle of every master. The
# offset is the first strap's centre from the macro's west edge.
set macro_strap_width 0.216
set macro_strap_spacing 0.072
set macro_strap_pitch 1.35
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set middle [expr {[$master getWidth] / 2.0 / $dbu}]
  set offset [expr {fmod($middle - ($macro_strap_width + $macro_strap_spacing) / 2.0, $macro_strap_pitch)}]
  define_pdn_grid -name macros_$master_name -voltage_domains CORE -macro -cells $master_name \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid macros_$master_name -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid macros_$master_name -layers {M4 M5}
  add_pdn_connect -grid macros_$master_name -layers {M5 M6}
}

pdngen

# every macro channel needs a VDD and a VSS strap on M5 over its rows
proc strap_nets_between {x0 x1 y0 y1} {
  set found {}
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend found $net_name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels 0
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > round(2 * $line_channel * $dbu)} continue
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$y1 <= $y0} continue
    incr channels
    set nets [strap_nets_between [$west_box xMax] [$east_box xMin] $y0 $y1]
    if {$nets ne {VDD VSS}} {
      error "no M5 strap pair in the channel between [$west getName] and [$east getName]"
    }
  }
}
puts "M5 strap pairs found in $channels macro channels"

check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt

write_db $out_dir/$design.odb
