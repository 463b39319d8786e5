# ============================================================================
# pdn.tcl : tile power grid, M7 to M9 over the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 line groups
# ----------------------------------------------------------------------------
# Between two reserved M7 tracks only three minimum-width lines fit, so each
# net takes all three free tracks of one gap. A VDD group stands every 5.12 um
# (20 gaps) with its VSS group 10 gaps further on. Offsets count from the
# core edge to the lines' west edges, from the first reserved track.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m7     [[[ord::get_db] getTech] findLayer M7]
set track_origin [expr {double([lindex [[$block findTrackGrid $m7] getGridPatternX 0] 0]) / $micron - 0.064}]
set core_llx     [expr {double([[$block getCoreArea] xMin]) / $micron}]
set group_pitch  5.120
set line_width   0.032
set gap_start    [expr {$track_origin + 0.064 - $line_width / 2 - $core_llx}]
while {$gap_start < 0} {
  set gap_start [expr {$gap_start + 0.256}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5 and M6 straps serve the top's own rows and reach the banks'
# M4 bars. The M7 groups cross the partitions' M6 pins, and M8 and M9 carry
# the tile's current from the chip's bumps. Pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach lane {0 1 2} {
  add_pdn_stripe -grid core -layer M7 -width $line_width -spacing [expr {$group_pitch / 2 - $line_width}] \
    -pitch $group_pitch -offset [expr {$gap_start + $lane * 0.064}] -nets {VDD VSS}
}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.000

# pdngen's default via arrays break the kit's cut spacing above M6, so the
# M6 to M7 and M8 to M9 connections get the cut pitches the deck accepts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partition grid ends in M6 straps that are its pins. The M7 groups
# pass over them and take them up.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells rxa_partition -orient {R0 MX MY R180} -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The banks bring VDD and VSS on M4 bars across their width, which the M5
# straps above them pick up.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells fakeram_256x128 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
