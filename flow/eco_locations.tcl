# Instance centres of a routed database, in microns, for the ECO's choice among equal nets; names as the netlist writes them, without escapes

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set channel [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel [format "%s\t%.2f\t%.2f" [string map {\\ {}} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2 * $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]]
}
close $channel
