# Both corners share one session. The libraries that platform.tcl reads serve every corner, so the fast
# ones are read again for FF alone, which takes the FF corner's cells from them.
define_corners SS FF
source flow/lib/platform.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty -corner FF $libdir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner FF $libdir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty -corner FF $libdir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner FF $libdir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner FF $libdir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
