source flow/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set out $::env(OUT)
set label "$::env(REVISION)/$level $mode $corner"
file mkdir $out
set_thread_count $::env(THREADS)

# KIT AND LEVEL VIEWS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_lef $views/$level.lef

# The kit's SRAM views are read too, because the level's constraints derate
# its SRAMs by library cell and would otherwise match nothing.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [kit_libs $kit_corner $kit_vts] $kit_macro_libs] {
  read_liberty $lib
}
read_liberty $views/${level}_$corner.lib

# CHIP NETLIST
read_verilog $::env(NETLIST)
link_design chip_$level

# FLOORPLAN
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $level]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set margin 10.8
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
source $kit_tracks_script
place_macro -macro_name u_$level -location [list $margin $margin] -orientation R0
set instance [$block findInst u_$level]
$instance setPlacementStatus FIRM

# CONSTRAINTS
# The views were written without the driving cells, so the SDC is read without
# them too, with each line left empty so that the line numbers stay those of
# the view. The level is one macro here and its reference registers are not
# in this netlist, so the reference pins are left out and the budgets count
# from the clock ports. The view check finds those pins in the level's netlist.
set constraints [open $views/${level}_$mode.sdc]
set sdc $out/${level}_${mode}_$corner.sdc
set filtered [open $sdc w]
set dropped 0
set references 0
foreach line [split [read $constraints] \n] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    set line ""
  }
  incr references [regsub -all {\s+-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $line {} line]
  puts $filtered $line
}
close $constraints
close $filtered

# Queries that find nothing are counted while the SDC is read. The chip has no
# sign-off installation, so the SDC may source no file.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
rename source tcl_source
proc source {args} {
  if {[file normalize [lindex $args end]] ne [file normalize $::sdc]} {
    error "the SDC sources [lindex $args end]"
  }
  uplevel 1 [list tcl_source {*}$args]
}
set stopped ""
if {[catch {read_sdc $sdc} message]} {
  set stopped $message
}
rename source {}
rename tcl_source source
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}

# Port budgets as the timer holds them once the SDC is read
write_sdc $out/${level}_${mode}_${corner}_read.sdc
set handle [open $out/${level}_${mode}_${corner}_read.sdc]
set clocked {}
set budgets [dict create]
foreach line [split [read $handle] \n] {
  if {![regexp {\[get_ports (\{[^\}]*\}|\S+)\]\s*$} $line -> port]} {
    continue
  }
  set port [string trim $port "{}"]
  if {[regexp {^create_(generated_)?clock } $line]} {
    lappend clocked $port
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    foreach side {min max} {
      if {[regexp -- " -$side " $line] || ![regexp -- { -(min|max) } $line]} {
        dict set budgets $port $side 1
      }
    }
  }
}
close $handle

# CHECKS
set faults {}

# Every chip port reaches exactly one pin of the level, and every signal pin of the level a port.
set loose {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    lappend loose [$bterm getName]
  }
}
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend loose u_$level/[[$iterm getMTerm] getName]
  }
}
if {[llength $loose] > 0} {
  lappend faults "[llength $loose] ports or level pins not joined: [join [lrange $loose 0 7] {, }]"
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}
if {$stopped ne ""} {
  lappend faults "the SDC stops: $stopped"
}

# Every input but a clock and every output has a minimum and a maximum delay.
set unbudgeted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clocked} {
    continue
  }
  foreach side {min max} {
    if {![dict exists $budgets $name $side]} {
      lappend unbudgeted "$name $side"
    }
  }
}
if {[llength $unbudgeted] > 0} {
  lappend faults "port budgets: [llength $unbudgeted] delays missing, [join [lrange $unbudgeted 0 7] {, }]"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -fields {slew cap input_pins} -digits 2 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 2 > $out/hold_${mode}_$corner.rpt

# The timing update above comes first, so that its warnings stay in the log
# and the report holds only the gaps.
check_setup -unconstrained_endpoints -no_clock -verbose > $out/check_setup_${mode}_$corner.rpt
set report [open $out/check_setup_${mode}_$corner.rpt]
set gaps [string trim [read $report]]
close $report
# Outputs that the level's netlist ties to a constant have no arc in its
# views, so they are the only unconstrained endpoints accepted.
set constants [dict create]
set handle [open $out/constant_outputs.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line ne ""} {
    dict set constants [lindex $line 0] [lindex $line 1]
  }
}
close $handle
set accepted 0
set lines {}
foreach line [split $gaps \n] {
  if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
    continue
  }
  if {[dict exists $constants [string trim $line]]} {
    incr accepted
  } elseif {[string trim $line] ne ""} {
    lappend lines [string trim $line]
  }
}
if {[llength $lines] > 0} {
  lappend faults "timing gaps: [llength $lines] lines, [join [lrange $lines 0 7] {, }]"
}

puts [format "handoff-read %s: %d set_driving_cell dropped, %d reference pins left out, %d ports budgeted, %d queries unmatched, %d constant outputs without arcs, setup %.2f ps, hold %.2f ps" \
  $label $dropped $references [dict size $budgets] [llength $unmatched] $accepted $setup $hold]

# Setup is judged on the slow view and hold on the fast one, in func mode.
if {$mode eq "func" && $corner eq "slow" && $setup < 0} {
  lappend faults "setup slack [format %.2f $setup] ps, see $out/setup_${mode}_$corner.rpt"
}
if {$mode eq "func" && $corner eq "fast" && $hold < 0} {
  lappend faults "hold slack [format %.2f $hold] ps, see $out/hold_${mode}_$corner.rpt"
}

foreach fault $faults {
  puts "handoff-read FAIL: $label: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "handoff-read $label: session PASS"
