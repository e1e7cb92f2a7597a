source [file join $::env(FLOW_DIR) lib.tcl]

# The hand-off views in VIEW_DIR, read back in a session of their own: every view is there, and the
# abstract LEF and each Liberty have exactly the netlist's top ports, with the same directions. Supply pins,
# which the netlist leaves out, must be the LEF's POWER and GROUND pins.
set views $::env(VIEW_DIR)
set failed 0

proc verdict {item ok detail} {
  global failed
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# run one item, so that an item that can't run fails
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not be judged: $message"
  }
}

proc readable {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty"
  }
  return $file
}

# bit names of a port, msb first
proc bits {name range} {
  if {$range eq ""} {
    return [list $name]
  }
  lassign [split $range :] msb lsb
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set names {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# {name direction ...} with input, output or inout, against the netlist's names
proc compare {expected found} {
  if {![dict size $expected]} {
    error "no netlist ports to compare with"
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set problems {}
  if {[llength $missing]} { lappend problems "missing [join $missing {, }]" }
  if {[llength $extra]} { lappend problems "not in the netlist [join $extra {, }]" }
  if {[llength $turned]} { lappend problems "wrong direction [join $turned {, }]" }
  return $problems
}

# views that are only handed on: present and not empty
set files {cirt_chip.gds}
foreach corner {slow typ fast} {
  lappend files cirt_chip_$corner.spef
}
foreach mode {func shift mbist} {
  lappend files cirt_chip_$mode.sdc
}
foreach file $files {
  set path [file join $views $file]
  if {[file isfile $path] && [file size $path] > 0} {
    verdict $file 1 "[file size $path] bytes"
  } else {
    verdict $file 0 "missing or empty"
  }
}

# the netlist's top ports: the header's names, then one declaration for each, up to the first wire or instance
set ports {}
item cirt_chip.v {
  set found {}
  set channel [open [readable [file join $views cirt_chip.v]]]
  set header ""
  while {[gets $channel line] >= 0} {
    if {$header eq "" && ![regexp "^module $top \\(" $line]} continue
    append header $line
    if {[string match "*);*" $line]} break
  }
  if {![regexp "^module $top \\((.*)\\);" $header -> names]} {
    close $channel
    error "no header of module $top"
  }
  set names [lmap name [split $names ,] {string trim $name}]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+)\s*;\s*$} $line -> direction range name]} break
    if {$name ni $names} {
      close $channel
      error "declaration of $name, which the header doesn't list"
    }
    foreach bit [bits $name $range] {
      dict set found $bit $direction
    }
    set names [lsearch -all -inline -not -exact $names $name]
  }
  close $channel
  if {[llength $names]} {
    error "no declaration of [join $names {, }]"
  }
  set ports $found
  verdict cirt_chip.v [expr {[dict size $ports] > 0}] "module $top, [dict size $ports] port bits"
}

# abstract LEF over the technology LEF
set supplies {}
item cirt_chip.lef {
  read_lef $tech_lef
  read_lef [readable [file join $views cirt_chip.lef]]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "no macro $top"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
  }
  set problems [compare $ports $pins]
  if {![llength $supplies]} {
    lappend problems "no POWER or GROUND pin"
  }
  set problems [join $problems "; "]
  set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  verdict cirt_chip.lef [expr {$problems eq "" && [dict size $ports]}] \
    [expr {$problems eq "" ? "$size, [dict size $pins] signal pins equal the netlist's ports, supply pins [lsort $supplies]" : $problems}]
}

# each Liberty, bus members as bits; its supply pins are plain inputs without pg_pin
foreach corner {slow typ fast} {
  item cirt_chip_$corner.lib {
    read_liberty [readable [file join $views cirt_chip_$corner.lib]]
    set library [sta::find_liberty cirt_chip_$corner]
    if {$library eq "NULL"} {
      error "no library cirt_chip_$corner"
    }
    set cell [$library find_liberty_cell $top]
    if {$cell eq "NULL"} {
      error "no cell $top"
    }
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set pins [get_name $member] [get_property $member direction]
        }
        $members finish
      } else {
        dict set pins [get_name $port] [get_property $port direction]
      }
    }
    $iterator finish

    # outputs that no arc reaches, and arcs from an output, which the reader warns of (STA-1212)
    set arcs 0
    set reached {}
    set from_outputs 0
    foreach arc_set [$cell timing_arc_sets] {
      incr arcs
      set from [$arc_set from]
      set to [get_name [$arc_set to]]
      lappend reached $to
      if {$from ne "NULL" && [get_property $from direction] eq "output"} {
        incr from_outputs
      }
    }
    set unreached [lsort -dictionary [dict keys [dict filter $pins script {name direction} {
      expr {$direction eq "output" && $name ni $reached}
    }]]]
    set signals [dict filter $pins script {name direction} {expr {$name ni $supplies}}]
    set signals [dict map {name direction} $signals {string map {bidirect inout} $direction}]
    set problems [compare $ports $signals]
    set present [lsort [dict keys [dict filter $pins script {name direction} {expr {$name in $supplies}}]]]
    if {$present ne [lsort $supplies]} {
      lappend problems "supply pins $present, the LEF has [lsort $supplies]"
    }
    set problems [join $problems "; "]
    verdict cirt_chip_$corner.lib [expr {$problems eq "" && [dict size $ports]}] \
      [expr {$problems eq "" ? "[dict size $signals] signal pins equal the netlist's ports, supply pins $present" : $problems}]
    puts "note: cirt_chip_$corner.lib has $arcs arc sets, $from_outputs of them from an output; outputs without an arc: [expr {[llength $unreached] ? [join $unreached {, }] : {none}}]"
  }
}

puts [expr {$failed ? "VIEWS FAIL" : "VIEWS PASS"}]
exit [expr {$failed ? 1 : 0}]
