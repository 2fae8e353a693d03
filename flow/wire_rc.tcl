# Wire model for the repairs that work on placement estimates (after the tree, and on the nets
# that the post-route repair changes). The kit's signal estimate (32.3 ohm/um, 0.173 fF/um)
# read the final database of run final-8 at +2.0 ps of setup at SS, where its extracted
# parasitics read -31.3 ps (TNS 0 against -665.9 ps), so every repair on it stopped about 30 ps
# short. With 39 ohm/um and 0.182 fF/um the same database read -28.5 ps (TNS -273.7 ps); the
# repairs take 40 ohm/um and 0.184 fF/um. Clock nets keep the M5 estimate of the tree.
proc calibrated_wire_rc {} {
  set_wire_rc -signal -resistance 4.0e-2 -capacitance 1.84e-1
  set_wire_rc -clock -layer M5
}
