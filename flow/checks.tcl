# STAGE CHECKS
# These stop the flow on a constraint that matches nothing, an endpoint that
# nothing times, a macro that is not legal and a supply that is not joined.
set faults {}

foreach query $sdc_unmatched {
  lappend faults "constraint matches nothing: $query"
}

check_setup -unconstrained_endpoints -no_clock -verbose > $build/check_setup.rpt
set setup_report [open $build/check_setup.rpt]
set setup_lines [string trim [read $setup_report]]
close $setup_report
if {$setup_lines ne ""} {
  lappend faults "timing gaps, see $build/check_setup.rpt"
}

set core [[db_block] getCoreArea]
set macro_boxes {}
foreach inst [[db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [[db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
  }
  error "[llength $faults] faults in the stage checks"
}
