# Top synthesis of an RTL folder with the lanes as black boxes, for the reset crossings' bad input
yosys -import

foreach name {SYNTH_RTL SYNTH_NETLIST SYNTH_LIBERTY SYNTH_SRAM_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set rtl $::env(SYNTH_RTL)
set liberty $::env(SYNTH_LIBERTY)

read_liberty -lib $liberty
read_liberty -lib $::env(SYNTH_SRAM_LIBERTY)

# The lane's own files are read only so that its ports are known.
set files [list $rtl/cir_pkg.sv]
foreach file [concat [lsort [glob $rtl/common/*.sv]] [lsort [glob $rtl/spine/*.sv]] [lsort [glob $rtl/lane/*.sv]]] {
  lappend files $file
}
lappend files $rtl/masthead_cir.sv
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top masthead_cir --blackboxed-module cir_lane {*}$files
setattr -unset init

synth -flatten -top masthead_cir

# registers named after the RTL's, as the flow names them
yosys rename -wire
opt -purge

set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2}
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -liberty $liberty {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
write_verilog -noattr $::env(SYNTH_NETLIST)
