# Kit views and layouts for the project's own checks

set platform $::env(PLATFORM_DIR)
set sram_macros {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64}

source scripts/verdict.tcl

# A layout from a database, or from a DEF over the kit's LEF
proc read_layout {check path} {
  global platform sram_macros
  if {![file readable $path]} {
    verdict $check 0 "no layout $path"
  }
  switch [file extension $path] {
    .odb {
      read_db $path
    }
    .def {
      read_lef $platform/lef/asap7_tech_1x_201209.lef
      foreach flavour {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
      }
      foreach macro $sram_macros {
        read_lef $platform/lef/$macro.lef
      }
      read_def $path
    }
    default {
      verdict $check 0 "$path is neither a database nor a DEF"
    }
  }
  if {[ord::get_db_block] eq "NULL"} {
    verdict $check 0 "$path holds no design"
  }
}

# Liberty of one corner (SS, TT or FF) for both flavours; the SRAM views are typical only.
proc read_corner {check corner} {
  global platform sram_macros
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} {
        verdict $check 0 "[llength $files] Liberty files for $group $flavour at $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $sram_macros {
    read_liberty $lib_dir/$macro.lib
  }
}
