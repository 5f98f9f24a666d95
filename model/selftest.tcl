# Reference model self-check; exits 1 on any mismatch

set here [file dirname [file normalize [info script]]]
source [file join $here decompress.tcl]
source [file join $here compress.tcl]
source [file join $here image.tcl]
source [file join $here programs.tcl]

set checks 0
set failures 0

proc check {condition message} {
    global checks failures
    incr checks
    if {![uplevel 1 [list expr $condition]]} {
        incr failures
        if {$failures <= 20} {
            puts "FAIL: $message"
        }
    }
}

lassign [test_lines] dictionary lines

proc same_bytes {left right} {
    if {[dict size $left] != [dict size $right]} {
        return 0
    }
    dict for {address byte} $left {
        if {![dict exists $right $address] || [dict get $right $address] != $byte} {
            return 0
        }
    }
    return 1
}

# hand-decoded vectors
set a 0x11
set b 0x22
set c 0x33
set d 0x44
set vector [list 0x03 $a $b $c $d 0x5B 0x27 0xFF 0x9F 0xFE 0x1D 1 2 3 4 5 6 0xF0 0x10]
set expected [list $a $b $c $d $a $b $c $d $a $b $c $d $a $b $c $d]
lappend expected [lindex $dictionary 4094] [lindex $dictionary 4095] 1 2 3 4 5 6
lappend expected {*}[lrange $dictionary 16 23]
check {[decompress $vector 19 $dictionary] eq [list ok $expected]} "hand vector: literal, short, long with ignored bits, wrapping dictionary copy"
check {[decompress [concat $vector 0x00] 20 $dictionary] eq [list ok $expected]} "hand vector: trailing byte ignored"
check {[lrange [decompress $vector 18 $dictionary] 0 1] eq {corrupt past_compressed_length}} "hand vector cut by one byte"
check {[decompress {0x00 0xAB 0x78 0x78 0x78 0x70} 6 $dictionary] eq [list ok [lrepeat 32 0xAB]]} "hand vector: distance 1 repeats the last byte"
check {[lrange [decompress {0x00 0xAB 0x78 0x78 0x78 0x78} 6 $dictionary] 0 1] eq {corrupt past_line_end}} "hand vector: 33rd byte"
check {[lrange [decompress {0x00 0xAB 0x41} 3 $dictionary] 0 1] eq {corrupt before_line_start}} "hand vector: distance 2 at byte 1"
check {[lrange [decompress {0x3F 0x00} 2 $dictionary] 0 1] eq {corrupt before_line_start}} "hand vector: distance 32"
check {[lrange [decompress {0xF0 0x00 0xF0} 3 $dictionary] 0 1] eq {corrupt past_compressed_length}} "hand vector: dictionary copy cut"
check {[lrange [decompress {0xF0 0x00 0x0F} 2 $dictionary] 0 1] eq {corrupt bytes_run_out}} "hand vector: bytes run out"
check {[lrange [decompress {} 0 $dictionary] 0 1] eq {corrupt zero_length}} "hand vector: length 0"

# round trip of every test line, shortest and exact encodings
dict for {line spec} $lines {
    set data [dict get $spec data]
    set kinds [spec_get $spec kinds {dictionary short long literal}]
    set bytes [encode_tokens [compress $data $dictionary $kinds]]
    set result [decompress $bytes [llength $bytes] $dictionary]
    check {$result eq [list ok $data]} "round trip of line [format 0x%05X $line]"
    set length [spec_get $spec length]
    if {$length ne ""} {
        set bytes [encode_tokens [compress_exact $data $dictionary $length $kinds]]
        check {[llength $bytes] == $length && [decompress $bytes $length $dictionary] eq [list ok $data]} "exact length $length of line [format 0x%05X $line]"
    }
    if {$kinds eq "literal"} {
        foreach token [compress $data $dictionary $kinds] {
            check {[lindex $token 0] eq "literal"} "literal-only line [format 0x%05X $line]"
        }
    }
}

