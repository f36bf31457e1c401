proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# LIMIT
# Hold buffers under 8% of a level's standard-cell area at B0. A0 has no
# limit of its own, but B0 only adds cells, so A0 is held to the same figure.
set limit 0.08

# HOLD BUFFERS
# The router's hold repair names every buffer it inserts hold followed by a
# number and marks it as placed for timing, and later resizing keeps both.
# The buffers that clock the hold-buffer macros (hold_buffer_clock) do not
# match.
set hold_name {^hold[0-9]+$}
set buffer_master {^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$}

set level $::env(LEVEL)
set def_file $::env(DEF)
set block_lefs [split [env_or BLOCK_LEFS ""] ,]
foreach file [concat [list $def_file] $block_lefs] {
  if {$file ne "" && ![file exists $file]} {
    puts "hold buffers FAIL: $level, $file is missing"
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
read_def $def_file

# AREAS
# Standard cells are every instance but macros, partitions, taps and fillers,
# as in the flow's own cell area.
proc area {master} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set strange {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {![regexp $hold_name [$inst getName]]} {
    continue
  }
  if {![regexp $buffer_master [$master getName]] || [$inst getSourceType] ne "TIMING"} {
    lappend strange "[$inst getName] ([$master getName])"
    continue
  }
  incr hold_count
  dict incr hold_masters [$master getName]
  set hold_area [expr {$hold_area + [area $master]}]
}

# RESULT
if {$cells == 0} {
  puts "hold buffers FAIL: $level, $def_file holds no standard cells"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
puts "hold buffers $level: [format %.1f $hold_area] um2 in $hold_count buffers of\
 [format %.1f $cell_area] um2 in $cells standard cells, [format %.2f [expr {$share * 100}]]%"
dict for {name count} $hold_masters {
  puts "hold buffers $level: $count $name"
}
set failed 0
if {[llength $strange] > 0} {
  puts "hold buffers FAIL: $level, [llength $strange] cells named as hold buffers are no buffers\
 of the timing repair, such as [lindex $strange 0]"
  set failed 1
}
if {$share >= $limit} {
  puts "hold buffers FAIL: $level at [format %.2f [expr {$share * 100}]]%, not under\
 [format %.0f [expr {$limit * 100}]]%"
  set failed 1
}
if {!$failed} {
  puts "hold buffers PASS: $level under [format %.0f [expr {$limit * 100}]]%"
}
exit $failed
