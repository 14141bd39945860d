# ---------------------------------------------------------------------------
# synth.tcl  gatesyn script for one level on ASAP7
# ---------------------------------------------------------------------------
# Run by tools/flow.mk as: gatesyn tools/synth.tcl
# Inputs come from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC,
# SYNTH_OUT, SYNTH_VT, SYNTH_BLACKBOXES, SYNTH_THREADS and PLATFORM_DIR.

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ===========================================================================
# Libraries at the slow corner
# ===========================================================================

# LVT comes first: it gives the units, the flops and the tie cells.
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# The port driver of the constraints is an RVT buffer, which no cell may use.
read_liberty -dont_use {*_ASAP7_75t_R} $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# ===========================================================================
# Cells
# ===========================================================================

# Flops map to DFFHQN only, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4 has no scan twin and no flop here has an async control.
# Clock gates come from the RTL's wrapper alone, since no gating is inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ===========================================================================
# Registers
# ===========================================================================

# Every register of the RTL stays as written and stores its own value, so
# that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ===========================================================================
# Design and constraints
# ===========================================================================

# Hardened blocks stay instances of their own module
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A level whose long paths lose more in layout than the estimate allows
# aims at a share of the period
if {[info exists ::env(SYNTH_AIM)]} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

synthesize -stages $out_dir/stages

# ===========================================================================
# Results
# ===========================================================================

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
