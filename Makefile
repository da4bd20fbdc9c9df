# Tau classifier build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8
CORNER_VIEWS := slow fast typ
ABSTRACT_STAGE ?= final

TILE_RTL := $(sort $(wildcard rtl/tau_tile*.sv)) rtl/tau_clock_gate.sv
BLOCK_RTL := $(sort $(wildcard rtl/tau_*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all synth-tile synth-block tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-images tile-place-report tile-grt-report tile-abstract \
        block-floorplan block-place block-cts block-grt block-route block-eco block-hold block-final block-place-report ci-flow clean-tile \
        clean-block FORCE

all: tile-place

# Rewrite a hash file only when the content of its inputs changed
# Stages depend on these files, not on dates, so a touched but unchanged input reruns nothing.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

# Synthesis
build/synth/tau_tile.hash: FORCE
	$(call content_hash,flow/synth.tcl $(TILE_RTL))

build/synth/tau_tile.v: build/synth/tau_tile.hash
	LEVEL=tau_tile yosys -c flow/synth.tcl -q -l build/synth/tau_tile.log

build/synth/tau_block.hash: FORCE
	$(call content_hash,flow/synth.tcl $(BLOCK_RTL))

build/synth/tau_block.v: build/synth/tau_block.hash
	LEVEL=tau_block yosys -c flow/synth.tcl -q -l build/synth/tau_block.log

synth-tile: build/synth/tau_tile.v
synth-block: build/synth/tau_block.v

# One OpenROAD stage: level, stage, script, inputs, previous database, threads
# A stage hashes its scripts and the previous stage's hash, or the netlist itself after synthesis, so
# a synthesis run that writes the same netlist reruns nothing. The previous database is order-only.
define stage
build/$(1)/$(2).hash: FORCE $(filter build/%,$(4))
	$$(call content_hash,$(4))

build/$(1)/$(2).odb: build/$(1)/$(2).hash | $(5)
	@mkdir -p build/$(1)
	LEVEL=$(1) STAGE=$(2) THREADS=$(6) openroad -no_init -no_splash -exit -threads $(6) \
	    -log build/$(1)/$(2).log $(3)
endef

TILE_SETUP := flow/tau_tile/setup.tcl $(FLOW_LIB) constraints/tau_tile_func.sdc constraints/tau_tile_clock.sdc

$(eval $(call stage,tau_tile,floorplan,flow/tau_tile/floorplan.tcl,\
    $(TILE_SETUP) flow/tau_tile/floorplan.tcl build/synth/tau_tile.v,build/synth/tau_tile.v,$(THREADS)))
$(eval $(call stage,tau_tile,place,flow/tau_tile/place.tcl,\
    $(TILE_SETUP) flow/tau_tile/place.tcl build/tau_tile/floorplan.hash,build/tau_tile/floorplan.odb,$(PLACE_THREADS)))

$(eval $(call stage,tau_tile,cts,flow/tau_tile/clock.tcl,\
    $(TILE_SETUP) flow/tau_tile/clock.tcl build/tau_tile/place.hash,build/tau_tile/place.odb,$(THREADS)))
$(eval $(call stage,tau_tile,grt,flow/tau_tile/grt.tcl,\
    $(TILE_SETUP) flow/tau_tile/grt.tcl build/tau_tile/cts.hash,build/tau_tile/cts.odb,$(THREADS)))
$(eval $(call stage,tau_tile,route,flow/tau_tile/route.tcl,\
    $(TILE_SETUP) flow/tau_tile/route.tcl build/tau_tile/grt.hash,build/tau_tile/grt.odb,$(ROUTE_THREADS)))
$(eval $(call stage,tau_tile,eco,flow/tau_tile/eco.tcl,\
    $(TILE_SETUP) flow/tau_tile/eco.tcl build/tau_tile/route.hash,build/tau_tile/route.odb,$(ROUTE_THREADS)))
# The tile is finished from its ECO stage. TILE_FINAL_FROM=route streams a routed tile with its markers
# and timing misses as they are, for a first pass through sign-off when the ECO cannot complete.
export TILE_FINAL_FROM ?= eco
$(eval $(call stage,tau_tile,final,flow/tau_tile/final.tcl,\
    $(TILE_SETUP) flow/tau_tile/final.tcl flow/split_nets.tcl flow/tau_tile/gds.py build/tau_tile/$(TILE_FINAL_FROM).hash,build/tau_tile/$(TILE_FINAL_FROM).odb,$(THREADS)))

tile-floorplan: build/tau_tile/floorplan.odb
tile-place: build/tau_tile/place.odb
tile-cts: build/tau_tile/cts.odb
tile-grt: build/tau_tile/grt.odb
tile-route: build/tau_tile/route.odb
tile-eco: build/tau_tile/eco.odb
tile-final: build/tau_tile/final.odb
build/tau_tile/final.gds: build/tau_tile/final.odb

# Congestion and pictures of the placed and the globally routed tile
tile-place-report: build/tau_tile/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=tau_tile STAGE=place_report THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/tau_tile/place_report.log flow/place_report.tcl

tile-grt-report: build/tau_tile/grt.odb
	QT_QPA_PLATFORM=offscreen LEVEL=tau_tile STAGE=grt_report SOURCE_STAGE=grt THREADS=$(THREADS) openroad -no_init -no_splash -exit \
	    -threads $(THREADS) -log build/tau_tile/grt_report.log flow/place_report.tcl

# Pictures of the finished tile
tile-images: build/tau_tile/final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=tau_tile STAGE=images THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/tau_tile/images.log flow/tau_tile/images.tcl

# Tile abstract, one corner a session
# Views of the finished tile go to abstract/, earlier ones to a folder named after their stage, so that
# the block can be tried on a placed tile without overwriting the views that sign-off reads.
export TILE_ABSTRACT_DIR := build/tau_tile/abstract$(if $(filter final,$(ABSTRACT_STAGE)),,_$(ABSTRACT_STAGE))
TILE_ABSTRACT := $(TILE_ABSTRACT_DIR)/tau_tile.lef $(foreach corner,$(CORNER_VIEWS),$(TILE_ABSTRACT_DIR)/tau_tile_$(corner).lib)

VIEW_CALIBRATION := flow/views/calibrate.tcl flow/views/figures.tcl flow/views/lef.tcl signoff/tau_tile.toml \
    constraints/tau_tile_shift.sdc constraints/tau_tile_capture.sdc

$(TILE_ABSTRACT_DIR).hash: FORCE build/tau_tile/$(ABSTRACT_STAGE).hash
	$(call content_hash,$(TILE_SETUP) flow/tau_tile/abstract.tcl $(VIEW_CALIBRATION) build/tau_tile/$(ABSTRACT_STAGE).hash)

$(TILE_ABSTRACT) &: $(TILE_ABSTRACT_DIR).hash | build/tau_tile/$(ABSTRACT_STAGE).odb
	@mkdir -p $(TILE_ABSTRACT_DIR)
	for corner in $(CORNER_VIEWS); do \
	    LEVEL=tau_tile STAGE=abstract CORNERS=$$corner SOURCE_STAGE=$(ABSTRACT_STAGE) THREADS=$(THREADS) \
	        openroad -no_init -no_splash -exit -threads $(THREADS) \
	        -log $(TILE_ABSTRACT_DIR)_$$corner.log flow/tau_tile/abstract.tcl || exit 1; \
	done

tile-abstract: $(TILE_ABSTRACT)

# Block
BLOCK_SETUP := flow/tau_block/setup.tcl $(FLOW_LIB) constraints/tau_block_func.sdc constraints/tau_block_clock.sdc \
    constraints/tau_block_ports.sdc
BLOCK_FLOORPLAN := $(wildcard flow/tau_block/floorplan.tcl flow/tau_block/macros.tcl flow/tau_block/pins.tcl \
    flow/tau_block/pdn.tcl flow/tau_block/pdn_straps.tcl)

# Detailed routing stops on markers unless ALLOW_ROUTE_MARKERS=1, which keeps a first pass with
# markers as route.odb. The final stage streams the tile from TILE_GDS.
export ALLOW_ROUTE_MARKERS ?= 0
export TILE_GDS ?= build/tau_tile/final.gds

$(eval $(call stage,tau_block,floorplan,flow/tau_block/floorplan.tcl,\
    $(BLOCK_SETUP) $(BLOCK_FLOORPLAN) build/synth/tau_block.v $(TILE_ABSTRACT),build/synth/tau_block.v $(TILE_ABSTRACT),$(THREADS)))
$(eval $(call stage,tau_block,place,flow/tau_block/place.tcl,\
    $(BLOCK_SETUP) flow/tau_block/place.tcl flow/tau_block/place_setup.tcl flow/tau_block/reset_tree.tcl build/tau_block/floorplan.hash,build/tau_block/floorplan.odb,$(THREADS)))

$(eval $(call stage,tau_block,cts,flow/tau_block/clock.tcl,\
    $(BLOCK_SETUP) flow/tau_block/clock.tcl flow/tau_block/clock_groups.tcl build/tau_block/place.hash,build/tau_block/place.odb,$(THREADS)))
$(eval $(call stage,tau_block,grt,flow/tau_block/grt.tcl,\
    $(BLOCK_SETUP) flow/tau_block/grt.tcl flow/tau_block/clock_groups.tcl flow/tau_block/reset_tree.tcl build/tau_block/cts.hash,build/tau_block/cts.odb,$(THREADS)))
$(eval $(call stage,tau_block,route,flow/tau_block/route.tcl,\
    $(BLOCK_SETUP) flow/tau_block/route.tcl build/tau_block/grt.hash,build/tau_block/grt.odb,$(THREADS)))
$(eval $(call stage,tau_block,eco,flow/tau_block/eco.tcl,\
    $(BLOCK_SETUP) flow/tau_block/eco.tcl flow/tau_block/eco_procs.tcl flow/tau_block/clock_groups.tcl flow/tau_block/reset_tree.tcl build/tau_block/route.hash,build/tau_block/route.odb,$(THREADS)))
$(eval $(call stage,tau_block,hold,flow/tau_block/hold.tcl,\
    $(BLOCK_SETUP) flow/tau_block/hold.tcl flow/tau_block/eco_procs.tcl flow/tau_block/clock_groups.tcl flow/tau_block/reset_tree.tcl build/tau_block/eco.hash,build/tau_block/eco.odb,$(THREADS)))
$(eval $(call stage,tau_block,final,flow/tau_block/final.tcl,\
    $(BLOCK_SETUP) flow/tau_block/final.tcl flow/split_nets.tcl flow/tau_block/gds.py $(TILE_GDS) build/tau_block/hold.hash,build/tau_block/hold.odb,$(THREADS)))

block-floorplan: build/tau_block/floorplan.odb
block-place: build/tau_block/place.odb
block-cts: build/tau_block/cts.odb
block-grt: build/tau_block/grt.odb
block-route: build/tau_block/route.odb
block-eco: build/tau_block/eco.odb
block-hold: build/tau_block/hold.odb
block-final: build/tau_block/final.odb

block-place-report: build/tau_block/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=tau_block STAGE=place_report THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/tau_block/place_report.log flow/place_report.tcl

# Hand-off views of both levels
# Everything is written from the final databases and the committed files, so the stages are not made
# here and a top built on earlier tile views is taken as it stands. Each step has its own log and time.
VIEWS_DIR := build/views
VIEW_LEVELS := tau_tile tau_block

define view_step
	@mkdir -p $(VIEWS_DIR)/logs; start=$$(date +%s); echo "views: $(1)"; \
	if ! $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 5 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(VIEWS_DIR)/times.txt; \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

# One level's steps: extraction, Liberty at each corner, LEF and netlists, reports with the SDCs, GDS
# The arguments are the level, the settings of each step and the level's build folder if not build/LEVEL.
# The reports of every mode at slow and fast run THREADS at a time, each with its own log.
define level_views
	$(call view_step,$(1)_extract,LEVEL=$(1) CORNERS=slow $(2) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    flow/views/extract.tcl)
	$(foreach corner,$(CORNER_VIEWS),$(call view_step,$(1)_liberty_$(corner),LEVEL=$(1) CORNERS=$(corner) $(2) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/views/liberty.tcl)
	)
	$(call view_step,$(1)_physical,LEVEL=$(1) CORNERS=slow $(2) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    flow/views/physical.tcl)
	$(call view_step,$(1)_reports,LEVEL=$(1) CORNERS=slow $(2) openroad -no_init -no_splash -exit -threads 1 \
	    flow/views/reports.tcl)
	$(call view_step,$(1)_gds,$(PYTHON_EXE) flow/views/gds.py --level $(1) --gds $(or $(3),build/$(1))/final.gds \
	    --out $(VIEWS_DIR)/$(1))
	$(call view_step,$(1)_spares,SPARE_DB=$(or $(3),build/$(1))/final.odb SPARE_LEVEL=$(1) \
	    SPARE_OUT=$(VIEWS_DIR)/$(1)/$(1)_spares.csv openroad -no_init -no_splash -exit -threads 1 scripts/spare_inventory.tcl)
	$(call view_step,$(1)_spare_image,LEVEL=$(1) VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads 1 flow/views/spare_image.tcl)
endef

.PHONY: views
views:
	@for level in $(VIEW_LEVELS); do \
	    for file in build/$$level/final.odb build/$$level/final.gds; do \
	        test -f $$file || { echo "views: missing $$file"; exit 1; }; \
	    done; \
	done
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call level_views,tau_tile,VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS))
	$(call level_views,tau_block,VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) TILE_ABSTRACT_DIR=$(VIEWS_DIR)/tau_tile)
	$(call view_step,lef_check,VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit -threads 1 flow/views/read_lef.tcl)
	@awk '{ total += $$2 } END { printf "views: every step done in %d s, times in $(VIEWS_DIR)/times.txt\n", total }' $(VIEWS_DIR)/times.txt

