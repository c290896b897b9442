# demap_layer layout settings of the 1.2 GHz grade, over the base ones

# Final parasitics
# The finish stage extracts the final DEF in openroad (extract.tcl), as
# sign-off does. The router's own extraction of the same layout read up to
# 9 ps of setup and 4 ps of hold away from it.
set extract_from_def 1

# Setup kept in hand by the threshold swaps on the final parasitics (vt_eco.tcl)
set eco_setup_margin 10

