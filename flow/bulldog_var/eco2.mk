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

eco2: eco2_edit eco2_route eco2_join eco2_finish eco2_compare

eco2_edit:
	test -f $(ECO2_START)/6_final.odb
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO2_START)/6_final.odb $(ECO2_RESULTS)/6_0_eco2_input.odb
	cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/6_0_eco2_input.sdc
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_edit.tcl RUN_LOG_NAME_STEM=6_0_eco2_edit

# Each pass that finds a changed wire beside a clock wire asks for another
# with that clock wire held at a margin, up to three passes.
eco2_route:
	test -f $(ECO2_RESULTS)/6_0_eco2_edit.def
	rm -f $(ECO2_RESULTS)/eco2_route_margins.txt $(ECO2_RESULTS)/6_0_eco2_scratch.def
	for pass in 1 2 3; do \
	  rm -f $(ECO2_RESULTS)/eco2_route_again; \
	  ECO2_ROUTE_PASS=$$pass $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_route.py RUN_LOG_NAME_STEM=6_0_eco2_route_$$pass || exit 1; \
	  test -f $(ECO2_RESULTS)/eco2_route_again || break; \
	done
	test -f $(ECO2_RESULTS)/6_0_eco2_scratch.def

eco2_join:
	test -f $(ECO2_RESULTS)/6_0_eco2_scratch.def
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_join.py RUN_LOG_NAME_STEM=6_0_eco2_join
	cp $(ECO2_RESULTS)/6_0_eco2_input.sdc $(ECO2_RESULTS)/6_1_fill.sdc

# Antennas, parasitics and timing before and after, the final database,
# netlist and GDS
eco2_finish:
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco2_antennas.tcl RUN_LOG_NAME_STEM=6_0_eco2_antennas
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_0_eco2_input RUN_LOG_NAME_STEM=6_0_eco2_before \
	  CORNERS="$(ECO2_CORNERS)"
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_1_fill RUN_LOG_NAME_STEM=6_0_eco2_after \
	  CORNERS="$(ECO2_CORNERS)"
	$(ECO2_ORFS) do-6_report
	$(MAKE) --no-print-directory eco_gds ECO_VARIANT=eco2

# Every unchanged net keeps its wires and vias, and every clock sink its
# arrival at slow, typical and fast to within 1 ps, the resolution to which
# sign-off and the integration notes give times, against release 1.3's
# final top. The changed wires' coupling moves some arrivals by a fraction
# of a picosecond. Each corner is timed in a session of its own.
ECO2_CHECKS := $(ECO2_REPORTS)/compare
eco2_compare:
	test -f $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_CHECKS)
	grep -v frame_parity $(ECO2_RESULTS)/eco2_changed_nets.txt > $(ECO2_CHECKS)/changed.txt
	grep frame_parity $(ECO2_RESULTS)/eco2_changed_nets.txt > $(ECO2_CHECKS)/added.txt
	taskset -c $(CORE_LIST) python3 $(PROJECT_ROOT)/scripts/wire_compare.py --before $(ECO2_START)/6_final.def \
	  --after $(ECO2_RESULTS)/6_final.def --changed $(ECO2_CHECKS)/changed.txt --added $(ECO2_CHECKS)/added.txt \
	  --report $(ECO2_CHECKS)/wires.rpt
	for corner in slow:slow typ:nominal fast:fast; do \
	  for side in before:$(ECO2_START)/6_final.odb:$(ECO2_START)/6_1_fill after:$(ECO2_RESULTS)/6_final.odb:$(ECO2_RESULTS)/6_1_fill; do \
	    name=$${side%%:*}; rest=$${side#*:}; \
	    INSERTION_DB=$${rest%%:*} INSERTION_SPEF=$${rest#*:}_$${corner#*:}.spef INSERTION_CORNER=$${corner%%:*} \
	      INSERTION_OUTPUT=$(ECO2_CHECKS)/clock_$${name}_$${corner%%:*}.tsv \
	      taskset -c $(CORE_LIST) openroad -no_init -exit $(PROJECT_ROOT)/scripts/clock_insertion.tcl \
	      > $(ECO2_CHECKS)/clock_$${name}_$${corner%%:*}.log 2>&1 || exit 1; \
	  done; \
	  python3 $(PROJECT_ROOT)/scripts/clock_insertion_compare.py $(ECO2_CHECKS)/clock_before_$${corner%%:*}.tsv \
	    $(ECO2_CHECKS)/clock_after_$${corner%%:*}.tsv --tolerance-ns 0.001 > $(ECO2_CHECKS)/clock_$${corner%%:*}.rpt; \
	  status=$$?; cat $(ECO2_CHECKS)/clock_$${corner%%:*}.rpt; [ $$status -eq 0 ] || exit 1; \
	done

# Picture of the changed area, used cells in red and changed wires in blue
eco2_view:
	test -f $(ECO2_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(ECO2_RESULTS)/6_final.gds -rd def_file=$(ECO2_RESULTS)/6_final.def \
	  -rd nets=$(ECO2_RESULTS)/eco2_changed_nets.txt -rd cells=$(ECO2_REPORTS)/eco2_edit.rpt \
	  -rd png=$(PROJECT_ROOT)/runs/bulldog_var_parity.png -rd width=700 -r $(CURDIR)/save_change_image.py
