# Hand-off views for chip integration

HANDOFF = $(WORK_HOME)/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_THREADS = 4
PYTHON_EXE ?= python3

# Parasitics are extracted from the routed database. An unrouted database
# gives no extraction, so a trial run may set HANDOFF_PARASITICS to
# global_routing or placement for the flow's estimates instead.
HANDOFF_PARASITICS ?= extracted

HANDOFF_INPUTS = $(HANDOFF_ODB) scripts/write_views.tcl flow/config.mk

# Each view is written in a session of its own, through the flow's run
# target, which gives the platform's library lists and rules.
WRITE_VIEW = $(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/write_views.tcl \
	NUM_CORES=$(HANDOFF_THREADS) \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

HANDOFF_VIEWS = \
	$(HANDOFF)/reuss_fec.gds \
	$(HANDOFF)/reuss_fec.lef \
	$(HANDOFF)/reuss_fec.v \
	$(HANDOFF)/reuss_fec_ss.spef \
	$(HANDOFF)/reuss_fec_ff.spef \
	$(HANDOFF)/reuss_fec_ss.lib \
	$(HANDOFF)/reuss_fec_ss_early.lib \
	$(HANDOFF)/reuss_fec_ff.lib \
	$(HANDOFF)/reuss_fec_ff_early.lib \
	$(HANDOFF)/reuss_fec_func.sdc \
	$(HANDOFF)/reuss_fec_shift.sdc

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)

# Layout
# The database's GDS with the flow's own layers taken out: the outline
# moves to the kit's BOUNDARY layer and the placement blockages are dropped.
$(HANDOFF)/reuss_fec.gds: $(HANDOFF_GDS) scripts/handoff_gds.py
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/handoff_gds.py $< $@.partial
	mv $@.partial $@

$(HANDOFF)/reuss_fec.lef: $(HANDOFF_INPUTS) | sources
	@mkdir -p $(HANDOFF)
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=handoff_abstract HANDOFF_VIEW=abstract HANDOFF_FILE=$@.partial
	mv $@.partial $@

# Netlist
$(HANDOFF)/reuss_fec.v: $(HANDOFF_INPUTS) | sources
	@mkdir -p $(HANDOFF)
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=handoff_netlist HANDOFF_VIEW=netlist HANDOFF_FILE=$@.partial
	mv $@.partial $@

# Parasitics
$(HANDOFF)/reuss_fec_ss.spef: $(HANDOFF_INPUTS) flow/layer_rc.tcl | sources
	@mkdir -p $(HANDOFF)
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=handoff_parasitics HANDOFF_VIEW=parasitics \
		HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_FILE=$@.partial
	mv $@.partial $@

# The platform's extraction rules have one process corner, so the FF view
# carries the same parasitics as the SS view.
$(HANDOFF)/reuss_fec_ff.spef: $(HANDOFF)/reuss_fec_ss.spef
	cp $< $@

# Timing models
# The views take the constraints as sign-off reads them, so scan_en is held
# low in the functional mode.
# Each corner gives a late view and an early one, for the top's
# read_liberty -max and -min, written together in one session.
$(HANDOFF)/reuss_fec_ss.lib $(HANDOFF)/reuss_fec_ss_early.lib &: $(HANDOFF)/reuss_fec_ss.spef $(HANDOFF_INPUTS) constraints/func.sdc | sources
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=handoff_timing_ss HANDOFF_VIEW=timing SIGNOFF_MODE=func \
		HANDOFF_CORNER=slow HANDOFF_SPEF=$< HANDOFF_FILE=$(HANDOFF)/reuss_fec_ss.lib.partial \
		HANDOFF_EARLY_FILE=$(HANDOFF)/reuss_fec_ss_early.lib.partial
	mv $(HANDOFF)/reuss_fec_ss.lib.partial $(HANDOFF)/reuss_fec_ss.lib
	mv $(HANDOFF)/reuss_fec_ss_early.lib.partial $(HANDOFF)/reuss_fec_ss_early.lib

$(HANDOFF)/reuss_fec_ff.lib $(HANDOFF)/reuss_fec_ff_early.lib &: $(HANDOFF)/reuss_fec_ff.spef $(HANDOFF_INPUTS) constraints/func.sdc | sources
	$(WRITE_VIEW) RUN_LOG_NAME_STEM=handoff_timing_ff HANDOFF_VIEW=timing SIGNOFF_MODE=func \
		HANDOFF_CORNER=fast HANDOFF_SPEF=$< HANDOFF_FILE=$(HANDOFF)/reuss_fec_ff.lib.partial \
		HANDOFF_EARLY_FILE=$(HANDOFF)/reuss_fec_ff_early.lib.partial
	mv $(HANDOFF)/reuss_fec_ff.lib.partial $(HANDOFF)/reuss_fec_ff.lib
	mv $(HANDOFF)/reuss_fec_ff_early.lib.partial $(HANDOFF)/reuss_fec_ff_early.lib

