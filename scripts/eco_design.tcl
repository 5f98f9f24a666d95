# Writes an ECO's design description: a grade's design.json with the RTL and bench taken from the ECO's
# patched copy of the sources
# usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT

lassign $argv input folder output
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT"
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

file mkdir [file dirname $output]
set file [open $output w]
puts $file $text
close $file
