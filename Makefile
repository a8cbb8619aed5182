# Reuss-FEC implementation on ASAP7 with OpenROAD-flow-scripts

BUILD ?= build/reuss_fec
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

WORK_HOME := $(abspath $(BUILD))
SOURCE := $(WORK_HOME)/source
RESULTS := $(WORK_HOME)/results/asap7/reuss_fec/base

# The platform's list stands only on make's command line, so it is repeated
# here. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow reads a copy of the sources that changes only with their content,
# so a stage is rebuilt when one of its inputs differs, not when it is touched.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SOURCE)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth outline floorplan place cts ci-place check-floorplan image sources clean

all: place

sources:
	@mkdir -p $(SOURCE)
	@rsync -r --checksum --delete rtl flow constraints scripts $(SOURCE)/

synth: sources
	$(ORFS) synth

outline: synth
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

floorplan: sources
	$(ORFS) floorplan

place: sources
	$(ORFS) place

cts: sources
	$(ORFS) cts

# Synthesis, floorplan and global placement, held to the constraints and the plan
ci-place: sources
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb

check-floorplan: sources
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		PLACED_ODB=$(abspath $(FLOORPLAN_ODB))

image: sources
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/image.tcl RUN_LOG_NAME_STEM=image \
		PLACED_ODB=$(RESULTS)/3_place.odb IMAGE=$(WORK_HOME)/placed.png IMAGE_RESOLUTION=0.3

clean:
	rm -rf $(WORK_HOME)

# Landing checks: the model, the bench and its mutants, the flow through
# global placement with its checks, and the constraints on the placed design
SIGNOFF_CONFIG = signoff/reuss_fec.toml
CHECKS = $(BUILD)/checks

.PHONY: ci ci-model ci-bench ci-early ci-xprop ci-scan check-vt census signoff

ci:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for step in ci-model ci-bench ci-xprop ci-place ci-early ci-scan; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "== $$step passed"; \
		else failed=$$((failed+1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 tests/test_model.py

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECKS)/bench -j $(NUM_CORES)

ci-xprop:
	scripts/xprop_check.sh $(CHECKS)/xprop

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(CHECKS)/early -j $(NUM_CORES)

# Chains are stitched after global placement, so they can be shifted there
ci-scan:
	scripts/scan_shift_check.sh $(RESULTS)/3_3_place_gp.odb $(abspath $(CHECKS))/scan

VT_ODB ?= $(RESULTS)/5_1_grt.odb

check-vt:
	DATABASE=$(VT_ODB) openroad -exit -no_init scripts/check_vt_mix.tcl

# Instance counts by kind, and hold cells by the pin they serve
CENSUS_ODB ?= $(RESULTS)/6_final.odb

census:
	DATABASE=$(CENSUS_ODB) openroad -exit -no_init scripts/cell_census.tcl

# Power at TT on the bench's workload of a built database, with the activity
# of an earlier sign-off run, on the flow's estimate or on POWER_SPEF; the
# SRAMs' locked power comes on top
POWER_ODB ?= $(RESULTS)/4_cts.odb
POWER_SIGNOFF ?= $(BUILD)/signoff

.PHONY: workload-power

workload-power: sources
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/workload_power.tcl RUN_LOG_NAME_STEM=workload_power \
		POWER_ODB=$(abspath $(POWER_ODB)) POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF))

# Whole flow to GDS and the hand-off views, then the full sign-off run and
# the own checks. Every step runs even after a miss, and the target fails if
# any of them failed; the run's misses stand in signoff/pending.
FINAL_ODB = $(RESULTS)/6_final.odb
SIGNOFF_FLAGS ?=

signoff: finish handoff
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed=1; \
	scripts/xprop_check.sh $(CHECKS)/xprop || failed=1; \
	scripts/scan_shift_check.sh $(FINAL_ODB) $(abspath $(CHECKS))/scan || failed=1; \
	$(MAKE) --no-print-directory check-vt VT_ODB=$(FINAL_ODB) || failed=1; \
	$(MAKE) --no-print-directory clock-skew CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(RESULTS)/6_final.spef || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory census || failed=1; \
	$(MAKE) --no-print-directory check-views || failed=1; \
	test $$failed -eq 0

# Global route, and the clock tree held to its targets at SS and FF
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=

.PHONY: grt route finish clock-skew

grt: sources
	$(ORFS) grt

route: sources
	$(ORFS) route

# Final database, netlist, SPEF of the flow's report and the merged GDS
finish: sources
	$(ORFS) finish

# Both corners run even after a miss at the first, and the target fails if
# either missed.
clock-skew: sources
	@failed=0; \
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$$corner \
			CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner || failed=1; \
	done; \
	test $$failed -eq 0

include handoff.mk
