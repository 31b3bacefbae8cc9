proc finish {reason} {
  if {$reason eq ""} {
    puts "check_eco_round: PASS"
    exit 0
  }
  puts "check_eco_round: FAIL $reason"
  exit 1
}

set round_share 0.03
set move_limit 5.0

foreach name {ECO_BEFORE ECO_AFTER} {
  if {![info exists ::env($name)]} {
    finish "$name is not set"
  }
}
set before_db $::env(ECO_BEFORE)
set after_db $::env(ECO_AFTER)

# both databases, each in its own container
proc load {file} {
  if {![file readable $file]} {
    finish "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    finish "cannot read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    finish "no block in $file"
  }
  return [$chip getBlock]
}
set before [load $before_db]
set after [load $after_db]
if {[$before getName] ne [$after getName]} {
  finish "$before_db holds [$before getName] and $after_db holds [$after getName]"
}
set dbu [$before getDbUnitsPerMicron]
if {[$after getDbUnitsPerMicron] != $dbu} {
  finish "the two databases differ in database units per micron"
}
puts "before $before_db"
puts "after $after_db"

# placed instances by name
# Taps, fill, decap and other physical-only cells are left out of every count, because the finish stage
# places fill afresh around any change.
proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc instances {block} {
  set found {}
  set physical_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master]} {
      incr physical_count
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [lsort $pins]]
  }
  return [list $found $physical_count]
}
lassign [instances $before] base before_physical
lassign [instances $after] changed after_physical

# the bound counts the base revision's instances, whichever round this is
set base_db $before_db
if {[info exists ::env(ECO_BASE_DB)]} {
  set base_db $::env(ECO_BASE_DB)
}
if {[file normalize $base_db] eq [file normalize $before_db]} {
  set base_count [dict size $base]
} else {
  set base_count [dict size [lindex [instances [load $base_db]] 0]]
}
set bound [expr {int(floor($round_share * $base_count))}]
if {!$base_count} {
  finish "no instance in $base_db"
}
puts "base $base_db"

# changes
proc flavourless {master_name} {
  regsub {_(SL|L|R)$} $master_name {}
}
set added {}
set removed {}
set resized {}
set swapped {}
set moved {}
set rewired {}
set largest 0.0
set largest_name ""
dict for {name fields} $changed {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] old_master old_x old_y old_orient old_pins
  lassign $fields new_master new_x new_y new_orient new_pins
  if {$new_pins ne $old_pins} {
    lappend rewired $name
  }
  if {$new_master ne $old_master} {
    if {[flavourless $new_master] eq [flavourless $old_master]} {
      lappend swapped $name
    } else {
      lappend resized $name
    }
  }
  if {$new_x != $old_x || $new_y != $old_y || $new_orient ne $old_orient} {
    lappend moved $name
    set distance [expr {double(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}]
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
  }
}
dict for {name fields} $base {
  if {![dict exists $changed $name]} {
    lappend removed $name
  }
}
set touched [llength [lsort -unique [concat $added $removed $resized $swapped $moved $rewired]]]

puts "base_instances $base_count (taps, fill, decap and other physical cells left out: $before_physical before, $after_physical after)"
puts "added [llength $added]"
puts "removed [llength $removed]"
puts "resized [llength $resized]"
puts "swapped [llength $swapped]"
puts "moved [llength $moved] (origin or orientation changed)"
puts "rewired [llength $rewired] (a pin on another net: pins swapped, or a buffer put in front)"
puts [format "largest_move_um %.3f %s (x and y displacement added)" $largest $largest_name]
puts "touched $touched of at most $bound (3% of base_instances)"

set broken {}
if {$largest > $move_limit} {
  lappend broken [format "%s moved %.3f um, over %.1f um" $largest_name $largest $move_limit]
}
if {$touched > $bound} {
  lappend broken "$touched instances touched, over $bound"
}
finish [join $broken {; }]
