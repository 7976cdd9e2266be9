# ============================================================================
# Makefile
# Top stages through the ORFS Makefile, pinned to eight cores
# ============================================================================

PROJECT_ROOT := $(abspath $(CURDIR)/../..)
FLOW_HOME    ?= /opt/orfs/flow
CORE_LIST    ?= 0-7
FLOW_VARIANT ?= base
WORK_HOME    := $(PROJECT_ROOT)/build/bulldog_var
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/ihp-sg13g2/bulldog_var/$(FLOW_VARIANT)

# RTL_COMMIT builds from that commit's RTL instead of the working tree.
ifdef RTL_COMMIT
RTL_SNAPSHOT := $(WORK_HOME)/rtl/$(RTL_COMMIT)
RTL_ARGS     := RTL_DIR=$(RTL_SNAPSHOT)/rtl
endif

ORFS = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
       --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/config.mk FLOW_VARIANT=$(FLOW_VARIANT) $(RTL_ARGS)

# ============================================================================
# Tile views
# ============================================================================

# The abstract comes from the tile's placed (or later) database. A routed
# tile is timed with the parasitics that its sign-off run extracted for the
# same corner, or else with the flow's own extraction. Each corner is
# written in a session of its own, from the tile's SDC without its driving
# cell, whose delay write_timing_model would count into every arc.
TILE_CONFIG  := $(PROJECT_ROOT)/flow/resolver_tile/config.mk
TILE_SOURCE  ?= 3_place
TILE_RESULTS ?= $(PROJECT_ROOT)/build/resolver_tile/results/ihp-sg13g2/resolver_tile/base
TILE_VIEWS   := $(WORK_HOME)/tile_views
TILE_PARASITICS ?= $(PROJECT_ROOT)/build/signoff/resolver_tile/parasitics
VIEW_WORK    := $(TILE_VIEWS)/work
VIEW_RESULTS := $(VIEW_WORK)/results/ihp-sg13g2/resolver_tile/base

ABSTRACT = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
           --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
           DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(VIEW_WORK) ABSTRACT_SOURCE=$(TILE_SOURCE)

.PHONY: snapshot tile_views ci_synth synth counts floorplan place cts route finish eco eco_gds \
        timing cts_timing snapshot_timing views routed_view spare_view merged_view check early clean

snapshot:
ifdef RTL_COMMIT
	mkdir -p $(RTL_SNAPSHOT)
	git -C $(PROJECT_ROOT) archive $(RTL_COMMIT) rtl | tar -x -C $(RTL_SNAPSHOT)
endif

tile_views:
	test -f $(TILE_RESULTS)/$(TILE_SOURCE).odb
	rm -rf $(VIEW_WORK)
	mkdir -p $(VIEW_RESULTS)
	cp $(TILE_RESULTS)/$(TILE_SOURCE).odb $(VIEW_RESULTS)/
	sed '/set_driving_cell/d' $(PROJECT_ROOT)/constraints/resolver_tile.sdc > $(VIEW_RESULTS)/$(TILE_SOURCE).sdc
	for corner in slow fast typ; do \
	  rm -f $(VIEW_RESULTS)/$(TILE_SOURCE).spef; \
	  spef=$$(ls $(TILE_PARASITICS)/$${corner}_*.spef 2>/dev/null | head -1); \
	  if [ -n "$$spef" ]; then cp $$spef $(VIEW_RESULTS)/$(TILE_SOURCE).spef; \
	  elif [ -f $(TILE_RESULTS)/$(TILE_SOURCE).spef ]; then cp $(TILE_RESULTS)/$(TILE_SOURCE).spef $(VIEW_RESULTS)/; fi; \
	  $(ABSTRACT) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(VIEW_RESULTS)/resolver_tile_$$corner.lib $(TILE_VIEWS)/ || exit 1; \
	done
	cp $(VIEW_RESULTS)/resolver_tile.lef $(TILE_VIEWS)/

# ============================================================================
# Top stages
# ============================================================================

synth: snapshot
	$(ORFS) synth

counts: synth
	python3 $(CURDIR)/unit_counts.py $(REPORTS)/synth_stat.txt

