# Memory BIST runs the controller and the SRAMs' BIST ports on the core clock with the other clocks as in
# the functional mode, so this mode reads the functional constraints unchanged.
source [file join [file dirname [info script]] func.sdc]
