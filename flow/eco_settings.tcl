# Profile-3 ECO settings (lengths in um)

# registers whose next state the patch changes, or that it adds
set eco_registers {
  {u_back.u_quantizer.step\[*\]*}
  {u_back.u_quantizer.history*}
  {u_back.block_profile\[*\]*}
}
set eco_prefix eco_

# the step loop, timed apart, and the register that new cells are placed by
set eco_loop {
  {u_back.u_quantizer.step\[*\]*}
  {u_back.u_quantizer.history*}
}
set eco_anchor {u_back.u_quantizer.step\[*\]*}

# placement
set eco_max_displacement 20
# setup slack in ps that the repair of the new gates aims for
set eco_setup_margin 250
set eco_cell_limit 250
