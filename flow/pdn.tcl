# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source flow/setup.tcl
open_stage $build/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The chip's M8 grid lands on the M7 straps, so those are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) -offset 0.5
# Edge strap
# The M6 straps alternate every half pitch from the offset, VSS first, so the net of the highest one is known
# from the core height, and the other net gets one more strap 1 um below the north edge.
if {$grid(m6_edge)} {
  set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double([[ord::get_db_block] getDefUnits])}]
  set highest [expr {int(floor(($core_height - 0.5) / ($grid(m6_pitch) / 2)))}]
  set edge_net [expr {$highest % 2 ? "VSS" : "VDD"}]
  add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) -nets $edge_net \
    -offset [expr {$core_height - 1.0}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the M6 and M7 straps are spread to the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros
# The core's M5 straps cross every macro's M4 supply pins, so the macro grid only adds the vias.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
set context [lindex $floor(stack) end]
if {$grid(context_m5_pitch) != $grid(m5_pitch)} {
  # Straps of their own over the context tables, which replace the core's there
  define_pdn_grid -name context_tables -voltage_domains CORE -macro -cells $context -halo $floor(halo)
  add_pdn_stripe -grid context_tables -layer M5 -width $grid(m5_width) -pitch $grid(context_m5_pitch) -offset 0.3
  add_pdn_connect -grid context_tables -layers {M4 M5}
  add_pdn_connect -grid context_tables -layers {M5 M6}
  set masters [lsearch -all -inline -not -exact $masters $context]
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters -halo $floor(halo)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Both nets have an M6 strap within half a pitch of the north edge.
if {$grid(m6_edge)} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_north [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  foreach net {VDD VSS} {
    set top 0.0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          set top [expr {max($top, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
        }
      }
    }
    if {$core_north - $top > $grid(m6_pitch) / 2} {
      error "pdn: the last M6 strap of $net lies [format %.2f [expr {$core_north - $top}]] um below the north edge"
    }
  }
}

write_db $build/pdn.odb
