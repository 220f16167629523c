yosys -import

set build $::env(TOP_BUILD)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set abc_libs {}
foreach group {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  exec gzip -dc $libdir/asap7sc7p5t_$group.lib.gz > $build/$group.lib
  read_liberty -lib $build/$group.lib
  lappend abc_libs -liberty $build/$group.lib
}
set seq_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $seq_lib

# the slice is the hardened partition: its ports come from its own RTL, its body stays out
read_verilog -lib tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
read_slang --ignore-assertions --top baltrum_slice rtl/common/baltrum_pkg.sv rtl/common/clock_gate.sv \
  rtl/common/reset_synchronizer.sv rtl/common/sram_64x64_2p.sv rtl/common/sram_128x64_2p.sv \
  {*}[lsort [glob rtl/slice/*.sv]]
blackbox baltrum_slice

# clock_gate is elaborated as a black box and replaced by its cell-level version, so the RTL model
# only serves simulation
read_verilog -lib flow/lib/clock_gate.v
read_slang --ignore-assertions --top baltrum_top rtl/common/baltrum_pkg.sv rtl/common/reset_synchronizer.sv \
  {*}[lsort [glob rtl/top/*.sv]]
hierarchy -check -top baltrum_top
techmap -map flow/lib/clock_gate.v

synth -top baltrum_top -flatten -run :fine
opt -purge
techmap
opt -fast -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# gate every group of eight or more flops that share an enable, test enable stitched later
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# DFFHQx4 has no scan twin
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQx4_ASAP7_75t_L
opt -purge
abc -D 1250 {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use FAx1*
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

tee -o $build/1_synth_cells.txt stat {*}$abc_libs -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
