yosys -import
source flow/libraries.tcl

# The clock gate's Liberty has no function for its latch, so it is left out here and has a
# model of its own.
foreach lib $cell_libs(typical) {
  read_liberty -overwrite -ignore_miss_func $lib
}

# Each flop model also holds the inverted state, which nothing reads.
opt_clean -purge
write_verilog -noattr $::env(SCAN_BUILD)/cells.v
