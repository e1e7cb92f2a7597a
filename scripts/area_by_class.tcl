source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]

# standard-cell area by class on one database (CHECK_DB), with the utilization of scripts/clock_report.tcl
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  puts "AREA BY CLASS FAIL: CHECK_DB names no database"
  exit 1
}
set database $::env(CHECK_DB)
if {![file isfile $database]} {
  puts "AREA BY CLASS FAIL: no database $database"
  exit 1
}
read_kit slow
read_db $database
read_constraints
set block [ord::get_db_block]
set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]

# eco stage
set eco_names {
  eco_clock_*    {eco: clock buffer}
  eco_hold_*     {eco: hold delay}
  eco_skew_*     {eco: skew chain}
  eco*_driver_*  {eco: driver buffer}
}
# flow scripts
set flow_names {
  clock_split_*       {clock: split buffer}
  clock_delay_*       {clock: balance delay}
  sram_clock_*        {clock: sram buffer}
  report_clock_delay  {clock: report delay}
  gate_fold_*         {clock gate: fold and}
  macro_input_*       {repair: sram input buffer}
}
# clock tree builder
set tree_names {
  clkbuf_*   {clock: tree builder buffer}
  delaybuf_* {clock: tree builder delay}
  clkload*   {clock: tree builder load}
}
# resizer
set resizer_names {
  hold*       {hold}
  rebuffer*   {rebuffer}
  split*      {split}
  clone*      {clone}
  wire*       {wire}
  fanout*     {fanout}
  load*       {load}
  max_cap*    {max_cap}
  input*      {input}
  output*     {output}
  place*      {place}
}

proc name_class {name table} {
  foreach {pattern label} $table {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return ""
}

# synthesis names: a flop keeps its RTL path, a mapped gate is _N_
proc synthesis_name {name} {
  return [expr {[regexp {^_\d+_$} $name] || [string first . $name] > 0 || [string match {*$_*} $name]}]
}

# unit of a hierarchical name: up to two levels above the cell, without indices
proc unit_of {name} {
  global roots
  set parts [split $name .]
  if {[llength $parts] < 2 || ![dict exists $roots [lindex $parts 0]]} {
    return ""
  }
  set levels [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]]
  return [regsub -all {\[\d+\]} [join $levels .] {}]
}

# a cell passes a clock where a clock arrives at its output under the constraints
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[plain_name $inst]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      error "no timing pin for [plain_name $inst]/[[$iterm getMTerm] getName]"
    }
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# classes
set counts {}
set areas {}
set class_of {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [plain_name $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  set type [$master getType]

  if {[$master isPad]} {
    set class {pad ring: pads, pad fill and corners}
  } elseif {[$master isCover]} {
    set class {pad ring: bond pads}
  } elseif {[$master isBlock]} {
    set class {macros}
  } elseif {$type eq "CORE_SPACER"} {
    set class "spacer: $cell"
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set class "antenna diode: $cell"
  } elseif {[string match {sg13g2_tie*} $cell]} {
    set class "tie: $cell"
  } elseif {[string match {sg13g2_*df*} $cell]} {
    set class "flop [expr {[string match {sg13g2_sdf*} $cell] ? {scan} : {plain}}]: $cell"
  } elseif {[string match {sg13g2_dl[hl]*} $cell]} {
    set class "latch: $cell"
  } elseif {[string match {sg13g2_*lgcp_*} $cell]} {
    set class "clock gate: $cell"
  } elseif {[set label [name_class $name $eco_names]] ne ""} {
    set class $label
  } elseif {[set label [name_class $name $flow_names]] ne ""} {
    set class $label
  } elseif {[set label [name_class $name $tree_names]] ne ""} {
    set class $label
  } elseif {[set label [name_class $name $resizer_names]] ne ""} {
    if {$label eq "hold" || [string match {sg13g2_dlygate*} $cell]} {
      set class "hold: resizer $label"
    } elseif {[on_clock_net $inst]} {
      set class "clock: repair $label"
    } else {
      set class "repair: $label"
    }
  } elseif {[synthesis_name $name]} {
    if {[on_clock_net $inst]} {
      set class "clock: logic $cell"
    } elseif {[string match {sg13g2_dlygate*} $cell]} {
      set class "hold: synthesis delay"
    } else {
      set class logic
    }
  } else {
    lappend unknown $name
    set class {no known origin}
  }
  dict set class_of $inst $class
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# units of the synthesis logic: a cell's own hierarchical name, else the name of the net that it drives, else
# the unit of the nearest register or named cell that it feeds, else of the nearest that feeds it
set roots {}
dict for {inst class} $class_of {
  if {[string match flop* $class]} {
    dict set roots [lindex [split [plain_name $inst] .] 0] 1
  }
}
set unit {}
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
  set found [unit_of [plain_name $inst]]
  if {$found eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set found [unit_of [string map {\\ {}} [[$iterm getNet] getName]]]
        break
      }
    }
  }
  if {$found ne ""} {
    dict set unit $inst $found
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set own [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $unit $source] || [[$source getMaster] isPad] || [[$source getMaster] isBlock]} continue
      dict set unit $source $own
      lappend next $source
    }
  }
  set frontier $next
}
set frontier [dict keys $unit]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set own [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal] || [dict exists $unit $sink] || [[$sink getMaster] isPad] || [[$sink getMaster] isBlock]} continue
        dict set unit $sink $own
        lappend next $sink
      }
    }
  }
  set frontier $next
}
dict for {inst class} $class_of {
  if {$class ne "logic"} continue
  set found [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : {no unit}}]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  dict incr counts "logic: $found"
  dict set areas "logic: $found" [expr {[dict exists $areas "logic: $found"] ? [dict get $areas "logic: $found"] + $area : $area}]
}
dict unset counts logic
dict unset areas logic

