source [file join $::env(FLOW_DIR) lib.tcl]

# Hand-off views of the finished database, one session a corner (VIEW_CORNER) or a mode (VIEW_MODE), as
# the sign-off command's closing notes advise: with several corners loaded, a timing model's fast view took
# the slow corner's clock-to-output.
set views $::env(VIEW_DIR)

if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)

  # the mode's constraints as the timer resolves them on the netlist, without the sign-off command's sdc.tcl that they source
  read_kit slow
  read_db $build/6_final.odb
  read_sdc sdc/$mode.sdc
  write_sdc -no_timestamp $views/cirt_chip_$mode.sdc.part
  file rename -force $views/cirt_chip_$mode.sdc.part $views/cirt_chip_$mode.sdc
  puts "views: cirt_chip_$mode.sdc"
  exit
}

set corner $::env(VIEW_CORNER)

# Parasitics from the finish stage's extraction (flow/cirt/extract.tcl): maximum RC at slow, minimum at
# fast. That extraction scales the nominal capacitance by its unit line alone, so the nominal SPEF is the
# slow one with its unit put back to 1 pF.
set spef $views/cirt_chip_$corner.spef
switch $corner {
  slow -
  fast {
    file copy -force $build/6_final.$corner.spef $spef.part
  }
  typ {
    if {[catch {exec grep -m1 -c {^\*C_UNIT 1.12 PF$} $build/6_final.slow.spef}]} {
      error "no '*C_UNIT 1.12 PF' line in $build/6_final.slow.spef"
    }
    exec sed -e {0,/^\*C_UNIT 1.12 PF$/s//*C_UNIT 1 PF/} $build/6_final.slow.spef > $spef.part
  }
  default {
    error "VIEW_CORNER is $corner, not slow, typ or fast"
  }
}
file rename -force $spef.part $spef

read_kit $corner
read_db $build/6_final.odb
read_spef $spef

# VIEW_SDC is the functional SDC with the board's driving cell kept off the clock ports, since
# write_timing_model counts that cell into every arc of the model
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# a clock port that still has a driving cell stops the view
set constraints [file join $views constraints_$corner.sdc]
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set driven {}
while {[gets $channel line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    foreach {match ports} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      lappend driven {*}$ports
    }
  }
}
close $channel
file delete $constraints
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port] && [get_property $source direction] eq "input"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
if {![llength $driven]} {
  error "no input has a driving cell in $::env(VIEW_SDC)"
}
foreach port $clock_ports {
  if {$port in $driven} {
    error "clock port $port has a driving cell in $::env(VIEW_SDC)"
  }
}
puts "views: driving cell on [llength $driven] inputs, none on the clock ports [lsort -unique $clock_ports]"

write_timing_model -scene $corner -library_name cirt_chip_$corner -cell_name $top $views/cirt_chip_$corner.lib
puts "views: cirt_chip_$corner.lib"

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/cirt_chip.lef
  puts "views: cirt_chip.lef"
}