floorplan: snapshot
	test -f $(TILE_VIEWS)/resolver_tile.lef
	test -f $(TILE_VIEWS)/resolver_tile_slow.lib
	test -f $(TILE_VIEWS)/resolver_tile_fast.lib
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global route runs from global_route.tcl, which repairs at route parasitics
# and stops on overflow left after its last pass. The stock steps follow
# from its result.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

route: cts $(RESULTS)/5_1_grt.odb
	$(ORFS) route

finish: route
	$(ORFS) finish

# The ECO stage repairs the routed top with extracted parasitics, routes the
# changed nets again and writes its result as a variant of its own, from
# which the stock steps write the final database, netlist and GDS. The
# stock merge adds the tile's copies of the standard cells and vias to the
# kit's, so eco_gds writes the GDS again with each shape once and without
# dates, and holds it to the stock one layer by layer.
ECO_SOURCE  ?= $(FLOW_VARIANT)
ECO_VARIANT ?= eco
ECO_CORNERS ?= slow fast slow_kit fast_kit
ECO_SCRIPT  ?= $(CURDIR)/eco.tcl
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/$(ECO_VARIANT)
ECO_ORFS     = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
               --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/config.mk FLOW_VARIANT=$(ECO_VARIANT) $(RTL_ARGS)

eco:
	test -f $(RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_input.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_input.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_0_eco_input RUN_LOG_NAME_STEM=6_0_eco_before \
	  CORNERS="$(ECO_CORNERS)"
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco CORNERS="$(ECO_CORNERS)" \
	  GRT_DISPLACEMENT=$(REPORTS)/grt_displacement.rpt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco_extract.tcl ECO_DB=6_1_fill RUN_LOG_NAME_STEM=6_0_eco_after \
	  CORNERS="$(ECO_CORNERS)"
	$(ECO_ORFS) do-6_report
	$(MAKE) --no-print-directory eco_gds

PYTHON_EXE ?= python3

eco_gds:
	test -f $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds
	taskset -c $(CORE_LIST) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_final.py \
	  $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	taskset -c $(CORE_LIST) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_compare.py \
	  $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

# ============================================================================
# Hand-off views
# ============================================================================

# The LEF, Liberty and SDC of each level for the hand-off and for views/,
# each under a header naming its target. The tile's are written before its
# sign-off, from its flow's own extraction with the capacitance scaled by
# 1.12 (slow) and 0.88 (fast), as the ECO stage scales the top's and the
# sign-off scales both. The top's are written right after the ECO stage
# (variant ECO_VARIANT), from that stage's parasitics and against the tile
# views it was built with. Each Liberty view comes from a session with its
# corner alone, because with several loaded the fast view takes the slow
# delays.
HANDOFF_VIEWS ?= $(PROJECT_ROOT)/build/handoff/views
HANDOFF_WORK  ?= $(WORK_HOME)/handoff_views
VIEW_THREADS  ?= 2
VIEW_HEADER   := bash $(PROJECT_ROOT)/scripts/handoff_views.sh
VIEW_SDC      := $(PROJECT_ROOT)/scripts/handoff_sdc.tcl

TILE_VIEW_WORK := $(HANDOFF_WORK)/resolver_tile
TILE_VIEW_RUN   = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
                  --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
                  WORK_HOME=$(TILE_VIEW_WORK)/sdc NUM_CORES=$(VIEW_THREADS)
TILE_VIEW_SPEFS = slow $(TILE_VIEW_WORK)/parasitics/slow_flow.spef typ $(TILE_VIEW_WORK)/parasitics/typ_flow.spef \
                  fast $(TILE_VIEW_WORK)/parasitics/fast_flow.spef

TOP_VIEW_WORK    := $(HANDOFF_WORK)/bulldog_var
TOP_VIEW_RESULTS := $(TOP_VIEW_WORK)/results/ihp-sg13g2/bulldog_var/base
TOP_VIEW_RUN      = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
                    --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk \
                    WORK_HOME=$(TOP_VIEW_WORK) TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=$(VIEW_THREADS)
TOP_VIEW_SPEFS    = slow $(ECO_RESULTS)/6_1_fill_slow.spef typ $(ECO_RESULTS)/6_1_fill_nominal.spef \
                    fast $(ECO_RESULTS)/6_1_fill_fast.spef

.PHONY: tile_handoff_views top_views

tile_handoff_views:
	@for file in 6_final.odb 6_final.spef; do \
	  test -f $(TILE_RESULTS)/$$file || { echo "tile_handoff_views: $(TILE_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(TILE_VIEW_WORK)
	mkdir -p $(TILE_VIEW_WORK)/parasitics $(HANDOFF_VIEWS)
	for corner in slow:1.12 typ:1 fast:0.88; do \
	  awk -v scale=$${corner#*:} '/^\*C_UNIT/ { $$2 = $$2 * scale } { print }' $(TILE_RESULTS)/6_final.spef \
	    > $(TILE_VIEW_WORK)/parasitics/$${corner%:*}_flow.spef || exit 1; \
	done
	$(MAKE) --no-print-directory tile_views TILE_SOURCE=6_final TILE_VIEWS=$(TILE_VIEW_WORK) \
	  TILE_PARASITICS=$(TILE_VIEW_WORK)/parasitics NUM_CORES=$(VIEW_THREADS)
	for corner in slow typ fast; do \
	  $(VIEW_HEADER) tile_handoff_views $(TILE_VIEW_WORK)/resolver_tile_$$corner.lib \
	    $(HANDOFF_VIEWS)/resolver_tile_$$corner.lib || exit 1; \
	done
	$(VIEW_HEADER) tile_handoff_views $(TILE_VIEW_WORK)/resolver_tile.lef $(HANDOFF_VIEWS)/resolver_tile.lef
	for mode in func shift; do \
	  $(TILE_VIEW_RUN) run RUN_SCRIPT=$(VIEW_SDC) RUN_LOG_NAME_STEM=sdc_$$mode CORNERS="slow typ fast" \
	    VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_MODE=$$mode VIEW_SPEFS="$(TILE_VIEW_SPEFS)" \
	    VIEW_CONSTRAINTS=$(PROJECT_ROOT)/constraints/resolver_tile.sdc \
	    VIEW_OUT=$(TILE_VIEW_WORK)/resolver_tile_$$mode.sdc || exit 1; \
	  $(VIEW_HEADER) tile_handoff_views $(TILE_VIEW_WORK)/resolver_tile_$$mode.sdc \
	    $(HANDOFF_VIEWS)/resolver_tile_$$mode.sdc || exit 1; \
	done

top_views:
	@for file in 6_final.odb 6_1_fill_slow.spef 6_1_fill_nominal.spef 6_1_fill_fast.spef; do \
	  test -f $(ECO_RESULTS)/$$file || { echo "top_views: $(ECO_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(TOP_VIEW_WORK)
	mkdir -p $(TOP_VIEW_RESULTS) $(HANDOFF_VIEWS)
	cp $(ECO_RESULTS)/6_final.odb $(TOP_VIEW_RESULTS)/
	sed '/set_driving_cell/d' $(PROJECT_ROOT)/constraints/bulldog_var.sdc > $(TOP_VIEW_RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
	  extraction=$$corner; [ $$corner = typ ] && extraction=nominal; \
	  cp $(ECO_RESULTS)/6_1_fill_$$extraction.spef $(TOP_VIEW_RESULTS)/6_final.spef || exit 1; \
	  $(TOP_VIEW_RUN) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	  $(VIEW_HEADER) top_views $(TOP_VIEW_RESULTS)/bulldog_var_$$corner.lib \
	    $(HANDOFF_VIEWS)/bulldog_var_$$corner.lib || exit 1; \
	done
	$(VIEW_HEADER) top_views $(TOP_VIEW_RESULTS)/bulldog_var.lef $(HANDOFF_VIEWS)/bulldog_var.lef
	for mode in func shift; do \
	  $(TOP_VIEW_RUN) run RUN_SCRIPT=$(VIEW_SDC) RUN_LOG_NAME_STEM=sdc_$$mode CORNERS="slow typ fast" \
	    VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_MODE=$$mode VIEW_SPEFS="$(TOP_VIEW_SPEFS)" \
	    VIEW_CONSTRAINTS=$(PROJECT_ROOT)/constraints/bulldog_var.sdc \
	    VIEW_OUT=$(TOP_VIEW_RESULTS)/bulldog_var_$$mode.sdc || exit 1; \
	  $(VIEW_HEADER) top_views $(TOP_VIEW_RESULTS)/bulldog_var_$$mode.sdc \
	    $(HANDOFF_VIEWS)/bulldog_var_$$mode.sdc || exit 1; \
	done

# CI synthesizes the top against views of the tile that its own CI stage
# placed, so that the top's constraints are judged at every landing.
CI_TILE_RESULTS := $(PROJECT_ROOT)/build/resolver_tile/results/ihp-sg13g2/resolver_tile/ci
CI_TILE_VIEWS   := $(WORK_HOME)/ci_tile_views

ci_synth:
	$(MAKE) --no-print-directory tile_views TILE_RESULTS=$(CI_TILE_RESULTS) \
	  TILE_SOURCE=3_3_place_gp TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) --no-print-directory synth FLOW_VARIANT=ci TILE_VIEWS=$(CI_TILE_VIEWS)

# ============================================================================
# Placed reports
# ============================================================================

timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing

cts_timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/report_stage.tcl RUN_LOG_NAME_STEM=cts_timing \
	  STAGE_ODB=4_cts.odb STAGE_NAME=cts

# s_axis port registers against their pins, with both cell Liberty
# revisions, from the placed database or a later one (SNAPSHOT_STAGE), by
# the stage's SDC or the project's sourced afresh (SNAPSHOT_SDC=fresh).
SNAPSHOT_STAGE ?= 3_place
SNAPSHOT_SDC   ?= stage

snapshot_timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/snapshot_timing.tcl RUN_LOG_NAME_STEM=$(SNAPSHOT_STAGE)_$(SNAPSHOT_SDC)_snapshot \
	  STAGE_ODB=$(SNAPSHOT_STAGE).odb STAGE_NAME=$(SNAPSHOT_STAGE) SNAPSHOT_SDC=$(SNAPSHOT_SDC) \
	  CORNERS="slow fast slow_kit fast_kit"

VIEWS := $(REPORTS)/placed_views

views:
	mkdir -p $(VIEWS)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/placed_views.tcl RUN_LOG_NAME_STEM=placed_views \
	  PLACED_PICTURE=$(PROJECT_ROOT)/runs/bulldog_var_placed.png \
	  CONGESTION_REPORT=$(VIEWS)/congestion.rpt CONGESTION_GUIDES=$(VIEWS)/guides.txt \
	  CONGESTION_MACROS=$(VIEWS)/macros.txt CONGESTION_COLUMN=$(VIEWS)/column.txt
	python3 $(CURDIR)/congestion_map.py $(VIEWS)/guides.txt $(VIEWS)/macros.txt \
	  "$$(cat $(VIEWS)/column.txt)" $(PROJECT_ROOT)/runs/bulldog_var_congestion.png 300

routed_view:
	test -f $(RESULTS)/6_final.gds
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd png=$(PROJECT_ROOT)/runs/bulldog_var_routed.png \
	  -rd width=700 -r $(CURDIR)/save_routed_image.py

# Final top with its spare groups marked
spare_view:
	test -f $(WORK_HOME)/results/ihp-sg13g2/bulldog_var/$(ECO_VARIANT)/6_final.gds
	klayout -zz -rd gds=$(WORK_HOME)/results/ihp-sg13g2/bulldog_var/$(ECO_VARIANT)/6_final.gds \
	  -rd png=$(PROJECT_ROOT)/runs/bulldog_var_spares.png -rd spares=$(REPORTS)/spare_groups.txt \
	  -rd width=700 -r $(CURDIR)/save_routed_image.py

merged_view:
	test -f $(RESULTS)/6_final.gds
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd png=$(PROJECT_ROOT)/runs/bulldog_var_merged.png \
	  -rd width=420 -r $(CURDIR)/save_merged_image.py

check:
	cd $(PROJECT_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	  $(RESULTS)/3_place.odb flow/bulldog_var/config.mk

early:
	cd $(PROJECT_ROOT) && signoff run signoff/bulldog_var.toml --early $(RESULTS)/3_place.odb

clean:
	$(ORFS) clean_all
include $(CURDIR)/eco2.mk
