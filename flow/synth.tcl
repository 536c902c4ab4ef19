yosys -import

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBERTY
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

set map_libs {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend map_libs -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# Kit cells and macros are already loaded from Liberty, so slang takes them as black boxes.
set slang_args [list --top $top --threads $::env(THREADS)]
foreach lib_cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $lib_cell
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# read_slang gives a black-boxed partition's instances its genvars as parameters, which OpenSTA can't read in a
# netlist. The partitions take no parameter override, so every parameter on them is removed.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# The kit's full-adder map is left out because its FAx1 chains are slower than the parallel-prefix carries.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*

# FLOPS
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# LOGIC
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

setundef -zero
abc -D $::env(ABC_DELAY_PS) -constr $out_dir/abc.constr {*}$map_libs {*}$dont_use

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# REPORTS
tee -o $out_dir/synth_check.txt check -mapped -assert
tee -q -o $out_dir/synth_stat.json stat -json {*}$map_libs
tee -o $out_dir/synth_stat.log stat {*}$map_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.part
