# SRAM read registers beside their macros
# Every SRAM output lands in a register with no logic before it, but the placer took some of these
# registers to the far side of their macro, and the wire round it made a data bank read miss setup by
# 0.33 ns (run flow-06). Each register that an SRAM output drives goes to the row just outside the
# halo at that pin, and detailed placement takes it to the nearest free site.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(SRAM_HALO) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isOutputSignal] || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
        continue
      }
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y_place [expr {[$box yMin] - $halo - [[$register getMaster] getHeight]}]
      } else {
        set y_place [expr {[$box yMax] + $halo}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y_place
      incr moved
    }
  }
}
utl::info FLW 180 "SRAM read registers: $moved moved beside their output pins."
