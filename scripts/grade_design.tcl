# Writes a speed grade's design description: design.json with one clock's period and target changed
# usage: tclsh scripts/grade_design.tcl INPUT CLOCK PERIOD_NS OUTPUT

lassign $argv input clock period output
if {[llength $argv] != 4 || ![string is double -strict $period]} {
  puts stderr "usage: tclsh scripts/grade_design.tcl INPUT CLOCK PERIOD_NS OUTPUT"
  exit 1
}

set file [open $input]
set lines [split [read -nonewline $file] \n]
close $file

# The clock's own line, and nothing else, changes
set pattern "^(\\s*\\{\"port\": \"$clock\", )\"period_ns\": \[0-9.\]+, \"target_ns\": \[0-9.\]+(\\},?)$"
set found 0
set result {}
foreach line $lines {
  if {[regexp $pattern $line -> head tail]} {
    incr found
    set line "$head\"period_ns\": $period, \"target_ns\": $period$tail"
  }
  lappend result $line
}
if {$found != 1} {
  puts stderr "grade_design: $found lines of $input give clock $clock a period, not one"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $result \n]
close $file
