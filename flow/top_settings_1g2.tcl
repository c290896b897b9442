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
# Setup kept in hand by the threshold swaps on the final parasitics
# (vt_eco.tcl, and "Threshold swaps" below)
set eco_setup_margin 14

# clock tree
# Clock nets whose slew at placement passes this get the strongest clock
# buffer (top_cts_steps.tcl); the routed bay read up to 20 ps above it.
set clock_slew_upsize 60

# spare cells and revision ties
# The spare flops' scan links as in the partition, and each revision tie
# pair in the row of the cell that reads it (top_place.tcl)
set spare_link_max_layer M4
set spare_link_buffer BUFx2_ASAP7_75t_R
set revision_ties_by_load 1

# hold
# Flat timing counts the input budgets from the mean clock arrival of every
# register, the partitions' included, and the top's own timing from its own
# registers. With the partitions' clock pins delayed (below) the two means
# stand within 12 ps of each other at both corners (run 040). The repair
# still aims 10 ps earlier at the data inputs: aimed at the top's own
# reference, it left their hold at 4.3 ps on the final extraction against
# 8.3 ps (run 040). The router's extraction read the short input nets at the
# west pins slower than the final extraction, so hold is repaired to a wider
# margin.
set input_hold_extra 10
set hold_margin 20
# The hold repair keeps this much setup on the paths that it pads. Without
# it the repair padded the weight-load inputs until their setup missed by
# 3.1 ps on the final extraction (run 040).
lappend hold_repair_args -setup_margin 5

# Partitions' clock pins (top_cts_steps.tcl)
# The tree builder reaches each partition's clock pin early by the latency
# of its latest register, so the partitions' registers clock ahead of the
# spine's, and flat timing's input reference with them. Buffers in series
# ahead of each partition's clock pin, about 21 ps (SS) and 13 ps (FF) each,
# bring them level. Three served the partition of run 040. The partition of
# the repaired RTL needs less: with three, flat setup at the weight-load
# inputs missed by 25.7 ps, with two by 5.9 ps, and one leaves +12.0 ps
# (run 042).
set partition_clock_delay {BUFx8_ASAP7_75t_L}

# West port registers (top_cts_steps.tcl)
# Levels by which the leaves of the west port registers hang higher in the
# tree, so that they clock earlier at both corners. With one delay buffer at
# the partitions, two levels put the farthest port register 62.6 ps from
# the mean at SS, over the plan's bar of 41.7 ps, and one level 32.5 ps
# (run 042).
set west_clock_lift 1

# Egress bay's clock (top_cts_steps.tcl)
# Two or more bay leaves farther than clock_feed_reach from their feed's
# driver take a copy of it, and a lone clock buffer farther than
# clock_repeater_reach from its driver moves halfway (um).
set clock_feed_reach 60.0
set clock_repeater_reach 120.0

# Threshold swaps on the final parasitics (vt_eco.tcl)
# Hold slack that the swaps aim for, the data inputs counted against the
# earlier reference of tighten_input_hold. The setup that they keep is
# eco_setup_margin above, 14 ps, since flat timing's reference stands 12 ps
# later than the top's at SS: with the swaps for hold alone, the ready
# register behind wl_ready kept 9.3 ps and flat setup missed by 0.8 ps; the
# swaps for setup took flat setup to +4.5 ps (run 040).
set eco_hold_margin 4
