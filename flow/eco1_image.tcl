# Layout picture of an ECO level's routed database with the cells that the round added highlighted
set database $::env(IMAGE_DB)
set picture $::env(IMAGE_OUT)
read_db $database

set added {}
set in [open $::env(IMAGE_CELLS)]
foreach line [split [read $in] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "added"} { lappend added [lindex $fields 1] }
}
close $in
if {[llength $added] == 0} { error "eco1_image: no added cells in $::env(IMAGE_CELLS)" }

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
foreach name $added {
  append view "gui::highlight_inst {$name} 1\n"
}
append view "\nsave_image -width 900 $picture\n"
gui::show $view false