# the database's own totals, counted as scripts/clock_report.tcl counts them
set instances [llength [$block getInsts]]
set used 0.0
set all 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set all [expr {$all + $area}]
  if {[$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + $area}]
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $um2}]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

# tables: groups, then classes
proc outside_utilization {class} {
  return [expr {[string match {pad ring*} $class] || [string match {spacer*} $class]}]
}
proc group_of {class} {
  return [regsub {:.*} $class {}]
}
set cell_area 0.0
set group_counts {}
set group_areas {}
foreach class [dict keys $counts] {
  set group [group_of $class]
  dict incr group_counts $group [dict get $counts $class]
  dict set group_areas $group [expr {([dict exists $group_areas $group] ? [dict get $group_areas $group] : 0.0) + [dict get $areas $class]}]
  if {$class ne "macros" && ![outside_utilization $class]} {
    set cell_area [expr {$cell_area + [dict get $areas $class]}]
  }
}
proc print_rows {counts areas cell_area} {
  foreach class [lsort [dict keys $counts]] {
    set area [dict get $areas $class]
    set share [expr {$class eq "macros" || [outside_utilization $class] ? "-" : [format %.2f [expr {100.0 * $area / $cell_area}]]}]
    puts [format "  %-46s %8d %13.2f %7s" $class [dict get $counts $class] $area $share]
  }
}
puts "database $database"
puts [format "  %-46s %8s %13s %7s" group cells "area um2" "% area"]
print_rows $group_counts $group_areas $cell_area
puts [format "  %-46s %8s %13s %7s" class cells "area um2" "% area"]
print_rows $counts $areas $cell_area

set class_count 0
set class_area 0.0
set class_used 0.0
dict for {class count} $counts {
  incr class_count $count
  set class_area [expr {$class_area + [dict get $areas $class]}]
  if {![outside_utilization $class]} {
    set class_used [expr {$class_used + [dict get $areas $class]}]
  }
}
puts [format "  %-46s %8d %13.2f" "total" $class_count $class_area]
puts [format "  %-46s %8d %13.2f" "database" $instances [expr {$all / $um2}]]
set budget [expr {$target_utilization / 100.0 * $core_um2 - [dict get $areas macros]}]
puts [format "standard cells %.2f um2, at the target %.2f um2; macros %.2f um2; core %.2f um2" $cell_area $budget \
  [dict get $areas macros] $core_um2]

# buffers, inverters and delay cells by drive strength and group
set strengths {}
set strength_areas {}
dict for {inst class} $class_of {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
  set key [list [$master getName] [group_of $class]]
  dict incr strengths $key
  dict set strength_areas $key [expr {([dict exists $strength_areas $key] ? [dict get $strength_areas $key] : 0.0) + \
    double([$master getWidth]) * [$master getHeight] / $um2}]
}
puts [format "  %-24s %-12s %8s %13s" master group cells "area um2"]
foreach key [lsort [dict keys $strengths]] {
  lassign $key cell group
  puts [format "  %-24s %-12s %8d %13.2f" $cell $group [dict get $strengths $key] [dict get $strength_areas $key]]
}

puts [format "utilization %.1f%% of the core, target %.1f%%" $utilization $target_utilization]
puts [format "above the target %.2f um2" [expr {$cell_area - $budget}]]

set failed 0
if {[llength $unknown]} {
  puts "[llength $unknown] cells of no known origin, first: [lrange $unknown 0 4]"
  set failed 1
}
if {$class_count != $instances} {
  puts "classes count $class_count cells, the database $instances"
  set failed 1
}
if {abs($class_used * $um2 - $used) > 1.0} {
  puts [format "classes in utilization %.2f um2, the database %.2f um2" $class_used [expr {$used / $um2}]]
  set failed 1
}
if {abs($class_area * $um2 - $all) > 1.0} {
  puts [format "classes %.2f um2, the database %.2f um2" $class_area [expr {$all / $um2}]]
  set failed 1
}
puts [expr {$failed ? "AREA BY CLASS FAIL" : "AREA BY CLASS PASS"}]
exit $failed
