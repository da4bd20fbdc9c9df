# Equivalence of the block and an SRAM read mutant in func mode

# Load the miter and its checkers
read_json miter.json
hierarchy -top miter
flatten
async2sync
opt_clean
stat

# Check that the initial states exist
log PROOF_STEP initial
sat -seq 3 -set-at 1 in_rst_n 0 -set-at 1 trigger 0

# Prove by induction from reset
log PROOF_STEP induction
sat -tempinduct -prove trigger 0 -prove stale_row_broken 0 -prove sram_window_broken 0 -set-at 1 in_rst_n 0 -set-at 1 trigger 0 -maxsteps 6 -timeout 300 -verify -show-inputs -show-outputs
