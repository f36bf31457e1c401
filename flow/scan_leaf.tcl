# SCAN ORDER BY CLOCK LEAF
# Sourced by the tree stage once the tree is built. The chains keep their
# ports, lockup latches, exits and lengths, and the flops of each clock are
# handed out again so that neighbours in a chain share the net that clocks
# them wherever they can. Chains are traced through the buffers, delay cells
# and inverter pairs that repair put on them, which keep the polarity at every
# load, and such a cell that then drives nothing is removed.
set block [db_block]

proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Kind of a chain element: flop (scan input), lockup (latch input), exit
# (partition pin or scan output port), or nothing. A lockup latch in front of
# a partition is taken as the exit.
proc scan_kind {term} {
  if {[string match *dbBTerm* $term] || [catch {$term getInst}]} {
    return [expr {[string match scan_out* [$term getName]] ? "exit" : ""}]
  }
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[string match scan_in* $pin] ? "exit" : ""}]
  }
  if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
    return flop
  }
  if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  return ""
}

proc output_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net"
  }
  return $net
}

# TRACE
# Each chain from its scan_in port to its first exit: the flops ahead of a
# lockup latch (the head clock's) and those after it.
set traced [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head {}
  set body {}
  set lockup ""
  while 1 {
    set next {}
    foreach term [scan_sinks $net] {
      set kind [scan_kind $term]
      if {$kind ne ""} {
        lappend next [list $kind $term]
      }
    }
    if {[llength $next] != 1} {
      error "scan chain $chain: [llength $next] chain loads on [$net getName]"
    }
    lassign [lindex $next 0] kind term
    if {$kind eq "flop"} {
      lappend body [$term getInst]
      set net [output_of [$term getInst] QN]
    } elseif {$kind eq "lockup" && "exit" ni [lmap sink [scan_sinks [output_of [$term getInst] Q]] {scan_kind $sink}]} {
      if {$lockup ne ""} {
        error "scan chain $chain passes two lockup latches before its exit"
      }
      set lockup [$term getInst]
      set head $body
      set body {}
      set net [output_of $lockup Q]
    } else {
      break
    }
  }
  dict set traced $chain [dict create head $head body $body lockup $lockup exit $term]
}

# LEAVES
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc scan_links {order} {
  set crossing 0
  set length 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      if {[leaf_of $previous] ne [leaf_of $inst]} {
        incr crossing
      }
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return [list $crossing $length]
}

# Flops grouped by leaf, with the centre of each group
proc leaf_groups {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [leaf_of $inst] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $groups
}

# The flops of leaves taken west to east, so that each chain's share is a
# stripe of whole leaves but at its two ends
proc stripe_order {flops} {
  set order {}
  foreach group [lsort -real -index 1 [leaf_groups $flops]] {
    lappend order {*}[lindex $group 0]
  }
  return $order
}

# One chain's flops: its leaves up the west half of its stripe and down the
# east half, so that both ends lie at the south edge as at the first stitch,
# and inside a leaf a nearest-neighbour walk from where the last leaf ended.
proc chain_order {flops} {
  set groups [leaf_groups $flops]
  set centres [lsort -real [lmap group $groups {lindex $group 1}]]
  set middle [lindex $centres [expr {[llength $centres] / 2}]]
  set west {}
  set east {}
  foreach group $groups {
    if {[lindex $group 1] < $middle} {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  set walk [concat [lsort -real -index 2 $west] [lreverse [lsort -real -index 2 $east]]]
  set order {}
  set at [list [expr {int([lindex [lindex $walk 0] 1])}] 0]
  foreach group $walk {
    set left [lindex $group 0]
    while {[llength $left] > 0} {
      lassign $at x0 y0
      set best 0
      set best_distance inf
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set at [$inst getLocation]
    }
  }
  return $order
}

# NEW ORDER
# The body flops are shared out in the old chain lengths, from the last chain
# in the west to chain 0 in the east, as at the first stitch.
set all_body {}
set all_head {}
set old_links {0 0}
dict for {chain entry} $traced {
  lappend all_body {*}[dict get $entry body]
  lappend all_head {*}[dict get $entry head]
  lassign [scan_links [concat [dict get $entry head] [dict get $entry body]]] crossing length
  set old_links [list [expr {[lindex $old_links 0] + $crossing}] [expr {[lindex $old_links 1] + $length}]]
}
set body_order [stripe_order $all_body]
set head_order [expr {[llength $all_head] > 0 ? [chain_order $all_head] : {}}]
set start 0
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set size [llength [dict get $traced $chain body]]
  dict set traced $chain new_body [chain_order [lrange $body_order $start [expr {$start + $size - 1}]]]
  incr start $size
  set head [dict get $traced $chain head]
  if {[llength $head] > 0} {
    if {[llength $head] != [llength $head_order]} {
      error "the head clock's flops lie in more than one chain"
    }
    set head $head_order
  }
  dict set traced $chain new_head $head
}

# RESTITCH
dict for {chain entry} $traced {
  foreach inst [concat [dict get $entry head] [dict get $entry body]] {
    [$inst findITerm SI] disconnect
  }
  set exit [dict get $entry exit]
  $exit disconnect
  if {[dict get $entry lockup] ne ""} {
    [[dict get $entry lockup] findITerm D] disconnect
  }
}
set new_links {0 0}
dict for {chain entry} $traced {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [dict get $entry new_head] {
    [$inst findITerm SI] connect $net
    set net [output_of $inst QN]
  }
  set lockup [dict get $entry lockup]
  if {$lockup ne ""} {
    [$lockup findITerm D] connect $net
    set net [output_of $lockup Q]
  }
  foreach inst [dict get $entry new_body] {
    [$inst findITerm SI] connect $net
    set net [output_of $inst QN]
  }
  [dict get $entry exit] connect $net
  lassign [scan_links [concat [dict get $entry new_head] [dict get $entry new_body]]] crossing length
  set new_links [list [expr {[lindex $new_links 0] + $crossing}] [expr {[lindex $new_links 1] + $length}]]
}

# Buffers left without a load, and their nets
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

# REPORT
# The chain report of the scan stage is written again in the new order.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/scan_chains.rpt w]
dict for {chain entry} $traced {
  set order [concat [dict get $entry new_head] [dict get $entry new_body]]
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    puts $report "lockup [$inst getName]"
  }
}
close $report
puts "scan order: [llength $all_body] flops and [llength $all_head] head flops,\
 links across leaves [lindex $old_links 0] -> [lindex $new_links 0],\
 flop-to-flop length [format %.0f [expr {[lindex $old_links 1] / double($unit)}]] ->\
 [format %.0f [expr {[lindex $new_links 1] / double($unit)}]] um, $removed buffers removed"
