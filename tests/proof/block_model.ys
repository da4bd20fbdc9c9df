# Block model for the equivalence proof

# Cut out the tiles
# Their outputs become free inputs, which both copies of the miter share.
# The runner deletes the SRAM macros first, so their B_DOUT becomes a free
# input too, unless it models the read ports.
hierarchy -top tau_block
delete t:tau_tile
setundef -undriven -expose
opt_clean

# Write the model for the clock gate pass
stat
write_json block.json
