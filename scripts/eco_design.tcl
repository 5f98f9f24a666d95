# Writes an ECO's design description: a grade's design.json with the RTL and bench taken from the ECO's
# patched copy of the sources, and each bench run named in a pair OLD NEW given the plusargs NEW
# usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT [OLD NEW ...]

set run_changes [lassign $argv input folder output]
if {[llength $argv] < 3 || [llength $run_changes] % 2} {
  puts stderr "usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT \[OLD NEW ...\]"
  exit 1
}

set file [open $input]
set text [read -nonewline $file]
close $file

# Paths under rtl/ and tb/ move into the copy; data, documents and the model stay
set count [regsub -all {"(rtl|tb)(/[^"]*)?"} $text "\"$folder/\\1\\2\"" text]
if {$count < 3} {
  puts stderr "eco_design: $count paths under rtl/ or tb/ in $input, expected the RTL, the bench and its include folder"
  exit 1
}

# Changed bench runs
foreach {old new} $run_changes {
  if {[regsub "\"[string map {+ \\+ . \\.} $old]\"" $text "\"$new\"" text] != 1} {
    puts stderr "eco_design: no bench run \"$old\" in $input"
    exit 1
  }
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file $text
close $file
