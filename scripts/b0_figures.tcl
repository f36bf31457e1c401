proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# LIMITS
# B0 may add, resize or move cells on 4% of a level's instances, and setup
# stays met. Macros, partitions and taps stay where A0 put them.
set share_limit 0.04

set level $::env(LEVEL)
set a0_def $::env(A0_DEF)
set b0_def $::env(B0_DEF)
set summary_file $::env(SUMMARY)
set block_lefs [split [env_or BLOCK_LEFS ""] ,]
foreach file [concat [list $a0_def $b0_def $summary_file] $block_lefs] {
  if {$file ne "" && ![file exists $file]} {
    puts "b0 figures FAIL: $level, $file is missing"
    exit 1
  }
}

source flow/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

# COMPONENTS
# Name, master, place and orientation of every component of a DEF, which
# the layout writes one to a line
proc components {file} {
  set found [dict create]
  set inside 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    set fields [split [string trim $line] " "]
    set at [lsearch -regexp $fields {^(PLACED|FIXED|FIRM|COVER)$}]
    lassign $fields dash name master
    lassign [lrange $fields $at end] status open x y close orient end
    if {$dash ne "-" || $at < 0 || $open ne "(" || $close ne ")" || $end ne ";"} {
      close $handle
      puts "b0 figures FAIL: $file has a component line that was not read: $line"
      exit 1
    }
    dict set found $name [list $master "$x $y $orient"]
  }
  close $handle
  if {[dict size $found] == 0} {
    puts "b0 figures FAIL: $file has no placed components"
    exit 1
  }
  return $found
}

# Standard cell, fixed part (a macro, a partition or a tap), or filler
set kinds [dict create]
proc kind {master_name} {
  if {[dict exists $::kinds $master_name]} {
    return [dict get $::kinds $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "b0 figures FAIL: no LEF has $master_name"
    exit 1
  }
  set type cell
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set type fixed
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set type filler
  }
  dict set ::kinds $master_name $type
  return $type
}

set a0 [components $a0_def]
set b0 [components $b0_def]

# TOUCHED
set instances 0
set added 0
set resized 0
set moved 0
set removed 0
set fixed_changed {}
dict for {name entry} $a0 {
  lassign $entry master place
  set type [kind $master]
  if {$type eq "filler"} {
    continue
  }
  if {$type eq "cell"} {
    incr instances
  }
  if {![dict exists $b0 $name]} {
    if {$type eq "fixed"} {
      lappend fixed_changed $name
    }
    incr removed
    continue
  }
  lassign [dict get $b0 $name] b0_master b0_place
  if {$type eq "fixed" && ($b0_master ne $master || $b0_place ne $place)} {
    lappend fixed_changed $name
  } elseif {$b0_master ne $master} {
    incr resized
  } elseif {$b0_place ne $place} {
    incr moved
  }
}
dict for {name entry} $b0 {
  if {![dict exists $a0 $name] && [kind [lindex $entry 0]] ne "filler"} {
    incr added
  }
}
if {$instances == 0} {
  puts "b0 figures FAIL: $level, $a0_def holds no standard cells"
  exit 1
}
set touched [expr {$added + $resized + $moved}]
set share [expr {double($touched) / $instances}]

# TIMING
# Setup, hold and data transitions as the ECO left them, from its summary
set figures [dict create]
set handle [open $summary_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) (-?[\d.]+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $handle
foreach name {b0_setup_wns_ps b0_hold_wns_slow_ps b0_hold_wns_fast_ps b0_data_slew_violations} {
  if {![dict exists $figures $name]} {
    puts "b0 figures FAIL: $level, $summary_file has no $name"
    exit 1
  }
}
set setup [dict get $figures b0_setup_wns_ps]
set hold [expr {min([dict get $figures b0_hold_wns_slow_ps], [dict get $figures b0_hold_wns_fast_ps])}]
set slews [dict get $figures b0_data_slew_violations]

# RESULT
puts "b0 figures $level: $instances A0 instances, [format %.0f [expr {$share_limit * 100}]]% allows\
 [expr {int(floor($share_limit * $instances))}]"
puts "b0 figures $level: $added added, $resized resized, $moved moved, $touched touched\
 ([format %.2f [expr {$share * 100}]]%)"
puts "b0 figures $level: setup WNS $setup ps, hold WNS $hold ps, $slews data pins over the transition limit"
set failed 0
if {$share > $share_limit} {
  puts "b0 figures FAIL: touched $level touches $touched cells, [format %.2f [expr {$share * 100}]]%\
 of its instances, over [format %.0f [expr {$share_limit * 100}]]%"
  set failed 1
}
if {$removed > 0 || [llength $fixed_changed] > 0} {
  puts "b0 figures FAIL: frozen $level lost $removed A0 cells and changed [llength $fixed_changed]\
 macros, partitions or taps, such as [lindex $fixed_changed 0]"
  set failed 1
}
if {$setup < 0} {
  puts "b0 figures FAIL: setup $level misses setup by [expr {-$setup}] ps"
  set failed 1
}
if {$hold < 0 || $slews > 0} {
  puts "b0 figures FAIL: limits $level has hold WNS $hold ps and $slews data pins over the transition limit"
  set failed 1
}
if {!$failed} {
  puts "b0 figures PASS: $level"
}
exit $failed
