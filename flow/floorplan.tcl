source flow/settings.tcl
source flow/common.tcl
source flow/pins.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_kit_lefs
read_slow_liberty
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# fixed outline; the cell area is only reported
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set size [open $out_dir/size.txt w]
puts $size [format "cell_area_um2 %.1f" $cell_area]
puts $size [format "macro_area_um2 %.1f" $macro_area]
puts $size [format "core_width_um %.3f" $core_width]
puts $size [format "core_height_um %.3f" $core_height]
puts $size [format "die_width_um %.3f" $die_width]
puts $size [format "die_height_um %.3f" $die_height]
puts $size [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $size
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area]

# macros by query
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    error "expected $count $what, found [llength $names]: $names"
  }
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Macro origins go down onto the 48 nm grid of the M4 tracks, so that the
# pins on their west or east edge sit on tracks, and onto the site grid in x.
proc put_macro {name x y orientation} {
  global core_x0 macro_orientations site_width
  if {$orientation ni $macro_orientations} {
    error "$name: orientation $orientation is not allowed"
  }
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

proc macro_size {master} {
  set m [[ord::get_db] findMaster $master]
  return [list [microns [$m getWidth]] [microns [$m getHeight]]]
}

lassign [macro_size fakeram_256x128] line_width line_height
lassign [macro_size fakeregfile_64x64] file_width file_height
lassign [macro_size fakeram7_256x32] list_width list_height
lassign [macro_size fakeram7_128x64] descriptor_width descriptor_height

# frame buffer: four slices along the north edge, bank 0 west of the
# channel (MY) and bank 1 east of it (R0), so both face the channel
set line_macros [macros_of fakeram_256x128 *]
expect_count $line_macros 8 "frame buffer macros"
set slices {}
foreach name $line_macros {
  if {![regexp {slice\D*(\d+)\D+bank\D*(\d+)} $name -> slice bank]} {
    error "cannot read the bank and slice of $name"
  }
  dict set slices $slice $bank $name
}

set arrival_files [macros_of fakeregfile_64x64 u_arrival*]
expect_count $arrival_files 2 "arrival context macros"
set pair_width [expr {2 * $line_width + $line_channel}]
set row_y [expr {$core_y1 - $line_height}]
set slice_gap [expr {($core_x1 - $core_x0 - $file_width - 4 * $pair_width) / 4.0}]
if {$slice_gap < 4 * $macro_halo} {
  error [format "the north row does not fit: %.2f um between slices" $slice_gap]
}

# arrival context: north-west, facing east to the parser and context pipeline
set y [expr {$core_y1 - $file_height}]
foreach name $arrival_files {
  put_macro $name $core_x0 $y MY
  set y [expr {$y - $file_height - 1.0}]
}

set x [expr {$core_x0 + $file_width + $slice_gap}]
foreach slice [lsort -integer [dict keys $slices]] {
  put_macro [dict get $slices $slice 0] $x $row_y MY
  put_macro [dict get $slices $slice 1] [expr {$x + $line_width + $line_channel}] $row_y R0
  set x [expr {$x + $pair_width + $slice_gap}]
}
set macro_row_bottom $row_y

# south band, between the core's bottom edge and the macro row's halo
set band_y0 $core_y0
set band_y1 [expr {$macro_row_bottom - $macro_halo}]
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]

# write FIFO: two facing pairs stacked by the AXI edge
set fifo_files [macros_of fakeregfile_64x64 u_write_fifo*]
expect_count $fifo_files 4 "write FIFO macros"
set fifo_width [expr {2 * $file_width + $pair_channel}]
set fifo_x [expr {$core_x1 - $fifo_edge_gap - $fifo_width}]
set fifo_height [expr {2 * $file_height + 4 * $macro_halo}]
set y [expr {$band_middle - $fifo_height / 2.0}]
foreach {west east} $fifo_files {
  put_macro $west $fifo_x $y MY
  put_macro $east [expr {$fifo_x + $file_width + $pair_channel}] $y R0
  set y [expr {$y + $file_height + 4 * $macro_halo}]
}

# drain side: lists below the drain context in one column with a shared
# channel, descriptors beside them, all in the middle of the south band
set list_macros [macros_of fakeram7_256x32 *]
expect_count $list_macros 2 "list macros"
set drain_files [macros_of fakeregfile_64x64 u_store*]
expect_count $drain_files 2 "drain context macros"
set descriptor_macros [macros_of fakeram7_128x64 *]
expect_count $descriptor_macros 2 "descriptor macros"

set column_width [expr {2 * $list_width + $pair_channel}]
set descriptor_width_total [expr {2 * $descriptor_width + $pair_channel}]
set cluster_width [expr {$column_width + 6 * $macro_halo + $descriptor_width_total}]
set cluster_x1 [expr {$fifo_x - 8 * $macro_halo}]
set cluster_x0 [expr {$cluster_x1 - $cluster_width}]
if {$cluster_x0 < $core_x0 + 0.4 * ($core_x1 - $core_x0)} {
  error "the drain macros reach into the aligner's half of the south band"
}
set column_height [expr {$list_height + 4 * $macro_halo + $file_height}]
set y [expr {$band_middle - $column_height / 2.0}]
put_macro [lindex $list_macros 0] $cluster_x0 $y MY
put_macro [lindex $list_macros 1] [expr {$cluster_x0 + $list_width + $pair_channel}] $y R0
set y [expr {$y + $list_height + 4 * $macro_halo}]
put_macro [lindex $drain_files 0] $cluster_x0 $y MY
put_macro [lindex $drain_files 1] [expr {$cluster_x0 + $file_width + $pair_channel}] $y R0
set x [expr {$cluster_x0 + $column_width + 6 * $macro_halo}]
set y [expr {$band_middle - $descriptor_height / 2.0}]
put_macro [lindex $descriptor_macros 0] $x $y MY
put_macro [lindex $descriptor_macros 1] [expr {$x + $descriptor_width + $pair_channel}] $y R0

# keep-outs: halos on every macro, and rows cut under them by tapcell
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] was not placed"
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

constrain_pins

write_db $out_dir/$design.odb
