# Metal-only ECO on the base top

# The SRAM enables are forced low in scan on a copy of the base top's final database. The stage
# hashes its scripts and the base's final hash, so it reruns only when either changed.
ECO_BLOCK := build/tau_block_eco
ECO_SIGNOFF ?= build/signoff/tau_block_eco
ECO_CHECKS := $(OWN_CHECKS)/eco
ECO_VIEWS := build/views_eco
RELEASED_CHAIN_LENGTHS := 530,531,530,528,1134*12

$(ECO_BLOCK)/final.hash: FORCE build/tau_block/final.hash
	$(call content_hash,$(BLOCK_SETUP) eco/forcing.tcl flow/tau_block/eco_procs.tcl flow/split_nets.tcl \
	    flow/tau_block/gds.py $(TILE_GDS) build/tau_block/final.hash)

$(ECO_BLOCK)/final.odb: $(ECO_BLOCK)/final.hash | build/tau_block/final.odb
	@mkdir -p $(ECO_BLOCK)
	BLOCK_BUILD=$(ECO_BLOCK) LEVEL=tau_block STAGE=forcing THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	    -threads $(THREADS) -log $(ECO_BLOCK)/forcing.log eco/forcing.tcl

.PHONY: eco-final eco-signoff eco-views eco-checks eco-release-checks forced-pin-screen

eco-final: $(ECO_BLOCK)/final.odb

# Screen the forced pins' timing on the base top before the ECO
forced-pin-screen:
	$(PYTHON) scripts/forced_pin_screen.py --db build/tau_block/final.odb --spef $(BLOCK_SIGNOFF)/parasitics \
	    --work $(OWN_CHECKS)/forced_pin_screen

# Sign the ECO top off
eco-signoff:
	@mkdir -p $(OWN_CHECKS)
	signoff run eco/tau_block_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF) 2>&1 \
	    | tee $(OWN_CHECKS)/signoff_tau_block_eco.log
	@tail -n 1 $(OWN_CHECKS)/signoff_tau_block_eco.log | grep -q "SIGNOFF PASS"

# Hand-off views of the ECO top, with the tile's views of make views
# The tile's views are those of make views, in build/views.
eco-views: export SPARE_USED := $(ECO_BLOCK)/used_spares.txt
eco-views: VIEWS_DIR := $(ECO_VIEWS)
eco-views:
	@for file in $(ECO_BLOCK)/final.odb $(ECO_BLOCK)/final.gds build/views/tau_tile/tau_tile.lef; do \
	    test -f $$file || { echo "eco-views: missing $$file"; exit 1; }; \
	done
	rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS)/logs
	$(call level_views,tau_block,VIEWS_DIR=$(ECO_VIEWS) THREADS=$(THREADS) BLOCK_BUILD=$(ECO_BLOCK) \
	    TILE_ABSTRACT_DIR=build/views/tau_tile,$(ECO_BLOCK))
	$(call view_step,tau_block_forcing_image,BLOCK_BUILD=$(ECO_BLOCK) VIEWS_DIR=$(ECO_VIEWS) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads 1 flow/views/eco_image.tcl)
	cp -r build/views/tau_tile $(ECO_VIEWS)/tau_tile
	$(call view_step,lef_check,VIEWS_DIR=$(ECO_VIEWS) openroad -no_init -no_splash -exit -threads 1 flow/views/read_lef.tcl)
	@awk '{ total += $$2 } END { printf "eco-views: every step done in %d s\n", total }' $(ECO_VIEWS)/times.txt

