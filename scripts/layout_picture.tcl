# Draws a layout picture of a database for a run record.
#   ODB=<database> PNG=<picture> [RES=um per pixel] [VIEW=cells|routes|clock|congestion]
#   [AREA="x1 y1 x2 y2" in um] [HIGHLIGHT="instance name patterns"] [NETS="net name patterns"]
# cells: macros and cells, no wires; routes: every routed wire; clock: the clock nets' wires
# alone; congestion: the estimated routing congestion (RUDY) over the cells. The database is
# read without the GUI, which then opens only to draw and close: make picture.
set odb $::env(ODB)
set png $::env(PNG)
set res [expr {[info exists ::env(RES)] ? $::env(RES) : 0.3}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "routes"}]
set area [expr {[info exists ::env(AREA)] ? $::env(AREA) : ""}]
set highlight [expr {[info exists ::env(HIGHLIGHT)] ? $::env(HIGHLIGHT) : ""}]
set highlight_nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}]
if {$view ni {cells routes clock congestion}} {
  error "VIEW must be cells, routes, clock or congestion, not $view"
}

proc draw_picture {} {
  global png res view area highlight highlight_nets
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  switch $view {
    routes {
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    clock {
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    congestion {
      gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }
  }
  foreach pattern $highlight {
    select -type Inst -name $pattern -highlight 0
  }
  foreach pattern $highlight_nets {
    select -type Net -name $pattern -highlight 1
  }
  if {$area ne ""} {
    save_image -area $area -resolution $res $png
  } else {
    save_image -resolution $res $png
  }
}

read_db $odb
gui::show draw_picture false
if {![file exists $png] || [file size $png] == 0} {
  error "no picture written to $png"
}
puts "picture $png ($view, $res um per pixel) from $odb"
