set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
# Slow corner only, in the flavours that the Makefile names.
set synth_libs {}
foreach vt $::env(CELL_FLAVOURS) {
  lappend synth_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The macro's view is in ns and pF, so it must come after the first cell library.
lappend synth_libs $lib_dir/fakeram_256x64.lib

# CELLS NOT USED
# DFFHQx4 has no scan twin, and the scan flops and clock gates only enter by instance or by the scan swap.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG*
}

# DESIGN
set synth_top scmb
set synth_rtl $::env(RTL_FILES)
set synth_sdc $::env(SDC_FILE)

