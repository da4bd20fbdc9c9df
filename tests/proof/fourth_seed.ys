# Equivalence of the block and a merge mutant under the seed spacing

# Load both copies
read_json pair.json
flatten tau_block tau_mutant

# Compare every register
expose -dff tau_block/w:*
expose -dff tau_mutant/w:*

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
sat -tempinduct -prove trigger 0 -prove gold_fourth_seed_broken 0 -set-at 1 in_rst_n 0 -set-at 1 trigger 0 -maxsteps 6 -timeout 300 -verify -show-inputs -show-outputs
