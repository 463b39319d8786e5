# ============================================================================
# tile.mk : tile targets from partition views to placement
# ============================================================================
# Included by the Makefile, or run alone as 'make -f flow/rxa_tile/tile.mk'.

TILE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
SIGNOFF    ?= signoff
DONT_USE   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TILE_CORES ?= 6

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------
TILE_WORK     ?= $(TILE_PROJECT)/build/flow_tile
TILE_VIEWS    ?= $(TILE_WORK)/views
TILE_RESULT   ?= $(TILE_WORK)/results/asap7/rxa_tile/base
TILE_REPORT   ?= $(TILE_WORK)/reports/asap7/rxa_tile/base
TILE_PLATFORM  = $(FLOW_HOME)/platforms/asap7

# The views rest on the partition as placed by its own flow. They are
# estimates until that flow gives a routed database.
PARTITION_PLACED ?= $(TILE_PROJECT)/build/flow/rxa_partition/results/asap7/rxa_partition/base/3_3_place_gp.odb

TILE_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TILE_CORES) \
              "DONT_USE_CELLS=$(DONT_USE)" PROJECT_DIR=$(TILE_PROJECT)

TILE_FLOW = $(TILE_MAKE) DESIGN_CONFIG=$(TILE_PROJECT)/flow/rxa_tile/config.mk \
              WORK_HOME=$(TILE_WORK) PARTITION_VIEWS=$(TILE_VIEWS) $(TILE_FLAGS)

# Each view is written with one corner loaded, so the partition's own list
# of corners is cleared and CORNER picks the libraries.
VIEW_FLOW = $(TILE_MAKE) DESIGN_CONFIG=$(TILE_PROJECT)/flow/rxa_partition/config.mk \
              WORK_HOME=$(TILE_WORK)/partition_views CORNERS=

.PHONY: tile-views tile-floorplan tile-place tile-cts tile-grt tile-route tile-check tile-route-trial \
        tile-congestion tile-image tile-routed-image tile-early-placed tile-final tile-signoff tile-scan

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
tile-views: $(TILE_VIEWS)/rxa_partition.lef $(TILE_VIEWS)/rxa_partition_slow.lib $(TILE_VIEWS)/rxa_partition_fast.lib

# With PARTITION_ROUTED_VIEWS set to the routed partition's views, the tile
# is built on those, which its sign-off configuration reads, and no view is
# written from a placed partition.
PARTITION_ROUTED_VIEWS ?=

ifeq ($(PARTITION_ROUTED_VIEWS),)
$(TILE_VIEWS)/rxa_partition_placed.odb: $(PARTITION_PLACED)
	mkdir -p $(TILE_VIEWS)
	cp $< $@

VIEW_INPUTS = $(TILE_VIEWS)/rxa_partition_placed.odb $(TILE_PROJECT)/flow/sdc/rxa_partition_func.sdc \
              $(TILE_PROJECT)/flow/rxa_tile/partition_views.tcl

$(TILE_VIEWS)/rxa_partition.lef $(TILE_VIEWS)/rxa_partition_slow.lib &: $(VIEW_INPUTS)
	rm -f $(TILE_VIEWS)/rxa_partition.lef $(TILE_VIEWS)/rxa_partition_slow.lib
	$(VIEW_FLOW) run CORNER=WC RUN_SCRIPT=$(TILE_PROJECT)/flow/rxa_tile/partition_views.tcl \
	  RUN_LOG_NAME_STEM=views_slow VIEW_ODB=$< VIEW_DIR=$(TILE_VIEWS) VIEW_CORNER=slow \
	  VIEW_SDC=$(TILE_PROJECT)/flow/sdc/rxa_partition_func.sdc VIEW_LEF=$(TILE_VIEWS)/rxa_partition.lef
	test -s $(TILE_VIEWS)/rxa_partition.lef && test -s $(TILE_VIEWS)/rxa_partition_slow.lib

