# Register block test top to ASAP7 RVT TT cells (yosys -c)
yosys -import

set liberty_args {}
foreach lib $::env(REGS_TIMING_LIBERTY) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(REGS_TIMING_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

read_slang --top regs_timing_top {*}$::env(REGS_TIMING_SOURCES)
synth -top regs_timing_top -flatten
opt -purge

dfflibmap {*}$liberty_args {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $::env(REGS_TIMING_NETLIST)
