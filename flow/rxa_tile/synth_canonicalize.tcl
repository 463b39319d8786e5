# ============================================================================
# synth_canonicalize.tcl : tile synthesis, partition as a bare cell
# ============================================================================

# The black-boxed partition carries its localparams and loop variables as
# cell parameters, which OpenSTA's netlist reader rejects. They are removed,
# since the hardened block has one fixed form.
set dump [tee -q -s result.string dump t:rxa_partition]
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:rxa_partition
}