# Continuous integration: the tile through placement, whose checks fail the run
ci-flow: tile-place

# Continuous integration, the README's test command
# Each step stops the run on its first failure. Sign-off runs write their reports under build/ci.
CI_OUT := build/ci
SIGNOFF := signoff run -j $(THREADS)

.PHONY: ci ci-model ci-bench ci-forcing-mutants ci-coverage ci-mutants ci-early ci-floorplan-check ci-spares \
        ci-input-diodes

# CI stops the tile at placement, so the block reads the tile's abstract from the placed tile.
ci:
	$(MAKE) ABSTRACT_STAGE=place ci-model ci-bench ci-forcing-mutants ci-coverage ci-mutants ci-flow ci-early \
	    ci-floorplan-check ci-spares ci-input-diodes
	@echo "ci: every step passed"

ci-model:
	python3 model/test_model.py

ci-bench:
	$(SIGNOFF) signoff/tau_tile.toml --only lock,design,bench --out $(CI_OUT)/tile_bench
	$(SIGNOFF) signoff/tau_block.toml --only lock,design,bench --out $(CI_OUT)/block_bench

# The scan_quiet run must fail on each forcing mutant, built as the block's bench was
ci-forcing-mutants: ci-bench
	python3 tests/scan/forcing_mutants.py --bench $(CI_OUT)/block_bench/bench --rtl rtl \
	    --work $(CI_OUT)/forcing_mutants --jobs $(THREADS)

