# ============================================================================
# hier.mk : flat timing, clock, IR drop and layout rule checks
# ============================================================================
# Included by the Makefile, or run alone as 'make -f scripts/hier.mk'.

HIER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
STA          ?= sta
HIER_THREADS ?= 2
HIER_BUILD   ?= $(HIER_PROJECT)/build/hier
HIER_OUT     ?= $(HIER_BUILD)
HIER_CASES    = $(HIER_PROJECT)/tests/cases

.PHONY: flat-timing clock-hierarchy ir-sum ir-estimate tile-rules hier-selftest

# ----------------------------------------------------------------------------
# Sign-off runs of both levels
# ----------------------------------------------------------------------------
# Netlists and SPEF are those that each level's sign-off run writes from its
# final database, so flat timing sees the parasitics that sign-off timed.
HIER_TOP          ?= rxa_tile
HIER_BLOCK        ?= rxa_partition
HIER_INSTANCES    ?= u_part0 u_part1 u_part2 u_part3
HIER_TILE_SIGNOFF ?= $(HIER_PROJECT)/build/signoff/rxa_tile
HIER_PART_SIGNOFF ?= $(HIER_PROJECT)/build/signoff/rxa_partition

HIER_TILE_NETLIST   ?= $(HIER_TILE_SIGNOFF)/layout/final.v
HIER_PART_NETLIST   ?= $(HIER_PART_SIGNOFF)/layout/final.v
HIER_TILE_SPEF_slow ?= $(HIER_TILE_SIGNOFF)/parasitics/SS.spef
HIER_TILE_SPEF_fast ?= $(HIER_TILE_SIGNOFF)/parasitics/FF.spef
HIER_PART_SPEF_slow ?= $(HIER_PART_SIGNOFF)/parasitics/SS.spef
HIER_PART_SPEF_fast ?= $(HIER_PART_SIGNOFF)/parasitics/FF.spef
HIER_SDC            ?= $(HIER_PROJECT)/flow/sdc/rxa_tile_func.sdc
# Ports that the func mode leaves untimed on purpose: scan inputs are false
# paths there (the shift mode times them), and the asynchronous resets reach
# only their synchronisers, whose crossing sign-off judges. An endpoint fed
# only from these is counted apart from the unconstrained ones.
HIER_UNTIMED_FROM   ?= scan_in* core_rst_n fab_rst_n
HIER_TILE_DEF       ?= $(HIER_PROJECT)/build/flow_tile/results/asap7/rxa_tile/eco/6_final.def

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The banks and field macros have a typical view only, which serves both
# corners under the SDC's wider derate.
HIER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HIER_VTS     = LVT SLVT RVT
hier_liberty = $(foreach vt,$(HIER_VTS),$(addprefix $(HIER_LIB_DIR)/asap7sc7p5t_, \
                 AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
               $(HIER_LIB_DIR)/fakeram_256x128.lib $(HIER_LIB_DIR)/fakeregfile_64x64.lib

HIER_LIBERTY_slow ?= $(call hier_liberty,SS)
HIER_LIBERTY_fast ?= $(call hier_liberty,FF)

HIER_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HIER_CELL_LEFS = $(HIER_LEFS) $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
HIER_PART_LEF ?= $(HIER_PROJECT)/build/flow_part/views/rxa_partition.lef
HIER_TILE_LEFS = $(HIER_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(HIER_PART_LEF)
HIER_KIT_TRACKS = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# One session per corner. $(1) corner, $(2) script, $(3) output stem, and
# the design's files follow in the HIER_ variables.
HIER_CLOCK = CLOCK_NAME=core_clk CLOCK_SKEW_PS=100 CLOCK_INSERTION_PS=600 \
             CLOCK_MACROS="fakeram* fakeregfile*"

hier_session = echo "Flat session $(3), corner $(1)"; \
               env FLAT_CORNER=$(1) FLAT_LIBERTY="$(HIER_LIBERTY_$(1))" \
                 FLAT_TOP=$(HIER_TOP) FLAT_TOP_NETLIST=$(HIER_TILE_NETLIST) FLAT_TOP_SPEF=$(HIER_TILE_SPEF_$(1)) \
                 FLAT_BLOCK=$(HIER_BLOCK) FLAT_BLOCK_NETLIST=$(HIER_PART_NETLIST) \
                 FLAT_BLOCK_SPEF=$(HIER_PART_SPEF_$(1)) FLAT_BLOCK_INSTANCES="$(HIER_INSTANCES)" \
                 FLAT_SDC=$(HIER_SDC) FLAT_UNTIMED_FROM="$(HIER_UNTIMED_FROM)" FLAT_REPORT=$(HIER_OUT) FLAT_THREADS=$(HIER_THREADS) $(HIER_CLOCK) \
                 $(STA) -no_splash -threads $(HIER_THREADS) -exit $(HIER_PROJECT)/scripts/$(2) \
                 > $(HIER_OUT)/$(3)_$(1).txt 2>&1; status=$$?; cat $(HIER_OUT)/$(3)_$(1).txt

flat-timing:
	@mkdir -p $(HIER_OUT)
	@failed=0; \
	$(call hier_session,slow,flat_timing.tcl,flat_timing); [ $$status -eq 0 ] || failed=1; \
	$(call hier_session,fast,flat_timing.tcl,flat_timing); [ $$status -eq 0 ] || failed=1; \
	exit $$failed

clock-hierarchy:
	@mkdir -p $(HIER_OUT)
	@failed=0; \
	$(call hier_session,slow,clock_hierarchy.tcl,clock_hierarchy); [ $$status -eq 0 ] || failed=1; \
	$(call hier_session,fast,clock_hierarchy.tcl,clock_hierarchy); [ $$status -eq 0 ] || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------
# The drop limit of each rail is shared between the partition and the top,
# whose worst drops add.
HIER_PART_REPORT ?= $(HIER_PART_SIGNOFF)/report.json
HIER_TILE_REPORT ?= $(HIER_TILE_SIGNOFF)/report.json

ir-sum:
	mkdir -p $(HIER_OUT)
	$(PYTHON) $(HIER_PROJECT)/scripts/ir_sum.py --level rxa_partition $(HIER_PART_REPORT) 0.6 \
	  --level rxa_tile $(HIER_TILE_REPORT) 1.4 --total-pct 2.0 --rails VDD VSS --json $(HIER_OUT)/ir_sum.json

# ----------------------------------------------------------------------------
# IR drop estimate before routing
# ----------------------------------------------------------------------------
# Each level runs on a copy of its clock tree database, at the typical
# corner that sign-off's power uses. The partition is fed over its M6 pins,
# the tile at the feed points of its sign-off configuration, and the tile
# takes each partition's power from the partition's run.
IR_BUILD    ?= $(HIER_PROJECT)/build/ir
IR_PART_ODB ?= $(HIER_PROJECT)/build/flow_part2/results/asap7/rxa_partition/base/4_cts.odb
IR_TILE_ODB ?= $(HIER_PROJECT)/build/flow_tile/results/asap7/rxa_tile/base/4_cts.odb
IR_SOURCES  ?= $(HIER_PROJECT)/signoff/rxa_tile.toml
IR_ACTIVITY ?= 0.2
IR_SUPPLY   ?= 0.7
IR_THREADS  ?= 3
IR_LIBERTY   = $(filter-out %fakeram_256x128.lib %fakeregfile_64x64.lib,$(call hier_liberty,TT))
IR_NOTE      = estimate before routing

# $(1) level, $(2) per-instance power in mW by master, $(3) feed points,
# $(4) masters whose pins are cut.
ir_session = env IR_LEVEL=$(1) IR_OUT=$(IR_BUILD)/$(1) IR_ODB=$(IR_BUILD)/inputs/$(1).odb \
               IR_SDC=$(IR_BUILD)/inputs/$(1).sdc IR_LIBERTY="$(IR_LIBERTY)" IR_SUPPLY=$(IR_SUPPLY) \
               IR_ACTIVITY=$(IR_ACTIVITY) IR_INSTANCE_MW="$(2)" IR_SOURCES=$(3) IR_SPREAD="$(4)" \
               PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               openroad -no_init -no_splash -threads $(IR_THREADS) -exit $(HIER_PROJECT)/scripts/ir_estimate.tcl \
               > $(IR_BUILD)/$(1)/session.log 2>&1; status=$$?; \
             grep "^IR estimate" $(IR_BUILD)/$(1)/session.log; \
             [ $$status -eq 0 ] && [ -f $(IR_BUILD)/$(1)/result.txt ] || \
               { echo "IR estimate before routing, $(1): the session failed, see $(IR_BUILD)/$(1)/session.log"; \
                 echo "Estimate before routing, both levels: IR ESTIMATE FAIL"; exit 1; }; \
             awk '$$1 == "power_mw" { expected = $$2 } \
                  /^Total power/ { rails++; if (($$4 * 1e3 - expected) ^ 2 > (0.01 * expected) ^ 2) off++ } \
                  END { exit !(rails == 2 && !off) }' $(IR_BUILD)/$(1)/result.txt $(IR_BUILD)/$(1)/session.log || \
               { echo "IR estimate before routing, $(1): the grid analysis did not carry the level's power on both rails"; \
                 echo "Estimate before routing, both levels: IR ESTIMATE FAIL"; exit 1; }

ir-estimate:
	@rm -rf $(IR_BUILD)/inputs $(IR_BUILD)/rxa_partition $(IR_BUILD)/rxa_tile
	@mkdir -p $(IR_BUILD)/inputs $(IR_BUILD)/rxa_partition $(IR_BUILD)/rxa_tile
	@for pair in rxa_partition:$(IR_PART_ODB) rxa_tile:$(IR_TILE_ODB); do \
	  level=$${pair%%:*}; odb=$${pair#*:}; \
	  if ! cp $$odb $(IR_BUILD)/inputs/$$level.odb 2>/dev/null || ! cp $${odb%.odb}.sdc $(IR_BUILD)/inputs/$$level.sdc 2>/dev/null; then \
	    echo "IR estimate before routing, $$level: $$odb or its SDC is missing"; \
	    echo "Estimate before routing, both levels: IR ESTIMATE FAIL"; exit 1; fi; \
	  echo "IR estimate before routing, $$level: $$odb copied, md5 $$(md5sum < $$odb | cut -c1-12)"; \
	done
	@$(call ir_session,rxa_partition,fakeregfile_64x64 3.0,,)
	@partition_mw=$$(awk '$$1 == "power_mw" {print $$2}' $(IR_BUILD)/rxa_partition/result.txt); \
	$(call ir_session,rxa_tile,fakeram_256x128 8.0 rxa_partition $$partition_mw,$(IR_SOURCES),rxa_partition)
	@awk -v note="$(IR_NOTE)" -v part=0.6 -v tile=1.4 -v total=2.0 ' \
	  $$1 ~ /^drop_pct\./ { rail = substr($$1, 10); drop[FILENAME ~ /rxa_tile/ ? "tile" : "part", rail] = $$2 } \
	  END { \
	    failed = 0; \
	    printf "IR %s: %-5s %14s %14s %10s\n", note, "Rail", "Partition %", "Tile %", "Sum %"; \
	    split("VDD VSS", rails, " "); \
	    for (i = 1; i <= 2; i++) { \
	      rail = rails[i]; \
	      if (!((("part", rail) in drop) && (("tile", rail) in drop))) { \
	        printf "IR %s: %s has no figure at one level\n", note, rail; failed = 1; continue } \
	      p = drop["part", rail]; t = drop["tile", rail]; \
	      printf "IR %s: %-5s %14.3f %14.3f %10.3f\n", note, rail, p, t, p + t; \
	      failed = failed || p > part || t > tile || p + t > total } \
	    printf "IR %s: %-5s %14.2f %14.2f %10.2f\n", note, "Limit", part, tile, total; \
	    print "Estimate before routing, both levels: IR ESTIMATE " (failed ? "FAIL" : "PASS"); \
	    exit failed }' $(IR_BUILD)/rxa_partition/result.txt $(IR_BUILD)/rxa_tile/result.txt

# ----------------------------------------------------------------------------
# Padding, clock trunks and reserved M7 tracks
# ----------------------------------------------------------------------------
tile-rules:
	mkdir -p $(HIER_OUT)
	$(PYTHON) $(HIER_PROJECT)/scripts/check_rules.py $(HIER_TILE_DEF) --lef $(HIER_TILE_LEFS) \
	  --checks padding trunks reserved --clock core_clk --layers M6 M7 \
	  --reserved-layer M7 --reserved-period 4 --kit-tracks $(HIER_KIT_TRACKS) --json $(HIER_OUT)/tile_rules.json

# ----------------------------------------------------------------------------
# Self-test on the cases
# ----------------------------------------------------------------------------
# Each check passes on its good case and fails on each bad one. The toy
# tile chains four copies of a two-register block and clocks a small SRAM.
# Its netlists, SPEF and DEF are generated into the build folder on every
# run, because the repository keeps no netlist, parasitics or layout.
HIER_TEST   = $(HIER_BUILD)/selftest
HIER_INPUTS = $(HIER_TEST)/inputs
HIER_TOY    = HIER_TOP=hier_flat_tile HIER_BLOCK=hier_flat_part HIER_OUT=$(HIER_TEST) \
              HIER_TILE_NETLIST=$(HIER_INPUTS)/hier_flat_tile.v HIER_PART_NETLIST=$(HIER_INPUTS)/hier_flat_part.v \
              HIER_TILE_SPEF_slow=$(HIER_INPUTS)/hier_flat_tile.spef HIER_TILE_SPEF_fast=$(HIER_INPUTS)/hier_flat_tile.spef \
              HIER_PART_SPEF_slow=$(HIER_INPUTS)/hier_flat_part.spef HIER_PART_SPEF_fast=$(HIER_INPUTS)/hier_flat_part.spef \
              HIER_SDC=$(HIER_CASES)/hier_flat.sdc HIER_UNTIMED_FROM= \
              "HIER_LIBERTY_slow=$(call hier_toy_liberty,SS)" "HIER_LIBERTY_fast=$(call hier_toy_liberty,FF)"
hier_toy_liberty = $(addprefix $(HIER_LIB_DIR)/,asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
                     asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz fakeram_512x8.lib)
HIER_SUB  = $(MAKE) --no-print-directory -f $(HIER_PROJECT)/scripts/hier.mk

# $(1) case name, $(2) command, $(3) pass or fail as the command must end,
# $(4) a pattern that its output must hold, so a bad case fails for its reason.
hier_case = if $(2) > $(HIER_TEST)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
            grep -E " (PASS|FAIL)$$|^Error|IR figure missing" $(HIER_TEST)/$(1).log | sed 's/^/  /'; \
            if [ $$result = $(3) ] && grep -q -E "$(4)" $(HIER_TEST)/$(1).log; then \
              echo "$(1): $$result as expected"; passes=$$((passes + 1)); else \
              echo "$(1): $$result, expected $(3) with '$(4)'"; cat $(HIER_TEST)/$(1).log; failures=$$((failures + 1)); fi

HIER_IR = $(PYTHON) $(HIER_PROJECT)/scripts/ir_sum.py --level rxa_partition $(HIER_CASES)/hier_ir_partition.json 0.6 \
            --total-pct 2.0 --level rxa_tile
HIER_M7 = $(PYTHON) $(HIER_PROJECT)/scripts/check_rules.py --lef $(HIER_LEFS) --checks reserved \
            --kit-tracks $(HIER_KIT_TRACKS)
HIER_CELLS = $(PYTHON) $(HIER_PROJECT)/scripts/check_rules.py --lef $(HIER_CELL_LEFS) --checks padding trunks \
               --layers M6 M7 --clock core_clk

hier-selftest:
	mkdir -p $(HIER_TEST)
	rm -rf $(HIER_INPUTS)
	$(PYTHON) $(HIER_PROJECT)/tests/hier/toy_inputs.py $(HIER_INPUTS)
	sed '/^\*D_NET p12 /,/^\*END/d' $(HIER_INPUTS)/hier_flat_tile.spef > $(HIER_TEST)/hier_flat_tile_open.spef
	grep -v dout $(HIER_CASES)/hier_flat.sdc > $(HIER_TEST)/hier_flat_unconstrained.sdc
	sed 's/ clk_top:2 u_part3:core_clk 40$$/ clk_top:2 u_part3:core_clk 60000/' \
	  $(HIER_INPUTS)/hier_flat_tile.spef > $(HIER_TEST)/hier_flat_tile_skewed.spef
	@passes=0; failures=0; \
	$(call hier_case,flat_good,$(HIER_SUB) flat-timing $(HIER_TOY),pass,FLAT TIMING PASS); \
	$(call hier_case,flat_mean_arrival,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_SDC=$(HIER_CASES)/hier_flat_mean.sdc,pass,FLAT TIMING PASS); \
	$(call hier_case,flat_tight_period,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_SDC=$(HIER_CASES)/hier_flat_tight.sdc,fail,Setup WNS +-[0-9]); \
	$(call hier_case,flat_missing_spef,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_PART_SPEF_fast=$(HIER_TEST)/none.spef,fail,none.spef is missing); \
	$(call hier_case,flat_open_net,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_TILE_SPEF_slow=$(HIER_TEST)/hier_flat_tile_open.spef,fail,Unannotated drivers +1$$); \
	$(call hier_case,flat_unconstrained,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_SDC=$(HIER_TEST)/hier_flat_unconstrained.sdc,fail,Unconstrained endpoints +1$$); \
	$(call hier_case,flat_untimed_listed,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_SDC=$(HIER_CASES)/hier_flat_false_in.sdc HIER_UNTIMED_FROM=din,pass,Untimed by the mode +1$$); \
	$(call hier_case,flat_untimed_unlisted,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_SDC=$(HIER_CASES)/hier_flat_false_in.sdc,fail,Unconstrained endpoints +1$$); \
	$(call hier_case,flat_untimed_no_port,$(HIER_SUB) flat-timing $(HIER_TOY) HIER_UNTIMED_FROM=nowhere,fail,no port matches nowhere); \
	$(call hier_case,flat_missing_copy,$(HIER_SUB) flat-timing $(HIER_TOY) "HIER_INSTANCES=u_part0 u_part1 u_part2",fail,the copies of hier_flat_part are); \
	$(call hier_case,clock_good,$(HIER_SUB) clock-hierarchy $(HIER_TOY),pass,CLOCK HIERARCHY PASS); \
	$(call hier_case,clock_skewed,$(HIER_SUB) clock-hierarchy $(HIER_TOY) HIER_TILE_SPEF_slow=$(HIER_TEST)/hier_flat_tile_skewed.spef,fail,Skew +1[0-9][0-9]\.[0-9] ps); \
	$(call hier_case,ir_good,$(HIER_IR) $(HIER_CASES)/hier_ir_tile.json 1.4,pass,IR SUM PASS); \
	$(call hier_case,ir_over,$(HIER_IR) $(HIER_CASES)/hier_ir_tile_over.json 1.4,fail,over its 1.4); \
	$(call hier_case,ir_open,$(HIER_IR) $(HIER_CASES)/hier_ir_tile_open.json 1.4,fail,hier_ir_tile_open.json \(OPEN\)); \
	$(call hier_case,ir_error,$(HIER_IR) $(HIER_CASES)/hier_ir_tile_error.json 1.4,fail,the ir check error); \
	$(call hier_case,ir_missing,$(HIER_IR) $(HIER_TEST)/none.json 1.4,fail,cannot be read); \
	$(call hier_case,ir_estimate_missing,$(HIER_SUB) ir-estimate IR_BUILD=$(HIER_TEST)/ir IR_PART_ODB=$(HIER_TEST)/none.odb,fail,none.odb or its SDC is missing); \
	$(call hier_case,m7_good,$(HIER_M7) $(HIER_INPUTS)/hier_m7_routed.def,pass,RULES PASS); \
	$(call hier_case,m7_reserved,$(HIER_M7) $(HIER_INPUTS)/hier_m7_reserved.def,fail,4 shapes on reserved tracks); \
	$(call hier_case,m7_supply,$(HIER_M7) $(HIER_INPUTS)/hier_m7_supply.def,fail,2 shapes on reserved tracks); \
	$(call hier_case,m7_unrouted,$(HIER_M7) $(HIER_INPUTS)/hier_m7_placed.def,fail,the layout is not routed); \
	$(call hier_case,cells_good,$(HIER_CELLS) $(HIER_INPUTS)/hier_cells_good.def,pass,RULES PASS); \
	$(call hier_case,cells_padding,$(HIER_CELLS) $(HIER_INPUTS)/hier_cells_padding.def,fail,1 violations); \
	$(call hier_case,cells_trunk,$(HIER_CELLS) $(HIER_INPUTS)/hier_cells_trunk.def,fail,1 trunk wires off their layers); \
	$(call hier_case,cells_master,$(HIER_CELLS) $(HIER_INPUTS)/hier_cells_master.def,fail,no LEF master); \
	echo "$$passes passed, $$failures failed"; \
	exit $$failures
