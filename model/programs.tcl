# Synthetic test programs, the dictionary built from them, and special lines

# xorshift32 from a fixed seed, so every run builds the same image
proc random_seed {seed} {
    global random_state
    set random_state [expr {$seed & 0xFFFFFFFF}]
}

proc random_next {} {
    global random_state
    set x $random_state
    set x [expr {($x ^ ($x << 13)) & 0xFFFFFFFF}]
    set x [expr {$x ^ ($x >> 17)}]
    set x [expr {($x ^ ($x << 5)) & 0xFFFFFFFF}]
    set random_state $x
    return $x
}

proc random_below {limit} {
    return [expr {[random_next] % $limit}]
}

proc random_bytes {count} {
    set bytes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend bytes [random_below 256]
    }
    return $bytes
}

proc word_bytes {word} {
    return [list [expr {$word & 0xFF}] [expr {($word >> 8) & 0xFF}] [expr {($word >> 16) & 0xFF}] [expr {($word >> 24) & 0xFF}]]
}

# One instruction of a made-up 32-bit VLIW slot format:
# opcode[31:26] rd[25:21] rs[20:16] immediate[15:0]
proc instruction_word {} {
    set opcodes {60 60 60 1 1 1 1 2 2 2 3 3 4 5 8 9 12 17 33 40}
    set registers {1 1 1 2 2 3 3 4 5 6 8 10 14 29 30 31}
    set opcode [lindex $opcodes [random_below [llength $opcodes]]]
    if {$opcode == 60} {
        return 0xF0000000
    }
    set rd [lindex $registers [random_below [llength $registers]]]
    set rs [lindex $registers [random_below [llength $registers]]]
    set choice [random_below 20]
    if {$choice < 12} {
        set immediate [random_below 16]
    } elseif {$choice < 17} {
        set immediate [expr {4 * [random_below 64]}]
    } else {
        set immediate [random_below 65536]
    }
    return [expr {($opcode << 26) | ($rd << 21) | ($rs << 16) | $immediate}]
}

proc bundle {} {
    return [concat [word_bytes [instruction_word]] [word_bytes [instruction_word]]]
}

proc make_library {size} {
    set library {}
    for {set i 0} {$i < $size} {incr i} {
        lappend library [bundle]
    }
    return $library
}

# Skewed pick: low library entries are the frequent ones
proc library_pick {library} {
    set u [expr {[random_below 1000000] / 1000000.0}]
    return [lindex $library [expr {int([llength $library] * $u * $u * $u)}]]
}

# Lines of four bundles, each from the library with the given chance
proc code_lines {library count percent} {
    set lines {}
    for {set n 0} {$n < $count} {incr n} {
        set line {}
        for {set b 0} {$b < 4} {incr b} {
            if {[random_below 100] < $percent} {
                lappend line {*}[library_pick $library]
            } else {
                lappend line {*}[bundle]
            }
        }
        lappend lines $line
    }
    return $lines
}

proc rank_patterns {counts order} {
    set ranked {}
    set position 0
    foreach pattern $order {
        set count [dict get $counts $pattern]
        if {$count >= 2} {
            lappend ranked [list $count $position $pattern]
        }
        incr position
    }
    # lsort is stable, so first seen stays first on a tie
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    set patterns {}
    foreach entry $ranked {
        lappend patterns [lindex $entry 2]
    }
    return $patterns
}

# Aligned 8-byte patterns seen at least twice, most frequent first, then
# the frequent 4-byte words in the space left, then zeros
proc build_dictionary {lines} {
    foreach size {8 4} {
        set counts($size) [dict create]
        set order($size) {}
    }
    foreach line $lines {
        foreach size {8 4} {
            for {set b 0} {$b < 32} {incr b $size} {
                set pattern [lrange $line $b [expr {$b + $size - 1}]]
                if {![dict exists $counts($size) $pattern]} {
                    lappend order($size) $pattern
                }
                dict incr counts($size) $pattern
            }
        }
    }

    set dictionary {}
    foreach size {8 4} {
        foreach pattern [rank_patterns $counts($size) $order($size)] {
            if {[llength $dictionary] + $size > 4096} break
            lappend dictionary {*}$pattern
        }
    }
    while {[llength $dictionary] < 4096} {
        lappend dictionary 0
    }
    return $dictionary
}

