# Clock-network power by kind of cell, from one activity file of checks/power, typical corner.
#
#   CHECK_DB=build/flow/6_final.odb POWER_SPEF=build/checks/power/typical.spef \
#     POWER_SAIF=build/checks/power/idle.saif openroad -exit -no_init scripts/clock_power_cells.tcl
#
# Prints one line a kind: the cells of that kind, how many switch (internal and switching power above
# 0.1 uW) and their power in mW. Kinds follow the names that the flow gives: the tree builder's buffers
# (clkbuf_*, by tree), the tree stage's balancing delay cells (clock_delay_*) and SRAM clock buffers
# (sram_clock_*), the ECO stage's clock-slew buffers (eco_clock_*), repair buffers on the clock's root path
# (wire*) and the clock gates. Every buffer, inverter, delay cell and clock gate with a clock on an input is
# counted once; a cell of none of these kinds gets a line of its own, and more than 20 such stop the script.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/lef/$lef.lef
}
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_DB)
read_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "sdc/func.sdc"}]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(POWER_SPEF)
read_saif -scope cirt_tb/dut $::env(POWER_SAIF)

# a tree builder's buffer name ends in its tree's root net; a gate's output net (_NNNNNN_) stands for the
# gated branches
proc tree_of {name} {
  regsub {^clkbuf_(leaf_|regs_)?} $name {} tree
  while {[regexp {^\d+_(.*)$} $tree -> rest]} {
    set tree $rest
  }
  regsub {^_f_} $tree {} tree
  if {[regexp {^_?\d+_?$} $tree]} {
    return "gated branches"
  }
  return [string trimleft $tree _]
}

proc kind {name master} {
  if {[string match clkbuf_leaf_* $name]} { return "tree leaf buffers, [tree_of $name]" }
  if {[string match clkbuf_regs_* $name]} { return "tree register-branch roots, [tree_of $name]" }
  if {[string match clkbuf_* $name]} { return "tree level buffers, [tree_of $name]" }
  if {[string match clock_delay_* $name]} { return "balancing delay cells" }
  if {[string match clock_split_* $name]} { return "tree split buffers" }
  if {[string match sram_clock_* $name]} { return "SRAM clock buffers" }
  if {[regexp {^eco\d*_clock_} $name]} { return "ECO clock-slew buffers" }
  if {[regexp {^eco\d*_skew} $name]} { return "ECO skew cells" }
  if {[regexp {^wire\d+$} $name]} { return "root-path repair buffers" }
  if {[string match {sg13g2_*lgcp_*} $master]} { return "clock gates" }
  if {[string match *report_clock* $name] || [string match delaybuf_* $name]} { return "report clock cells" }
  return ""
}

set table {}
set unknown {}
set total 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} continue
  # a cell of the clock network has a clock on its input
  set clocked 0
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {!$clocked} continue
  set name [get_full_name $inst]
  set kind [kind $name $master]
  if {$kind eq ""} {
    set kind "other, $name ($master)"
    lappend unknown $name
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set watts [lindex $power 3]
  set active [expr {[lindex $power 0] + [lindex $power 1] > 1e-7}]
  if {![dict exists $table $kind]} {
    dict set table $kind [list 0 0 0.0]
  }
  lassign [dict get $table $kind] count switching sum
  dict set table $kind [list [incr count] [expr {$switching + $active}] [expr {$sum + $watts}]]
  set total [expr {$total + $watts}]
}
if {[llength $unknown] > 20} {
  error "[llength $unknown] clock cells of no known kind, such as [join [lrange $unknown 0 9] {, }]"
}
if {![dict size $table]} {
  error "no clock cells found"
}
puts [format "%-48s %7s %9s %9s" kind cells switching mW]
foreach entry [lsort -real -decreasing -index 1 [lmap {kind figures} $table {list $kind [lindex $figures 2]}]] {
  set kind [lindex $entry 0]
  lassign [dict get $table $kind] count switching sum
  puts [format "%-48s %7d %9d %9.3f" $kind $count $switching [expr {$sum * 1e3}]]
}
puts [format "CLOCK CELLS %.3f mW" [expr {$total * 1e3}]]
