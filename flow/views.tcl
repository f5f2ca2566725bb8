source flow/common.tcl
set ::clock_tree_built 1
read_db $out_dir/8_final.odb

# ABSTRACT
# The bloated abstract obstructs every layer over the whole outline. The keep-out holds no cell
# and no wire below M5, so that the top can place the sensor there, and the implant layers and M1
# to M4 are opened over it, one site inside its edge as the layout's own routing blockage.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set inset [[[lindex [$block getRows] 0] getSite] getWidth]
  set hole_x0 [expr {([$keepout xMin] + $inset) / double($dbu)}]
  set hole_y0 [expr {([$keepout yMin] + $inset) / double($dbu)}]
  set hole_x1 [expr {([$keepout xMax] - $inset) / double($dbu)}]
  set hole_y1 [expr {([$keepout yMax] - $inset) / double($dbu)}]

  set file [open $::env(VIEW_LEF)]
  set lef [read $file]
  close $file
  set obs [string first "\n  OBS\n" $lef]
  if {$obs < 0 || [string first "\n  OBS\n" $lef [expr {$obs + 1}]] >= 0} {
    error "the abstract has no single OBS section"
  }
  set text [string range $lef $obs end]
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4} {
    set pattern [string map [list LAYER_NAME $layer] {(\n +LAYER LAYER_NAME ;\n)( +)RECT +(\S+) (\S+) (\S+) (\S+) ;\n}]
    if {[regexp -all $pattern $text] != 1} {
      error "the abstract has no single outline obstruction on $layer"
    }
    regexp $pattern $text -> head indent x0 y0 x1 y1
    if {$hole_x0 <= $x0 || $hole_x1 >= $x1 || $hole_y0 <= $y0 || $hole_y1 >= $y1} {
      error "the keep-out does not lie inside the $layer obstruction"
    }
    set rects ""
    foreach {ax0 ay0 ax1 ay1} [list $x0 $y0 $x1 $hole_y0 $x0 $hole_y1 $x1 $y1 \
        $x0 $hole_y0 $hole_x0 $hole_y1 $hole_x1 $hole_y0 $x1 $hole_y1] {
      append rects [format "%sRECT  %.3f %.3f %.3f %.3f ;\n" $indent $ax0 $ay0 $ax1 $ay1]
    }
    regsub $pattern $text "\\1$rects" text
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [string range $lef 0 [expr {$obs - 1}]]$text
  close $file
  puts [format "keep-out opened on the implant layers and M1 to M4: %.3f %.3f %.3f %.3f" \
    $hole_x0 $hole_y0 $hole_x1 $hole_y1]
  exit
}

# TIMING MODEL
# One corner and one mode a session: with several corners loaded, the fast model takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_sdc $::env(VIEW_SDC)
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The SDC measures the mean clock arrival for its port budgets, so the wires come first.
read_spef $out_dir/8_final.spef
read_sdc $view_sdc

# A driving cell or an input transition on a clock port would be counted into every arc of the
# model, so the view SDC must leave the clock ports undriven.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach edge {rise fall} {
      if {[get_property $source slew_max_$edge] != 0.0} {
        error "clock port [get_full_name $source] has a slew in $view_sdc"
      }
    }
  }
}

set library_name [expr {$::env(VIEW_MODE) eq "func" ? "rmm_$corner" : "rmm_$::env(VIEW_MODE)_$corner"}]
write_timing_model -library_name $library_name -cell_name rmm $::env(VIEW_LIB)
