# Hand-off views of the final layout, one step a session

source flow/setup.tcl
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
read_db $build/final/lfib.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# The constraints as sign-off reads them in one mode, on the built tree
proc read_constraints {mode files} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  foreach file $files {
    read_sdc $file
  }
}

switch $step {
  layout {
    # Abstract
    # Every layer that the block uses is closed over the whole die, so the chip reaches it at its pins and
    # routes over it from M8 up.
    write_abstract_lef -bloat_occupied_layers $views/lfib.lef

    # Pin table
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
      if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] shapes, not one"
      }
      set box [lindex $boxes 0]
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[llength $edges] != 1} {
        error "pin [$bterm getName] touches [llength $edges] edges of the die"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {[lindex $edges 0] in {west east} ? $y : $x}]
      lappend rows [list [$bterm getName] [lindex $edges 0] [[$box getTechLayer] getName] $x $y $along]
    }
    set table [open $views/lfib_pins.csv w]
    puts $table "name,edge,layer,x,y"
    foreach edge {west south east north} {
      foreach row [lsort -real -index 5 [lsearch -all -inline -index 1 -exact $rows $edge]] {
        lassign $row name edge layer x y
        puts $table [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
      }
    }
    close $table

    # Parasitics
    # The kit has one set of extraction rules, with no process or temperature corners, so the SPEF of each
    # corner holds the same extraction and only the Liberty differs between corners.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {SS TT FF} {
      write_spef $views/lfib_$corner.spef
    }
  }

  constraints {
    # Port budgets count from the register nearest the clock's mean arrival, found here at SS. Sign-off finds
    # its own at each corner, so its reference pins can differ from these while the budgets stay the same.
    set mode $::env(VIEW_MODE)
    read_spef $views/lfib_SS.spef
    read_constraints $mode $design(sdc)
    write_sdc $views/lfib_$mode.sdc
  }

  model {
    # Timing model of mode func at this corner
    # The driving cell of the ports is left out, because the model would count it into every arc.
    read_spef $views/lfib_$lib_corner.spef
    set copies {}
    foreach file $design(sdc) {
      set source [open $file]
      set lines [split [read $source] \n]
      close $source
      set copy $build/views_model_${lib_corner}_[file tail $file]
      set target [open $copy w]
      puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
      close $target
      lappend copies $copy
    }
    read_constraints func $copies
    set model $views/lfib_$lib_corner.lib
    write_timing_model -library_name lfib_$lib_corner $model

    # Ports and paths that run through an SRAM macro
    set macro_inputs {}
    set macro_clocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        lappend macro_clocks $name/clk
        foreach pin [get_pins -filter "direction == input" $name/*] {
          if {[get_full_name $pin] ne "$name/clk"} {
            lappend macro_inputs [get_full_name $pin]
          }
        }
      }
    }
    set through {}
    foreach port [all_inputs -no_clocks] {
      foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_full_name $pin] in $macro_inputs} {
          lappend through [get_full_name $port]
          break
        }
      }
    }
    foreach port [all_outputs] {
      foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_full_name $pin] in $macro_clocks} {
          lappend through [get_full_name $port]
          break
        }
      }
    }
    set worst [lindex [find_timing_paths -path_delay max -from [all_registers -clock clk -clock_pins] \
      -to [all_registers -clock clk -data_pins] -sort_by_slack -group_path_count 1] 0]
    set worst_macro {}
    foreach side {-from -to} macro_pins [list $macro_clocks $macro_inputs] {
      set path [lindex [find_timing_paths -path_delay max $side [get_pins $macro_pins] -sort_by_slack -group_path_count 1] 0]
      if {$worst_macro eq "" || [get_property $path slack] < [get_property $worst_macro slack]} {
        set worst_macro $path
      }
    }

    # Estimates, in the model's header comment
    set note "The SRAM macros have a typical view only, which every corner reads with derates of 10% each way,\n"
    append note "so figures that rest on them are estimates.\n"
    if {[llength $through]} {
      append note "The arcs and checks of [join [lsort -dictionary $through] {, }] run through a macro and are estimates.\n"
    } else {
      append note "No arc or check at a port runs through a macro.\n"
    }
    if {[get_property $worst_macro slack] <= [get_property $worst slack]} {
      set worst $worst_macro
    }
    set worst_ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    if {$worst eq $worst_macro} {
      append note "The clk period check rests on the path from $worst_ends,\n"
      append note "which runs through a macro, so the period is an estimate.\n"
    } else {
      set margin [expr {[get_property $worst_macro slack] - [get_property $worst slack]}]
      append note "The clk period check rests on the path from $worst_ends,\n"
      append note [format "which passes no macro. The worst path through a macro has %.1f ps more slack.\n" $margin]
    }
    set source [open $model]
    set text [read $source]
    close $source
    set first [string first \n $text]
    set target [open $model w]
    puts -nonewline $target [string range $text 0 $first]
    puts -nonewline $target "/*\n$note*/\n"
    puts -nonewline $target [string range $text $first+1 end]
    close $target
    puts -nonewline $note
  }

  default {
    error "VIEW_STEP is $step, not layout, constraints or model"
  }
}
