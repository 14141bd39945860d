# ---------------------------------------------------------------------------
# extract_spef.tcl  Parasitics of a routed DEF for timing
# ---------------------------------------------------------------------------
# Environment: EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF, RCX_RULES.
# Run by OpenROAD from the DEF. The layout tool's own extraction read about
# 10% more wire capacitance than the sign-off extraction on the routed top,
# and 13.7 ps less setup slack on the same paths.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take the platform's
# values for wire estimates, in ohms a cut, and V9 that of V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
