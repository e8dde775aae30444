# Synthesis of leakage_canceller

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)

# Read libraries, LVT first so that flops and clock buffers come from it
foreach vt {L R} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar flops without a scan twin, RVT flops and the weakest cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DFF*_ASAP7_75t_R SDF* DHL* DLL*}

set_thread_count $::env(THREADS)

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
source $::env(LEVEL_SDC)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
