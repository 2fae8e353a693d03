set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# STANDARD CELLS
# LVT is the main flavour (flops, clock tree); SLVT is kept for critical paths.
set flavours {LVT SLVT}
foreach corner {slow fast typical} kit_corner {SS FF TT} {
  set cell_libs($corner) {}
  foreach flavour $flavours {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
}
# ABC takes the first file alone as its library, and the inverter file alone is refused.
set synthesis_libs [lrange $cell_libs(slow) 0 3]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# The ORFS defaults, with DFFHQx4 added: it has no scan twin, so flops map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Flops, latches and clock gates stay LVT, so the repair's flavour swaps leave them alone.
set lvt_only_cells {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# SRAM MACROS
# The kit ships one typical view of each, used at both corners.
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}
