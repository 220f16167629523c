yosys -import

set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
file mkdir $build/lib

# libraries
# abc maps to RVT alone, flops come from LVT, and placement may swap cells to LVT or SLVT later
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set abc_libs {}
foreach group {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  exec gzip -dc $libdir/asap7sc7p5t_$group.lib.gz > $build/lib/$group.lib
  read_liberty -lib $build/lib/$group.lib
  lappend abc_libs -liberty $build/lib/$group.lib
}
set seq_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $seq_lib
foreach macro $macros {
  read_liberty -lib $libdir/$macro.lib
}

# design
# clock_gate is elaborated as a black box and replaced by its cell-level version, so the RTL model
# only serves simulation
set rtl [lsearch -all -inline -not -glob $rtl_files */clock_gate.sv]
read_verilog -lib flow/lib/clock_gate.v
read_slang --top $design {*}$rtl
hierarchy -check -top $design
chformal -remove
techmap -map flow/lib/clock_gate.v

# generic synthesis
# the coarse steps are spelled out to leave out opt_mem_priority, which ran for more than
# eight minutes on the slice's register arrays
synth -top $design -flatten -run :coarse
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_mem
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share
opt_mem_widen
opt_clean
memory_collect
opt_clean
synth -top $design -flatten -noabc -nofsm -run fine:
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# clock gates on register enables, SE tied to scan_en in the scan step
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops without a scan twin stay out
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQx4_ASAP7_75t_L -dont_use DFFASRHQNx1_ASAP7_75t_L
opt -purge

# mapping
# abc's default script recovered area by turning the merge unit's 64-bit adder into a ripple chain
# (2.5 ns), so a delay-oriented script is given instead
abc -D $clock_period_ps -script flow/lib/abc_delay.script {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use FAx1* -dont_use HAxp5*
opt_clean -purge

# netlist clean-up
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

tee -o $build/1_synth_cells.txt stat {*}$abc_libs -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