# Run the own checks on the ECO top
# Flat timing, clock insertion, current density and both view checks run on the ECO's layout and its
# sign-off parasitics. The four-state run takes the patched RTL, the chains must keep the released
# lengths, and the spare check passes only with exactly the spares that the ECO lists as used.
eco-checks:
	@mkdir -p $(ECO_CHECKS); \
	failed=""; \
	TILE_SPEF=$(TILE_SIGNOFF)/parasitics BLOCK_SPEF=$(ECO_SIGNOFF)/parasitics BLOCK_NETLIST=$(ECO_BLOCK)/final.v \
	    FLAT_OUT=$(ECO_CHECKS)/flat_timing \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(ECO_CHECKS)/flat_timing.log || failed="$$failed flat_timing"; \
	TILE_SPEF=$(TILE_SIGNOFF)/parasitics BLOCK_SPEF=$(ECO_SIGNOFF)/parasitics BLOCK_NETLIST=$(ECO_BLOCK)/final.v \
	    CLOCK_OUT=$(ECO_CHECKS)/clock_insertion \
	    sta -no_init -no_splash -exit scripts/clock_insertion.tcl 2>&1 | tee $(ECO_CHECKS)/clock_insertion.log \
	    || failed="$$failed clock_insertion"; \
	$(PYTHON) scripts/current_density.py --lef $(TECH_LEF) --def $(ECO_SIGNOFF)/layout/final.def \
	    --macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    --macro-lef build/tau_tile/abstract/tau_tile.lef \
	    $(ECO_SIGNOFF)/ir 2>&1 | tee $(ECO_CHECKS)/current_density.log || failed="$$failed current_density"; \
	LEVEL=tau_tile THREADS=$(THREADS) COVER_TIMING=$(ECO_SIGNOFF)/timing SPEF_DIR=$(TILE_SIGNOFF)/parasitics \
	    VIEW_OUT=$(ECO_CHECKS)/compare_views_tile \
	    sta -no_init -no_splash -exit scripts/compare_views.tcl 2>&1 | tee $(ECO_CHECKS)/view_check_tau_tile.log \
	    || failed="$$failed view-check:tau_tile"; \
	LEVEL=tau_block THREADS=$(THREADS) VIEWS=$(ECO_VIEWS)/tau_block SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
	    LAYOUT_ODB=$(ECO_BLOCK)/final.odb VIEW_OUT=$(ECO_CHECKS)/compare_views ONE_TABLE_PORTS="cand_valid* cand_data*" \
	    sta -no_init -no_splash -exit scripts/compare_views.tcl 2>&1 | tee $(ECO_CHECKS)/view_check_tau_block.log \
	    || failed="$$failed view-check:tau_block"; \
	scripts/xcheck.sh build/eco/rtl $(ECO_CHECKS)/xcheck 2>&1 | tee $(ECO_CHECKS)/xcheck.log || failed="$$failed xcheck"; \
	$(PYTHON) scripts/scan_shift.py tau_block $(ECO_BLOCK)/final.v --tile-netlist build/tau_tile/final.v \
	    --lengths $(RELEASED_CHAIN_LENGTHS) --work $(ECO_CHECKS)/scan 2>&1 | tee $(ECO_CHECKS)/scan.log \
	    || failed="$$failed scan"; \
	$(MAKE) --no-print-directory eco-spare-check || failed="$$failed eco-spare-check"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every script passed"

# Check the spares of a metal-only fix on the top
# The fix's final database is checked against the inventory of the base's placement and the fix's list
# of used spares, and copies with one more spare connected or with a changed list must fail the check.
ECO_BASE ?= build/tau_block

.PHONY: eco-spare-check
eco-spare-check:
	@mkdir -p $(OWN_CHECKS); \
	for file in $(ECO_BLOCK)/final.odb $(ECO_BLOCK)/used_spares.txt $(ECO_BASE)/place.odb; do \
	    test -f $$file || { echo "eco-spare-check: missing $$file"; exit 1; }; \
	done; \
	failed=""; \
	SPARE_DB=$(ECO_BASE)/place.odb SPARE_LEVEL=tau_block SPARE_OUT=$(OWN_CHECKS)/spares_tau_block_eco_reference.csv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/spare_inventory.tcl 2>&1 \
	    | tee $(OWN_CHECKS)/spare_inventory_tau_block_eco_reference.log \
	    || { echo "eco-spare-check: failed: inventory of $(ECO_BASE)/place.odb"; exit 1; }; \
	SPARE_DB=$(ECO_BLOCK)/final.odb SPARE_LEVEL=tau_block SPARE_USED=$(ECO_BLOCK)/used_spares.txt \
	    SPARE_REFERENCE=$(OWN_CHECKS)/spares_tau_block_eco_reference.csv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl 2>&1 \
	    | tee $(OWN_CHECKS)/check_spares_tau_block_eco.log || failed="$$failed check_spares"; \
	SPARE_DB=$(ECO_BLOCK)/final.odb SPARE_LEVEL=tau_block SPARE_USED=$(ECO_BLOCK)/used_spares.txt \
	    SPARE_OUT=$(OWN_CHECKS)/spares_tau_block_eco.csv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/spare_inventory.tcl 2>&1 \
	    | tee $(OWN_CHECKS)/spare_inventory_tau_block_eco.log || failed="$$failed inventory"; \
	WORK=$(OWN_CHECKS)/used_spares_tau_block_eco tests/spares/used_spares.sh $(ECO_BLOCK)/final.odb tau_block \
	    $(ECO_BLOCK)/used_spares.txt $(ECO_BASE)/place.odb 2>&1 | tee $(OWN_CHECKS)/used_spares_tau_block_eco.log \
	    || failed="$$failed used_spares"; \
	if [ -n "$$failed" ]; then echo "eco-spare-check: failed:$$failed"; exit 1; fi; \
	echo "eco-spare-check: exactly the listed spares of $(ECO_BLOCK) are connected, and the rest are in place, tied and unloaded"

# Judge the ECO top under the release bars, on the database of the last make signoff
eco-release-checks:
	signoff run eco/tau_block_eco.toml --release -j $(THREADS) --out build/release/tau_block_eco
