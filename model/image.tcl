# Flash image builder, host-view fetch and $readmemh writers

set flash_index_base 0x001000
set flash_lines_base 0x021000

# Address-tagged line for lines of a group that no test names: word w holds
# 0xC1D00000 | w, so a wrong translation shows in the data.
proc filler_line {line} {
    set bytes {}
    for {set i 0} {$i < 8} {incr i} {
        set word [expr {0xC1D00000 | (($line * 8 + $i) & 0xFFFFF)}]
        lappend bytes [expr {$word & 0xFF}] [expr {($word >> 8) & 0xFF}] [expr {($word >> 16) & 0xFF}] [expr {($word >> 24) & 0xFF}]
    }
    return $bytes
}

# Trailing bytes after the 32nd byte is made are ignored by the format
proc pad_bytes {count seed} {
    set bytes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend bytes [expr {(0x5A + 37 * ($i + $seed)) & 0xFF}]
    }
    return $bytes
}

proc spec_get {spec key {default ""}} {
    if {[dict exists $spec $key]} {
        return [dict get $spec $key]
    }
    return $default
}

# Compressed bytes of one line spec, and whether the alignment pass may
# lengthen it by a trailing byte
proc encode_line {spec dictionary line} {
    set data [dict get $spec data]
    set kinds [spec_get $spec kinds {dictionary short long literal}]
    set length [spec_get $spec length]
    set adjustable 0

    if {[spec_get $spec corrupt] ne ""} {
        set bytes [corrupt_line $data $dictionary [dict get $spec corrupt] [dict get $spec variant]]
    } elseif {[spec_get $spec tokens] ne ""} {
        set bytes [encode_tokens [dict get $spec tokens]]
    } elseif {$length ne ""} {
        set tokens [compress_exact $data $dictionary $length $kinds]
        if {$tokens eq ""} {
            set bytes [encode_tokens [compress $data $dictionary $kinds]]
            if {[llength $bytes] > $length} {
                error "line [format 0x%05X $line]: no encoding of $length bytes"
            }
            lappend bytes {*}[pad_bytes [expr {$length - [llength $bytes]}] $line]
        } else {
            set bytes [encode_tokens $tokens]
        }
    } else {
        set bytes [encode_tokens [compress $data $dictionary $kinds]]
        set adjustable 1
    }
    lappend bytes {*}[pad_bytes [spec_get $spec pad 0] $line]
    if {[llength $bytes] > 63} {
        error "line [format 0x%05X $line]: [llength $bytes] compressed bytes"
    }
    return [list $bytes $adjustable]
}

# Builds the image of every group that holds a line of lines. Returns a dict:
# flash (byte address -> byte), host (line address -> 32 bytes, good lines),
# placed (line address -> {kind start length status reason made}).
proc image_build {dictionary lines} {
    global flash_index_base flash_lines_base
    set flash [dict create]
    set host [dict create]
    set placed [dict create]

    for {set i 0} {$i < 4096} {incr i} {
        dict set flash $i [lindex $dictionary $i]
    }

    set groups {}
    foreach line [dict keys $lines] {
        lappend groups [expr {$line >> 4}]
    }
    set groups [lsort -integer -unique $groups]

    set cursor $flash_lines_base
    foreach group $groups {

        # encode the sixteen lines
        set encoded {}
        set specs {}
        for {set k 0} {$k < 16} {incr k} {
            set line [expr {($group << 4) | $k}]
            if {[dict exists $lines $line]} {
                set spec [dict get $lines $line]
            } else {
                set spec [dict create data [filler_line $line] kind filler]
            }
            lappend specs $spec
            lappend encoded [encode_line $spec $dictionary $line]
        }

        # start parities: line 0 moves the base, later lines lengthen an earlier adjustable line
        set base $cursor
        set align0 [spec_get [lindex $specs 0] align any]
        if {($align0 eq "odd" && !($base & 1)) || ($align0 eq "even" && ($base & 1))} {
            incr base
        }
        set start $base
        for {set k 0} {$k < 16} {incr k} {
            set align [spec_get [lindex $specs $k] align any]
            if {$k > 0 && (($align eq "odd" && !($start & 1)) || ($align eq "even" && ($start & 1)))} {
                set fixed 0
                for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
                    lassign [lindex $encoded $j] bytes adjustable
                    if {$adjustable && [llength $bytes] < 63} {
                        lappend bytes {*}[pad_bytes 1 $j]
                        lset encoded $j [list $bytes $adjustable]
                        set fixed 1
                        break
                    }
                }
                if {!$fixed} {
                    error "group [format 0x%04X $group] line $k: no way to reach an $align start"
                }
                incr start
            }
            incr start [llength [lindex $encoded $k 0]]
        }

        # index record
        set record $base
        for {set k 0} {$k < 16} {incr k} {
            set record [expr {$record | ([llength [lindex $encoded $k 0]] << (24 + 6 * $k))}]
        }
        set address [expr {$flash_index_base + 16 * $group}]
        for {set i 0} {$i < 16} {incr i} {
            dict set flash [expr {$address + $i}] [expr {($record >> (8 * $i)) & 0xFF}]
        }

        # compressed lines and host view
        set start $base
        for {set k 0} {$k < 16} {incr k} {
            set line [expr {($group << 4) | $k}]
            set spec [lindex $specs $k]
            set bytes [lindex $encoded $k 0]
            set i 0
            foreach byte $bytes {
                dict set flash [expr {($start + $i) & 0xFFFFFF}] $byte
                incr i
            }
            set result [decompress $bytes [llength $bytes] $dictionary]
            if {[lindex $result 0] eq "ok"} {
                if {[lindex $result 1] ne [dict get $spec data]} {
                    error "line [format 0x%05X $line]: encoding does not decode to its data"
                }
                dict set host $line [dict get $spec data]
                set status [list ok - 32]
            } else {
                if {[spec_get $spec corrupt] ne [lindex $result 1]} {
                    error "line [format 0x%05X $line]: decodes as corrupt ([lindex $result 1])"
                }
                set status [list corrupt [lindex $result 1] [llength [lindex $result 2]]]
            }
            dict set placed $line [list [dict get $spec kind] $start [llength $bytes] {*}$status]
            incr start [llength $bytes]
        }
        set cursor $start
    }
    return [dict create flash $flash host $host placed $placed]
}

