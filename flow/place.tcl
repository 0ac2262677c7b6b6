# Placement: repair, legalization and the placed timing at the slow corner

source flow/setup.tcl
open_stage $build/scan_stitch.odb
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Timing with ideal clocks, scan flip-flops, clock gates, derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold_paths.txt
report_worst_slack -max -digits 1 > $build/place_timing.txt
report_tns -digits 1 >> $build/place_timing.txt
report_worst_slack -min -digits 1 >> $build/place_timing.txt
report_design_area >> $build/place_timing.txt

# Worst ends, one line each: slack, logic levels, start and end
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1]
set worst [open $build/place_worst.txt w]
foreach end [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] {
  lassign $end slack path_end
  set levels [expr {([llength [[$path_end path] pins]] - 2) / 2}]
  puts $worst [format "%8.1f %3d %s -> %s" [expr {$slack * 1e12}] $levels \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $worst

write_db $build/place.odb
write_def $build/place.def
