# Row window of two tiles from equal power-up states and no rows marked alike

# Load the tiles and the invariant
read_json tile_window.json
hierarchy -top tile_pair
flatten
async2sync
opt_clean
stat

# Check that the initial states exist
log PROOF_STEP initial
sat -seq 3 -set-at 1 tile_window_same_state 1 -set-at 1 tile_window_same_row 0

# Prove by induction from equal states
log PROOF_STEP induction
sat -tempinduct -prove tile_window_broken 0 -set-at 1 tile_window_same_state 1 -set-at 1 tile_window_same_row 0 -maxsteps 6 -timeout 300 -verify -show-inputs -show-outputs
