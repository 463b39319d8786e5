# ============================================================================
# synth_canonicalize.tcl : tile synthesis, bare partition cell and arrays
# ============================================================================

# The black-boxed partition carries its localparams and loop variables as
# cell parameters, which OpenSTA's netlist reader rejects. They are removed,
# since the hardened block has one fixed form.
set dump [tee -q -s result.string dump t:rxa_partition]
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:rxa_partition
}

# Arrays are mapped to registers word by word before synthesis, which would
# otherwise widen the arbiter's shift queues into two long words whose bits
# keep no RTL name, so the RTL check cannot pair them.
memory_collect
memory_map
