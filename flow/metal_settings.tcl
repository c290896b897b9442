# Metal revision: spare map and routing layers of each level
#
# Each entry names a net and the pins that go onto it: an existing net by
# its name, the net now on a pin as @INST/PIN, or a new net as +NAME. A pin
# leaves its tie or old net first. Unlisted spare inputs stay tied.

# demap_layer
# Block sequence number from clusters 15 and 12, the two nearest the output
# register. The flops hold the count q (QN gives ~q). The count advances on
# the ew_first register's output (its QN through a spare inverter), and the
# header stamp header_out is that register's D (reset_n and word_first). The
# reset_n register's QN is the core reset held high. The ew_data[50:47]
# registers' old D nets move to the B inputs of the stamping gates, so they
# are named before those D pins move. Nets of the base are named by a pin on
# them, because synthesis numbers its nets afresh whenever the RTL changes.
set metal_layer_map {
  @ew_first$_SDFF_PP0_/D  {spare_c15_ao210/A1 spare_c15_ao211/A1 spare_c15_ao212/A1 spare_c15_ao220/A1}
  @ew_first$_SDFF_PP0_/QN {spare_c15_inv2/A}
  +metal_header_sent      {spare_c15_inv2/Y spare_c15_oa210/A1 spare_c15_xor20/B}
  @reset_n$_DFF_P_/QN     {spare_c15_nor20/A spare_c15_nor21/A spare_c12_nor20/A spare_c16_nor20/A}
  @spare_c15_sdfh0/QN     {spare_c15_inv0/A spare_c15_xor20/A}
  @spare_c15_sdfh1/QN     {spare_c15_inv1/A spare_c15_xor21/A}
  @spare_c12_sdfh0/QN     {spare_c12_inv0/A spare_c12_xor20/A}
  @spare_c16_sdfh1/QN     {spare_c16_inv0/A spare_c16_xor20/A}
  +metal_seq_q0           {spare_c15_inv0/Y spare_c15_oa210/B spare_c15_ao210/A2}
  +metal_seq_q1           {spare_c15_inv1/Y spare_c15_oa211/B spare_c15_ao211/A2}
  +metal_seq_q2           {spare_c12_inv0/Y spare_c15_oa212/B spare_c15_ao212/A2}
  +metal_seq_q3           {spare_c16_inv0/Y spare_c15_ao220/A2}
  +metal_seq_carry1       {spare_c15_oa210/Y spare_c15_oa211/A1 spare_c15_xor21/B}
  +metal_seq_carry2       {spare_c15_oa211/Y spare_c15_oa212/A1 spare_c12_xor20/B}
  +metal_seq_carry3       {spare_c15_oa212/Y spare_c16_xor20/B}
  +metal_seq_same0        {spare_c15_xor20/Y spare_c15_nor21/B}
  +metal_seq_same1        {spare_c15_xor21/Y spare_c15_nor20/B}
  +metal_seq_same2        {spare_c12_xor20/Y spare_c12_nor20/B}
  +metal_seq_same3        {spare_c16_xor20/Y spare_c16_nor20/B}
  +metal_seq_next0        {spare_c15_nor21/Y spare_c15_sdfh0/D}
  +metal_seq_next1        {spare_c15_nor20/Y spare_c15_sdfh1/D}
  +metal_seq_next2        {spare_c12_nor20/Y spare_c12_sdfh0/D}
  +metal_seq_next3        {spare_c16_nor20/Y spare_c16_sdfh1/D}
  @ew_data\[47\]$_DFF_P_/D {spare_c15_ao210/B}
  @ew_data\[48\]$_DFF_P_/D {spare_c15_ao211/B}
  @ew_data\[49\]$_DFF_P_/D {spare_c15_ao212/B}
  @ew_data\[50\]$_DFF_P_/D {spare_c15_ao220/B1 spare_c15_ao220/B2}
  +metal_ew_data47        {spare_c15_ao210/Y ew_data\[47\]$_DFF_P_/D}
  +metal_ew_data48        {spare_c15_ao211/Y ew_data\[48\]$_DFF_P_/D}
  +metal_ew_data49        {spare_c15_ao212/Y ew_data\[49\]$_DFF_P_/D}
  +metal_ew_data50        {spare_c15_ao220/Y ew_data\[50\]$_DFF_P_/D}
}
set metal_layer_layers {M1 M2 M3 M4}

# demap_top
# ID bit 0 moves from its tie-low to the tie-high beside it. The tie-high
# stands two rows below the load, and M1 and M2 carry the
# rails at every row boundary, so the new wire needs M3.
set metal_top_map {
  u_regs.g_revision\[0\].u_tie._01_ {u_regs.g_revision\[0\].u_tie.u_low/L}
  u_regs._1391_                      {u_regs.g_revision\[0\].u_tie.u_high/H}
}
set metal_top_layers {M1 M2 M3}
