# A floorplan whose core lacks the halo area, as when the outline is derived without halos:
# the rows stop short of the east edge by the halo area over the core height.

read_db $::env(CASE_LAYOUT)
set dbu [[ord::get_db_block] getDefUnits]
set core [[ord::get_db_block] getCoreArea]
set halo_area 2038.44
set east [expr {[$core xMax] - round($halo_area / ([$core dy] / double($dbu)) * $dbu)}]
write_def $::env(CASE_OUTPUT)

set file [open $::env(CASE_OUTPUT)]
set lines {}
while {[gets $file line] >= 0} {
  if {[regexp {^ROW (\S+ \S+) ([0-9]+) (\S+ \S+) DO ([0-9]+) BY 1 STEP ([0-9]+) 0 ;$} $line -> head x tail sites step]} {
    set sites [expr {min($sites, ($east - $x) / $step)}]
    if {$sites <= 0} {
      continue
    }
    set line "ROW $head $x $tail DO $sites BY 1 STEP $step 0 ;"
  }
  lappend lines $line
}
close $file
set file [open $::env(CASE_OUTPUT) w]
puts $file [join $lines "\n"]
close $file
