source flow/setup.tcl

read_verilog $build_dir/1_synth.v
link_design fathom_sic

# SCAN REPLACEMENT
# The kit's scan_replace crashes, so every DFFHQN becomes the SDFH of its size by hand: same
# clock, data and output nets. Scan input and scan enable stay open until the chains are
# stitched after global placement: a 14,500-load scan_en net stalls the resizer inside the
# placer, so it gets a tree by location then. The first stages of the crossing synchronizers
# stay plain flops. The reset synchronizer's two flops are plain flops like the rest of the
# core and are replaced too, so its first stage sits in a core_clk chain.
set stage_file [open $build_dir/sync_first_stages.txt]
set first_stages [split [string trim [read $stage_file]] "\n"]
close $stage_file

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set register [regsub {\$.*$} [string map {\\ {}} $name] {}]
  if {$register in $first_stages} {
    lappend kept $register
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan: $swapped flops replaced, [llength $kept] synchronizer first stages kept: [join $kept {, }]"
if {[llength $kept] != [llength $first_stages]} {
  error "scan: [llength $first_stages] synchronizer first stages listed, [llength $kept] found"
}

write_db $build_dir/2_1_scan.odb
