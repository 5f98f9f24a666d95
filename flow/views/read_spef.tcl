# SPEF view read back by the timer against the final layout: its capacitance scale must be the
# corner's, and every driver must be annotated

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# Scale of the header's capacitance unit
set channel [open $::env(SPEF)]
set scale {}
for {set line_number 0} {$line_number < 40 && [gets $channel line] >= 0} {incr line_number} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> scale]} {
    break
  }
}
close $channel
if {$scale == {}} {
  fail "no *C_UNIT in the header of $::env(SPEF)"
}
if {abs($scale - $::env(SCALE)) > 1e-6} {
  fail "*C_UNIT $scale PF in $::env(SPEF), the corner takes $::env(SCALE)"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count for $::env(SPEF)"
}
if {$unannotated > 0 || $partial > 0} {
  puts $annotation
  fail "$::env(SPEF) leaves $unannotated drivers unannotated and $partial in part"
}
puts "SPEF $::env(SPEF): *C_UNIT $scale PF, every driver annotated"
