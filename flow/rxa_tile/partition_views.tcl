# ============================================================================
# partition_views.tcl : partition abstract and timing view, one corner
# ============================================================================

# Run once for each corner, with that corner's libraries alone. With two
# corners loaded, the fast view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model adds the port driving cell to every arc (about 25 ps),
# which the top would count a second time, so the committed SDC is read
# without its set_driving_cell.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
set view_sdc [file join $view_dir rxa_partition_${corner}.sdc]
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $view_sdc

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Clock tree estimate
# ----------------------------------------------------------------------------
# A placed partition has no clock tree yet, so its clock pin would carry the
# whole clock net (717 fF) and an unbuffered insertion delay of 425 ps, and
# the tile's leaf buffer then drove it with a slew of 1.2 ns. A tree is
# built in this session alone, with the partition's own buffers, clusters
# and trunk wire, so that the views show a root buffer and a buffered
# insertion delay. The partition's database is not changed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rxa_partition_$corner [file join $view_dir rxa_partition_${corner}.lib]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW_LEF) ne ""} {
  source [file join $::env(PROJECT_DIR) flow lib full_obstruction.tcl]
  write_full_obstruction_lef $::env(VIEW_LEF)
}
