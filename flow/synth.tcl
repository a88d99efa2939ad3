yosys -import

set level $::env(LEVEL)
source flow/config/$level.tcl
set out_dir build/$level
file mkdir $out_dir

# LIBRARIES
foreach lib $lib_files(SS) {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc
flatten

# KEPT REGISTERS
# Registers with (* keep *) on their signal or process are equal copies that
# are placed apart. wreduce folds equal bits of a word-level flop whatever its
# attributes, so they become single flops marked keep before synthesis, and
# their count is checked once they are mapped.
select -set kept_registers w:* a:keep %i %ci1 t:\$*dff* %i t:\$*dff* a:keep %i %u
simplemap @kept_registers
setattr -set keep 1 w:* a:keep %i %ci1 t:\$_*DFF* %i
set kept_flops [llength [tee -q -s result.string select -list t:\$_*DFF* a:keep %i]]

# CLOCK GATES
# The wrapper's cells stay as instantiated, each with its own enable.
setattr -set keep 1 t:$clock_gate_cell
set clock_gates [llength [tee -q -s result.string select -list t:$clock_gate_cell]]

# GENERIC SYNTHESIS
synth -flatten -top $design -run :fine
synth -top $design -run fine:check -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops are named after their register bit, so that equivalence finds them.
# DFFHQNx1 takes every register, since the scan swap needs its SDFHx1 twin.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
set seq_lib [lsearch -inline -glob $lib_files(SS) *SEQ_LVT_SS*]
set dfflibmap_args {}
foreach pattern $dont_use {
  lappend dfflibmap_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dfflibmap_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt
select -assert-count $kept_flops t:$flop_cell a:keep %i

# GATES
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898" ;# four BUFx2 inputs
close $constraints
set abc_args {}
foreach lib $lib_files(SS) {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
abc -D $synth_target_ps -constr $out_dir/abc.constr {*}$abc_args
setundef -zero
splitnets
opt_clean -purge

# CONSTANTS AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped
select -assert-count $kept_flops t:$flop_cell a:keep %i
select -assert-count $clock_gates t:$clock_gate_cell
log "Kept flops: $kept_flops, clock gates: $clock_gates"

# REPORTS
set stat_args {}
foreach lib $lib_files(SS) {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $out_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
