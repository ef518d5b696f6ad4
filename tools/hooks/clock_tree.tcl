# The tree builder trades skew for slack unless a limit bounds it; the registers at the macros' outputs need the
# macro clock pins and their own within a small spread.
lappend tree_options -max_skew 0.15
