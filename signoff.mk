# Sign-off and the project's own checks

PYTHON ?= python3
OWN_CHECKS := build/own_checks
SIGNOFF_RECORD ?=
TILE_SIGNOFF_THREADS ?= 6
SIGNOFF_ROUTE_MARKERS ?= 0
TILE_SIGNOFF ?= build/signoff/tau_tile
BLOCK_SIGNOFF ?= build/signoff/tau_block
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: own-checks view-check signoff

# Run the own checks on the built levels and on the parasitics and currents of their sign-off runs
# Every script runs even when an earlier one fails, and the target fails at the end if any did. The view
# check needs the block's hand-off views from make views.
own-checks:
	@mkdir -p $(OWN_CHECKS); \
	failed=""; \
	TILE_SPEF=$(TILE_SIGNOFF)/parasitics BLOCK_SPEF=$(BLOCK_SIGNOFF)/parasitics FLAT_OUT=$(OWN_CHECKS)/flat_timing \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(OWN_CHECKS)/flat_timing.log || failed="$$failed flat_timing"; \
	TILE_SPEF=$(TILE_SIGNOFF)/parasitics BLOCK_SPEF=$(BLOCK_SIGNOFF)/parasitics CLOCK_OUT=$(OWN_CHECKS)/clock_insertion \
	    sta -no_init -no_splash -exit scripts/clock_insertion.tcl 2>&1 | tee $(OWN_CHECKS)/clock_insertion.log || failed="$$failed clock_insertion"; \
	openroad -no_init -no_splash -exit -threads 1 scripts/tile_utilization.tcl 2>&1 | tee $(OWN_CHECKS)/tile_utilization.log \
	    || failed="$$failed tile_utilization"; \
	$(PYTHON) scripts/current_density.py --lef $(TECH_LEF) --def build/signoff/tau_tile/layout/final.def \
	    build/signoff/tau_tile/ir 2>&1 | tee $(OWN_CHECKS)/current_density_tau_tile.log || failed="$$failed current_density:tau_tile"; \
	$(PYTHON) scripts/current_density.py --lef $(TECH_LEF) --def build/signoff/tau_block/layout/final.def \
	    --macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    --macro-lef build/tau_tile/abstract/tau_tile.lef \
	    build/signoff/tau_block/ir 2>&1 | tee $(OWN_CHECKS)/current_density_tau_block.log || failed="$$failed current_density:tau_block"; \
	$(MAKE) --no-print-directory view-check || failed="$$failed view-check"; \
	$(MAKE) --no-print-directory spare-check || failed="$$failed spare-check"; \
	DIODE_DB=build/tau_tile/final.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_input_diodes.tcl 2>&1 \
	    | tee $(OWN_CHECKS)/input_diodes_tau_tile.log || failed="$$failed input_diodes"; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every script passed"

# Check the spares of both levels
# Each final database is checked against the inventory of its own placement stage, where the spares
# were fixed, and doctored copies of it must fail the check.
SPARE_LEVELS := tau_tile tau_block

.PHONY: spare-check
spare-check:
	@mkdir -p $(OWN_CHECKS); \
	failed=""; \
	for level in $(SPARE_LEVELS); do \
	    SPARE_DB=build/$$level/place.odb SPARE_LEVEL=$$level SPARE_OUT=$(OWN_CHECKS)/spares_$${level}_place.csv \
	        openroad -no_init -no_splash -exit -threads 1 scripts/spare_inventory.tcl 2>&1 \
	        | tee $(OWN_CHECKS)/spare_inventory_$$level.log || { failed="$$failed inventory:$$level"; continue; }; \
	    SPARE_DB=build/$$level/final.odb SPARE_LEVEL=$$level SPARE_REFERENCE=$(OWN_CHECKS)/spares_$${level}_place.csv \
	        openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl 2>&1 \
	        | tee $(OWN_CHECKS)/check_spares_$$level.log || failed="$$failed check_spares:$$level"; \
	    WORK=$(OWN_CHECKS)/doctored_spares_$$level tests/spares/doctored.sh build/$$level/final.odb $$level \
	        build/$$level/place.odb 2>&1 | tee $(OWN_CHECKS)/doctored_spares_$$level.log \
	        || failed="$$failed doctored_spares:$$level"; \
	done; \
	tests/spares/renamed_flop_insertion.sh $(OWN_CHECKS)/renamed_flop_insertion 2>&1 \
	    | tee $(OWN_CHECKS)/renamed_flop_insertion.log || failed="$$failed renamed_flop_insertion"; \
	if [ -n "$$failed" ]; then echo "spare-check: failed:$$failed"; exit 1; fi; \
	echo "spare-check: the spares of both levels are in place, tied and unloaded"

