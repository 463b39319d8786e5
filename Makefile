# ============================================================================
# Makefile : MAREEBA-RXA implementation flow and checks
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
PYTHON      ?= python3
SIGNOFF     ?= signoff
BUILD       := $(CURDIR)/build
SIGNOFF_RUN  = $(SIGNOFF) run -j $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)" PROJECT_DIR=$(CURDIR)

# A variant (PARTITION_VARIANT=name PARTITION_FLAGS="...") builds beside base.
PARTITION_VARIANT ?= base
PARTITION_RESULTS  = $(BUILD)/flow/rxa_partition/results/asap7/rxa_partition/$(PARTITION_VARIANT)
PARTITION_REPORTS  = $(BUILD)/flow/rxa_partition/reports/asap7/rxa_partition/$(PARTITION_VARIANT)
PARTITION_ORFS     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rxa_partition/config.mk \
                       WORK_HOME=$(BUILD)/flow/rxa_partition FLOW_VARIANT=$(PARTITION_VARIANT) \
                       $(PARTITION_FLAGS)

TILE_RESULTS       = $(BUILD)/flow/rxa_tile/results/asap7/rxa_tile/base
TILE_REPORTS       = $(BUILD)/flow/rxa_tile/reports/asap7/rxa_tile/base
TILE_ORFS          = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rxa_tile/config.mk \
                       WORK_HOME=$(BUILD)/flow/rxa_tile $(TILE_FLAGS)

KIT_LEFS           = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                     $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: all ci ci-model ci-signoff ci-flow early early-partition early-tile validate \
        partition-synth partition-floorplan partition-gp partition-place partition-check \
        partition-image tile-synth clean-partition clean-tile

all: ci-flow

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
partition-synth:
	$(PARTITION_ORFS) synth
	$(PYTHON) scripts/count_cells.py $(PARTITION_RESULTS)/1_2_yosys.v --limit 44000 \
	  > $(PARTITION_REPORTS)/cells.txt; status=$$?; cat $(PARTITION_REPORTS)/cells.txt; exit $$status

# ORFS tracks sources but not the project's hooks, so a changed hook or
# setting clears the floorplan and placement stages.
PARTITION_HOOKS = $(wildcard flow/rxa_partition/*.tcl flow/rxa_partition/*.mk flow/lib/*.tcl flow/common.mk)

$(PARTITION_RESULTS)/hooks.stamp: $(PARTITION_HOOKS)
	mkdir -p $(PARTITION_RESULTS)
	rm -f $(PARTITION_RESULTS)/2_*.odb $(PARTITION_RESULTS)/3_*.odb
	touch $@

partition-floorplan: partition-synth $(PARTITION_RESULTS)/hooks.stamp
	$(PARTITION_ORFS) floorplan

partition-gp: partition-floorplan
	$(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

partition-place: partition-floorplan
	$(PARTITION_ORFS) place

partition-check:
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/flow/sdc/rxa_partition_func.sdc \
	  CHECK_JSON=$(PARTITION_REPORTS)/placed.json \
	  CHECK_TIMING=$(PARTITION_REPORTS)/placed_timing.txt
	$(PYTHON) scripts/check_floorplan.py $(PARTITION_REPORTS)/placed.json

partition-image:
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/save_layout.tcl RUN_LOG_NAME_STEM=save_layout \
	  IMAGE_ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb IMAGE_DEF=$(PARTITION_REPORTS)/placed.def
	klayout -zz -r flow/lib/save_layout.py -rd layout_def=$(PARTITION_REPORTS)/placed.def \
	  -rd lefs="$(KIT_LEFS)" -rd png=$(PARTITION_REPORTS)/placed.png

clean-partition:
	rm -rf $(BUILD)/flow/rxa_partition

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile-synth:
	$(TILE_ORFS) $(TILE_RESULTS)/1_2_yosys.v
	mkdir -p $(TILE_REPORTS)
	$(PYTHON) scripts/count_cells.py $(TILE_RESULTS)/1_2_yosys.v --limit 28000 \
	  > $(TILE_REPORTS)/cells.txt; status=$$?; cat $(TILE_REPORTS)/cells.txt; exit $$status

clean-tile:
	rm -rf $(BUILD)/flow/rxa_tile

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
early: early-partition early-tile

early-partition:
	$(SIGNOFF_RUN) signoff/rxa_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb

early-tile: tile-synth
	$(SIGNOFF_RUN) signoff/rxa_tile.toml --early $(TILE_RESULTS)/1_2_yosys.v

validate:
	$(SIGNOFF) validate signoff/rxa_partition.toml
	$(SIGNOFF) validate signoff/rxa_tile.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-model ci-signoff ci-flow early-tile

ci-model:
	$(PYTHON) -m unittest discover -s model

ci-signoff:
	$(SIGNOFF_RUN) signoff/rxa_partition.toml --only lock,design,bench --out $(BUILD)/signoff/ci_partition
	$(SIGNOFF_RUN) signoff/rxa_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_tile

ci-flow:
	$(MAKE) partition-gp
	$(MAKE) partition-check
	$(MAKE) early-partition
