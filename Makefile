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

.PHONY: all ci ci-model ci-xcheck ci-signoff ci-flow early early-partition early-tile validate \
        partition-synth partition-floorplan partition-gp partition-place partition-check \
        partition-image tile-synth clean-partition clean-tile partition-cts partition-grt \
        partition-route partition-final partition-eco partition-timing-views partition-views partition-rules \
        partition-signoff partition-scan ci-selftest signoff part-stages partition-routed-image

all: ci-flow

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
partition-synth:
	$(PARTITION_ORFS) synth
	$(PYTHON) scripts/count_cells.py $(PARTITION_RESULTS)/1_2_yosys.v --limit 22000 \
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
# Partition to GDS and hand-off views
# ----------------------------------------------------------------------------
# The routed partition is built in a work area of its own, beside the placed
# one that CI reads. These runs are meant for NUM_CORES=6. PART_FLAGS passes
# further options to ORFS, for example -o FILE to keep a stage whose input
# changed in a way that does not concern it.
PART_HOME    = $(BUILD)/flow_part
PART_RESULTS = $(PART_HOME)/results/asap7/rxa_partition/base
PART_REPORTS = $(PART_HOME)/reports/asap7/rxa_partition/base
PART_ECO     = $(PART_HOME)/results/asap7/rxa_partition/eco
PART_VIEWS   = $(PART_HOME)/views
PART_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rxa_partition/config.mk WORK_HOME=$(PART_HOME) $(PART_FLAGS)
PART_LEFS    = $(KIT_LEFS) $(foreach vt,SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A hook whose content changed since its stage was built removes the first
# database of that stage, and ORFS then rebuilds the stage and every later
# one. Each stage keeps the checksum of its hooks. ORFS itself rebuilds
# everything from synthesis when config.mk or the RTL is newer.
PART_FLOORPLAN_HOOKS = $(addprefix flow/,rxa_partition/outline.tcl rxa_partition/pins.tcl \
                         rxa_partition/floorplan.tcl rxa_partition/pdn.tcl lib/scan_replace.tcl)
PART_PLACE_HOOKS     = $(addprefix flow/,rxa_partition/place.tcl lib/padding.tcl lib/scan_stitch.tcl)
PART_CTS_HOOKS       = $(addprefix flow/,rxa_partition/clock_setup.tcl rxa_partition/clock_repair.tcl lib/clock_balance.tcl \
                         lib/scan_order.tcl)
PART_ROUTE_HOOKS     = $(addprefix flow/,rxa_partition/route_setup.tcl lib/clock_layers.tcl)

part_stage = sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
             if [ "$$(cat $(PART_HOME)/$(1).sum 2>/dev/null)" != "$$sum" ]; then \
               rm -f $(PART_RESULTS)/$(3); echo $$sum > $(PART_HOME)/$(1).sum; \
             fi

part-stages:
	mkdir -p $(PART_RESULTS)
	@$(call part_stage,floorplan,$(PART_FLOORPLAN_HOOKS),2_1_floorplan.odb)
	@$(call part_stage,place,$(PART_PLACE_HOOKS),3_1_place_gp_skip_io.odb)
	@$(call part_stage,cts,$(PART_CTS_HOOKS),4_1_cts.odb)
	@$(call part_stage,route,$(PART_ROUTE_HOOKS),5_1_grt.odb)

PART_STAMPS = part-stages

partition-cts: $(PART_STAMPS)
	$(PART_ORFS) cts

partition-grt: $(PART_STAMPS)
	$(PART_ORFS) grt

partition-route: $(PART_STAMPS)
	$(PART_ORFS) route

partition-final: $(PART_STAMPS)
	$(PART_ORFS) finish

# The ECO stage repairs what sign-off finds on the routed database and is
# written as the fill stage of the variant eco, so ORFS makes its final
# report, netlist and GDS as for any other variant. Setup is repaired first
# by threshold swaps made outside any tool, then hold by buffers whose nets
# alone are routed again.
ECO_HOLD_MARGIN ?= 10

$(PART_ECO)/6_0_swapped.odb: $(PART_RESULTS)/6_final.odb flow/rxa_partition/eco.tcl flow/rxa_partition/eco_session.tcl flow/lib/apply_swaps.py
	rm -f $(PART_ECO)/6_0_eco_swaps.txt
	$(PART_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/rxa_partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(PART_RESULTS)/6_final.odb ECO_SDC=$(PART_RESULTS)/6_final.sdc
	touch $(PART_ECO)/6_0_eco_swaps.txt
	openroad -python -no_init -exit flow/lib/apply_swaps.py $(PART_RESULTS)/6_final.odb \
	  $(PART_ECO)/6_0_eco_swaps.txt $@
	test -s $@

# The routed round (ECO_ROUTE = 1) is off: in C11 its detailed route
# routed every net again over the kept wires (445,353 violations at 30% of
# the first pass, and 445,850 at 40% with the guides of untouched nets
# cleared), so the swapped database goes to the report as it is.
ECO_ROUTE ?= 0

ifeq ($(ECO_ROUTE),1)
$(PART_ECO)/6_1_fill.odb: $(PART_ECO)/6_0_swapped.odb flow/rxa_partition/eco_route.tcl flow/rxa_partition/eco_session.tcl
	rm -f $@
	$(PART_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/rxa_partition/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route ECO_ODB=$< ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $@
else
$(PART_ECO)/6_1_fill.odb: $(PART_ECO)/6_0_swapped.odb
	cp $< $@
	test -s $(PART_ECO)/6_1_fill.sdc
endif

$(PART_ECO)/6_final.gds: $(PART_ECO)/6_1_fill.odb
	$(PART_ORFS) FLOW_VARIANT=eco do-6_report do-gds

partition-eco: partition-final
	$(MAKE) $(PART_ECO)/6_final.gds

# Each timing view is written in a session with its corner alone, since
# with several corners loaded every view gets the slow clock-to-output.
# PART_VIEW_ODB may name an earlier stage for the tile's first floorplan;
# such views rest on placement estimates and have no SPEF or GDS.
PART_VIEW_ODB ?= $(PART_ECO)/6_final.odb
PART_VIEW_RUN  = $(PART_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/rxa_partition/views.tcl \
                   VIEW_ODB=$(PART_VIEW_ODB) VIEW_DIR=$(PART_VIEWS) \
                   VIEW_SDC=$(CURDIR)/flow/sdc/rxa_partition_func.sdc CORNERS=

partition-timing-views:
	mkdir -p $(PART_VIEWS)
	$(PART_VIEW_RUN) CORNER=WC VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow VIEW_LEF=$(PART_VIEWS)/rxa_partition.lef
	$(PART_VIEW_RUN) CORNER=TC VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical VIEW_LEF=
	$(PART_VIEW_RUN) CORNER=BC VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast VIEW_LEF=
	for corner in slow typical fast; do test -s $(PART_VIEWS)/rxa_partition_$$corner.lib || exit 1; done
	test -s $(PART_VIEWS)/rxa_partition.lef && test -s $(PART_VIEWS)/rxa_partition.v
	cp $(PART_VIEW_ODB) $(PART_VIEWS)/rxa_partition.odb
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_VIEWS)/rxa_partition_synth.v

# The views are made again only when the final database, its GDS, the
# view script or the constraints are newer than the views' GDS, which is
# copied last. The tile, built beside the partition's checks in 'make
# signoff', then never reads a view while it is written.
partition-views: partition-eco
	$(MAKE) $(PART_VIEWS)/rxa_partition.gds

$(PART_VIEWS)/rxa_partition.gds: $(PART_ECO)/6_final.gds $(PART_ECO)/6_final.odb flow/rxa_partition/views.tcl \
                                 flow/sdc/rxa_partition_func.sdc
	rm -f $@
	$(MAKE) partition-timing-views
	cp $(PART_ECO)/6_final.gds $@

# Picture of the final layout, drawn from the ECO stage's DEF.
partition-routed-image:
	klayout -zz -r flow/lib/save_layout.py -rd layout_def=$(PART_ECO)/6_final.def \
	  -rd lefs="$(PART_LEFS)" -rd png=$(PART_REPORTS)/routed.png

# Padding and clock trunk layers of the final layout.
partition-rules:
	mkdir -p $(PART_REPORTS)
	$(PYTHON) scripts/check_rules.py $(PART_ECO)/6_final.def --lef $(PART_LEFS) \
	  --clock core_clk --layers M5 M6 --json $(PART_REPORTS)/rules.json

# The tile's levels check looks for this run under build/signoff.
partition-signoff: partition-views
	$(SIGNOFF_RUN) signoff/rxa_partition.toml --record --out $(BUILD)/signoff/rxa_partition

partition-scan: partition-eco
	$(MAKE) scan-partition SCAN_PARTITION=$(PART_ECO)/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS and every check runs, even after an earlier
# one failed, so that one run lists every miss. The tile is built on the
# routed partition's views, and its layout (tile-eco, on TILE_CORES
# threads) is made while the partition's checks run. The target fails when
# any step failed; the tile's layout log is build/signoff/tile_layout.log.
SIGNOFF_PARTITION_STEPS = partition-signoff partition-rules partition-scan
SIGNOFF_TILE_STEPS      = tile-signoff tile-scan flat-timing clock-hierarchy ir-sum tile-rules
SIGNOFF_MAKE            = $(MAKE) --no-print-directory PARTITION_ROUTED_VIEWS=$(PART_VIEWS)

signoff:
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/failed_steps; \
	$(SIGNOFF_MAKE) partition-views || echo partition-views >> $(BUILD)/signoff/failed_steps; \
	{ $(SIGNOFF_MAKE) tile-eco > $(BUILD)/signoff/tile_layout.log 2>&1 || \
	    echo tile-eco >> $(BUILD)/signoff/failed_steps; } & \
	for step in $(SIGNOFF_PARTITION_STEPS); do \
	  $(SIGNOFF_MAKE) $$step || echo $$step >> $(BUILD)/signoff/failed_steps; \
	done; \
	wait; tail -5 $(BUILD)/signoff/tile_layout.log; \
	for step in $(SIGNOFF_TILE_STEPS); do \
	  $(SIGNOFF_MAKE) $$step || echo $$step >> $(BUILD)/signoff/failed_steps; \
	done; \
	if [ -s $(BUILD)/signoff/failed_steps ]; then echo "failed steps:" $$(cat $(BUILD)/signoff/failed_steps); exit 1; fi; \
	echo "every sign-off step passed"

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The tile's count is over 1.5 times its planned 14,000 cells, a miss that
# signoff/pending lists under its size check, so only the Vt share fails here.
tile-synth:
	$(TILE_ORFS) $(TILE_RESULTS)/1_2_yosys.v
	mkdir -p $(TILE_REPORTS)
	$(PYTHON) scripts/count_cells.py $(TILE_RESULTS)/1_2_yosys.v --limit 14000 --over-listed \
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
ci: ci-model ci-xcheck ci-assert ci-signoff ci-flow early-tile ci-selftest

ci-model:
	$(PYTHON) -m unittest discover -s model

ci-xcheck:
	sh tests/xcheck/run.sh

.PHONY: ci-assert assert-selftest

ci-assert:
	sh tests/assert/run.sh

ci-signoff:
	$(SIGNOFF_RUN) signoff/rxa_partition.toml --only lock,design,bench --out $(BUILD)/signoff/ci_partition
	$(SIGNOFF_RUN) signoff/rxa_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tile

ci-flow:
	$(MAKE) partition-gp
	$(MAKE) partition-check
	$(MAKE) early-partition
	$(MAKE) scan-partition

# The project's own checks against their bad inputs
ci-selftest:
	$(MAKE) hier-selftest
	$(MAKE) scan-selftest
	$(MAKE) assert-selftest

assert-selftest:
	sh tests/assert/selftest.sh

include flow/rxa_tile/tile.mk
include scripts/hier.mk
include tests/scan/scan.mk
