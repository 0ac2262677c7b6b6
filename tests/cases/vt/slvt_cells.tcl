# A copy of a netlist or DEF in which every LVT standard cell is taken in SLVT
# Usage: tclsh tests/cases/vt/slvt_cells.tcl GOOD BAD

lassign $argv good_path bad_path
set file [open $good_path]
set text [read $file]
close $file
regsub -all {\m([A-Za-z0-9]+)_ASAP7_75t_L\M} $text {\1_ASAP7_75t_SL} text
set file [open $bad_path w]
puts -nonewline $file $text
close $file
