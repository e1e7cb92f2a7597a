# queries for pads, macros and scan ends

# the pad on a port
proc pad_of {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

proc pads_of {ports} {
  return [lmap port $ports {pad_of $port}]
}

# supply pads of one kind (vdd, vss, iovdd, iovss) on one side, in index order
proc supply_pads {kind side} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "_${kind}_${side}(\\d+)$" [$inst getName] -> index] && [[$inst getMaster] isPad]} {
      lappend found [list $index [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# an SRAM by its master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# the core-side net of the pad on a port
proc pad_net {port} {
  set inst [[ord::get_db_block] findInst [pad_of $port]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "p2c"} {
      return [$iterm getNet]
    }
  }
  error "pad of $port has no p2c net"
}

proc pin_of {inst pin} {
  return [$inst findITerm $pin]
}

# an instance's name as the RTL writes it, without the escapes that the database keeps
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_tails {} {
  global scan_tail_pattern
  set tails {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $scan_tail_pattern [plain_name $inst] -> index] && [$inst findITerm D] ne "NULL"} {
      dict set tails $index $inst
    }
  }
  return $tails
}

# Each DOUT register and the cell that drives its D (the pair multiplexer) go to the middle of the macro pins
# that feed them, in the channel between the pins, since the macro's clock-to-DOUT time leaves little more
# than a multiplexer and a short wire before the register.
proc place_dout_registers {pattern} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [plain_name $inst]] || [$inst findITerm D] eq "NULL"} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set mux [$driver getInst]

    # a register read straight from a macro pin goes beside that pin
    if {[[$mux getMaster] isBlock]} {
      set box [$driver getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      incr moved
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {[[[$source getInst] getMaster] isBlock] && [$source isOutputSignal]} {
          set box [$source getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    foreach cell [list $mux $inst] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  puts "dout registers: $moved placed beside their macro pins"
  return $moved
}

# a point just outside a macro's edge, level with one of its pins: the edge nearest the pin, 2 um out,
# with room for a cell on the far side of the edge
proc pin_side_point {inst pin} {
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set gap 2000
  set cell 4000
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $cell}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $cell}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance px py
  return [list $px $py]
}

# a point 20 um inside the core from a pad's inner edge, level with the pad's middle
proc pad_core_point {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset 20000
  set edges [list \
    [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] + $inset}] $cy] \
    [list [expr {[$die xMax] - [$box xMax]}] [expr {[$box xMin] - $inset}] $cy] \
    [list [expr {[$box yMin] - [$die yMin]}] $cx [expr {[$box yMax] + $inset}]] \
    [list [expr {[$die yMax] - [$box yMax]}] $cx [expr {[$box yMin] - $inset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}
