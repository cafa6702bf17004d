# Mainmast-CAC physical flow

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/cac
FLOW_VARIANT ?= base
NUM_CORES = 8
PYTHON ?= python3

# The platform overwrites DONT_USE_CELLS, so the list travels on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE_CELLS = $(PLATFORM_DONT_USE) DFFHQx4* DFFLQx4*

ORFS_SETTINGS = DESIGN_CONFIG=flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(abspath $(WORK_HOME)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(ORFS_ARGS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS) NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/asap7/cac/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/cac/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/cac/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# Stage inputs, beside any files that ORFS_ARGS points to (EXTRA_INPUTS)
# The flow reads the functional and scan constraints, and the tree's limits from the clock trees on. The
# shift constraints are sign-off's only, so a change to them reruns no stage.
FLOW_SDC = flow/constraints/cac_func.sdc flow/constraints/cac_scan.sdc
SYNTH_INPUTS = flow/config.mk flow/synth_keep.tcl flow/constraints.tcl scripts/strip_macro_power.py \
	$(wildcard rtl/*.sv views/cac_tsense*) $(EXTRA_INPUTS) $(FLOW_SDC)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/footprint.tcl flow/sensor.tcl flow/macros.tcl \
	flow/pins.tcl flow/feedthrough.tcl flow/pdn.tcl flow/bumps.tcl
GLOBAL_PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS = flow/detail_place.tcl flow/spares.tcl flow/spares_mix.tsv flow/spares_placed.tcl scripts/spares_plan.py
CTS_INPUTS = flow/backend.mk flow/cts.tcl flow/post_cts.tcl flow/constraints/cac_tree.sdc
FINISH_INPUTS = flow/final.tcl
CI_INPUTS = flow/ci_check.tcl scripts/check_floorplan.py

# Run a stage when the hash of its inputs differs from its stamp
# The hash covers the ORFS settings, the stamp of the stage before and the content of the
# inputs, so that a touched but unchanged file reruns nothing. It leaves out NUM_CORES, so that
# a run on fewer threads reuses the stages of a run on more.
# $(1) stage, $(2) inputs, $(3) stamp of the stage before, $(4) result, $(5) command
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo "$(ORFS_SETTINGS)"; cat $(3) /dev/null; sha256sum $(sort $(2)) /dev/null; } | sha256sum | cut -c1-16); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged ($$hash)"; \
	else \
		echo "$(1): running ($$hash)"; \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		$(5) || exit 1; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan bumps global-place place cts grt route eco vt finish signoff views flow-ci clean

all: finish

# Synthesis, from SRAM views without power, with the cell count recorded
# The flops are swapped for scan flops in the synthesized database (flow/scan_swap.tcl).
synth:
	$(call stage,synth,$(SYNTH_INPUTS) flow/scan_swap.tcl,,$(RESULTS)/1_synth.odb, \
		$(PYTHON) scripts/strip_macro_power.py && \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		awk '/ cells$$/ { count = $$1 } END { print "synth: " count " cells" }' \
			$(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap > /dev/null && \
		grep "^Scan: " $(LOGS)/1_3_scan_swap.log && \
		grep -q "^Scan: done" $(LOGS)/1_3_scan_swap.log)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth,$(RESULTS)/2_floorplan.odb, \
		$(ORFS) do-floorplan)

# Copy the bump feed points for sign-off's drop analysis
bumps: floorplan
	cp $(REPORTS)/bumps.toml signoff/cac_bumps.toml

# Global placement, with the scan chains stitched at its end
global-place: floorplan
	$(call stage,global_place,$(GLOBAL_PLACE_INPUTS),$(STAMPS)/floorplan,$(RESULTS)/3_3_place_gp.odb, \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Placement: spare cells (flow/spares.tcl), repair, legalization
place: global-place
	$(call stage,place,$(PLACE_INPUTS),$(STAMPS)/global_place,$(RESULTS)/3_place.odb, \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Clock trees, with timing repaired after them (flow/post_cts.tcl)
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(STAMPS)/place,$(RESULTS)/4_cts.odb, \
		$(ORFS) do-4_1_cts do-4_cts)

# Global routing, with repair and antenna diodes
grt: cts
	$(call stage,grt,flow/global_route.tcl,$(STAMPS)/cts,$(RESULTS)/5_1_grt.odb, \
		$(ORFS) do-5_1_grt)

# Detailed routing and filler cells
# The spare groups' tie nets take names apart from their tie cells in the routed database, which
# every later stage and sign-off read (scripts/spares_tie_nets.py).
route: grt
	$(call stage,route,scripts/spares_tie_nets.py,$(STAMPS)/grt,$(RESULTS)/5_route.odb, \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		openroad -python -exit scripts/spares_tie_nets.py $(RESULTS)/5_route.odb $(RESULTS)/5_route.odb \
			> $(LOGS)/5_route_tie_nets.log 2>&1 && grep "^spares: " $(LOGS)/5_route_tie_nets.log)

# Repair on the routed layout, from sign-off's parasitics of it
# Sign-off extracts the routed database (5_route) for each corner; flow/eco.tcl repairs slew,
# setup and hold on those parasitics, routes the changed nets and writes 6_1_fill.odb for the
# final stage. The extraction is kept with the hash of the routed database and reused while that
# matches. Sign-off's configuration names build/cac, so this stage serves the default
# WORK_HOME only. ECO=0 takes the final stage from the routed database instead.
ECO ?= 1
ECO_SPEF = $(WORK_HOME)/eco_parasitics

# Sign-off's extraction of a stage's database, kept with the database's hash and reused while
# that matches: $(1) stage, $(2) folder, $(3) log. The folder is emptied first, since sign-off
# refuses a folder that holds a file it did not write, and the stage stops when the extraction fails.
define parasitics
	db_hash=$$(sha256sum $(RESULTS)/$(1).odb | cut -c1-16); \
	if [ "$$(cat $(2)/db_hash 2>/dev/null)" = "$$db_hash" ] && grep -q "^PASS  parasitics" $(3) 2>/dev/null; then \
		echo "parasitics of $(1).odb $$db_hash reused"; \
	else \
		rm -rf $(2); \
		signoff run signoff/cac.toml --only parasitics -D stage=$(1) --out $(2) > $(3) 2>&1; \
		tail -3 $(3); \
		grep -q "^PASS  parasitics" $(3) || exit 1; \
		echo $$db_hash > $(2)/db_hash; \
	fi
endef
eco: route
	$(call stage,eco,flow/eco.tcl flow/check_drivers.tcl signoff/cac.toml signoff/cac.limits.toml $(FLOW_SDC) flow/constraints/cac_tree.sdc,$(STAMPS)/route,$(RESULTS)/5_4_eco.odb, \
		rm -f $(LOGS)/5_4_eco.log $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb; \
		$(call parasitics,5_route,$(ECO_SPEF),$(LOGS)/5_4_eco_parasitics.log); \
		ECO_SPEF_DIR=$(abspath $(ECO_SPEF))/parasitics \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null; \
		grep "^ECO: " $(LOGS)/5_4_eco.log; \
		grep -q "^ECO: after repair" $(LOGS)/5_4_eco.log && [ -f $(RESULTS)/5_4_eco.odb ])

# Threshold swaps on the repaired layout, from sign-off's parasitics of it
# flow/eco_vt.tcl swaps the cells of each remaining setup miss to SLVT, which keeps every wire,
# and writes 6_1_fill.odb from 5_4_eco.odb.
VT_SPEF = $(WORK_HOME)/vt_parasitics
vt: eco
	$(call stage,vt,flow/eco_vt.tcl signoff/cac.toml signoff/cac.limits.toml $(FLOW_SDC) flow/constraints/cac_tree.sdc,$(STAMPS)/eco,$(RESULTS)/6_1_fill.odb, \
		rm -f $(LOGS)/6_0_vt.log $(RESULTS)/6_1_fill.odb; \
		$(call parasitics,5_4_eco,$(VT_SPEF),$(LOGS)/6_0_vt_parasitics.log); \
		VT_SPEF_DIR=$(abspath $(VT_SPEF))/parasitics \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_vt > /dev/null; \
		grep "^VT: [abr]" $(LOGS)/6_0_vt.log; \
		grep -q "^VT: done" $(LOGS)/6_0_vt.log && [ -f $(RESULTS)/6_1_fill.odb ])

# Final database, netlist, parasitics and GDS
ifeq ($(ECO),1)
finish: vt
	$(call stage,finish,$(FINISH_INPUTS),$(STAMPS)/vt,$(RESULTS)/6_final.gds, \
		$(ORFS) do-6_final.sdc do-6_report do-gds)
else
finish: route
	$(call stage,finish,$(FINISH_INPUTS),$(STAMPS)/route,$(RESULTS)/6_final.gds, \
		$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
endif

# Sign-off of the final layout: the command's whole run, then the project's own checks
# (scan flush and four-state simulations of the final netlist, layout targets, clock slew)
signoff: finish
	scripts/signoff.sh

# Hand-over views of the final layout (scripts/views.sh)
# VIEWS_RESULTS can point at the results of another run. That run must bring its own parasitics in
# VIEWS_SPEF (a folder with SS.spef, TT.spef and FF.spef), since sign-off's configuration extracts
# the default database only. Every run empties VIEWS_DIR first.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_SPEF ?=
VIEWS_DIR ?= $(WORK_HOME)/views
views:
	VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
		PYTHON=$(PYTHON) scripts/views.sh

# Synthesis through global placement, then the checks that CI holds it to
# The flow check fails on unmatched constraint objects, unconstrained endpoints, illegal
# macros and unconnected supplies; the floorplan check on the placement targets.
flow-ci: global-place
	$(call stage,ci,$(CI_INPUTS),$(STAMPS)/global_place,$(REPORTS)/check_floorplan.txt, \
		rm -f $(LOGS)/ci_check.log $(REPORTS)/check_floorplan.txt; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
			CI_ODB=3_3_place_gp.odb > /dev/null; \
		$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb \
			--report $(REPORTS)/check_floorplan.txt; floorplan=$$?; \
		grep "^CI: \|not found\.\|unconstrained endpoints" $(LOGS)/ci_check.log; \
		grep -q "^CI: done with 0 failures" $(LOGS)/ci_check.log && \
		! grep -q "not found\.\|unconstrained endpoints" $(LOGS)/ci_check.log && \
		[ $$floorplan = 0 ])

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK_HOME)/objects/asap7/cac/$(FLOW_VARIANT) $(STAMPS)

# Verification
.PHONY: model cases unit bench ci

# Model self-test, with the committed cases held to the model
model:
	$(PYTHON) model/test_model.py

# Regenerate the testbench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Unit benches of every RTL unit
unit:
	tests/unit/run_control.sh
	tests/unit/run_pipe.sh rtl
	tests/unit/run_smooth.sh
	tests/unit/run_correction.sh sim

# Top-level testbench on the RTL
bench:
	tb/run_bench.sh

# Checks that CI runs on every landing
ci:
	scripts/ci.sh

# Metal-only ECO (flow/eco_metal.mk)
include flow/eco_metal.mk
