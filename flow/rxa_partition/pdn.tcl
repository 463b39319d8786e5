# ============================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 with their M2 twins follow the rows. M6 straps at 5.4 um are
# the pins that the tile joins from M7. The drop is set by the M5 pitch,
# since every rail reaches M5 through single-cut via stacks and the field
# macros' M4 bars meet only the M5 straps above them. At 2.7 um the worst
# drop was 0.44% beside a macro column, at 1.35 um 0.23%, and M6 at half
# its pitch changed neither. The partition's share is 0.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Field macros
# ----------------------------------------------------------------------------
# The macros bring VDD and VSS on M4 bars across their width, which the M5
# straps above them pick up.
define_pdn_grid -name field_macros -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid field_macros -layers {M4 M5}
