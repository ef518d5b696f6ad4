# After the tree, laypnr's repairs would move registers away from the leaf clusters that the tree was built for,
# off sagging rails or toward their logic, which left 170 um leaf wires and 270 ps clock slew at sign-off.
lappend repair_options -skip_cell_moves
