# Equivalence of the block and an SRAM read mutant

# Load both copies
read_json pair.json
flatten tau_block tau_mutant

# Compare every register the runner left in
# B_DOUT and the capture registers are compared through the checker
# outputs instead, only where a register takes them.
expose -dff tau_block/w:* tau_block/w:unchecked.* %d
expose -dff tau_mutant/w:* tau_mutant/w:unchecked.* %d

# Build the miter
miter -equiv -flatten -make_outputs tau_block tau_mutant miter
hierarchy -top miter
async2sync
opt_clean
stat

# Check that the initial states exist
log PROOF_STEP initial
sat -seq 3 -set-at 1 in_rst_n 0 -set-at 1 trigger 0

# Prove by induction from reset
log PROOF_STEP induction
sat -tempinduct -prove trigger 0 -set-at 1 in_rst_n 0 -set-at 1 trigger 0 -maxsteps 12 -timeout 300 -verify -show-inputs -show-outputs
