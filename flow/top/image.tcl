foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and names only: rows, wires and the supply mesh would hide the stack.
set options {}
foreach control {Rows/asap7sc7p5t Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref Misc/Access\ points Blockages/Routing} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Instances/Names true]
lappend options -display_option [list Misc/Regions true]

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