$(TILE_VIEWS)/rxa_partition_fast.lib: $(VIEW_INPUTS)
	rm -f $@
	$(VIEW_FLOW) run CORNER=BC RUN_SCRIPT=$(TILE_PROJECT)/flow/rxa_tile/partition_views.tcl \
	  RUN_LOG_NAME_STEM=views_fast VIEW_ODB=$< VIEW_DIR=$(TILE_VIEWS) VIEW_CORNER=fast \
	  VIEW_SDC=$(TILE_PROJECT)/flow/sdc/rxa_partition_func.sdc VIEW_LEF=
	test -s $@
else
$(TILE_VIEWS)/rxa_partition.lef $(TILE_VIEWS)/rxa_partition_slow.lib $(TILE_VIEWS)/rxa_partition_fast.lib: \
  $(TILE_VIEWS)/%: $(PARTITION_ROUTED_VIEWS)/%
	mkdir -p $(TILE_VIEWS)
	cp $< $@
endif

# ----------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------
# ORFS does not count its hooks as prerequisites, so a change to one of the
# floorplan scripts or to the partition views removes the first floorplan
# database, and every stage after it is then rebuilt. Each stage's
# database stays in TILE_RESULT.
TILE_FLOORPLAN_SCRIPTS = $(addprefix $(TILE_PROJECT)/flow/,rxa_tile/config.mk rxa_tile/outline.tcl \
                           rxa_tile/pins.tcl rxa_tile/floorplan.tcl rxa_tile/regions.tcl rxa_tile/region_cut.py lib/reserve_tracks.tcl \
                           lib/scan_replace.tcl)
TILE_PLACE_SCRIPTS     = $(addprefix $(TILE_PROJECT)/flow/,rxa_tile/place.tcl rxa_tile/band_repeaters.tcl \
                           rxa_tile/partition_repeaters.tcl lib/padding.tcl)

$(TILE_WORK)/floorplan.stamp: $(TILE_FLOORPLAN_SCRIPTS) $(TILE_VIEWS)/rxa_partition.lef $(TILE_VIEWS)/rxa_partition_slow.lib
	rm -f $(TILE_RESULT)/2_1_floorplan.odb
	touch $@

$(TILE_WORK)/place.stamp: $(TILE_PLACE_SCRIPTS)
	rm -f $(TILE_RESULT)/3_3_place_gp.odb
	touch $@

tile-floorplan: tile-views $(TILE_WORK)/floorplan.stamp
	$(TILE_FLOW) $(TILE_RESULT)/2_floorplan.odb

