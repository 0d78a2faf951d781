foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# At a width that shows the whole die the cells are smaller than a pixel and
# are not drawn, so the placement density stands in for them.
set options {}
foreach control {Rows/asap7sc7p5t Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref Misc/Access\ points Blockages/Routing} {
  lappend options -display_option [list $control false]
}
foreach control {Misc/Instances/Names Misc/Regions {Heat Maps/Placement Density}} {
  lappend options -display_option [list $control true]
}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
