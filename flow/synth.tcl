yosys -import
source flow/libraries.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(FLOW_BUILD)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
foreach lib [concat $synthesis_libs $flop_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $top

# SYNCHRONIZER FIRST STAGES
# They must stay plain flops and never end a scan chain, so their names go to the scan swap.
setattr -set sync_first_stage 1 sic_sync*/w:stage
flatten -separator .
set first_stages {}
foreach wire [tee -q -s result.string select -list $top/a:sync_first_stage] {
  lappend first_stages "[string range $wire [expr {[string length $top] + 1}] end]\[0\]"
}
set stage_file [open $out_dir/sync_first_stages.txt w]
puts $stage_file [join [lsort $first_stages] "\n"]
close $stage_file

# GENERIC SYNTHESIS
# Registers are kept as the RTL has them, with no merging, state recoding or move into memory
# read ports, because sign-off's check against the RTL pairs each flop with its register. Array
# words become flops only in memory_map, so they are marked again after it.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:\$*dff*
synth -top $top -run :fine -nofsm -nordff -extra-map $adder_map
memory_map
setattr -set keep 1 t:\$*dff*
synth -top $top -run fine: -noabc -extra-map $adder_map
chformal -remove
delete t:\$print

# Flops keep the names of the registers they hold, so that equivalence matches them.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Unread flops lose the mark and go, without merging equal ones.
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $synthesis_libs {
  lappend lib_args -liberty $lib
}
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file [open $out_dir/abc.constr w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.898"
close $constraint_file
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args -constr $out_dir/abc.constr -D 900

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out_dir/synth_check.txt check
foreach lib [concat $flop_lib $macro_libs] {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