# Other checks read the latest placement from a fixed place.
tile-place: tile-floorplan $(TILE_WORK)/place.stamp
	$(TILE_FLOW) $(TILE_RESULT)/3_3_place_gp.odb
	cp $(TILE_RESULT)/3_3_place_gp.odb $(TILE_WORK)/latest_place_gp.odb

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Each stage keeps its database in TILE_RESULT (4_cts.odb, 5_1_grt.odb,
# 5_2_route.odb) and starts from the one before it, so these targets do not
# place again. From the clock tree on, repair sees both corners. Detailed
# routing runs on M2 to M7 with M1 for pin access, and the reserved M7
# tracks are obstructions from the floorplan on.
TILE_LATE_FLOW = $(TILE_FLOW) CORNERS="slow fast"

tile-cts:
	$(TILE_LATE_FLOW) $(TILE_RESULT)/4_cts.odb

tile-grt:
	$(TILE_LATE_FLOW) $(TILE_RESULT)/5_1_grt.odb

tile-route:
	$(TILE_LATE_FLOW) $(TILE_RESULT)/5_2_route.odb

tile-final:
	$(TILE_LATE_FLOW) $(TILE_RESULT)/6_final.gds

# Sign-off and the scan check of the finished tile, whose chains run through
# the routed partition.
tile-signoff: tile-final
	$(SIGNOFF) run -j $(TILE_CORES) signoff/rxa_tile.toml --record --out $(TILE_PROJECT)/build/signoff/rxa_tile

tile-scan: tile-final
	$(MAKE) -f $(TILE_PROJECT)/Makefile scan-tile SCAN_TILE=$(TILE_RESULT)/6_final.odb \
	  SCAN_TILE_PARTITION=$(TILE_PROJECT)/build/flow_part/results/asap7/rxa_partition/eco/6_final.odb

# ----------------------------------------------------------------------------
# Placed-design checks, picture and early sign-off
# ----------------------------------------------------------------------------
tile-check:
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=$(TILE_RESULT)/3_3_place_gp.odb \
	  CHECK_SDC=$(TILE_PROJECT)/flow/sdc/rxa_tile_func.sdc \
	  CHECK_JSON=$(TILE_REPORT)/placed.json \
	  CHECK_TIMING=$(TILE_REPORT)/placed_timing.txt

tile-image:
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/lib/save_layout.tcl RUN_LOG_NAME_STEM=save_layout \
	  IMAGE_ODB=$(TILE_RESULT)/3_3_place_gp.odb IMAGE_DEF=$(TILE_REPORT)/placed.def
	klayout -zz -r $(TILE_PROJECT)/flow/lib/save_layout.py -rd layout_def=$(TILE_REPORT)/placed.def \
	  -rd lefs="$(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(TILE_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TILE_PLATFORM)/lef/fakeram_256x128.lef $(TILE_VIEWS)/rxa_partition.lef" \
	  -rd png=$(TILE_WORK)/placed.png

# Picture of the final layout, drawn from the final DEF.
tile-routed-image:
	klayout -zz -r $(TILE_PROJECT)/flow/lib/save_layout.py -rd layout_def=$(TILE_RESULT)/6_final.def \
	  -rd lefs="$(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(TILE_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TILE_PLATFORM)/lef/fakeram_256x128.lef $(TILE_VIEWS)/rxa_partition.lef" \
	  -rd png=$(TILE_WORK)/routed.png

tile-early-placed:
	cd $(TILE_PROJECT) && $(SIGNOFF) run -j $(TILE_CORES) signoff/rxa_tile.toml \
	  --early $(TILE_RESULT)/3_3_place_gp.odb --out $(TILE_WORK)/early

tile-route-trial:
	mkdir -p $(TILE_REPORT)
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/lib/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
	  TRIAL_ODB=$(TILE_RESULT)/3_3_place_gp.odb TRIAL_SDC=$(TILE_PROJECT)/flow/sdc/rxa_tile_func.sdc \
	  TRIAL_REPORT=$(TILE_REPORT)

# Two congestion iterations keep the trial near ten minutes, against more
# than an hour for the flow's thirty, which changed the tile's total by 2%.
# TILE_TRIAL_STAGE = 4_cts routes the clock tree's database, timed with
# the tree propagated at both corners.
TILE_ROUTE_ITERATIONS ?= 2
TILE_TRIAL_STAGE      ?= 3_3_place_gp

ifeq ($(TILE_TRIAL_STAGE),3_3_place_gp)
TRIAL_FLOW = $(TILE_FLOW)
else
TRIAL_FLOW = $(TILE_LATE_FLOW) TRIAL_PROPAGATED=1
endif

tile-congestion:
	mkdir -p $(TILE_REPORT)
	$(TRIAL_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/rxa_tile/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(TILE_TRIAL_STAGE) \
	  TRIAL_ODB=$(TILE_RESULT)/$(TILE_TRIAL_STAGE).odb TRIAL_SDC=$(TILE_PROJECT)/flow/sdc/rxa_tile_func.sdc \
	  TRIAL_REPORT=$(TILE_REPORT) TRIAL_ITERATIONS=$(TILE_ROUTE_ITERATIONS)
