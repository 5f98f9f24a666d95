# Scan flops: every flop becomes its scan twin under the same name, with its scan enable on
# the scan_en pad and its scan input on its own output until the chains are stitched

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [pad_core_net scan_en]

set twins [scan_twins]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $twins [$master getName]]]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [flop_output_net $scan]
  incr swapped
}
utl::info FLW 20 "Scan flops: $swapped swapped."