# Constraints
# Port delays count from the register clock pin nearest the mean arrival at
# both corners. Each mode is read in a session with the tree and both
# corners loaded and written out from there, naming that pin, so the result
# needs no script of its own.
HANDOFF_SPEFS = $(HANDOFF)/reuss_fec_ss.spef $(HANDOFF)/reuss_fec_ff.spef
CONSTRAINT_VIEW = $(WRITE_VIEW) HANDOFF_VIEW=constraints \
	HANDOFF_SLOW_SPEF=$(HANDOFF)/reuss_fec_ss.spef HANDOFF_FAST_SPEF=$(HANDOFF)/reuss_fec_ff.spef

$(HANDOFF)/reuss_fec_func.sdc: $(HANDOFF_SPEFS) $(HANDOFF_INPUTS) constraints/func.sdc | sources
	$(CONSTRAINT_VIEW) RUN_LOG_NAME_STEM=handoff_func_sdc SIGNOFF_MODE=func \
		HANDOFF_SDC=$(SOURCE)/constraints/func.sdc HANDOFF_FILE=$@.partial
	mv $@.partial $@

$(HANDOFF)/reuss_fec_shift.sdc: $(HANDOFF_SPEFS) $(HANDOFF_INPUTS) constraints/shift.sdc | sources
	$(CONSTRAINT_VIEW) RUN_LOG_NAME_STEM=handoff_shift_sdc SIGNOFF_MODE=shift \
		HANDOFF_SDC=$(SOURCE)/constraints/shift.sdc HANDOFF_FILE=$@.partial
	mv $@.partial $@

# Check of the views as the top will read them
# The views are checked where they stand and never rebuilt here. Flat
# timing reads the hand-off netlist with the final database's parasitics.
VIEWS ?= $(HANDOFF)
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_CHECKS = $(WORK_HOME)/check_views

CHECK_VIEW = $(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/check_views.tcl \
	VIEWS=$(abspath $(VIEWS)) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_CHECKS=$(VIEWS_CHECKS)

.PHONY: check-views

check-views: sources
	@rm -rf $(VIEWS_CHECKS)
	@mkdir -p $(VIEWS_CHECKS)
	@failed=0; \
	for view in reuss_fec.gds reuss_fec.lef reuss_fec.v reuss_fec_ss.spef reuss_fec_ff.spef \
		reuss_fec_ss.lib reuss_fec_ss_early.lib reuss_fec_ff.lib reuss_fec_ff_early.lib \
		reuss_fec_func.sdc reuss_fec_shift.sdc; do \
		test -s $(VIEWS)/$$view || { echo "FAIL $(VIEWS)/$$view is missing"; failed=1; }; \
	done; \
	$(CHECK_VIEW) RUN_LOG_NAME_STEM=check_views_layout VIEWS_STEP=layout || failed=1; \
	$(PYTHON_EXE) scripts/check_views.py gds $(VIEWS)/reuss_fec.gds $(VIEWS)/reuss_fec.lef \
		> $(VIEWS_CHECKS)/gds.txt || failed=1; \
	cat $(VIEWS_CHECKS)/gds.txt; \
	for corner in slow fast; do \
		for mode in func shift; do \
			for side in flat model; do \
				$(CHECK_VIEW) RUN_LOG_NAME_STEM=check_views_$${side}_$${corner}_$$mode VIEWS_STEP=timing \
					VIEWS_SIDE=$$side VIEWS_CORNER=$$corner SIGNOFF_MODE=$$mode \
					VIEWS_SDC=$(SOURCE)/constraints/$$mode.sdc || failed=1; \
			done; \
		done; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py timing $(VIEWS_CHECKS) > $(VIEWS_CHECKS)/timing.txt || failed=1; \
	cat $(VIEWS_CHECKS)/timing.txt; \
	if [ $$failed -eq 0 ]; then echo "VIEWS PASS $(VIEWS)"; else echo "VIEWS FAIL $(VIEWS)"; fi; \
	test $$failed -eq 0

# Figures of the final database for the integration notes and the run
# record: pins, supply straps, clock arrivals, port margins, power by group,
# current and IR drop by rail, chain lengths and the views' differences.
# It reads the outputs of make signoff in the same build folder.
FIGURES = $(WORK_HOME)/figures
FIGURE_TABLE = $(ORFS) run RUN_SCRIPT=$(SOURCE)/scripts/handoff_figures.tcl \
	NUM_CORES=$(HANDOFF_THREADS) FIGURES_ODB=$(abspath $(FINAL_ODB)) FIGURES_FOLDER=$(FIGURES)

.PHONY: figures

figures: sources
	@rm -rf $(FIGURES)
	@mkdir -p $(FIGURES)
	$(FIGURE_TABLE) RUN_LOG_NAME_STEM=figures_layout FIGURES_STEP=layout
	for corner in slow fast; do \
		$(FIGURE_TABLE) RUN_LOG_NAME_STEM=figures_margins_$$corner FIGURES_STEP=margins \
			FIGURES_CORNER=$$corner FIGURES_SPEF=$(abspath $(VIEWS_SPEF)) SIGNOFF_MODE=func || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_figures.py $(WORK_HOME) signoff/reuss_fec.limits.toml > $(FIGURES)/figures.txt.partial
	mv $(FIGURES)/figures.txt.partial $(FIGURES)/figures.txt
	cat $(FIGURES)/figures.txt
