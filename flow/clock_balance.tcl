# Core clock balance behind the tree builder, at the slow corner
# Each tap's tree takes as many levels as its sinks need, so the branches' registers arrive
# apart (the west column, with the fewest sinks, first). Delay cells ahead of each early branch's
# last stage bring its mean to the latest one. The SRAMs' own trees are shallower still, and may
# lead the registers by CLOCK_SRAM_LEAD at most, which keeps their reads early within the skew
# target; each SRAM clock pin that leads further gets delay cells or buffers of its own.

source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_delay.tcl]

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set port $::env(CLOCK_BALANCE_PORT)
set added 0

set ::clock_delay_master $delay_cell
set ::clock_balance_cells 0

# Mean arrival of each branch's registers
proc branch_means {port} {
  estimate_parasitics -placement
  set sums [dict create]
  foreach sink [clock_sinks $port] {
    lassign $sink name branch macro
    if {$macro || $branch == "trunk"} {
      continue
    }
    if {![dict exists $sums $branch]} {
      dict set sums $branch 0.0
      dict set counts $branch 0
    }
    dict incr counts $branch
    dict set sums $branch [expr {[dict get $sums $branch] + [sink_arrival $name]}]
  }
  set means [dict create]
  dict for {branch sum} $sums {
    dict set means $branch [expr {$sum / [dict get $counts $branch]}]
  }
  return $means
}

# Branches: pad the earliest until every mean is within half a delay cell of the latest
set step {}
for {set round 0} {$round < 40} {incr round} {
  set means [branch_means $port]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest_branch {}
  dict for {branch mean} $means {
    if {$earliest_branch == {} || $mean < [dict get $means $earliest_branch]} {
      set earliest_branch $branch
    }
  }
  set gap [expr {$latest - [dict get $means $earliest_branch]}]
  if {$step != {} && $gap < $step / 2.0} {
    break
  }
  set last {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_branch_${earliest_branch}_(\[0-9\]+)\$" [$inst getName] -> stage] && ($last == {} || $stage > [lindex $last 0])} {
      set last [list $stage $inst]
    }
  }
  delay_before [[lindex $last 1] findITerm A]
  # A twin on the same input (clock_fanout.tcl) takes a delay cell of its own, so both keep one load
  set twin [$block findInst [[lindex $last 1] getName]_twin]
  if {$twin != "NULL"} {
    delay_before [$twin findITerm A]
  }
  if {$step == {}} {
    set before [dict get $means $earliest_branch]
    set step [expr {[dict get [branch_means $port] $earliest_branch] - $before}]
  }
}
set means [branch_means $port]
dict for {branch mean} $means {
  utl::info FLW 91 [format "Core clock branch %s: registers' mean arrival %.3f ns." $branch $mean]
}

# SRAM clock pins lead the latest register by CLOCK_SRAM_LEAD at most and CLOCK_SRAM_LEAD_MIN at
# least, so that their reads start early and the pins stay within the skew target
set latest_register -Inf
set srams {}
foreach sink [clock_sinks $port] {
  lassign $sink name branch macro
  if {$macro} {
    lappend srams $name
  } else {
    set latest_register [expr {max($latest_register, [sink_arrival $name])}]
  }
}
set floor [expr {$latest_register - $::env(CLOCK_SRAM_LEAD)}]
set ceiling [expr {$latest_register - $::env(CLOCK_SRAM_LEAD_MIN)}]
utl::info FLW 96 [format "Useful skew: SRAM clock pins %.2f to %.2f ns ahead of the latest register, for the SRAM reads, which bind; their inputs have slack to spare." \
  $::env(CLOCK_SRAM_LEAD_MIN) $::env(CLOCK_SRAM_LEAD)]
set pin_ceilings [dict create]
foreach name $srams {
  set pin_ceiling [sram_pin_ceiling $name $ceiling $::env(CLOCK_SRAM_READ_LEAD)]
  dict set pin_ceilings $name $pin_ceiling
  lead_sram_pins [list $name] [expr {min($floor, $pin_ceiling)}] $pin_ceiling \
    [list $delay_cell [[ord::get_db] findMaster $::env(CLOCK_SRAM_DELAY_CELL)]] {estimate_parasitics -placement}
}
set ::clock_delay_master $delay_cell
set late {}
foreach name $srams {
  if {[sink_arrival $name] > [dict get $pin_ceilings $name]} {
    lappend late [format "%s %.3f" $name [sink_arrival $name]]
  }
}
if {$late != {}} {
  utl::warn FLW 93 "SRAM clock pins later than their ceilings (at most [format %.3f $ceiling] ns): [join $late {, }]."
}
utl::info FLW 92 [format "Core clock balance: %d delay cells, latest register %.3f ns, SRAM clock pins from %.3f to %.3f ns." \
  $::clock_balance_cells $latest_register $floor $ceiling]
