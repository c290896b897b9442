# demap_top layout settings of the 1.2 GHz grade, over the base ones

# floorplan
# West port registers, the registers behind bs_ready and wl_ready and the
# west ports' reset synchronizer at the spine's west end
# (top_floorplan_1g2.tcl)
set west_port_cells {u_wl_steer.port_* u_wl_steer.ready_q* u_bcast.port_data* u_bcast.port_sos* u_bcast.port_wslot* u_bcast.port_tag* u_bcast.port_valid* u_bcast.west_ready_q* u_bcast.east_ready_q* u_bcast.room_q* u_rst_west.*}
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

# clock tree
# Clock nets whose slew at placement passes this get the strongest clock
# buffer (top_cts_1g2.tcl); the routed bay read up to 20 ps above it.
set clock_slew_upsize 60

# spare cells and revision ties
# The spare flops' scan links as in the partition, and each revision tie
# pair in the row of the cell that reads it (top_place.tcl)
set spare_link_max_layer M4
set spare_link_buffer BUFx2_ASAP7_75t_R
set revision_ties_by_load 1

# hold
# Flat timing counts the input budgets from the mean arrival of every
# register, the partitions' included, which at FF stood 24 ps ahead of the
# top's own reference in the grade's layout; the repair aims that much
# earlier. The router's extraction read the short input nets at the west
# pins slower than the final extraction, so hold is repaired to a wider
# margin.
set input_hold_extra 30
set hold_margin 20
