# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so the swap and a first stitch by name run here.
source [file join [file dirname [info script]] scan.tcl]
set_dont_use $::env(DONT_USE_CELLS)
scan_replace
scan_stitch by_name
