# gatesyn script: lfib at the slow corner
# gatesyn tools/synth.tcl OUT_DIR RECIRC_LANES THREADS SOURCES..
lassign $argv out_dir recirc_lanes threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries
# LVT comes first, so flip-flops and clock buffers are LVT; SLVT is there for the late paths.
set lib_dir $::env(ASAP7_LIB_DIR)
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

set lef_dir $::env(ASAP7_LEF_DIR)
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells
# DFFHQx4 has no scan twin, and the scan flops, clock gates and latches are placed by the flow or the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL stays under its own name and polarity, so the sign-off register check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_slang -top lfib -G RECIRC_LANES=$recirc_lanes {*}$sources
link_design lfib
read_sdc -read_dir /opt/signoff constraints/lfib.sdc
read_sdc -read_dir /opt/signoff constraints/lfib_scan.sdc

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/lfib.v
write_register_record $out_dir/registers.tsv

# Reports
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
