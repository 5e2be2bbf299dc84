# Legalization after global placement

source $::env(FLOW_DIR)/padding.tcl

# The partial blockages over the wide channels have done their work once the global placer has spread the
# cells there to half density. The legalizer takes them as hard and would push every such cell out, so
# they become soft here, which leaves the cells in place and the channels to buffers from now on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}
