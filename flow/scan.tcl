source flow/common.tcl

load_stage pdn
set block [db_block]
set db [ord::get_db]

proc net_of_port {name} {
  set bterm [[db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SWAP
# Every plain flop becomes its scan twin under the same name, on the same nets
# and in the same placement group. The kit's scan flop has only QN, like the
# flops that synthesis uses.
array set twin $kit_scan_pairs
set scan_enable [net_of_port scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  lappend flops $scan_flop
}
set swapped [dict create]
foreach inst $flops {
  dict set swapped [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $swapped [$inst getName]]} {
    error "scan flop [$inst getName] was in the netlist before the swap"
  }
}
global_connect

# FIRST PLACEMENT
# A plain global placement gives each flop a place to order the chains by.
global_placement -density $place_density

# CHAIN ORDER
# Flops of the head clock (if any) open the last chain. The rest are cut into
# vertical stripes of equal count, west to east for the chains from the last
# down, and each stripe is walked up its west half and down its east half, so
# both ends of a chain lie at the south edge.
proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc snake {flops band upward} {
  set band_dbu [to_dbu $band]
  set rows [dict create]
  foreach inst $flops {
    dict lappend rows [expr {int([flop_y $inst] / $band_dbu)}] $inst
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set head {}
set body {}
set head_names [dict create]
if {[info exists scan_head_clock]} {
  foreach cell [all_registers -clock $scan_head_clock -cells] {
    dict set head_names [get_full_name $cell] 1
  }
}
foreach inst $flops {
  if {[dict exists $head_names [$inst getName]]} {
    lappend head $inst
  } else {
    lappend body $inst
  }
}
set head [snake $head $scan_band 1]
set body [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $body]
# The other chains share the rest evenly, the first ones cut taking one flop
# more, so that no two chains differ by more than one flop.
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set last_body [expr {max(0, $length - [llength $head])}]
set rest [expr {[llength $body] - $last_body}]
set other_body [expr {$rest / ($scan_chains - 1)}]
set longer [expr {$rest % ($scan_chains - 1)}]

set chains [dict create]
set start 0
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  if {$chain == $scan_chains - 1} {
    set size $last_body
  } else {
    set size [expr {$other_body + ($scan_chains - 2 - $chain < $longer ? 1 : 0)}]
  }
  set stripe [lrange $body $start [expr {$start + $size - 1}]]
  incr start $size
  set west_half {}
  set east_half {}
  if {[llength $stripe] > 0} {
    set middle [expr {([flop_x [lindex $stripe 0]] + [flop_x [lindex $stripe end]]) / 2}]
    foreach inst $stripe {
      if {[flop_x $inst] <= $middle} {
        lappend west_half $inst
      } else {
        lappend east_half $inst
      }
    }
  }
  set order [concat [snake $west_half $scan_band 1] [snake $east_half $scan_band 0]]
  if {$chain == $scan_chains - 1} {
    set order [concat $head $order]
  }
  dict set chains $chain $order
}
if {$start < [llength $body]} {
  error "scan ordering left [expr {[llength $body] - $start}] flops out"
}

# LOCKUP LATCHES
# Where a chain changes clock or enters a block, a latch that is open while
# the launching clock is low holds the bit for half a cycle, so the hold of
# the next segment does not depend on the skew between the two trees.
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set body_clock [get_name [lindex [all_clocks] 0]]
set lockups {}
proc lockup {from_net clock name} {
  set block [db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::kit_lockup_cell] $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect [net_of_port [dict get $::clock_ports $clock]]
  set held [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $held
  lappend ::lockups $name
  return $held
}

# STITCH
# A chain starts at its scan_in port. Whatever that port drove in the netlist
# (the next block's chain at the top) moves behind the chain's last flop, and
# a scan_out port that the netlist tied off takes the last flop instead.
set report [open $build/scan_chains.rpt w]
dict for {chain order} $chains {
  set in_net [net_of_port "scan_in\[$chain\]"]
  set onward {}
  foreach iterm [$in_net getITerms] {
    lappend onward $iterm
  }
  set previous $in_net
  set previous_clock ""
  foreach inst $order {
    set clock [expr {[dict exists $head_names [$inst getName]] ? $scan_head_clock : $body_clock}]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous [lockup $previous $previous_clock scan_lockup_${chain}_$clock]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
  }
  foreach iterm $onward {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set previous [lockup $previous $previous_clock scan_lockup_${chain}_[[$iterm getInst] getName]]
    }
    $iterm disconnect
    $iterm connect $previous
  }
  if {[llength $onward] == 0} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}

# Chains that pass from one block straight into the next
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [$load getInst] ne $inst} {
        $load disconnect
        $load connect [lockup [$iterm getNet] $body_clock scan_lockup_${chain}_[[$load getInst] getName]]
      }
    }
  }
}
foreach name $lockups {
  puts $report "lockup $name"
}
close $report
global_connect

save_stage scan
