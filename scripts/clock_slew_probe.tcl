# Probe for clock-pin slew: every register clock pin at or over CHECK_SLEW ns at one corner on a finished
# database and a SPEF of that corner, with its net, the net's driver, fanout and the box of its sinks. It
# changes nothing and gives figures only, no verdict. For the typical corner, the finish stage's slow SPEF
# with its unit put back to 1 pF is the nominal extraction (as flow/cirt/views.tcl writes it).
#
#   sed -e '0,/^\*C_UNIT 1.12 PF$/s//*C_UNIT 1 PF/' build/flow/6_final.slow.spef > /tmp/typ.spef
#   CHECK_DB=build/flow/6_final.odb CHECK_SPEF=/tmp/typ.spef CHECK_CORNER=typ CHECK_SLEW=0.140 FLOW_BLOCK=cirt \
#     FLOW_DIR=$PWD/flow FLOW_BUILD=build/flow openroad -exit -no_init -threads 1 scripts/clock_slew_probe.tcl
source [file join $::env(FLOW_DIR) lib.tcl]
set corner $::env(CHECK_CORNER)
set bound $::env(CHECK_SLEW)
read_kit $corner
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
read_sdc sdc/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $bound} continue
  incr count
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [[$iterm getInst] getLocation] x y
  lassign [$driver getLocation] dx dy
  set xs {}
  set ys {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] sx sy
      lappend xs $sx
      lappend ys $sy
    }
  }
  puts [format "pin %s slew %.4f net %s driver %s (%s) at %.1f %.1f sink at %.1f %.1f fanout %d bbox %.0f x %.0f um" \
    [get_full_name $pin] $slew [$net getName] [$driver getName] [[$driver getMaster] getName] \
    [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
}
puts "clock pins at or over $bound ns at $corner: $count"
