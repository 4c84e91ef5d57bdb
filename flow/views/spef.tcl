foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
set prefix $::env(VIEWS_PREFIX)

# PARASITICS
# The technology LEF gives the vias no resistance, so they take the
# platform's, as in sign-off. The ASAP7 rules hold a single model, so the slow
# corner's maximum RC and the fast corner's minimum RC come from one
# extraction, written twice.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${prefix}_slow.spef
write_spef ${prefix}_fast.spef
