# SRAM rows after the plan's floorplan
# From the north edge down: the north band, the two bank rows around the bank channel, the
# dictionary pair around the copy channel, the index pair and tag around the lookup channel,
# and the south band. Each pair faces its channel: the upper row in R0 (pins down), the lower
# row in MX (pins up). The banks sit at the east edge, which leaves the west column free of macros.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set halo $::env(SRAM_HALO)
set north_band 180
set bank_channel 120
set copy_channel 110
set lookup_channel 110
set pair_spacing 200
set row_gap 40
set east_corridor 40

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Origins on the placement grid, measured from the core's corner
proc place_sram {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [snap $x [expr {[$core xMin] / double($dbu)}] [expr {[$site getWidth] / double($dbu)}]]
  set y [snap $y [expr {[$core yMin] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank0 [find_macro *u_data_bank0*]
set bank1 [find_macro *u_data_bank1*]
set bank2 [find_macro *u_data_bank2*]
set bank3 [find_macro *u_data_bank3*]
set dict_even [find_macro *u_dict_even*]
set dict_odd [find_macro *u_dict_odd*]
set index0 [find_macro *u_index0*]
set index1 [find_macro *u_index1*]
set tag [find_macro *u_tag*]

# Columns: the banks against the east edge but for a corridor to the east pads, the other macros
# aligned with bank 0. No wire crosses a bank on Metal2 or Metal4, so the corridor, the gaps
# between the banks and the west column carry every upright wire of the bank channel.
set east_column [expr {$core_right - $halo - $east_corridor - [macro_width $bank1]}]
set west_column [expr {$east_column - $row_gap - [macro_width $bank0]}]
set tag_column [expr {$west_column + [macro_width $index1] + $row_gap}]

# Rows, from the north edge down
set bank_upper [expr {$core_top - $north_band - [macro_height $bank0]}]
set bank_lower [expr {$bank_upper - $bank_channel - [macro_height $bank2]}]
set dict_upper [expr {$bank_lower - $pair_spacing - [macro_height $dict_even]}]
set dict_lower [expr {$dict_upper - $copy_channel - [macro_height $dict_odd]}]
set index_upper [expr {$dict_lower - $pair_spacing - [macro_height $index0]}]
set index_lower [expr {$index_upper - $lookup_channel - [macro_height $index1]}]

place_sram $bank0 $west_column $bank_upper R0
place_sram $bank1 $east_column $bank_upper R0
place_sram $bank2 $west_column $bank_lower MX
place_sram $bank3 $east_column $bank_lower MX
place_sram $dict_even $west_column $dict_upper R0
place_sram $dict_odd $west_column $dict_lower MX
place_sram $index0 $west_column $index_upper R0
place_sram $index1 $west_column $index_lower MX
place_sram $tag $tag_column $index_lower MX

# Halos: no cell within 20 um of a macro
foreach inst [list $bank0 $bank1 $bank2 $bank3 $dict_even $dict_odd $index0 $index1 $tag] {
  set box [$inst getBBox]
  set margin [expr {int($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Channel mouths: soft blockages keep the placer's cells out of each channel's ends, where
# its wires enter, while repair can still put buffers there
set mouth 40
set channels [list \
  [list $bank_upper [expr {$bank_lower + [macro_height $bank2]}] $west_column $core_right] \
  [list $dict_upper [expr {$dict_lower + [macro_height $dict_odd]}] $west_column \
    [expr {$west_column + [macro_width $dict_even]}]] \
  [list $index_upper [expr {$index_lower + [macro_height $index1]}] $west_column \
    [expr {$tag_column + [macro_width $tag]}]]]
foreach channel $channels {
  lassign $channel top bottom left right
  set low [expr {int(($bottom + $halo) * $dbu)}]
  set high [expr {int(($top - $halo) * $dbu)}]
  foreach {from to} [list [expr {$left - $halo - $mouth}] [expr {$left - $halo}] \
                          [expr {min($right + $halo, $core_right - $mouth)}] [expr {min($right + $halo + $mouth, $core_right)}]] {
    set blockage [odb::dbBlockage_create $block [expr {int($from * $dbu)}] $low [expr {int($to * $dbu)}] $high]
    $blockage setSoft
  }
}
