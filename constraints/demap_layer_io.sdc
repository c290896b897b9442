# demap_layer port drivers and loads (ps, fF)

# Kept apart from the timing constraints because the partition's timing views
# must be written without a driving cell on the clock port.

# Spine buffers drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# About 100 um of spine wire at 0.17 fF/um plus the spine register's pin
set_load 18 [all_outputs]
