# Flash port output registers beside their pads
# The flash sequencer sits with the host logic, about 1.4 mm from the west pads, and its output registers
# drove the pads over that distance: repair left two weak buffers on the output enable's net, which feeds
# all eight flash_dq pads, and its port path missed by 0.42 ns at 8.51 ns after routing. Each register
# that drives a flash pad's input (through buffers) now stands FLASH_REGISTER_INSET um inside the centre
# of its pad drivers, so the long wire moves to its data input, which has a whole host_clk cycle.
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set inset [expr {round($::env(FLASH_REGISTER_INSET) * [$block getDbUnitsPerMicron])}]
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_flash_(dq_[0-7]|cs_n)_(c2p|c2p_en)_driver$} [$inst getName]]} {
    continue
  }
  lassign [net_source [[$inst findITerm A] getNet]] net inverted
  set source [expr {$net == "NULL" ? "NULL" : [net_driver $net]}]
  if {$source == "NULL" || [[$source getInst] findITerm CLK] == "NULL"} {
    continue
  }
  dict lappend drivers [[$source getInst] getName] $inst
}
if {[dict size $drivers] == 0} {
  utl::error FLW 225 "No register drives a flash pad's driver."
}

set moved 0
dict for {name pad_drivers} $drivers {
  set sum_x 0
  set sum_y 0
  foreach driver $pad_drivers {
    lassign [$driver getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pad_drivers]
  set register [$block findInst $name]
  $register setLocation [expr {$sum_x / $count + $inset}] [expr {$sum_y / $count}]
  incr moved
}
utl::info FLW 226 "Flash port: $moved output registers beside their pads."
