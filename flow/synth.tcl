yosys -import

source flow/settings.tcl
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set rtl_files [lsort [glob rtl/*.sv]]

proc count_cells {args} {
  set listed [tee -q -s result.string select -list {*}$args]
  return [llength [split [string trim $listed] "\n"]]
}

# kit cells and macros as black boxes
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*.lib]] {
  read_liberty -lib -ignore_miss_func $lib
}
set macro_libs [lsort [glob $lib_dir/fake*.lib]]
foreach lib $macro_libs {
  read_liberty -lib $lib
}

read_slang --ignore-assertions --top $design -G OPEN_LINES=$open_lines {*}$rtl_files
hierarchy -check -top $design

# assertions are for simulation: read_slang leaves them out, so that an edit of one
# never changes the netlist (elaborating them and then removing them changes the
# order of what remains, and with it abc's mapping)
chformal -remove
delete t:\$print

# synth's coarse steps, without fsm recoding or memory widening, because
# both rename flops (state[4], shadow_room[0][100]) that the rtl check of
# sign-off must pair with the RTL's registers
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
# read ports stay asynchronous: memory_dff would copy an address register
# into its port, and memory_map rebuild the copy as an unnamed flop that
# only matches the original after the first clock edge
memory -nomap -nowiden -nordff
opt_clean
opt -full

synth -top $design -run fine:check -noabc
opt_clean -purge

# gate enables of eight flops or more
clockgate -pos ICGx1_ASAP7_75t_$primary_vt ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# a gate fed by another gate's clock would fight the RTL's own rse_clock_gate
set nested [tee -q -s result.string select -list t:ICG* %x:+\[GCLK\] t:ICG* %d %co:+\[CLK\] t:ICG* %i]
if {[string trim $nested] ne ""} {
  error "clock gates in series: $nested"
}

# flops keep their register names
splitnets
yosys rename -wire t:\$_*DFF*

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set liberty_args {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend liberty_args -liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
abc -D 1000 {*}$liberty_args {*}$dont_use
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge
check -assert
select -assert-none t:\$*

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# cell counts
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out_dir/stat.txt stat {*}$liberty_args

set total [count_cells t:*_ASAP7_75t_*]
set buffers [count_cells t:BUFx*_ASAP7_75t_* t:HB*_ASAP7_75t_* %u]
set ties [count_cells t:TIE*_ASAP7_75t_*]
set flops [count_cells t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_* %u]
set gates [count_cells t:ICG*_ASAP7_75t_*]
set macros [count_cells t:fake*]
set logic [expr {$total - $buffers - $ties}]

set report [open $out_dir/cells.txt w]
puts $report "open_lines $open_lines"
puts $report "cells $total"
puts $report "logic_cells $logic"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
close $report
puts "cells $total, logic cells without buffers $logic, flops $flops, clock gates $gates, macros $macros"
