# Cut resistances as the kit's technology LEF gives them, for the estimates and the extractor alike.
# The platform's RC settings, which the flow applies and the database keeps, put 2 ohm on Via1 to
# Via4 against the LEF's 20, which sign-off takes.

set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"}]
set tech [ord::get_db_tech]
set channel [open $tech_lef]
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
    # set_layer_rc takes the timer's resistance unit: kilohm once Liberty is read, ohm before
    set_layer_rc -via $layer -resistance [expr {$ohms / [sta::unit_scale resistance]}]
    lappend cuts "$layer $ohms"
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer} {
    set layer {}
    set cut 0
  }
}
close $channel
if {$cuts == {}} {
  utl::error FLW 201 "No cut resistance in $tech_lef."
}
utl::info FLW 202 "Cut resistances in ohm: [join $cuts {, }]."
