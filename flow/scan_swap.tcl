# Scan swap: every flip-flop becomes its SDFH twin, with SE on the scan enable

source flow/setup.tcl
open_stage $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} {
  error "scan swap: no net $scan(enable)"
}

# SI stays open until the chains are stitched after global placement.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $name -> size vt]} {
    # The twin has two more pins, so the cell is made anew under the same name with the same nets.
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set cell_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $cell_name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|SDFH)} $name]} {
    puts "scan swap: [$inst getName] ($name) has no scan twin"
    incr plain
  }
}
puts "scan swap: $swapped flip-flops swapped, $plain left without scan"
if {$plain} {
  error "scan swap: every flip-flop needs a scan twin"
}
global_connect

write_db $build/scan_swap.odb
