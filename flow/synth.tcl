yosys -import

set design $::env(DESIGN)
source flow/$design/setup.tcl
file mkdir $build_dir

set cell_lib [kit_cell_lib slow]
set macro_libs {}
foreach cell [concat $macro_cells $blackbox_cells] {
  lappend macro_libs [kit_macro_file $cell lib slow]
}
set view_libs [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}]

# CLOCK PERIOD FROM THE SDC
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp {create_clock[^\n]*-period\s+([0-9.]+)} $sdc_text -> period_ns]} {
  error "no clock period in $sdc_file"
}
set period_ps [expr {round($period_ns * 1000)}]

# READ
read_liberty -lib $cell_lib
foreach lib [concat $macro_libs $view_libs] {
  read_liberty -lib $lib
}

set slang_args [list --top $design --ignore-assertions -D SYNTHESIS]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $parameters {
  if {$value ne ""} {
    lappend slang_args -G $name=$value
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Small arrays become registers before synthesis trims their constant bits.
# Trimmed afterwards, a register took the index of its place in the shortened
# word (bit 3 of an 11-bit entry whose low bits are zero became bit 0), and
# the RTL check paired it with the wrong bit of the RTL.
yosys proc
memory_collect
memory_map
# synth's own ABC pass (abc -fast) maps the Kogge-Stone carry that
# -extra-map gives back to a ripple where its cone is not the deepest, and
# ABC's map then keeps the ripple. A level sets synth_noabc in its setup to
# leave that pass out, so that its adders reach the mapping below with
# their prefix trees.
set synth_args {}
if {[info exists synth_noabc] && $synth_noabc} {
  lappend synth_args -noabc
}
synth -top $design -flatten {*}$synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers take the names of the RTL signals that they drive, so that
# timing reports can be read against the RTL.
yosys rename -wire t:$*dff* t:$*DFF*

# MAPPING
set dont_use_args {}
foreach cell [concat $kit_dont_use $kit_dont_map] {
  lappend dont_use_args -dont_use $cell
}
techmap -map $kit_platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# The platform's area script maps for delay and runs faster than its speed
# script here. Our copy of it leaves out ABC's fanout buffering: placement
# removes those buffers and buffers the placed wires again, and without them
# the netlist counts the cells that the logic needs.
abc -script flow/abc.script -liberty $cell_lib \
  {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat [list $cell_lib] $macro_libs $view_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_libs
# ABC's buffers are removed ahead of placement, so the logic is also counted without them.
tee -a $build_dir/synth_stat.txt log "Logic cells without buffers (sg13g2_buf_*)"
tee -a $build_dir/synth_stat.txt stat {*}$stat_libs t:* t:sg13g2_buf_* %d

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
file copy -force $build_dir/1_synth.v $build_dir/synth.v
