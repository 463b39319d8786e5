# ============================================================================
# full_obstruction.tcl : abstract with the partition's layers blocked whole
# ============================================================================

# The partition routes on M1 to M6 over its whole area, so its abstract
# blocks those layers from edge to edge and the tile routes over it on M7
# only. A database without signal wires (placed, or with its tree alone)
# occupies only some of them, and the writer's own obstruction would then
# leave M3 and M4 open. Whatever obstruction the writer drew is replaced.
proc write_full_obstruction_lef {lef_path} {
  set raw_lef "${lef_path}.raw"
  write_abstract_lef $raw_lef

  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [format %.3f [expr {double([$die dx]) / $micron}]]
  set height [format %.3f [expr {double([$die dy]) / $micron}]]

  set source [open $raw_lef]
  set text [read $source]
  close $source
  file delete $raw_lef

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    append obstruction "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;\n"
  }
  append obstruction "  END\n"

  regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
  if {![regsub {\nEND rxa_partition\n} $text "\n${obstruction}END rxa_partition\n" text]} {
    utl::error FLW 942 "No END rxa_partition in the abstract written to $raw_lef."
  }

  set sink [open $lef_path w]
  puts -nonewline $sink $text
  close $sink
  utl::info FLW 941 "Partition abstract $width x $height um written to $lef_path."
}
