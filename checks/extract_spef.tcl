# Extraction of a routed DEF with the kit's rules, as sign-off reads it
# Usage: EXTRACT_DEF=routed.def EXTRACT_SPEF=out.spef openroad -exit checks/extract_spef.tcl

source flow/settings/common.tcl

read_libraries
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $RCX_RULES
write_spef $::env(EXTRACT_SPEF)
