# Extraction hook for laypnr, sourced by the final report, the ECO and the fill estimate

# The bond pads are taken off their nets while laypnr extracts, and put back after. Once Liberty is
# loaded, its extractor reads the pin of a cell without a timing model as wire and would give each port
# net the bond pad's plates on Metal2 to TopMetal2 (1.6 pF). It also joins that pin to the port's Metal5
# shape through one 20 ohm cut a layer (60 ohm). Sign-off's extraction keeps no parasitics for these
# nets. Without its bond pad a port net reads as open, and -allow_connection_faults keeps the parasitics
# of every net.
rename extract_parasitics laypnr_extract_parasitics
proc extract_parasitics {args} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match COVER* [[$inst getMaster] getType]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        lappend detached $iterm $net
        $iterm disconnect
      }
    }
  }
  catch {laypnr_extract_parasitics -allow_connection_faults {*}$args} result options
  foreach {iterm net} $detached {
    $iterm connect $net
  }
  utl::info FLW 210 "Extraction with [expr {[llength $detached] / 2}] bond pads off their nets."
  return -options $options $result
}
