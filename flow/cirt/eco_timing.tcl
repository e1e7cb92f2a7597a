source [file join $::env(FLOW_DIR) lib.tcl]

# One mode at one corner, as sign-off reads it. With both corners in one session a divided clock takes the
# slow corner's latency at the fast one too, and the ECO would mend misses that sign-off does not see.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
read_kit $corner
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF).$corner.spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# a list that reaches the path count would be cut short, and a pin missing from it would read as safe
set path_cap 200000
set out $::env(ECO_OUT)

set count 0
set channel [open $out.hold.part w]
foreach path [find_timing_paths -path_delay min -group_path_count $path_cap -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_LIST)] {
  puts $channel [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
if {$count >= $path_cap} {
  error "eco_timing: $count hold endpoints reach the path count"
}
puts $channel complete
close $channel
file rename -force $out.hold.part $out.hold

# the paths of find_timing_paths are freed by its next call, so the endpoints are read first
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_cap -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[llength $ends] >= $path_cap} {
  error "eco_timing: [llength $ends] setup endpoints reach the path count"
}
set channel [open $out.setup.part w]
foreach end $ends {
  lassign $end pin slack
  set q NA
  set cut [string last / $pin]
  if {$cut > 0} {
    set clock_pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [string range $pin 0 [expr {$cut - 1}]]]/CLK]
    if {[llength $clock_pin] == 1} {
      set from [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
      set q [expr {[llength $from] ? [format %.4f [get_property [lindex $from 0] slack]] : 1000}]
    }
  }
  puts $channel [format "%s %.4f %s" $pin $slack $q]
}
puts $channel complete
close $channel
file rename -force $out.setup.part $out.setup
puts "eco_timing: $mode $corner: $count hold endpoints below $::env(ECO_HOLD_LIST) ns, [llength $ends] setup endpoints below $::env(ECO_SETUP_MARGIN) ns"
