# ============================================================================
# eco2.mk
# Frame-parity change on release 1.3's final top, signal layers only
# ============================================================================

# The patched sources are a copy under build/eco2/src. Their synthesis is a
# variant of its own, and the change writes another, so that release 1.3's
# final top (variant eco) stays as make built it.
ECO2_COPY    := $(PROJECT_ROOT)/build/eco2/src
ECO2_SYNTH   := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco2_synth
ECO2_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco2
ECO2_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/bulldog_var/eco2
ECO2_START   ?= $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco
ECO2_CORNERS ?= slow fast slow_kit fast_kit
ECO2_ORFS     = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
                --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk \
                FLOW_VARIANT=eco2
ECO2_PYTHON   = taskset -c $(CORE_LIST) env RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS)

.PHONY: eco2_sources eco2_synth eco2 eco2_edit eco2_route eco2_join eco2_view

eco2_sources:
	bash $(PROJECT_ROOT)/scripts/eco_sources.sh

eco2_synth: eco2_sources
	rm -rf $(ECO2_SYNTH)
	taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) --file=$(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk FLOW_VARIANT=eco2_synth \
	  RTL_DIR=$(ECO2_COPY)/rtl synth

eco2: eco2_edit eco2_route eco2_join

eco2_edit:
	test -f $(ECO2_START)/6_final.odb
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO2_START)/6_final.odb $(ECO2_RESULTS)/6_0_eco2_input.odb
	cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/6_0_eco2_input.sdc
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_edit.tcl RUN_LOG_NAME_STEM=6_0_eco2_edit

eco2_route:
	test -f $(ECO2_RESULTS)/6_0_eco2_edit.def
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_route.py RUN_LOG_NAME_STEM=6_0_eco2_route

eco2_join:
	test -f $(ECO2_RESULTS)/6_0_eco2_scratch.def
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_join.py RUN_LOG_NAME_STEM=6_0_eco2_join
	cp $(ECO2_RESULTS)/6_0_eco2_input.sdc $(ECO2_RESULTS)/6_1_fill.sdc
