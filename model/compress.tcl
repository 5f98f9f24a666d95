# Line compressor: optimal or exact-length parse, token encoding, corrupt lines

# Tokens are lists: {literal BYTES ?IGNORED?} {dictionary COUNT OFFSET}
# {short COUNT DISTANCE} {long COUNT DISTANCE ?IGNORED?}. IGNORED fills the
# header bits [4:3] of a literal run or byte1 bits [7:3] of a long line copy.
proc encode_tokens {tokens} {
    set bytes {}
    foreach token $tokens {
        lassign $token kind first second third
        switch $kind {
            literal {
                if {$second eq ""} {set second 0}
                lappend bytes [expr {(($second & 3) << 3) | ([llength $first] - 1)}]
                lappend bytes {*}$first
            }
            dictionary {
                lappend bytes [expr {0x80 | (($first - 1) << 4) | ($second >> 8)}]
                lappend bytes [expr {$second & 0xFF}]
            }
            short {
                lappend bytes [expr {0x40 | (($first - 1) << 3) | ($second - 1)}]
            }
            long {
                if {$third eq ""} {set third 0}
                lappend bytes [expr {0x20 | ($second - 1)}]
                lappend bytes [expr {(($third & 31) << 3) | ($first - 1)}]
            }
            default {
                error "unknown token kind $kind"
            }
        }
    }
    return $bytes
}

proc token_count {token} {
    lassign $token kind first
    if {$kind eq "literal"} {
        return [llength $first]
    }
    return $first
}

# Two-byte and one-byte lookup of dictionary offsets, kept for the last
# dictionary seen.
proc dictionary_index {dictionary} {
    global dictionary_cache
    if {[info exists dictionary_cache] && [lindex $dictionary_cache 0] eq $dictionary} {
        return [lindex $dictionary_cache 1]
    }
    set pairs [dict create]
    set singles [dict create]
    for {set offset 0} {$offset < 4096} {incr offset} {
        set first [lindex $dictionary $offset]
        set second [lindex $dictionary [expr {($offset + 1) % 4096}]]
        dict lappend pairs "$first,$second" $offset
        if {![dict exists $singles $first]} {
            dict set singles $first $offset
        }
    }
    set index [list $pairs $singles]
    set dictionary_cache [list $dictionary $index]
    return $index
}

# Candidate tokens at each position of line, cheapest kinds first:
# a list per position of {cost count token}.
proc token_options {line dictionary kinds} {
    lassign [dictionary_index $dictionary] pairs singles
    set size [llength $line]
    set options {}
    for {set p 0} {$p < $size} {incr p} {
        set room [expr {min(8, $size - $p)}]
        set here {}

        # dictionary match
        set dictionary_length 0
        set dictionary_offset 0
        if {"dictionary" in $kinds} {
            if {$room >= 2} {
                set key "[lindex $line $p],[lindex $line [expr {$p + 1}]]"
                if {[dict exists $pairs $key]} {
                    foreach offset [dict get $pairs $key] {
                        set length 2
                        while {$length < $room && [lindex $dictionary [expr {($offset + $length) % 4096}]] == [lindex $line [expr {$p + $length}]]} {
                            incr length
                        }
                        if {$length > $dictionary_length} {
                            set dictionary_length $length
                            set dictionary_offset $offset
                        }
                        if {$length == $room} break
                    }
                }
            }
            if {$dictionary_length == 0 && [dict exists $singles [lindex $line $p]]} {
                set dictionary_length 1
                set dictionary_offset [dict get $singles [lindex $line $p]]
            }
        }

        # line matches by distance
        set short_best [lrepeat 9 0]
        set long_best [lrepeat 9 0]
        for {set distance 1} {$distance <= min($p, 31)} {incr distance} {
            set length 0
            while {$length < $room && [lindex $line [expr {$p + $length}]] == [lindex $line [expr {$p + $length - $distance}]]} {
                incr length
            }
            for {set count 1} {$count <= $length} {incr count} {
                if {$distance <= 8 && [lindex $short_best $count] == 0} {
                    lset short_best $count $distance
                }
                set previous [lindex $long_best $count]
                if {$previous == 0 || ($previous <= 8 && $distance > 8)} {
                    lset long_best $count $distance
                }
            }
        }

        for {set count $room} {$count >= 1} {incr count -1} {
            if {"dictionary" in $kinds && $count <= $dictionary_length} {
                lappend here [list 2 $count [list dictionary $count $dictionary_offset]]
            }
            if {"short" in $kinds && [lindex $short_best $count] > 0} {
                lappend here [list 1 $count [list short $count [lindex $short_best $count]]]
            }
            if {"long" in $kinds && [lindex $long_best $count] > 0} {
                lappend here [list 2 $count [list long $count [lindex $long_best $count]]]
            }
            if {"literal" in $kinds} {
                lappend here [list [expr {1 + $count}] $count [list literal [lrange $line $p [expr {$p + $count - 1}]]]]
            }
        }
        lappend options $here
    }
    return $options
}