# Give each tile spare group's distance to the nearest logic cell, outside make signoff
.PHONY: spare-distance
spare-distance:
	@mkdir -p $(OWN_CHECKS)
	SPARE_DB=build/tau_tile/final.odb SPARE_OUT=$(OWN_CHECKS)/spare_distance_tau_tile.csv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/spare_distance.tcl

# Compare the timing views with the layouts that they stand for
# The tile's abstract is timed against the tile's sign-off parasitics, and what its one clock-to-output
# table leaves on the other side is judged against the top's sign-off slack. The block's hand-off views
# from make views have no level above, so one table must hold each candidate output, which leaves its
# register through buffers only (specification, Candidate output registers).
view-check:
	@mkdir -p $(OWN_CHECKS); \
	failed=""; \
	LEVEL=tau_tile THREADS=$(THREADS) COVER_TIMING=$(BLOCK_SIGNOFF)/timing SPEF_DIR=$(TILE_SIGNOFF)/parasitics \
	    sta -no_init -no_splash -exit scripts/compare_views.tcl 2>&1 | tee $(OWN_CHECKS)/view_check_tau_tile.log \
	    || failed="$$failed tau_tile"; \
	LEVEL=tau_block THREADS=$(THREADS) VIEWS=$(VIEWS_DIR)/tau_block SPEF_DIR=$(BLOCK_SIGNOFF)/parasitics \
	    ONE_TABLE_PORTS="cand_valid* cand_data*" \
	    sta -no_init -no_splash -exit scripts/compare_views.tcl 2>&1 | tee $(OWN_CHECKS)/view_check_tau_block.log \
	    || failed="$$failed tau_block"; \
	if [ -n "$$failed" ]; then echo "view-check: failed:$$failed"; exit 1; fi; \
	echo "view-check: both levels' views meet their layouts"

# Shift the top's chains with the SRAMs filled and read the SRAMs back through BIST
# The negative run must fail on two doctored copies of the same netlist, one with a macro's A_MEN
# and one with a macro's B_BIST_EN no longer forced in scan.
SCAN_RUN_NETLIST ?= build/tau_block/final.v
SCAN_RUN_TILE ?= build/tau_tile/final.v

.PHONY: scan-run scan-run-negative
scan-run:
	$(PYTHON) scripts/scan_run.py $(SCAN_RUN_NETLIST) --tile-netlist $(SCAN_RUN_TILE) --work build/scan_run

scan-run-negative:
	$(PYTHON) tests/scan/scan_run_negative.py $(SCAN_RUN_NETLIST) --tile-netlist $(SCAN_RUN_TILE) \
	    --work build/scan_run_negative

