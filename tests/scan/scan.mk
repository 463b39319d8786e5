# ============================================================================
# scan.mk : scan shift simulation of the partition and the tile
# ============================================================================
# Included by the Makefile, or run alone as 'make -f tests/scan/scan.mk'.

SCAN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_DIR     := $(SCAN_PROJECT)/tests/scan
SCAN_WORK    ?= $(SCAN_PROJECT)/build/scan

FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
SCAN_THREADS ?= 2

# A database (.odb) is written out as Verilog first; a netlist (.v) is read
# as it is.
SCAN_PARTITION      ?= $(SCAN_PROJECT)/build/flow/rxa_partition/results/asap7/rxa_partition/base/3_3_place_gp.odb
SCAN_TILE           ?= $(SCAN_PROJECT)/build/flow_tile/results/asap7/rxa_tile/base/3_3_place_gp.odb
SCAN_TILE_PARTITION ?= $(SCAN_PARTITION)

.PHONY: scan-partition scan-tile scan-selftest

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models come from the slow Liberty of each Vt. The kit's clock
# gates have no function there and are modelled in models/clock_gates.v.
SCAN_LIBERTY = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(foreach vt,LVT SLVT RVT, \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS  = $(SCAN_WORK)/cells.v $(SCAN_DIR)/models/clock_gates.v $(SCAN_DIR)/models/macros.v

$(SCAN_WORK)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN_WORK)
	@test -n "$(strip $(SCAN_LIBERTY))" || { echo "scan: no kit Liberty under $(FLOW_HOME)" >&2; exit 1; }
	$(YOSYS) -q -l $(SCAN_WORK)/cells.log \
	  -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# $(1) database or netlist, $(2) netlist to write. The database is copied
# first, since its flow may write it again meanwhile.
scan_netlist = mkdir -p $(dir $(2)) && case "$(1)" in \
  *.odb) cp $(1) $(2:.v=.odb) && SCAN_ODB=$(2:.v=.odb) SCAN_NETLIST=$(2) \
           $(OPENROAD) -threads 1 -no_init -exit $(SCAN_DIR)/netlist.tcl > $(2:.v=.log) 2>&1 ;; \
  *.v)   cp $(1) $(2) ;; \
  *)     echo "scan: $(1) is neither a database nor a netlist" >&2; false ;; \
  esac && test -s $(2)

SCAN_SHIFT = $(PYTHON) $(SCAN_DIR)/scan_shift.py --models $(SCAN_MODELS) --threads $(SCAN_THREADS)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
scan-partition: $(SCAN_WORK)/cells.v
	rm -rf $(SCAN_WORK)/partition
	$(call scan_netlist,$(SCAN_PARTITION),$(SCAN_WORK)/partition/rxa_partition.v)
	$(SCAN_SHIFT) $(SCAN_WORK)/partition/rxa_partition.v --top rxa_partition \
	  --clocks core_clk --resets core_rst_n --domains 0-5=core_clk --work $(SCAN_WORK)/partition \
	  > $(SCAN_WORK)/partition/report.txt; status=$$?; cat $(SCAN_WORK)/partition/report.txt; exit $$status

# The partition's netlist is placed into each of the four instances, which
# the tile's database holds as black boxes.
scan-tile: $(SCAN_WORK)/cells.v
	rm -rf $(SCAN_WORK)/tile
	$(call scan_netlist,$(SCAN_TILE),$(SCAN_WORK)/tile/rxa_tile.v)
	$(call scan_netlist,$(SCAN_TILE_PARTITION),$(SCAN_WORK)/tile/rxa_partition.v)
	$(SCAN_SHIFT) $(SCAN_WORK)/tile/rxa_tile.v $(SCAN_WORK)/tile/rxa_partition.v --top rxa_tile \
	  --clocks core_clk fab_clk --resets core_rst_n fab_rst_n --domains 0-31=core_clk 32=fab_clk \
	  --work $(SCAN_WORK)/tile \
	  > $(SCAN_WORK)/tile/report.txt; status=$$?; cat $(SCAN_WORK)/tile/report.txt; exit $$status

# ----------------------------------------------------------------------------
# Self-test on broken netlists
# ----------------------------------------------------------------------------
# Each copy of the partition has one scan pin reconnected, and the check
# must fail on exactly the chain that holds it. With SI moved, the trace
# finds a fork; with SE tied low, only the simulation can see the fault.
SCAN_SELFTEST = $(SCAN_WORK)/selftest

scan-selftest: $(SCAN_WORK)/cells.v
	rm -rf $(SCAN_SELFTEST)
	$(call scan_netlist,$(SCAN_PARTITION),$(SCAN_SELFTEST)/rxa_partition.v)
	$(PYTHON) $(SCAN_DIR)/break_chain.py $(SCAN_SELFTEST)/rxa_partition.v $(SCAN_SELFTEST)/si/rxa_partition.v \
	  --top rxa_partition --models $(SCAN_MODELS) --chain 2 --position 100 --pin SI
	$(PYTHON) $(SCAN_DIR)/break_chain.py $(SCAN_SELFTEST)/rxa_partition.v $(SCAN_SELFTEST)/se/rxa_partition.v \
	  --top rxa_partition --models $(SCAN_MODELS) --chain 4 --position 300 --pin SE
	for case in si:2 se:4; do \
	  name=$${case%:*}; chain=$${case#*:}; \
	  if $(SCAN_SHIFT) $(SCAN_SELFTEST)/$$name/rxa_partition.v --top rxa_partition --clocks core_clk \
	       --resets core_rst_n --domains 0-5=core_clk --work $(SCAN_SELFTEST)/$$name \
	       > $(SCAN_SELFTEST)/$$name/report.txt; then \
	    echo "scan selftest: the check passed the $$name case"; exit 1; \
	  fi; \
	  cat $(SCAN_SELFTEST)/$$name/report.txt; \
	  failed=$$(grep -c "FAIL (" $(SCAN_SELFTEST)/$$name/report.txt); \
	  grep -Eq "^ +$$chain .*FAIL \(" $(SCAN_SELFTEST)/$$name/report.txt && test "$$failed" = 1 || \
	    { echo "scan selftest: the $$name case did not fail on chain $$chain alone"; exit 1; }; \
	done
	@echo "SCAN SELFTEST PASS"
