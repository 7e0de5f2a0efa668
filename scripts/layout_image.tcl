# Placement (or, with ROUTING set, routing) picture of a database for the run records: ODB in, PNG out,
# WIDTH pixels across, of the whole die or of AREA (x0 y0 x1 y1 in microns).
read_db $::env(ODB)

proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(ROUTING)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  # HIGHLIGHT names a file of nets, one a line, drawn in the first highlight colour
  if {[info exists ::env(HIGHLIGHT)]} {
    set nets [open $::env(HIGHLIGHT)]
    foreach name [split [read $nets] "\n"] {
      if {$name ne ""} {
        select -type Net -name $name -highlight 0
      }
    }
    close $nets
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  if {[info exists ::env(AREA)]} {
    lassign $::env(AREA) x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    save_image -area $::env(AREA) -resolution [expr {double($width) / $::env(WIDTH)}] $::env(PNG)
  } else {
    save_image -resolution [expr {$width / $::env(WIDTH)}] $::env(PNG)
  }
}

gui::show save_layout_image false
