# Probe for the clock spread: clk_core's arrival at every register clock pin at one corner, grouped by
# what the path from the clock pad passes (the first clock gate, the count of tree buffers and of balance
# delay cells), with the earliest and latest sinks and their paths. It changes nothing.
#
#   CHECK_DB=build/flow/4_hold.odb CHECK_CORNER=slow FLOW_BLOCK=cirt FLOW_DIR=$PWD/flow FLOW_BUILD=build/flow \
#     FLOW_SDC=sdc/func.sdc openroad -exit -no_init -threads 3 scripts/clock_spread_probe.tcl
source [file join $::env(FLOW_DIR) lib.tcl]
source [file join $block_dir query.tcl]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
read_kit $corner
read_db $::env(CHECK_DB)
read_constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# the cells between a clock pin and the pad, nearest first
proc path_up {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} break
    lappend cells [list [plain_name $inst] $master]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return $cells
}

set rows {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clocks ne {clk_core}} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e3} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set cells [path_up $iterm]
  set gate ungated
  set buffers 0
  set delays 0
  set gates 0
  foreach cell $cells {
    lassign $cell name master
    if {[string match {sg13g2_*lgcp_*} $master]} {
      incr gates
      if {$gate eq "ungated"} {set gate $name}
    } elseif {[string match {sg13g2_dlygate*} $master]} {
      incr delays
    } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
      incr buffers
    }
  }
  lappend rows [list $arrival [get_full_name $pin] $gate $gates $buffers $delays [llength $cells] $iterm]
}
if {![llength $rows]} {
  error "no clk_core register clock pin with an arrival"
}
set rows [lsort -real -index 0 $rows]
puts [format "clk_core at %s: %d register clock pins, %.3f to %.3f ns" $corner [llength $rows] \
  [lindex $rows 0 0] [lindex $rows end 0]]

# by number of delay cells and gates on the path
foreach index {5 3 4} label {"balance delay cells" "clock gates" "tree buffers"} {
  set groups {}
  foreach row $rows {
    dict lappend groups [lindex $row $index] [lindex $row 0]
  }
  puts "by $label:"
  foreach key [lsort -integer [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    puts [format "  %3d: %5d pins, %.3f to %.3f ns" $key [llength $values] [lindex $values 0] [lindex $values end]]
  }
}

# by first gate: the twelve latest and earliest groups by their mean
set groups {}
foreach row $rows {
  dict lappend groups [lindex $row 2] [lindex $row 0]
}
set summary {}
dict for {gate values} $groups {
  set values [lsort -real $values]
  lappend summary [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $gate [llength $values] \
    [lindex $values 0] [lindex $values end]]
}
set summary [lsort -real -index 0 $summary]
puts "[llength $summary] groups by first clock gate (ungated: no gate); earliest and latest by mean:"
foreach entry [concat [lrange $summary 0 7] [lrange $summary end-7 end]] {
  lassign $entry mean gate count low high
  puts [format "  mean %.3f  %.3f to %.3f ns  %5d pins  %s" $mean $low $high $count $gate]
}

puts "earliest and latest pins, with the cells from the pin up:"
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
  lassign $row arrival name gate gates buffers delays depth iterm
  puts [format "  %.3f ns %s: %d gates, %d buffers, %d delay cells, depth %d" $arrival $name $gates $buffers $delays $depth]
  puts "      [join [lmap cell [path_up $iterm] {lindex $cell 1}] { < }]"
}
