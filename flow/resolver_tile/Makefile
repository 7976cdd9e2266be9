# ============================================================================
# Makefile
# Tile stages through the ORFS Makefile, pinned to eight cores
# ============================================================================

PROJECT_ROOT := $(abspath $(CURDIR)/../..)
FLOW_HOME    ?= /opt/orfs/flow
CORE_LIST    ?= 0-7
FLOW_VARIANT ?= base

# RTL_COMMIT builds from that commit's RTL instead of the working tree.
ifdef RTL_COMMIT
RTL_SNAPSHOT := $(PROJECT_ROOT)/build/resolver_tile/rtl/$(RTL_COMMIT)
RTL_ARGS     := RTL_DIR=$(RTL_SNAPSHOT)/rtl
endif

ORFS = taskset -c $(CORE_LIST) $(MAKE) --no-print-directory -C $(PROJECT_ROOT) \
       --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/config.mk FLOW_VARIANT=$(FLOW_VARIANT) $(RTL_ARGS)

.PHONY: snapshot synth floorplan global_place place cts route finish final_gds ci check clean

snapshot:
ifdef RTL_COMMIT
	mkdir -p $(RTL_SNAPSHOT)
	git -C $(PROJECT_ROOT) archive $(RTL_COMMIT) rtl | tar -x -C $(RTL_SNAPSHOT)
endif

synth: snapshot
	$(ORFS) synth
	python3 $(PROJECT_ROOT)/flow/common/synth_counts.py \
	  $(PROJECT_ROOT)/build/resolver_tile/reports/ihp-sg13g2/resolver_tile/$(FLOW_VARIANT)/synth_stat.txt

floorplan: snapshot
	$(ORFS) floorplan

global_place: snapshot
	$(ORFS) 3_3_place_gp

place: snapshot
	$(ORFS) place

cts: snapshot
	$(ORFS) cts

route: snapshot
	$(ORFS) route

finish: snapshot
	$(ORFS) finish
	$(MAKE) --no-print-directory final_gds

# The stock GDS is written again with each shape once and without dates,
# then held to the stock one layer by layer.
PYTHON_EXE    ?= python3
FINAL_RESULTS := $(PROJECT_ROOT)/build/resolver_tile/results/ihp-sg13g2/resolver_tile/$(FLOW_VARIANT)

final_gds:
	test -f $(FINAL_RESULTS)/6_1_merged.gds
	taskset -c $(CORE_LIST) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_final.py \
	  $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.gds
	taskset -c $(CORE_LIST) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/gds_compare.py \
	  $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.gds

ci:
	$(CURDIR)/ci_place.sh

check:
	cd $(PROJECT_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	  build/resolver_tile/results/ihp-sg13g2/resolver_tile/$(FLOW_VARIANT)/3_place.odb \
	  flow/resolver_tile/config.mk

clean:
	$(ORFS) clean_all

.PHONY: timing
timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing

.PHONY: timing_checks
timing_checks:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_checks.tcl \
	  CHECK_ODB=$(or $(CHECK_ODB),3_3_place_gp.odb) CHECK_MODE=$(CHECK_MODE) \
	  RUN_LOG_NAME_STEM=ci_checks_$(CHECK_MODE)

# Placed tile as a PNG, drawn from a DEF of 3_place.odb
PLACED_RESULTS = $(PROJECT_ROOT)/build/resolver_tile/results/ihp-sg13g2/resolver_tile/$(FLOW_VARIANT)
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: image
image:
	echo "read_db $(PLACED_RESULTS)/3_place.odb; write_def $(PLACED_RESULTS)/3_place.def" > $(PLACED_RESULTS)/write_def.tcl
	openroad -no_init -exit $(PLACED_RESULTS)/write_def.tcl
	klayout -zz -r $(PROJECT_ROOT)/flow/common/save_placed_image.py \
	  -rd def_file=$(PLACED_RESULTS)/3_place.def \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
	  -rd png=$(PROJECT_ROOT)/runs/resolver_tile_placed.png -rd width=560

# Routed tile as a PNG, drawn from its GDS by the top's picture script
.PHONY: routed_view spare_view
spare_view:
	test -f $(PLACED_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(PLACED_RESULTS)/6_final.gds -rd png=$(PROJECT_ROOT)/runs/resolver_tile_spares.png \
	  -rd spares=$(PROJECT_ROOT)/build/resolver_tile/reports/ihp-sg13g2/resolver_tile/base/spare_groups.txt \
	  -rd width=300 -r $(PROJECT_ROOT)/flow/bulldog_var/save_routed_image.py

routed_view:
	test -f $(PLACED_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(PLACED_RESULTS)/6_final.gds -rd png=$(PROJECT_ROOT)/runs/resolver_tile_routed.png \
	  -rd width=300 -r $(PROJECT_ROOT)/flow/bulldog_var/save_routed_image.py
