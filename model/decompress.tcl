# Line decompressor: the definition of the compressed line format

# Returns {ok BYTES} with the 32 line bytes, or {corrupt REASON BYTES} with
# the bytes made before the failing token. Bytes of compressed beyond length
# are never read. Reasons: zero_length, bytes_run_out, past_compressed_length,
# past_line_end, before_line_start (checked in that order for each token).
proc decompress {compressed length dictionary} {
    if {$length == 0} {
        return [list corrupt zero_length {}]
    }

    set out {}
    set position 0
    while {[llength $out] < 32} {
        set made [llength $out]
        if {$position >= $length} {
            return [list corrupt bytes_run_out $out]
        }
        set header [lindex $compressed $position]

        # token size and output length
        if {$header & 0x80} {
            set kind dictionary
            set size 2
            set count [expr {(($header >> 4) & 7) + 1}]
        } elseif {($header & 0xC0) == 0x40} {
            set kind line
            set size 1
            set count [expr {(($header >> 3) & 7) + 1}]
            set distance [expr {($header & 7) + 1}]
        } elseif {($header & 0xE0) == 0x20} {
            set kind line
            set size 2
            set distance [expr {($header & 31) + 1}]
        } else {
            set kind literal
            set count [expr {($header & 7) + 1}]
            set size [expr {1 + $count}]
        }

        if {$position + $size > $length} {
            return [list corrupt past_compressed_length $out]
        }
        if {$kind eq "line" && $size == 2} {
            set count [expr {([lindex $compressed [expr {$position + 1}]] & 7) + 1}]
        }
        if {$made + $count > 32} {
            return [list corrupt past_line_end $out]
        }
        if {$kind eq "line" && $distance > $made} {
            return [list corrupt before_line_start $out]
        }

        # output bytes
        switch $kind {
            dictionary {
                set offset [expr {(($header & 15) << 8) | [lindex $compressed [expr {$position + 1}]]}]
                for {set i 0} {$i < $count} {incr i} {
                    lappend out [lindex $dictionary [expr {($offset + $i) % 4096}]]
                }
            }
            line {
                for {set i 0} {$i < $count} {incr i} {
                    lappend out [lindex $out [expr {$made - $distance + $i}]]
                }
            }
            literal {
                for {set i 1} {$i <= $count} {incr i} {
                    lappend out [lindex $compressed [expr {$position + $i}]]
                }
            }
        }
        incr position $size
    }
    return [list ok $out]
}
