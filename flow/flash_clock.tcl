# Flash clock buffers from its divider's register to the flash_sck pad
# The buffer after the divider's register goes to the core edge at the pad's pin and takes a strong
# size, so the pad sees a sharp input and flash_dq's output hold against flash_sck stays positive
# (run flow-11). The register stays by its logic, because at the pad its reset's recovery in shift
# missed placed timing (run flow-12), and a second buffer beside it drives the wire to the pad. Repair
# took out a plain buffer there and left the wire to two small inverters, so this one is kept from
# repair.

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
  utl::error FLW 190 "The flash clock buffer is not driven by its divider's register."
}
$buffer swapMaster [[ord::get_db] findMaster $::env(FLASH_CLOCK_BUFFER)]
$buffer setLocation $x $y

set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLASH_CLOCK_BUFFER)] flash_clock_repeater]
$repeater setLocation {*}[$register getLocation]
$repeater setPlacementStatus PLACED
set wire [odb::dbNet_create $block flash_clock_wire]
$wire setSigType CLOCK
[$repeater findITerm A] connect [[$buffer findITerm A] getNet]
[$repeater findITerm X] connect $wire
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $wire
global_connect
$repeater setDoNotTouch 1
utl::info FLW 191 "Flash clock: a buffer beside [$register getName] and one beside the flash_sck pad ($::env(FLASH_CLOCK_BUFFER))."
