# ============================================================================
# outline.tcl : tile outline from partition abstract and banks
# ============================================================================

# The height is two partitions, the middle channel and a band of rows
# along the north and south edges. The width is the west column, two
# partitions and the store, which holds four bank pairs and an edge strip on
# each side for the arbiter and the slice registers.
set db         [ord::get_db]
set micron     [[ord::get_db_block] getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set margin     0.270

set partition [$db findMaster rxa_partition]
set bank      [$db findMaster fakeram_256x128]
if {$partition eq "NULL" || $bank eq "NULL"} {
  utl::error FLW 951 "the partition abstract or the bank view is not loaded"
}
set partition_width  [expr {double([$partition getWidth]) / $micron}]
set partition_height [expr {double([$partition getHeight]) / $micron}]
set bank_width       [expr {double([$bank getWidth]) / $micron}]

set channel      [expr {$::env(TILE_CHANNEL_ROWS) * $row_height}]
set edge_rows    [expr {$::env(TILE_EDGE_ROWS) * $row_height}]
set pair_width   [expr {2 * $bank_width + $::env(TILE_PAIR_CHANNEL)}]
set store_width  [expr {2 * $::env(TILE_STORE_EDGE) + 4 * $pair_width}]
set core_width   [expr {$::env(TILE_COLUMN_WIDTH) + 2 * $partition_width + $store_width}]
set core_height  [expr {2 * $partition_height + $channel + 2 * $edge_rows}]
set core_width   [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height  [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 952 [format "Tile outline %.3f x %.3f um (%.2f:1): partition %.3f x %.3f, channel %.2f, store %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $channel $store_width]
