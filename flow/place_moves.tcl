# Cells moved after global placement, before the repairs and detailed placement

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] flash_clock.tcl]
source [file join [file dirname [info script]] pad_drivers.tcl]
source [file join [file dirname [info script]] flash_registers.tcl]
