yosys -import
source [file join [file dirname [info script]] setup.tcl]

set liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# kit cells and macros as black boxes
read_liberty -lib $liberty
read_liberty -lib $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $sram_masters {
  read_liberty -lib $kit/lib/${macro}_slow_1p08V_125C.lib
}

read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays that read_slang takes as memories are mapped word by word before synth, whose memory passes drop
# constant bit lanes and join the words into one vector: the netlist then named pair_i_q[1][0] as
# pair_i_q[0][23], and sign-off's register comparison found 232 registers differing and 764 unmatched.
# Mapped here, every flop keeps its element and bit in its name.
memory_collect
memory_map

# assertions and prints stay in simulation
chformal -remove
delete {t:$print}

# pads and supply pads carry no logic, so keep them
setattr -set keep 1 t:sg13g2_IOPad*

# booth multipliers and kogge-stone carry chains, since the 8.68 ns products need both
synth -flatten -booth -top $top -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# clock gates for enable flops, test enable tied low here and joined to scan_en by the scan step
clockgate -pos $gate_cell $gate_pins -tie_lo SCE -min_net_size $gate_min_flops

# flops keep their RTL names for equivalence
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use_args
opt

abc -D [expr {int($core_period * 1000)}] -liberty $liberty -script [file join [file dirname [info script]] abc.script] {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
