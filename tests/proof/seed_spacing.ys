# Seed spacing of six tiles from reset

# Load the tiles and the invariant
read_json tile_row.json
hierarchy -top tile_row
flatten
async2sync
opt_clean
stat

# Check that the initial states exist
log PROOF_STEP initial
sat -seq 3 -set-at 1 rst_n 0

# Prove by induction from reset
log PROOF_STEP induction
sat -tempinduct -prove seed_spacing_broken 0 -prove seed_spacing_adjacent 0 -set-at 1 rst_n 0 -maxsteps 6 -timeout 300 -verify -show-inputs -show-outputs
