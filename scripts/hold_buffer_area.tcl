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
set holds {}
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
  lappend holds $inst
  dict incr hold_masters [$master getName]
  set hold_area [expr {$hold_area + [area $master]}]
}

# PATH CLASSES
# Each hold buffer counts in the class of its chain, which is set by the
# chain's driver and the pins that it finally reaches. Buffers and inverters
# are looked through both ways, because the kit's scan flops have QN alone,
# so a register's value reaches most loads through an inverter, and the
# repairs put their own buffers and inverter pairs into the chains.
set through_master {^(BUF|HB|INV)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$}
set classes {scan input port_to_partition sram other}

proc through {inst} {
  return [regexp $::through_master [[$inst getMaster] getName]]
}

proc register {master} {
  if {![dict exists $::registers [$master getName]]} {
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    dict set ::registers [$master getName] [expr {$clocked && ![$master isBlock]}]
  }
  return [dict get $::registers [$master getName]]
}
set registers [dict create]

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has its [expr {$output ? "output" : "input"}] open"
}

# Chain and driver kind (register, port or logic) of a hold buffer. The
# chain starts at the first net that no hold buffer or plain buffer drives,
# and the driver lies above it through buffers and inverters. A partition's
# scan_out pin is the output of its last scan flop.
proc chain_driver {inst} {
  set chain ""
  set visited [dict create]
  while {1} {
    set net [signal_net $inst 0]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    if {[llength $drivers] != 1} {
      error "[$net getName] has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] type driver
    if {$type eq "port"} {
      return [list [expr {$chain eq "" ? [$net getName] : $chain}] port]
    }
    set inst [$driver getInst]
    if {$chain eq "" && ![regexp $::buffer_master [[$inst getMaster] getName]]} {
      set chain [$net getName]
    }
    if {![through $inst]} {
      set master [$inst getMaster]
      set pin [[$driver getMTerm] getName]
      set kind [expr {[register $master] || ([$master isBlock] && [string match scan_out* $pin]) ? "register" : "logic"}]
      return [list $chain $kind]
    }
    if {[dict exists $visited [$inst getName]]} {
      error "[$inst getName] closes a loop"
    }
    dict set visited [$inst getName] 1
  }
}

proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] in $::kit_macro_names} {
    return sram
  } elseif {[$master isBlock]} {
    return [expr {[string match scan_in* $pin] ? "partition_scan" : "partition"}]
  } elseif {([$master getName] eq $::kit_lockup_cell && $pin eq "D") || ([register $master] && $pin eq "SI")} {
    return scan
  }
  return [expr {[register $master] ? "register" : "logic"}]
}

# Kinds of the final loads of a chain, below buffers and inverters
proc chain_loads {insts} {
  set loads [dict create]
  set visited [dict create]
  while {[llength $insts] > 0} {
    set insts [lassign $insts inst]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    set net [signal_net $inst 1]
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr count
      if {[through [$iterm getInst]]} {
        lappend insts [$iterm getInst]
      } else {
        dict set loads [load_kind $iterm] 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
        dict set loads output 1
      }
    }
    if {$count == 0} {
      error "[$net getName] drives nothing"
    }
  }
  return [dict keys $loads]
}

proc path_class {driver load} {
  switch -glob -- $driver/$load {
    register/scan - register/partition_scan {
      return scan
    }
    port/scan - port/register {
      return input
    }
    port/partition* {
      return port_to_partition
    }
    register/sram {
      return sram
    }
  }
  return other
}

set chains [dict create]
set lost {}
foreach inst $holds {
  if {[catch {chain_driver $inst} driver]} {
    lappend lost "[$inst getName] ($driver)"
    continue
  }
  dict lappend chains $driver $inst
}
set class_counts [dict create]
foreach class $classes {
  dict set class_counts $class 0
}

# Logic inputs beside a register, SRAM, partition or port pin only share the
# chain's delay, so the chain is classed by those pins. A chain whose pins
# give two classes counts as other.
dict for {chain insts} $chains {
  set driver [lindex $chain 1]
  if {[catch {chain_loads $insts} loads]} {
    foreach inst $insts {
      lappend lost "[$inst getName] ($loads)"
    }
    continue
  }
  set ends [lsearch -all -inline -not -exact $loads logic]
  if {[llength $ends] > 0} {
    set loads $ends
  }
  set found [lsort -unique [lmap load $loads {path_class $driver $load}]]
  set class [expr {[llength $found] == 1 ? [lindex $found 0] : "other"}]
  dict incr class_counts $class [llength $insts]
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
foreach class $classes {
  puts "hold buffers $level class $class: [dict get $class_counts $class]"
}
set failed 0
if {[llength $strange] > 0} {
  puts "hold buffers FAIL: $level, [llength $strange] cells named as hold buffers are no buffers\
 of the timing repair, such as [lindex $strange 0]"
  set failed 1
}
if {[llength $lost] > 0} {
  puts "hold buffers FAIL: $level, [llength $lost] hold buffers are on chains that cannot be followed,\
 such as [lindex $lost 0]"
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
