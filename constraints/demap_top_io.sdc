# demap_top port drivers and loads (ps, fF)

# Kept apart from the timing constraints, as at the partition, so that any
# timing view can be written without a driving cell on a clock port.

# Pad-side buffers drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# A neighbouring block's input buffer and a short wire
set_load 10 [all_outputs]