# Line address of (tag, set) and of (group, line in group)
proc set_line {tag set} {
    return [expr {($tag << 8) | $set}]
}

proc group_line {group index} {
    return [expr {($group << 4) | $index}]
}

proc byte_line {byte_address} {
    return [expr {$byte_address >> 5}]
}

# Order (length, parity) pairs so that each start parity follows from the
# previous line's start and length, starting even.
proc sweep_order {lengths} {
    set pending {}
    foreach length $lengths {
        lappend pending [list $length 0] [list $length 1]
    }
    set order {}
    set parity 0
    while {[llength $pending] > 0} {
        set pick -1
        foreach want {0 1} {
            set i 0
            foreach pair $pending {
                lassign $pair length start
                if {$start == $parity && ($length & 1) == $want} {
                    set pick $i
                    break
                }
                incr i
            }
            if {$pick >= 0} break
        }
        if {$pick < 0} {
            set pair [lindex $pending 0]
            set pick 0
        }
        set pair [lindex $pending $pick]
        set pending [lreplace $pending $pick $pick]
        lappend order $pair
        set parity [expr {[lindex $pair 1] ^ ([lindex $pair 0] & 1)}]
    }
    return $order
}

# Test line specifications: returns {dictionary lines}, lines being a dict
# from line address to a spec (data, kind and the image options).
proc test_lines {} {
    random_seed 0x5EED1234
    set library [make_library 256]

    # resident loop, 4 KB at byte 0x000000 (sets 0x00-0x7F)
    set resident [code_lines $library 128 70]

    # match-heavy lines, three 4 KB regions on sets 0x80-0xFF
    set heavy [code_lines $library 384 94]

    set dictionary [build_dictionary [concat $resident $heavy]]
    set lines [dict create]

    set n 0
    foreach data $resident {
        dict set lines [byte_line [expr {$n * 32}]] [dict create data $data kind resident]
        incr n
    }
    set n 0
    foreach region {0x1000 0x3000 0x5000} {
        for {set i 0} {$i < 128} {incr i} {
            dict set lines [byte_line [expr {$region + 32 * $i}]] [dict create data [lindex $heavy $n] kind match_heavy]
            incr n
        }
    }

    # literal-only lines, one group at byte 0x007000
    set extra {37 41 45 49 53 57 61 63}
    for {set i 0} {$i < 16} {incr i} {
        set spec [dict create data [random_bytes 32] kind literal_only kinds literal]
        if {$i & 1} {
            dict set spec length [lindex $extra [expr {$i / 2}]]
        }
        dict set lines [byte_line [expr {0x7000 + 32 * $i}]] $spec
    }

    # every good compressed length at both start parities, 8 groups at 0x009000
    set pool {}
    foreach data [code_lines $library 8 100] {
        set first [lrange $data 0 7]
        lappend pool [concat $first $first $first $first]
    }
    foreach data [code_lines $library 8 100] {
        set first [lrange $data 0 7]
        set second [lrange $data 8 15]
        lappend pool [concat $first $second $first $second]
    }
    foreach percent {0 20 40 60 80 100} {
        lappend pool {*}[code_lines $library 4 $percent]
    }
    for {set i 0} {$i < 8} {incr i} {
        lappend pool [random_bytes 32]
    }
    set shortest {}
    foreach data $pool {
        lappend shortest [llength [encode_tokens [compress $data $dictionary]]]
    }

    set lengths {}
    for {set length 5} {$length <= 63} {incr length} {
        lappend lengths $length
    }
    set slot 0
    set turn 0
    foreach pair [sweep_order $lengths] {
        lassign $pair length parity

        # content whose shortest encoding is closest below the length and
        # that has an encoding of exactly that length
        set candidates {}
        set i 0
        foreach size $shortest {
            if {$size <= $length} {
                lappend candidates [list $size [expr {($i + $turn) % [llength $pool]}] $i]
            }
            incr i
        }
        set candidates [lsort -integer -index 1 $candidates]
        set candidates [lsort -integer -decreasing -index 0 $candidates]
        set data {}
        foreach candidate $candidates {
            set content [lindex $pool [lindex $candidate 2]]
            if {[compress_exact $content $dictionary $length] ne ""} {
                set data $content
                break
            }
        }
        if {$data eq ""} {
            error "no test line has an encoding of $length bytes"
        }
        incr turn

        set align [expr {$parity ? "odd" : "even"}]
        dict set lines [byte_line [expr {0x9000 + 32 * $slot}]] [dict create data $data kind length_sweep length $length align $align]
        incr slot
    }

    # format corners, one group at byte 0x00B000
    set specials {}
    set a [random_bytes 8]
    set b [random_bytes 8]
    lappend specials dictionary_wrap {{dictionary 8 4092} {dictionary 8 4095} {dictionary 8 4090} {dictionary 8 0}} 0
    lappend specials ignored_bits [list [list literal $a 3] {long 8 8 31} [list literal $b 3] {long 8 16 31}] 0
    lappend specials trailing_bytes [compress [lindex $heavy 0] $dictionary] 63
    lappend specials repeat_byte {{literal {0xAB}} {short 8 1} {short 8 1} {short 8 1} {short 7 1}} 0
    set tokens [list [list literal [lrange $a 0 0]]]
    for {set p 1} {$p < 32} {incr p} {
        lappend tokens [list short 1 [expr {min($p, 1 + (5 * $p) % 8)}]]
    }
    lappend specials most_tokens $tokens 0
    set tokens {}
    for {set i 0} {$i < 30} {incr i} {
        lappend tokens [list dictionary 1 [expr {(4095 + 141 * $i) % 4096}]]
    }
    lappend tokens {dictionary 2 4095}
    lappend specials dictionary_singles $tokens 0
    lappend specials long_distances [list [list literal $a] {long 4 8} {long 4 12} {long 8 16} {long 7 24} {long 1 31}] 0
    lappend specials overlap_pair [list [list literal [lrange $b 0 1]] {short 8 2} {short 8 2} {short 8 2} {short 6 2}] 0
    lappend specials long_form_near [list [list literal [lrange $a 0 3]] {long 8 4} {long 8 4} {long 8 4} {long 4 1}] 0
    lappend specials short_all_distances [list [list literal $b] {short 8 8} {short 7 7} {short 6 6} {short 3 5}] 0
    set i 0
    foreach {name tokens pad} $specials {
        set bytes [encode_tokens $tokens]
        set data [lindex [decompress $bytes [llength $bytes] $dictionary] 1]
        set spec [dict create data $data kind special_$name tokens $tokens]
        if {$pad > 0} {
            dict set spec pad [expr {$pad - [llength $bytes]}]
        }
        dict set lines [byte_line [expr {0xB000 + 32 * $i}]] $spec
        incr i
    }

    # corrupt lines at even lines of two groups at byte 0x00D000, good lines between
    set cases [corrupt_cases]
    set good [code_lines $library [llength $cases] 80]
    set bad [code_lines $library [llength $cases] 80]
    set i 0
    foreach case $cases {
        lassign [split $case /] reason variant
        set address [expr {0xD000 + 64 * $i}]
        dict set lines [byte_line $address] [dict create data [lindex $bad $i] kind corrupt corrupt $reason variant $variant]
        dict set lines [byte_line [expr {$address + 32}]] [dict create data [lindex $good $i] kind after_corrupt]
        incr i
    }

    # four lines in cache set 0xF0 with tags 0x04A-0x04D
    set i 0
    foreach data [code_lines $library 4 80] {
        dict set lines [set_line [expr {0x04A + $i}] 0xF0] [dict create data $data kind set_collision]
        incr i
    }

    # four whole groups on index entry 0xEF with group tags 0x00, 0x01, 0x10, 0x1F
    foreach group_tag {0x00 0x01 0x10 0x1F} {
        set group [expr {($group_tag << 8) | 0xEF}]
        set i 0
        foreach data [code_lines $library 16 80] {
            dict set lines [group_line $group $i] [dict create data $data kind index_collision]
            incr i
        }
    }

    return [list $dictionary $lines]
}
