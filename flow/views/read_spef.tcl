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

# A port net lacks only its bond pad's pin: the extraction takes the bond pads off their nets, as sign-off's
# does, since the extractor would read their plates as wire (runs/flow-18.rst). Each partly annotated driver
# is listed with its missing pins below it, and one that lacks any other pin counts.
set block [ord::get_db_block]
set missing [dict create]
set driver {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {partially unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)$} $line -> pin]} {
    dict lappend missing $driver $pin
  } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
    dict set missing $driver {}
  }
}
if {[dict size $missing] != $partial} {
  fail "the annotation report lists [dict size $missing] partly annotated drivers of $partial"
}
set bond_pad_only 0
dict for {driver pins} $missing {
  set other {}
  foreach pin $pins {
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {$inst == "NULL" || ![string match COVER* [[$inst getMaster] getType]]} {
      lappend other $pin
    }
  }
  if {$pins != {} && $other == {}} {
    incr bond_pad_only
  }
}
set partial [expr {$partial - $bond_pad_only}]

# A metal-only ECO cannot remove a cell, so the base drivers of the pins that it moved to the patch stay in
# place and drive nothing. Their nets are the old nets of the ECO's pin lines (pin PIN OLD_NET -> NEW_NET).
set disconnected [dict create]
# DISCONNECTED lists one such report for each ECO of the revision.
if {[info exists ::env(DISCONNECTED)]} {
  foreach report $::env(DISCONNECTED) {
    set moved 0
    set channel [open $report]
    foreach line [split [read -nonewline $channel] \n] {
      if {[regexp {^pin \S+ (\S+) -> \S+$} $line -> net_name]} {
        dict set disconnected [string map {\\ {}} $net_name] 1
        incr moved
      } elseif {![regexp {^gate } $line]} {
        fail "$report: unread line: $line"
      }
    }
    close $channel
    if {$moved == 0} {
      fail "$report moves no pin"
    }
  }
}

# A spare cell's output drives nothing until a metal fix uses it, so it has no wire to annotate
set spare_outputs 0
set eco_outputs 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {partially unannotated drivers} $line]} {
    set listing 0
  } elseif {$listing && [regexp {^ (spare_[^/\s]+)/(\S+)$} $line -> inst_name pin_name]} {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] == "NULL" || [llength [[$iterm getNet] getITerms]] == 1} {
      incr spare_outputs
    }
  } elseif {$listing && [regexp {^ (\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net != "NULL" && [dict exists $disconnected [$net getName]] && [llength [$net getITerms]] == 1} {
      incr eco_outputs
    }
  }
}
set unannotated [expr {$unannotated - $spare_outputs - $eco_outputs}]
if {$unannotated > 0 || $partial > 0} {
  puts $annotation
  fail "$::env(SPEF) leaves $unannotated drivers unannotated and $partial in part"
}
puts "SPEF $::env(SPEF): *C_UNIT $scale PF, every driver annotated, $bond_pad_only of them on port nets without their bond pads,\
  $spare_outputs spare outputs without a load and $eco_outputs base outputs that the ECO left without a load left out"
