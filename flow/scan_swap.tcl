# Scan flops: every flop becomes its scan twin under the same name, with its scan enable on
# the scan_en pad and its scan input on its own output until the chains are stitched. Scan
# flops that synthesis chose for their set pin get the same connections.

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [pad_core_net scan_en]
set twins [scan_twins]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[is_scan_flop $inst]} {
    set scan $inst
    incr kept
  } else {
    continue
  }

  foreach {pin net} [list SCE $scan_enable SCD [flop_output_net $scan]] {
    set iterm [$scan findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    drop_unloaded_tie $old
  }
}
utl::info FLW 20 "Scan flops: $swapped swapped, $kept already scan flops."
