# PIN REGION
# Every port sits on the north edge within 300 um of the east end, which the top places beside the die's
# centre line and across the strip from its drivers.
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set region_right [expr {$die_right - 9.12}]
set region_left [expr {$region_right - 300.0}]
set_io_pin_constraint -region top:$region_left-$region_right -pin_names [get_ports *]