ci-coverage:
	$(SIGNOFF) signoff/tau_block.toml --only coverage --out $(CI_OUT)/block_coverage

ci-mutants:
	$(SIGNOFF) signoff/tau_block.toml --only mutants --out $(CI_OUT)/block_mutants

ci-early: tile-place tile-abstract synth-block
	$(SIGNOFF) signoff/tau_tile.toml --early build/tau_tile/place.odb --out $(CI_OUT)/tile_early
	$(SIGNOFF) signoff/tau_block.toml --early build/synth/tau_block.v -D tile_views=$(TILE_ABSTRACT_DIR) \
	    --out $(CI_OUT)/block_early

ci-floorplan-check: tile-place block-floorplan
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	openroad -no_init -no_splash -exit -threads 1 tests/pdn/strap_over_rail.tcl

# The spare checks on the placed tile, each seen to fail on a doctored copy
ci-spares: tile-place
	WORK=$(CI_OUT)/doctored_spares tests/spares/doctored.sh build/tau_tile/place.odb tau_tile
	TILE_DB=build/tau_tile/place.odb WORK=$(CI_OUT)/renamed_flop_chain THREADS=$(THREADS) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) tests/spares/renamed_flop_chain.tcl
	TILE_DB=build/tau_tile/place.odb WORK=$(CI_OUT)/renamed_flop_constraints THREADS=$(THREADS) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) tests/spares/renamed_flop_constraints.tcl
	python3 tests/spares/renamed_flop_shift.py build/tau_tile/place.v --work $(CI_OUT)/renamed_flop_shift

