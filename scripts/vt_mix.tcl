# SLVT share of the standard cells, by count, in a flat netlist or a DEF
# Usage: tclsh scripts/vt_mix.tcl NETLIST_OR_DEF

set check vt_mix
set limit 35.0

source scripts/verdict.tcl

if {$argc != 1} {
  verdict $check 0 "usage: vt_mix.tcl NETLIST_OR_DEF"
}
set path [lindex $argv 0]
if {![file readable $path]} {
  verdict $check 0 "no netlist or DEF $path"
}

# Cell name of each instance
# A netlist instance opens with its cell and name on one line, as the layout tools write it. A DEF
# component line starts with a dash, its name and its cell.
set masters {}
set file [open $path]
set line_number 0
switch [file extension $path] {
  .v {
    set modules 0
    while {[gets $file line] >= 0} {
      incr line_number
      if {[regexp {^\s*module\s} $line]} {
        incr modules
      } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} {
        if {$master ni {module input output inout wire assign}} {
          lappend masters $master
        }
      }
    }
    if {$modules != 1} {
      verdict $check 0 "$path holds $modules modules, and only a flat netlist can be counted"
    }
  }
  .def {
    set section 0
    while {[gets $file line] >= 0} {
      incr line_number
      if {[regexp {^\s*COMPONENTS\s+[0-9]+\s*;} $line]} {
        set section 1
      } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set section 2
      } elseif {$section == 1 && [regexp {^\s*-\s} $line]} {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
          verdict $check 0 "line $line_number of $path can't be read"
        }
        lappend masters $master
      }
    }
    if {$section != 2} {
      verdict $check 0 "$path has no complete COMPONENTS section"
    }
  }
  default {
    verdict $check 0 "$path is neither a netlist (.v) nor a DEF"
  }
}
close $file

# Flavours
# Taps, fill and decap are physical only and are not counted.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set macros 0
set physical 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {[string match fakeram* $master]} {
    incr macros
  } else {
    verdict $check 0 "cell $master has no ASAP7 flavour"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  verdict $check 0 "$path holds no standard cells"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts "$check: $cells standard cells: [join [lmap {flavour count} $counts {string cat $flavour " " $count}] {, }]; $macros macros and $physical physical cells left out"
verdict $check [expr {$share <= $limit}] [format "SLVT %.1f%% of standard cells, limit %.0f%%" $share $limit]
