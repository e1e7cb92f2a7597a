source [file join $::env(FLOW_DIR) lib.tcl]

# Parasitics of a routed database at the slow and fast corners, in a session of its own, since extraction
# drops the router's patches from the database that it reads. EXTRACT_DB names the database and
# EXTRACT_SPEF the path of the SPEF files, without the corner and suffix.
#
# The kit's OpenRCX rules are nominal only. As the sign-off command's timing notes give it ('signoff help
# timing', corners and parasitics), the slow corner reads them at maximum RC and the fast corner at minimum
# RC, about 12% of capacitance either side of nominal, and every via at the technology LEF's resistance a
# cut: the kit's setRC.tcl, which the flow's estimates read, sets Via1 to Via4 to 2 ohms where the LEF gives 20.
read_db $::env(EXTRACT_DB)

# cut layers and their RESISTANCE lines in the technology LEF
set cut_ohms {}
set layer ""
set cut 0
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  } elseif {[regexp {^\s*END\s+} $line]} {
    set cut 0
  }
}
close $lef
set tech [ord::get_db_tech]
dict for {name ohms} $cut_ohms {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
    puts "cut $name $ohms ohm"
  }
}
if {[dict size $cut_ohms] < 6} {
  error "read [dict size $cut_ohms] cut resistances from $tech_lef, expected Cont, Via1 to Via4, TopVia1 and TopVia2"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).nominal.spef

# sed rewrites the unit line alone, so that the large file is not held in memory twice
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(EXTRACT_SPEF).$corner.spef
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::env(EXTRACT_SPEF).nominal.spef > $spef.part
  if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $spef.part}]} {
    error "no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  file rename -force $spef.part $spef
}
file delete $::env(EXTRACT_SPEF).nominal.spef
