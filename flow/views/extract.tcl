# Extraction of the final layout at nominal RC

read_db $::env(DATABASE)
source $::env(EXTRACTION_HOOK)

source [file join [file dirname [info script]] .. cut_resistance.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
