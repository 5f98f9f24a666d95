# Extraction of the final layout at nominal RC

read_db $::env(DATABASE)
source $::env(EXTRACTION_HOOK)

# Cut resistances as the kit's technology LEF gives them. The platform's RC settings, which the flow
# applies and the database keeps, put 2 ohm on Via1 to Via4 against the LEF's 20.
set tech [ord::get_db_tech]
set channel [open $::env(TECH_LEF)]
set layer {}
set cut 0
set cuts {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    lappend cuts "$layer $ohms"
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer} {
    set layer {}
    set cut 0
  }
}
close $channel
if {$cuts == {}} {
  utl::error FLW 201 "No cut resistance in $::env(TECH_LEF)."
}
utl::info FLW 202 "Cut resistances in ohm: [join $cuts {, }]."

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
