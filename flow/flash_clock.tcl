# Flash clock divider and its buffer beside the flash_sck pad
# The flash clock leaves its divider's register through a buffer to the pad. Placed by its logic, the
# buffer drove a long wire and gave the pad a 0.59 ns transition, which the pad turned into 4.9 ns to
# the board load (2.0 ns from a sharp input), so flash_dq, which changes half a flash clock phase after
# each edge, missed output hold by 0.08 ns (run flow-11). Both cells go to the core edge at the pad's
# pin, and the buffer takes a stronger size.

source [file join [file dirname [info script]] pads.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set pad [pad_of_port flash_sck]
lassign [[$pad findITerm c2p] getAvgXY] found pin_x pin_y
set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]

set buffer [$block findInst u_core.u_flash_seq.u_sck_buffer.u_cell]
set register {}
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set register [$iterm getInst]
  }
}
if {$register == {} || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
  utl::error FLW 130 "The flash clock buffer is not driven by its divider's register."
}
$buffer swapMaster [[ord::get_db] findMaster $::env(FLASH_CLOCK_BUFFER)]
$buffer setLocation $x $y
$register setLocation $x $y
utl::info FLW 131 "Flash clock: [$register getName] and its buffer ($::env(FLASH_CLOCK_BUFFER)) beside the flash_sck pad."
