# demap_layer layout settings of the 1.2 GHz grade, over the base ones

# Final parasitics
# The finish stage extracts the final DEF in openroad (extract.tcl), as
# sign-off does. The router's own extraction of the same layout read up to
# 9 ps of setup and 4 ps of hold away from it.
set extract_from_def 1

# Setup kept in hand by the threshold swaps on the final parasitics (vt_eco.tcl)
set eco_setup_margin 10

# spare cells
# The nets on the spare flops' SI and QN pins stay on M4 and below, so that
# a metal fix that keeps M5 and up can take any spare flop. A link that is
# also a working flop's output or reaches a port gets a buffer of its own
# (spare_scan_links in scan_order.tcl).
set spare_link_max_layer M4
set spare_link_buffer BUFx2_ASAP7_75t_R
