# DEF of the stitched placement, for the early sign-off run and the own checks

source flow/setup.tcl
read_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