# Host view of one line through the flash image, as the chip computes it:
# index record, start from base plus lengths, then the decompressor.
proc image_fetch {flash line} {
    global flash_index_base
    set group [expr {$line >> 4}]
    set k [expr {$line & 15}]
    set record 0
    for {set i 15} {$i >= 0} {incr i -1} {
        set record [expr {($record << 8) | [flash_byte $flash [expr {$flash_index_base + 16 * $group + $i}]]}]
    }
    set start [expr {$record & 0xFFFFFF}]
    for {set j 0} {$j < $k} {incr j} {
        incr start [expr {($record >> (24 + 6 * $j)) & 63}]
    }
    set length [expr {($record >> (24 + 6 * $k)) & 63}]

    set dictionary {}
    for {set i 0} {$i < 4096} {incr i} {
        lappend dictionary [flash_byte $flash $i]
    }
    set bytes {}
    for {set i 0} {$i < $length} {incr i} {
        lappend bytes [flash_byte $flash [expr {($start + $i) & 0xFFFFFF}]]
    }
    return [decompress $bytes $length $dictionary]
}

# Unwritten flash reads as erased
proc flash_byte {flash address} {
    if {[dict exists $flash $address]} {
        return [dict get $flash $address]
    }
    return 0xFF
}

# Sparse $readmemh file, one byte per entry, @ before each discontinuity
proc write_hex {path header bytes} {
    set out [open $path w]
    puts $out "// $header"
    set next -1
    set column 0
    foreach address [lsort -integer [dict keys $bytes]] {
        if {$address != $next} {
            if {$column > 0} {
                puts $out ""
            }
            puts $out [format "@%06X" $address]
            set column 0
        }
        if {$column > 0} {
            puts -nonewline $out " "
        }
        puts -nonewline $out [format %02X [dict get $bytes $address]]
        incr column
        if {$column == 16} {
            puts $out ""
            set column 0
        }
        set next [expr {$address + 1}]
    }
    if {$column > 0} {
        puts $out ""
    }
    close $out
}

proc read_hex {path} {
    set bytes [dict create]
    set address 0
    set in [open $path r]
    foreach text [split [read $in] \n] {
        regsub {//.*} $text "" text
        foreach item $text {
            if {[string index $item 0] eq "@"} {
                set address [expr {"0x[string range $item 1 end]"}]
            } else {
                dict set bytes $address [expr {"0x$item"}]
                incr address
            }
        }
    }
    close $in
    return $bytes
}

# Host bytes of the good lines: line address * 32 + byte
proc host_bytes {host} {
    set bytes [dict create]
    foreach line [dict keys $host] {
        set i 0
        foreach byte [dict get $host $line] {
            dict set bytes [expr {$line * 32 + $i}] $byte
            incr i
        }
    }
    return $bytes
}
