# ============================================================================
# route_more.tcl : second detailed route over the routed tile
# ============================================================================

# The first detailed route stops after its seventh pass, and in T44 it left
# 148 violations under bank 2. A second call starts again from the routed
# wires, keeps every clean net and works only where violations stand: from
# T44's database it took 12 passes to none.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_more.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_more.log \
  -droute_end_iter $::env(DETAILED_ROUTE_MORE_ITERATION) -verbose 1
