# TOPMETAL2 SPACE BESIDE WIDE LINES
# The kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25 TopMetal2): beside a TopMetal2 line wider than 5.0 um,
# over a parallel run of more than 50.0 um, the space is at least 5.0 um. Sign-off's deck run leaves this rule out,
# so sign-off runs this deck as one of the project's own (decks.own in signoff/mci.toml and signoff/mci_130.toml).
#
# Inputs, as sign-off passes them: $input (the GDS), $top_cell, $report (the marker database to write).
# Run alone: klayout -b -r rules/topmetal2_wide_space.drc -rd input=X.gds -rd top_cell=mci -rd report=X.lyrdb

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# Drawn metal and pin shapes alike, since a pin shape on this layer is metal as well.
topmetal2 = (input(134, 0) + input(134, 2)).merged

# The wide parts: what an opening by half the width limit leaves, that is every part wider than 5.0 um. The rest of
# the layer is narrow; it touches the wide parts where a narrow line leaves a wide one, and those joints are no space.
half_width = 2.5.um
wide = topmetal2.sized(-half_width).sized(half_width)
narrow = topmetal2 - wide

# Space beside a wide part, to another wide part (or across a notch of one) and to a narrow line, where the facing
# edges project onto each other over more than 50.0 um (the database unit is 1 nm). A layer's separation from a
# layer that overlaps it finds nothing, so the wide parts are held against the wide parts and the narrow lines apart.
space = 5.0.um
run_over = projection_limits(50.001.um, nil)
beside_wide = wide.space(space, projection, run_over)
beside_narrow = wide.separation(narrow, space, projection, run_over)
(beside_wide + beside_narrow).output("TM2.bR",
  "TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um, is under 5.0 um")
