source flow/setup.tcl
load_design $build_dir/2_4_pins.odb

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PASS-THROUGH BAND
# No M6 strap may reach the pass-through pins: they take every other M6 track of their band on
# both edges. M6 obstructions over the band's rows (2 um above and below), from the die edge to
# 4 um inside the core, stop the straps short of the pins while the grid is built; they are
# removed after. Further in, the band keeps its M6 straps, the only bridge from M5 to M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set band_low [$core yMax]
set band_high [$core yMin]
foreach term [$block getBTerms] {
  if {![string match pt_* [$term getName]]} {
    continue
  }
  foreach pin [$term getBPins] {
    set band_low [expr {min($band_low, [[$pin getBBox] yMin])}]
    set band_high [expr {max($band_high, [[$pin getBBox] yMax])}]
  }
}
set band_margin [expr {2 * $dbu}]
set band_depth [expr {4 * $dbu}]
set band_guards {}
foreach {x_low x_high} [list [$die xMin] [expr {[$core xMin] + $band_depth}] [expr {[$core xMax] - $band_depth}] [$die xMax]] {
  lappend band_guards [odb::dbObstruction_create $block [$tech findLayer M6] \
    $x_low [expr {$band_low - $band_margin}] $x_high [expr {$band_high + $band_margin}]]
}

# CORE GRID
# M1 rails with M2 followpins as in the kit's grid, M5 and M6 straps that also cross the
# macros' M4 rails, and an M7, M8, M9 mesh under the bumps. M5 and M6 run at 2.7 um, twice the
# kit's density: at 5.4 um the drop estimated at placement was 3.9%, most of it in the M5
# straps and their V5 cuts under the busiest cells, and 1.8% at 2.7 um. M8 and M9 straps are
# 1.6 um wide with the 1 um that the kit asks between wide straps; the cut pitches keep the V6
# to V8 arrays at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supplies are M4 rails: the M5 straps above take them down.
define_pdn_grid -name macros -macro -cells $macro_names -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
foreach guard $band_guards {
  odb::dbObstruction_destroy $guard
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/2_5_power.odb