# The input diode check must fail on the placed tile, whose diodes come at global route
ci-input-diodes: tile-place
	@mkdir -p $(CI_OUT)
	if DIODE_DB=build/tau_tile/place.odb openroad -no_init -no_splash -exit -threads 1 \
	    scripts/check_input_diodes.tcl > $(CI_OUT)/input_diodes_place.log 2>&1; then \
	    echo "ci-input-diodes: the check passed a tile without diodes"; exit 1; fi
	grep -Eq "FAIL: ([0-9]+) of \1 driven cells have no diode beside them" $(CI_OUT)/input_diodes_place.log
	@echo "ci-input-diodes: the check fails on the placed tile, as it must"

clean-tile:
	rm -rf build/tau_tile build/synth/tau_tile.*

clean-block:
	rm -rf build/tau_block build/synth/tau_block.*

FORCE:

include signoff.mk

# Equivalence proofs of mutants that no bench case at the ports can catch, outside CI
.PHONY: prove
prove:
	python3 tests/proof/crossing_open.py --work build/proof/crossing_open
	python3 tests/proof/link_framing.py --work build/proof/link_framing
	python3 tests/proof/enable_reset.py --work build/proof/enable_reset
	python3 tests/proof/enable_reset.py --scan-mode-free --work build/proof/enable_reset_scan_mode
	python3 tests/proof/tile_window.py --work build/proof/tile_window
	python3 tests/proof/stale_row.py --work build/proof/stale_row
	python3 tests/proof/extra_read.py --work build/proof/extra_read_sram7
	python3 tests/proof/extra_read.py --mutant 'u_bist.read_request:0:1@tau_bist_port.sv:86' --work build/proof/extra_read_bist
	python3 tests/proof/seed_spacing.py --work build/proof/seed_spacing

# Own checks of the func mode proofs, each of which must find a counterexample
# The mutant sets the registered candidate valids from the power-up best four after a reset.
NEGATIVE_MUTANT := u_collector.final_valid:0:1@tau_collector.sv:164

.PHONY: prove-negative
prove-negative:
	python3 tests/proof/counterexample.py enable_reset.py --mutant '$(NEGATIVE_MUTANT)' --work build/proof_negative/enable_reset
	python3 tests/proof/counterexample.py stale_row.py --mutant '$(NEGATIVE_MUTANT)' --work build/proof_negative/stale_row
	python3 tests/proof/counterexample.py extra_read.py --mutant '$(NEGATIVE_MUTANT)' --work build/proof_negative/extra_read
	python3 tests/proof/counterexample.py seed_spacing.py --mutant '$(NEGATIVE_MUTANT)' --work build/proof_negative/seed_spacing
