foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# At a width that shows the whole die single wires are thinner than a pixel,
# so the picture shows the clock nets over the macros and the cells.
set options {}
foreach control {Rows/asap7sc7p5t Nets/Signal Nets/Power Nets/Ground Tracks/Pref Misc/Access\ points Blockages/Routing} {
  lappend options -display_option [list $control false]
}
foreach control {Nets/Clock Misc/Instances/Names} {
  lappend options -display_option [list $control true]
}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