# Shortest encoding of line (any number of bytes), fewest tokens on a tie
proc compress {line dictionary {kinds {dictionary short long literal}}} {
    set options [token_options $line $dictionary $kinds]
    set size [llength $line]
    set best [lrepeat [expr {$size + 1}] {}]
    lset best $size [list 0 0 {}]
    for {set p [expr {$size - 1}]} {$p >= 0} {incr p -1} {
        set chosen {}
        foreach option [lindex $options $p] {
            lassign $option cost count token
            set rest [lindex $best [expr {$p + $count}]]
            if {$rest eq ""} continue
            set total [expr {$cost + [lindex $rest 0]}]
            set tokens [expr {1 + [lindex $rest 1]}]
            if {$chosen eq "" || $total < [lindex $chosen 0] || ($total == [lindex $chosen 0] && $tokens < [lindex $chosen 1])} {
                set chosen [list $total $tokens $option]
            }
        }
        lset best $p [list [lindex $chosen 0] [lindex $chosen 1] [lindex $chosen 2]]
    }

    set tokens {}
    set p 0
    while {$p < $size} {
        lassign [lindex $best $p 2] cost count token
        lappend tokens $token
        incr p $count
    }
    return $tokens
}

# Encoding of line in exactly length bytes, or an empty list if none exists
proc compress_exact {line dictionary length {kinds {dictionary short long literal}}} {
    set options [token_options $line $dictionary $kinds]
    set size [llength $line]

    # reachable encoded sizes of each suffix, as bit sets
    set reach [lrepeat [expr {$size + 1}] 0]
    lset reach $size 1
    for {set p [expr {$size - 1}]} {$p >= 0} {incr p -1} {
        set bits 0
        foreach option [lindex $options $p] {
            lassign $option cost count
            set bits [expr {$bits | ([lindex $reach [expr {$p + $count}]] << $cost)}]
        }
        lset reach $p $bits
    }
    if {!(([lindex $reach 0] >> $length) & 1)} {
        return {}
    }

    set tokens {}
    set p 0
    set left $length
    while {$p < $size} {
        foreach option [lindex $options $p] {
            lassign $option cost count token
            if {$cost <= $left && (([lindex $reach [expr {$p + $count}]] >> ($left - $cost)) & 1)} {
                break
            }
        }
        lappend tokens $token
        incr p $count
        incr left -$cost
    }
    return $tokens
}

# Compressed bytes of a deliberately corrupt line, built around data so that
# the good tokens ahead of the fault decode to data's first bytes.
proc prefix_bytes {data dictionary count} {
    encode_tokens [compress [lrange $data 0 [expr {$count - 1}]] $dictionary]
}

proc corrupt_line {data dictionary reason variant} {

    switch -- "$reason/$variant" {
        zero_length/empty {
            return {}
        }
        past_line_end/literal {
            set bytes [prefix_bytes $data $dictionary 28]
            lappend bytes {*}[encode_tokens [list [list literal [concat [lrange $data 28 end] {0x11 0x22 0x33 0x44}]]]]
        }
        past_line_end/dictionary {
            set bytes [prefix_bytes $data $dictionary 30]
            lappend bytes {*}[encode_tokens {{dictionary 8 0x123}}]
        }
        past_line_end/short {
            set bytes [prefix_bytes $data $dictionary 29]
            lappend bytes {*}[encode_tokens {{short 8 1}}]
        }
        past_line_end/long {
            set bytes [prefix_bytes $data $dictionary 31]
            lappend bytes {*}[encode_tokens {{long 2 20}}]
        }
        past_compressed_length/literal {
            set bytes [prefix_bytes $data $dictionary 16]
            lappend bytes {*}[lrange [encode_tokens [list [list literal [lrange $data 16 23]]]] 0 3]
        }
        past_compressed_length/dictionary {
            set bytes [prefix_bytes $data $dictionary 24]
            lappend bytes [lindex [encode_tokens {{dictionary 8 0x456}}] 0]
        }
        past_compressed_length/long {
            set bytes [prefix_bytes $data $dictionary 24]
            lappend bytes [lindex [encode_tokens {{long 8 24}}] 0]
        }
        past_compressed_length/one_byte {
            set bytes [lrange [encode_tokens [list [list literal [lrange $data 0 7]]]] 0 0]
        }
        past_compressed_length/two_bytes {
            set bytes [lrange [encode_tokens [list [list literal [lrange $data 0 7]]]] 0 1]
        }
        before_line_start/first_token {
            set bytes [encode_tokens {{short 4 1}}]
            lappend bytes {*}[encode_tokens [compress $data $dictionary]]
        }
        before_line_start/distance_32 {
            set bytes [prefix_bytes $data $dictionary 31]
            lappend bytes {*}[encode_tokens {{long 1 32}}]
        }
        before_line_start/mid_line {
            set bytes [prefix_bytes $data $dictionary 5]
            lappend bytes {*}[encode_tokens {{short 2 6}}]
        }
        bytes_run_out/prefix {
            set bytes [prefix_bytes $data $dictionary 24]
        }
        bytes_run_out/three_bytes {
            set bytes [encode_tokens {{dictionary 8 0x040} {short 8 8}}]
        }
        bytes_run_out/four_bytes {
            set bytes [encode_tokens {{dictionary 8 0x040} {short 8 8} {short 8 8}}]
        }
        default {
            error "unknown corrupt case $reason/$variant"
        }
    }
    return $bytes
}

proc corrupt_cases {} {
    return {
        zero_length/empty
        past_line_end/literal past_line_end/dictionary past_line_end/short past_line_end/long
        past_compressed_length/literal past_compressed_length/dictionary past_compressed_length/long
        past_compressed_length/one_byte past_compressed_length/two_bytes
        before_line_start/first_token before_line_start/distance_32 before_line_start/mid_line
        bytes_run_out/prefix bytes_run_out/three_bytes bytes_run_out/four_bytes
    }
}