# Rebuild both levels, run every sign-off step, write the hand-off views, and fail at the end if any failed
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, for a layout that changed.
# A sign-off verdict other than PASS counts as a failure here, since only PASS signs a level off.
# The tile's sign-off runs beside the block's build, since the block only reads the tile's views and GDS.
# A block that does not build stops the run there. The scan run and its negative runs go side by side,
# three simulations in all, and the worst paths of both sign-off runs are excerpted at the end.
signoff:
	$(MAKE) tile-final tile-abstract
	@mkdir -p $(OWN_CHECKS); \
	failed=""; \
	echo "signoff: tau_tile in the background on $(TILE_SIGNOFF_THREADS) threads while the block is built"; \
	( signoff run signoff/tau_tile.toml -j $(TILE_SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/tau_tile \
	    > $(OWN_CHECKS)/signoff_tau_tile.log 2>&1 ) & tile_job=$$!; \
	$(MAKE) ALLOW_ROUTE_MARKERS=$(SIGNOFF_ROUTE_MARKERS) block-final || failed="$$failed block-final"; \
	wait $$tile_job; \
	cat $(OWN_CHECKS)/signoff_tau_tile.log; \
	tail -n 1 $(OWN_CHECKS)/signoff_tau_tile.log | grep -q "SIGNOFF PASS" || failed="$$failed signoff:tau_tile"; \
	case "$$failed" in *block-final*) echo "signoff: failed:$$failed"; exit 1;; esac; \
	echo "signoff: tau_block on $(THREADS) threads"; \
	signoff run signoff/tau_block.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/tau_block \
	    > $(OWN_CHECKS)/signoff_tau_block.log 2>&1; \
	cat $(OWN_CHECKS)/signoff_tau_block.log; \
	tail -n 1 $(OWN_CHECKS)/signoff_tau_block.log | grep -q "SIGNOFF PASS" || failed="$$failed signoff:tau_block"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(PYTHON) scripts/scan_shift.py tau_tile build/tau_tile/final.v --work $(OWN_CHECKS)/scan_tau_tile || failed="$$failed scan:tau_tile"; \
	$(PYTHON) scripts/scan_shift.py tau_block build/tau_block/final.v --tile-netlist build/tau_tile/final.v \
	    --work $(OWN_CHECKS)/scan_tau_block || failed="$$failed scan:tau_block"; \
	scripts/xcheck.sh rtl $(OWN_CHECKS)/xcheck || failed="$$failed xcheck"; \
	( $(MAKE) scan-run > $(OWN_CHECKS)/scan_run.log 2>&1 ) & scan_job=$$!; \
	$(MAKE) scan-run-negative 2>&1 | tee $(OWN_CHECKS)/scan_run_negative.log || failed="$$failed scan-run-negative"; \
	wait $$scan_job || failed="$$failed scan-run"; \
	cat $(OWN_CHECKS)/scan_run.log; \
	$(MAKE) path-excerpts || failed="$$failed path-excerpts"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level passed sign-off and every own check passed"

# Excerpt the worst setup and hold path of each level, mode and corner from the sign-off runs' reports
PATH_EXCERPTS := $(OWN_CHECKS)/paths
RUN ?= latest

.PHONY: path-excerpts release-checks
path-excerpts:
	@mkdir -p $(PATH_EXCERPTS)
	$(PYTHON) scripts/path_excerpts.py $(TILE_SIGNOFF) --name tau_tile --run $(RUN) --modes func,shift,capture \
	    --output $(PATH_EXCERPTS)/paths_tau_tile.txt
	$(PYTHON) scripts/path_excerpts.py $(BLOCK_SIGNOFF) --name tau_block --run $(RUN) --modes func,shift,bist,capture \
	    --output $(PATH_EXCERPTS)/paths_tau_block.txt

# Judge the released levels under the release bars, on the databases of the last make signoff
release-checks:
	signoff run signoff/tau_tile.toml --release -j $(THREADS) --out build/release/tau_tile
	signoff run signoff/tau_block.toml --release -j $(THREADS) --out build/release/tau_block

# Run the kit's antenna deck made stricter on the top's GDS, outside make signoff
# A diode or driver then counts only from the metal that joins it to the gate, and a ratio up to 220
# may stand against the limit of 200. The run takes about 20 minutes.
STRICT_DIR := build/antenna_strict
STRICT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(STRICT_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(STRICT_DECKS)'|" $(STRICT_DECKS)/antenna.drc > $(STRICT_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(STRICT_DIR)/strict.drc
	grep -q '{ "d" => diode, var =>' $(STRICT_DIR)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(' $(STRICT_DIR)/strict.drc
	klayout -b -r $(STRICT_DIR)/strict.drc -rd input=build/tau_block/final.gds -rd topcell=tau_block \
	    -rd report=$(STRICT_DIR)/antenna.lyrdb > $(STRICT_DIR)/klayout.log 2>&1
	$(PYTHON_EXE) scripts/antenna_report.py $(STRICT_DIR)/antenna.lyrdb | tee $(STRICT_DIR)/summary.txt
