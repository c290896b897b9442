# demap_top layout settings of the 1.2 GHz grade, over the base ones

# floorplan
# West port registers, the weight-load ready register and the west ports'
# reset synchronizer at the spine's west end (top_floorplan_1g2.tcl)
set west_port_cells {u_wl_steer.port_* u_wl_steer.ready_q* u_bcast.port_data* u_bcast.port_sos* u_bcast.port_wslot* u_bcast.port_tag* u_bcast.port_valid* u_rst_west.*}
set west_port_span 24.0
set west_sync_cells {u_rst_west.sync$_DFF_PN0_}
set west_sync_master DFFASRHQNx1_ASAP7_75t_SL

# routing
# Levels of logic behind each data input whose hold buffers the global
# route's repair leaves to the repair on extracted wires (top_port_hold.tcl)
set port_hold_levels 4
# At 833 ps the repair after the detailed route stopped 10 ps short with a
# third of the spine free, since it priced 1 % of the period at 2.7 % of the
# area, so period counts for more here.
set area_per_period 20

# Final parasitics
# The finish stage extracts the final DEF in openroad (extract.tcl), as
# sign-off does. The router's own extraction of the same layout read up to
# 9 ps of setup and 4 ps of hold away from it.
set extract_from_def 1
# Setup kept in hand by the threshold swaps on the final parasitics (vt_eco.tcl)
set eco_setup_margin 10
