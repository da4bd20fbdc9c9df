# Block model for the equivalence proof

# Cut out the tiles and the link SRAMs
# Their outputs become free inputs, which both copies of the miter share.
hierarchy -top tau_block
delete t:tau_tile t:RM_IHPSG13_2P_512x32_c2_bm_bist
setundef -undriven -expose
opt_clean

# Write the model for the clock gate pass
stat
write_json block.json
