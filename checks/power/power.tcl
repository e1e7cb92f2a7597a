# power of the routed database at one corner, from one activity file

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/lef/$lef.lef
}

# cell, pad and SRAM views of the corner, the slow ones as the flow reads them
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typical"}]
if {$corner eq "typical"} {
  set views [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  set memory_suffix typ_1p20V_25C
  set core_volts 1.2
} elseif {$corner eq "slow"} {
  set views [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set memory_suffix slow_1p08V_125C
  set core_volts 1.08
} else {
  error "unknown corner $corner"
}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend views $kit/lib/${master}_$memory_suffix.lib
}
foreach view $views {
  read_liberty $view
  puts "LIBERTY $view"
}
read_db $::env(POWER_ODB)

read_sdc $::env(POWER_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(POWER_SPEF)
puts "CORNER $corner parasitics $::env(POWER_SPEF)"

read_saif -scope cirt_tb/dut $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 6

# OpenSTA carries activity forward from its start points and never across a clock-to-output arc, so the
# SRAMs' DOUT pins and the pins on their nets keep no activity, although the activity file gives them one.
# The switching power of those nets is estimated from the file's toggle counts instead.
set toggles [dict create]
set duration 0
set saif [open $::env(POWER_SAIF)]
set instance ""
while {[gets $saif line] >= 0} {
  if {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
    continue
  }
  regexp {^\(DURATION (\d+)\)} $line -> duration
  if {[regexp {^\((A_DOUT\\\[\d+\\\]) .*\(TC (\d+)\)\)$} $line -> pin count]} {
    dict set toggles [string map {\\ {}} $instance/$pin] $count
  }
}
close $saif
if {$duration <= 0} {
  error "no DURATION in $::env(POWER_SAIF)"
}

set unused 0
set dout_pins 0
set dout_watts 0.0
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] ne "unknown"} continue
  incr unused
  set name [get_full_name $pin]
  if {![string match */A_DOUT* $name]} continue
  if {![dict exists $toggles $name]} {
    error "no activity for $name in $::env(POWER_SAIF)"
  }
  incr dout_pins
  set farads [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
  set density [expr {[dict get $toggles $name] / ($duration * 1e-12)}]
  set dout_watts [expr {$dout_watts + 0.5 * $farads * $core_volts * $core_volts * $density}]
}
puts "UNUSED pins $unused dout_pins $dout_pins"
puts [format "DOUT SWITCHING %.6f mW" [expr {$dout_watts * 1e3}]]

if {[info exists ::env(POWER_IR_FOLDER)]} {
  source [file join [file dirname [info script]] ir.tcl]
}