# corrupt cases on several lines
set sample [lrange [dict values $lines] 0 7]
foreach case [corrupt_cases] {
    lassign [split $case /] reason variant
    foreach spec $sample {
        set bytes [corrupt_line [dict get $spec data] $dictionary $reason $variant]
        check {[lrange [decompress $bytes [llength $bytes] $dictionary] 0 1] eq [list corrupt $reason]} "corrupt case $case"
    }
}

# whole image through the index records
set image [image_build $dictionary $lines]
set flash [dict get $image flash]
set host [dict get $image host]
set pairs [dict create]
set short_lengths [dict create]
dict for {line row} [dict get $image placed] {
    lassign $row kind start length status reason made
    set result [image_fetch $flash $line]
    if {$status eq "ok"} {
        check {$result eq [list ok [dict get $host $line]]} "fetch of line [format 0x%05X $line]"
    } else {
        check {[lrange $result 0 1] eq [list corrupt $reason]} "fetch of corrupt line [format 0x%05X $line]"
    }
    if {[dict exists $lines $line]} {
        set spec [dict get $lines $line]
        check {$status eq "ok" || [spec_get $spec corrupt] eq $reason} "line [format 0x%05X $line] decodes as $reason"
        set align [spec_get $spec align any]
        check {$align eq "any" || ($align eq "odd") == ($start & 1)} "line [format 0x%05X $line] starts $align"
        set wanted [spec_get $spec length]
        if {$wanted ne ""} {
            check {$length == $wanted} "line [format 0x%05X $line] has length $wanted"
        }
    }
    if {$kind eq "length_sweep"} {
        dict set pairs "$length,[expr {$start & 1}]" 1
    }
    if {$status eq "corrupt" && $length < 5} {
        dict set short_lengths $length 1
    }
}
for {set length 5} {$length <= 63} {incr length} {
    check {[dict exists $pairs "$length,0"] && [dict exists $pairs "$length,1"]} "length $length at both parities"
}
check {[lsort [dict keys $short_lengths]] eq {0 1 2 3 4}} "lengths 0-4 as corrupt lines"

# token fields that the image exercises
set seen [dict create]
dict for {line row} [dict get $image placed] {
    lassign $row kind start length
    set p 0
    while {$p < $length} {
        set header [flash_byte $flash [expr {$start + $p}]]
        if {$header & 0x80} {
            dict set seen "dictionary [expr {(($header >> 4) & 7) + 1}]" 1
            set offset [expr {(($header & 15) << 8) | [flash_byte $flash [expr {$start + $p + 1}]]}]
            if {$offset + (($header >> 4) & 7) >= 4096} {
                dict set seen "dictionary wrap" 1
            }
            incr p 2
        } elseif {($header & 0xC0) == 0x40} {
            dict set seen "short [expr {(($header >> 3) & 7) + 1}]" 1
            dict set seen "short distance [expr {($header & 7) + 1}]" 1
            incr p 1
        } elseif {($header & 0xE0) == 0x20} {
            dict set seen "long [expr {([flash_byte $flash [expr {$start + $p + 1}]] & 7) + 1}]" 1
            incr p 2
        } else {
            dict set seen "literal [expr {($header & 7) + 1}]" 1
            incr p [expr {2 + ($header & 7)}]
        }
    }
}
foreach field {dictionary short literal long "short distance"} {
    for {set n 1} {$n <= 8} {incr n} {
        check {[dict exists $seen "$field $n"]} "image holds a token with $field $n"
    }
}
check {[dict exists $seen "dictionary wrap"]} "image holds a wrapping dictionary copy"

# hex writer and reader
set folder [file join [file dirname $here] build model_ref selftest]
file mkdir $folder
write_hex [file join $folder flash.hex] "selftest copy" $flash
check {[same_bytes [read_hex [file join $folder flash.hex]] $flash]} "flash hex round trip"
set bytes [host_bytes $host]
write_hex [file join $folder host.hex] "selftest copy" $bytes
check {[same_bytes [read_hex [file join $folder host.hex]] $bytes]} "host hex round trip"

puts "selftest: $checks checks, $failures failures"
exit [expr {$failures > 0}]
