set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC)}]
set faults {}

# DESIGN
# In the placement session the design is already loaded. Otherwise the placed
# DEF is read with the slow views, which is all that the checks below need.
if {[ord::get_db_block] eq "NULL"} {
  source flow/kit.tcl
  set block_lefs [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] ,]
  set block_libs [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] ,]
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  foreach lib [concat $kit_slow_libs $kit_macro_libs $block_libs] {
    if {$lib ne ""} {
      read_liberty $lib
    }
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is watched while it is read. An empty answer
# means a stale or misspelt name, and its constraint would silently vanish.
# Queries with -quiet are the reader's own probes and are let through.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}
foreach query $queries {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc_file} message]} {
  lappend faults "$sdc_file does not read: $message"
}
foreach query $queries {
  rename $query {}
  rename watched_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# TIMING GAPS
# Unconstrained endpoints, unclocked registers, inputs without a delay, loops
# and generated clocks that lose their master. Other lines of the report, such
# as notes on tied pins of a block's timing model, are shown but pass.
with_output_to_variable setup_report { check_setup -verbose }
set setup_notes {}
foreach line [split [string trim $setup_report] "\n"] {
  if {[string match "Warning: There*" $line]} {
    lappend faults "check_setup: [string range $line 9 end]"
  } elseif {[string match {\[*} $line]} {
    lappend setup_notes $line
  }
}

# MACRO PLACEMENT
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name reaches outside the core"
  }
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  set needs_x [expr {$orient in {MX R180 MXR90 MYR90}}]
  set needs_y [expr {$orient in {MY R180 MXR90 MYR90}}]
  set needs_r90 [expr {$orient in {R90 R270 MXR90 MYR90}}]
  if {($needs_x && ![$master getSymmetryX]) || ($needs_y && ![$master getSymmetryY])
      || ($needs_r90 && ![$master getSymmetryR90])} {
    lappend faults "macro $name is placed $orient, which [$master getName] does not allow"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# SUPPLY PINS
# Every cell and macro supply pin must be on a supply net of its own kind, and
# every supply net must have wiring, so a pin on a net without a grid counts too.
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
    } elseif {[$net getName] ni $supply_nets} {
      lappend supply_nets [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [$bterm getNet] ne "NULL"
      && [[$bterm getNet] getName] ni $supply_nets} {
    lappend supply_nets [[$bterm getNet] getName]
  }
}
foreach name $supply_nets {
  if {[llength [[$block findNet $name] getSWires]] == 0} {
    lappend faults "supply net $name has no wiring"
  }
}
if {[llength $supply_nets] == 0} {
  lappend faults "the design has no supply net"
}

# VERDICT
set count [llength $faults]
puts "constraint check of [$block getName] with $sdc_file: $count [expr {$count == 1 ? "fault" : "faults"}]"
foreach note $setup_notes {
  puts "  note: $note"
}
foreach fault [lrange $faults 0 39] {
  puts "  $fault"
}
if {$count > 40} {
  puts "  and [expr {$count - 40}] more"
}
if {$count > 0} {
  error "constraint check failed"
}
