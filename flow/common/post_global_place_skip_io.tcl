# SCAN CHAINS BY LOCATION
# The chains are stitched again from the first placement, ahead of port buffering.
source [file join [file dirname [info script]] scan.tcl]
scan_stitch by_location
