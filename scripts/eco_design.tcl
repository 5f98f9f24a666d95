# Writes an ECO's design description: a grade's design.json with the RTL and bench taken from the ECO's
# patched copy of the sources, and the bench runs that the ECO's bench patch adds
# usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT [PLUSARGS ...]

set extra_runs [lassign $argv input folder output]
if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scripts/eco_design.tcl INPUT SOURCE_FOLDER OUTPUT \[PLUSARGS ...\]"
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

# Added runs go at the end of the bench's plusargs list
if {[llength $extra_runs]} {
  if {![regexp -indices {"plusargs": \[[^\]]*"(\n\s*)\]} $text -> indent]} {
    puts stderr "eco_design: no bench plusargs list in $input"
    exit 1
  }
  set end [lindex $indent 0]
  set added ""
  foreach run $extra_runs {
    append added ",\n      \"$run\""
  }
  set text "[string range $text 0 $end-1]$added[string range $text $end end]"
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file $text
close $file
