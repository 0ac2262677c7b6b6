# Technology, both corners and design loading for the stages from the clock tree on

source flow/config.tcl
source flow/route_config.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_DIR)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Slow and fast corners
# Setup is repaired at SS and hold at FF in one session, so every library is read under its corner; the SRAMs
# have a typical view only, which serves both.
define_corners ss ff
set lib_dir $platform/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
    }
  }
  foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Reads a stage's database with the constraints, wire values and cell choices
# From the clock tree on, port budgets count from the tree's mean arrival, so the constraints are read with
# ::clock_tree_built set.
proc open_stage {database {tree_built 1}} {
  global platform design
  set ::clock_tree_built $tree_built
  read_db $database
  foreach file $design(sdc) {
    read_sdc $file
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

  # The router's own settings, and a refit's, which the make include names
  if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
  }
  if {[info exists ::env(REFIT_SETTINGS)]} {
    source $::env(REFIT_SETTINGS)
  }
}
