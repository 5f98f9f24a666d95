# Each FLW message ID belongs to one message of one file
# usage: tclsh scripts/check_message_ids.tcl [FOLDER ...]

set folders [expr {[llength $argv] ? $argv : {flow scripts tools}}]

proc source_files {folder} {
  set files {}
  foreach path [lsort [glob -nocomplain -directory $folder *]] {
    if {[file isdirectory $path]} {
      lappend files {*}[source_files $path]
    } elseif {[file isfile $path]} {
      lappend files $path
    }
  }
  return $files
}

# Every call of the four reporters must name FLW, a number and a quoted text on its own line
set call_pattern {utl::(info|warn|error|critical)\s}
set message_pattern {utl::(?:info|warn|error|critical)\s+FLW\s+([0-9]+)\s+(?:\[format\s+)?"((?:[^"\\]|\\.)*)"}
set unparsed 0
set places [dict create]
foreach folder $folders {
  if {![file isdirectory $folder]} {
    puts "FAIL  no folder $folder"
    exit 1
  }
  foreach path [source_files $folder] {
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {![regexp $call_pattern $line]} {
        continue
      }
      if {![regexp $message_pattern $line -> id text]} {
        puts "FAIL  $path:$number: unparsed message: [string trim $line]"
        incr unparsed
        continue
      }
      dict lappend places [scan $id %d] [list $path $number $text]
    }
    close $file
  }
}
if {[dict size $places] == 0} {
  puts "FAIL  no FLW messages found in $folders"
  exit 1
}

# One ID may repeat only for the same text in the same file
set shared 0
foreach id [lsort -integer [dict keys $places]] {
  set uses [dict get $places $id]
  set files [lsort -unique [lmap use $uses {lindex $use 0}]]
  set texts [lsort -unique [lmap use $uses {lindex $use 2}]]
  if {[llength $files] == 1 && [llength $texts] == 1} {
    continue
  }
  incr shared
  puts [format "FAIL  FLW-%04d is shared (files: %d, messages: %d):" $id [llength $files] [llength $texts]]
  foreach use $uses {
    lassign $use path number text
    puts "        $path:$number: $text"
  }
}

set calls 0
dict for {id uses} $places {
  incr calls [llength $uses]
}
if {$shared || $unparsed} {
  puts "FAIL  $shared shared IDs, $unparsed unparsed messages"
  exit 1
}
puts "PASS  $calls messages under [dict size $places] IDs, each ID in one file with one text"
