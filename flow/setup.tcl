# Technology, libraries and design loading, shared by every stage

source flow/config.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_DIR)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Slow corner, or the typical one for the power reports
set lib_corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set lib_corner $::env(LIB_CORNER)
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Reads a stage's database with the constraints and wire values
proc open_stage {database} {
  global platform design
  read_db $database
  foreach file $design(sdc) {
    read_sdc $file
  }
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
  # A refit keeps the base's logic by settings of the layout tool, which the make include names.
  if {[info exists ::env(REFIT_SETTINGS)]} {
    source $::env(REFIT_SETTINGS)
  }
}
