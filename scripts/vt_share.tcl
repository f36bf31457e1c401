set limit 0.35
set physical {TAPCELL* FILLER* DECAP*}

proc count_cells {netlist} {
  if {![file exists $netlist]} {
    puts "vt_share: $netlist is missing"
    exit 1
  }
  set counts [dict create L 0 R 0 SL 0 partitions 0]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell vt]} {
      set skip 0
      foreach pattern $::physical {
        if {[string match $pattern $cell]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict incr counts $vt
      }
    } elseif {[regexp {^\s*mdp_subch\s} $line]} {
      dict incr counts partitions
    }
  }
  close $file
  return $counts
}

proc cells {counts} {
  return [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
}

lassign $argv partition_netlist top_netlist
set partition [count_cells $partition_netlist]
set top [count_cells $top_netlist]
if {[cells $partition] == 0 || [cells $top] == 0} {
  puts "vt_share: a netlist holds no standard cells"
  exit 1
}
if {[dict get $top partitions] != 4} {
  puts "vt_share: $top_netlist places [dict get $top partitions] partitions, not 4"
  exit 1
}

# The whole design counts the partition once for each placement.
set whole [dict create partitions 0]
foreach vt {L R SL} {
  dict set whole $vt [expr {[dict get $top $vt] + 4 * [dict get $partition $vt]}]
}

set failed 0
puts [format "%-12s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT SLVT%]
foreach {name counts} [list mdp_subch $partition bracken_mdp $top "whole" $whole] {
  set share [expr {double([dict get $counts SL]) / [cells $counts]}]
  puts [format "%-12s %8d %8d %8d %8d %6.2f%%" $name [cells $counts] [dict get $counts L] \
          [dict get $counts R] [dict get $counts SL] [expr {100 * $share}]]
  if {$share > $limit} {
    puts "vt_share FAIL: $name has [format %.2f [expr {100 * $share}]]% SLVT, more than [expr {100 * $limit}]%"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "vt_share PASS"
