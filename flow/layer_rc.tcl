# Wire and via parasitics for every stage of the flow: the platform's layer values, with the cut
# layers at the technology LEF's resistance
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
