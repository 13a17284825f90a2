foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply rails and straps hide the cells at this scale. A routed level
# shows its signal layers above M2 instead, with the grid's M8 and M9 off.
set hidden {}
set off {M1 M2 M5 M6 M7 M8 M9}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) == "routed"} {
  set off {M1 M2 M8 M9}
}
foreach layer $off {
  lappend hidden -display_option [list Layers/$layer false]
}
# Cells vanish above about 0.15 um a pixel.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set resolution [expr {min(0.15, $width / 1000.0)}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# DETAIL
# A window in um, and the cells whose names match a pattern highlighted.
set window {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) != ""} {
  set window [list -area $::env(PICTURE_AREA)]
}
# Only the wires of the nets named in PICTURE_NETS, one a line, are drawn.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) != ""} {
  set channel [open $::env(PICTURE_NETS)]
  set shown [dict create]
  foreach name [split [read $channel] "\n"] {
    if {$name != ""} {
      dict set shown $name 1
    }
  }
  close $channel
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $shown [$net getName]] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -resolution $resolution {*}$window {*}$hidden $::env(PICTURE_PNG)
