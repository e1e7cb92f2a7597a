# Probe: hold slack at every register and macro input on a database (CHECK_DB) in the mode of FLOW_SDC,
# both corners loaded, counted by pin name under 0, 0.1 and 0.2 ns. It changes nothing.
#
#   CHECK_DB=build/flow/4_hold_report.odb FLOW_BLOCK=cirt FLOW_DIR=$PWD/flow FLOW_BUILD=build/flow FLOW_SDC=sdc/shift.sdc \
#     openroad -exit -no_init -threads 3 scripts/hold_endpoint_probe.tcl
source [file join $::env(FLOW_DIR) lib.tcl]
read_kit
read_db $::env(CHECK_DB)
read_constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set counts {}
set examples {}
set timed 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e3} continue
  incr timed
  set name [get_property $pin lib_pin_name]
  foreach bar {0.0 0.1 0.2} {
    if {$slack < $bar} {
      dict incr counts "$name<$bar"
    }
  }
  if {$slack < 0.2 && $name ne "SCD"} {
    dict lappend examples $name [list $slack [get_full_name $pin]]
  }
}
if {!$timed} {
  error "no register or macro input has a hold slack"
}
puts "$timed register and macro inputs timed"
foreach key [lsort [dict keys $counts]] {
  puts "$key: [dict get $counts $key]"
}
dict for {name rows} $examples {
  foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
    puts [format "%s example %.3f %s" $name {*}$row]
  }
}
if {[dict exists $examples D]} {
  set row [lindex [lsort -real -index 0 [dict get $examples D]] 0]
  report_checks -path_delay min -to [lindex $row 1] -format full_clock_expanded
}
