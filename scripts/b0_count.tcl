proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# B0 FIGURES
# A hold cell is a BUFx2_ASAP7_75t_R, about 13 ps at the fast corner under a
# light load, so an endpoint short by more takes more than one. B0 may touch
# 4% of a level's instances.
set b0_hold_ps 10.0
set b0_slew_ps 80.0
set hold_cell_ps 13.0
set share_limit 0.04

# INPUTS
# Without a SPEF the placement estimate of the wires is used. CLOCKS is
# ideal or propagated, and EXTRA_SDC is read after the B0 figures.
set level $::env(LEVEL)
set def_file $::env(DEF)
set sdc_file $::env(SDC)
set spef_file [env_or SPEF ""]
set clocks [env_or CLOCKS [expr {$spef_file ne "" ? "propagated" : "ideal"}]]
set extra_sdc [env_or EXTRA_SDC ""]
set block_lefs [split [env_or BLOCK_LEFS ""] ,]
set block_libs [split [env_or BLOCK_LIBS ""] ,]

foreach file [concat [list $def_file $sdc_file $spef_file $extra_sdc] $block_lefs $block_libs] {
  if {$file ne "" && ![file exists $file]} {
    puts "b0: $file is missing"
    exit 1
  }
}

# DESIGN
# Hold is judged at both corners, transitions at both, and the fast views of
# a block lie next to its slow ones.
source flow/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
define_corners slow fast
foreach corner {slow fast} {
  set libs [concat [set kit_${corner}_libs] $kit_macro_libs]
  foreach lib $block_libs {
    if {$lib ne ""} {
      lappend libs [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      puts "b0: $lib is missing"
      exit 1
    }
    read_liberty -corner $corner $lib
  }
}
read_def $def_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $kit_rc_script
  estimate_parasitics -placement
}

# With a clock tree the port budgets count from the mean register arrival,
# which the constraints measure as they are read.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# INSTANCES
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr instances
  }
}
if {$instances == 0} {
  puts "b0: $def_file holds no standard cells"
  exit 1
}

# Worst hold slack of every failing endpoint over both corners
proc hold_failures {} {
  set worst [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path pin]]
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
  }
  return $worst
}

# Nets over their transition limit, by name
proc slew_failures {} {
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      # a port stands for its own net
      if {[string first / $name] >= 0} {
        set name [get_full_name [get_nets -of_objects [get_pins $name]]]
      }
      dict set nets $name 1
    }
  }
  return $nets
}

# A0 FIGURES
# The constraints carry the A0 figures, and whatever fails under them is
# the A0 flow's to fix.
set hold_a0 [hold_failures]
set slew_a0 [slew_failures]

# B0 FIGURES
set_clock_uncertainty -hold $b0_hold_ps [all_clocks]
set_max_transition $b0_slew_ps [current_design]
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set hold_b0 [hold_failures]
set slew_b0 [slew_failures]

# CELLS TOUCHED
# A failing endpoint takes a hold cell for every hold_cell_ps of its
# shortfall, and a failing net takes one cell at its driver.
set hold_endpoints 0
set hold_cells 0
dict for {endpoint slack} $hold_b0 {
  if {![dict exists $hold_a0 $endpoint]} {
    incr hold_endpoints
    incr hold_cells [expr {max(1, int(ceil(-$slack / $hold_cell_ps)))}]
  }
}
set slew_nets 0
dict for {net flag} $slew_b0 {
  if {![dict exists $slew_a0 $net]} {
    incr slew_nets
  }
}

# RESULT
set touched [expr {$hold_cells + $slew_nets}]
set allowed [expr {int(floor($share_limit * $instances))}]
set share [expr {double($touched) / $instances}]
puts "b0 $level: $instances instances, [expr {$share_limit * 100}]% allows $allowed, clocks $clocks,\
 parasitics [expr {$spef_file ne "" ? "routed" : "placement estimate"}]"
puts "b0 $level: hold endpoints failing at B0 alone $hold_endpoints, needing $hold_cells cells"
puts "b0 $level: nets over the transition limit at B0 alone $slew_nets"
puts "b0 $level: already failing A0, not counted: [dict size $hold_a0] hold endpoints, [dict size $slew_a0] nets"
puts "b0 $level: cells touched $touched, [format %.2f [expr {$share * 100}]]% of the instances"
if {$touched > $allowed} {
  puts "b0 FAIL: $level would touch $touched cells, more than $allowed"
  exit 1
}
puts "b0 PASS: $level"
