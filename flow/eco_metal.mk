# Mainmast-CAC metal-only ECO

ECO_VARIANT ?= eco_trial
ECO_TRIAL = tests/cases/eco_trial
ECO_SRC = build/eco_trial/src
ECO_DESIGN = build/eco_trial/design.json
ECO_VERILOG = $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.sv))
ECO_MACRO_VIEWS = build/views/fakeram7_2048x39.lib build/views/fakeram7_256x32.lib

.PHONY: eco-src eco-design eco-synth eco-metal

# Patched copy of rtl/, model/ and tb/
# run.sh writes it to build/eco_trial/src, applies the trial's patches and runs the trial bench on
# the patched RTL, so that no copy that fails its own bench goes on to synthesis.
eco-src:
	$(ECO_TRIAL)/run.sh patched

# design.json of the patched copy, for sign-off
eco-design: eco-src
	$(PYTHON) scripts/eco_design.py --src $(ECO_SRC) --out $(ECO_DESIGN)

# SRAM views without power
# Write them only when one is missing. A rewrite can hand a running layout stage a half-written file.
$(ECO_MACRO_VIEWS) &:
	$(PYTHON) scripts/strip_macro_power.py

# Synthesis of the patched RTL, as a flow variant of its own
# The netlist is sign-off's files.synth and needs neither the scan swap nor a database, so the
# stage ends at 1_2_yosys.v.
eco-synth: override FLOW_VARIANT = $(ECO_VARIANT)
eco-synth: ORFS_SETTINGS += VERILOG_FILES='$(ECO_VERILOG)'
eco-synth: eco-design | $(ECO_MACRO_VIEWS)
	$(call stage,eco_synth,$(SYNTH_INPUTS) $(ECO_TRIAL)/rtl.patch $(ECO_VERILOG),,$(RESULTS)/1_2_yosys.v, \
		$(ORFS) do-yosys-canonicalize do-yosys && \
		awk '/ cells$$/ { count = $$1 } END { print "eco-synth: " count " cells" }' \
			$(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt)

# Metal-only patch of the release's final database
# PATCH holds the gate-level patch in the commands of flow/eco_patch.tcl. The stage rewires spares
# only, routes the changed nets again with every other wire held, and writes 6_final.odb,
# 6_final.gds and 6_final.sdc to the results of $(ECO_VARIANT), which signoff/cac_eco.toml judges.
# It never builds the release layout, and reruns when the patch, its scripts or that layout change.
# ECO_TOP_LAYER is the highest layer that the new wires may use, and ECO_ROUTE_ROUNDS the last
# round of the router.
PATCH ?= tests/cases/eco_trial/eco.tcl
ECO_TOP_LAYER ?= M6
ECO_ROUTE_ROUNDS ?= 12
ECO_START = $(WORK_HOME)/results/asap7/cac/base/6_final.odb
ECO_RESULTS = $(WORK_HOME)/results/asap7/cac/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/cac/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/asap7/cac/$(ECO_VARIANT)
ECO_STAMPS = $(WORK_HOME)/stamps/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(abspath $(WORK_HOME)) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	NUM_CORES=$(NUM_CORES)
ECO_INPUTS = flow/eco_metal.tcl flow/eco_patch.tcl flow/eco_metal_route.tcl flow/final.tcl \
	scripts/eco_hold.py scripts/eco_def.py scripts/eco_splice.py scripts/check_spares.tcl \
	scripts/check_spares.py $(PATCH)

eco-metal:
	@[ -f $(ECO_START) ] || { echo "eco-metal: no release layout $(ECO_START)"; exit 1; }
	@mkdir -p $(ECO_STAMPS) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@hash=$$( { echo "$(ECO_VARIANT) $(ECO_TOP_LAYER) $(ECO_ROUTE_ROUNDS)"; sha256sum $(ECO_START) $(sort $(ECO_INPUTS)); } | sha256sum | cut -c1-16); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(ECO_STAMPS)/eco_metal 2>/dev/null)" ]; then \
		echo "eco-metal: inputs unchanged ($$hash)"; \
	else \
		echo "eco-metal: running ($$hash)"; \
		rm -f $(ECO_STAMPS)/eco_metal $(ECO_RESULTS)/6_final.gds; \
		start=$$(date +%s); \
		ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(PATCH)) \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_patch > /dev/null; \
		grep "^eco: \|^ECO: " $(ECO_LOGS)/6_0_eco_patch.log; \
		grep -q "^ECO: patched" $(ECO_LOGS)/6_0_eco_patch.log || exit 1; \
		openroad -python -exit scripts/eco_hold.py $(ECO_RESULTS)/6_0_eco_patched.odb \
			$(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/6_0_eco_hold.def > $(ECO_LOGS)/6_0_eco_hold.log 2>&1; \
		grep "^ECO: " $(ECO_LOGS)/6_0_eco_hold.log; \
		grep -q "^ECO: wrote" $(ECO_LOGS)/6_0_eco_hold.log || exit 1; \
		ECO_HOLD_DEF=$(abspath $(ECO_RESULTS))/6_0_eco_hold.def ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route > /dev/null; \
		grep "Number of violations\|^ECO: " $(ECO_LOGS)/6_0_eco_route.log | tail -2; \
		grep -q "^ECO: routed" $(ECO_LOGS)/6_0_eco_route.log || exit 1; \
		openroad -python -exit scripts/eco_splice.py $(ECO_RESULTS)/6_0_eco_patched.odb \
			$(ECO_RESULTS)/6_0_eco_routed.odb $(ECO_RESULTS)/6_0_eco_routed.def $(ECO_RESULTS)/eco_nets.txt \
			$(ECO_RESULTS)/6_1_fill.odb $(ECO_START) > $(ECO_LOGS)/6_0_eco_splice.log 2>&1; \
		grep "^ECO: \|eco_splice" $(ECO_LOGS)/6_0_eco_splice.log; \
		grep -q "^ECO: wrote" $(ECO_LOGS)/6_0_eco_splice.log || exit 1; \
		cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_0_eco_finish.log 2>&1 || exit 1; \
		SPARES_ODB=$(abspath $(ECO_RESULTS))/6_final.odb SPARES_DUMP=$(abspath $(ECO_REPORTS))/spares_dump.tsv \
			openroad -no_splash -exit scripts/check_spares.tcl > $(ECO_LOGS)/6_0_eco_spares.log 2>&1 && \
		$(PYTHON) scripts/check_spares.py $(ECO_REPORTS)/spares_dump.tsv --plan $(REPORTS)/spares_plan.tsv \
			--used $(ECO_RESULTS)/eco_spares.txt --report $(ECO_REPORTS)/check_spares.txt || exit 1; \
		echo "eco-metal: done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(ECO_STAMPS)/eco_metal; \
	fi
