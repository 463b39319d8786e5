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
# The placed block has no signal wires yet, so the obstruction is drawn
# over M1 to M6 whatever the database holds. The top routes over it on M7
# only.
if {$::env(VIEW_LEF) ne ""} {
  set raw_lef [file join $view_dir rxa_partition_raw.lef]
  write_abstract_lef $raw_lef

  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [format %.3f [expr {double([$die dx]) / $micron}]]
  set height [format %.3f [expr {double([$die dy]) / $micron}]]

  set source [open $raw_lef]
  set text [read $source]
  close $source

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    append obstruction "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;\n"
  }
  append obstruction "  END\n"

  # Whatever obstruction the writer drew is replaced by the full one.
  regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
  regsub {\nEND rxa_partition\n} $text "\n${obstruction}END rxa_partition\n" text

  set sink [open $::env(VIEW_LEF) w]
  puts -nonewline $sink $text
  close $sink
  utl::info FLW 941 "Partition abstract $width x $height um written to $::env(VIEW_LEF)."
}
