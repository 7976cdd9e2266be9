# ============================================================================
# eco1.mk
# Tie-flag ECO on the routed top of release 1.1
# ============================================================================

# The patched sources are a copy under build/eco1/src. Their synthesis is a
# variant of its own, and the ECO writes another, so that the routed top of
# release 1.1 (variant eco) stays as make built it.
ECO1_COPY     := $(PROJECT_ROOT)/build/eco1/src
ECO1_SYNTH    := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco1_synth
ECO1_RESULTS  := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco1
ECO1_REPORTS  := $(WORK_HOME)/reports/ihp-sg13g2/bulldog_var/eco1
ECO1_START    ?= $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/eco
ECO1_FROZEN   ?= $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/base/1_synth.odb
ECO1_CORNERS  ?= slow fast slow_kit fast_kit
ECO1_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_SCAN_MAP := $(shell sed -n '/^export SCAN_CELL_MAP/,/^export SCAN_DATA_PIN/p' $(CURDIR)/config.mk \
                   | grep -o 'sg13g2_[a-z0-9_]*:sg13g2_[a-z0-9_]*')
ECO1_ORFS      = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
                 --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk
ECO1_DUMP      = taskset -c $(CORE_LIST) openroad -no_init -exit $(PROJECT_ROOT)/scripts/eco_dump.tcl

.PHONY: eco1_sources eco1_synth eco1 eco1_view

eco1_sources:
	bash $(PROJECT_ROOT)/scripts/eco_sources.sh

eco1_synth: eco1_sources
	rm -rf $(ECO1_SYNTH)
	$(ECO1_ORFS) FLOW_VARIANT=eco1_synth RTL_DIR=$(ECO1_COPY)/rtl synth

# The plan compares the two synthesized netlists register by register and
# copies the patched netlist's cones of added and changed registers into
# the routed top.
eco1:
	test -f $(ECO1_START)/6_final.odb
	test -f $(ECO1_FROZEN)
	test -f $(ECO1_SYNTH)/1_synth.odb
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/6_0_eco1_input.odb
	cp $(ECO1_START)/6_1_fill.sdc $(ECO1_RESULTS)/6_0_eco1_input.sdc
	DUMP_ODB=$(ECO1_FROZEN) DUMP_OUT=$(ECO1_RESULTS)/frozen.tsv $(ECO1_DUMP) > $(ECO1_REPORTS)/dump_frozen.log
	DUMP_ODB=$(ECO1_SYNTH)/1_synth.odb DUMP_OUT=$(ECO1_RESULTS)/patched.tsv $(ECO1_DUMP) \
	  > $(ECO1_REPORTS)/dump_patched.log
	DUMP_ODB=$(ECO1_RESULTS)/6_0_eco1_input.odb DUMP_OUT=$(ECO1_RESULTS)/routed.tsv $(ECO1_DUMP) \
	  > $(ECO1_REPORTS)/dump_routed.log
	python3 $(PROJECT_ROOT)/scripts/eco_cones.py --frozen $(ECO1_RESULTS)/frozen.tsv \
	  --patched $(ECO1_RESULTS)/patched.tsv --routed $(ECO1_RESULTS)/routed.tsv \
	  --scan-map "$(ECO1_SCAN_MAP)" --liberty $(ECO1_LIBERTY) --plan $(ECO1_RESULTS)/eco1_plan.tsv --report $(ECO1_REPORTS)/eco1_plan.rpt
	$(ECO1_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco1_edit.tcl RUN_LOG_NAME_STEM=6_0_eco1_edit \
	  ECO_PLAN=$(ECO1_RESULTS)/eco1_plan.tsv
	$(ECO1_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_0_eco1_edit \
	  RUN_LOG_NAME_STEM=6_0_eco1_before CORNERS="$(ECO1_CORNERS)"
	$(ECO1_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco1_repair.tcl RUN_LOG_NAME_STEM=6_0_eco1_repair \
	  CORNERS="$(ECO1_CORNERS)"
	$(ECO1_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_1_fill \
	  RUN_LOG_NAME_STEM=6_0_eco1_after CORNERS="$(ECO1_CORNERS)"
	$(ECO1_ORFS) FLOW_VARIANT=eco1 do-6_report
	$(MAKE) --no-print-directory eco_gds ECO_VARIANT=eco1

# Picture of the ECO top with the added cells marked in red
eco1_view:
	test -f $(ECO1_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(ECO1_RESULTS)/6_final.gds -rd cells=$(ECO1_REPORTS)/eco1_edit.rpt \
	  -rd png=$(PROJECT_ROOT)/runs/bulldog_var_eco1.png -rd width=600 -r $(CURDIR)/save_eco_image.py
