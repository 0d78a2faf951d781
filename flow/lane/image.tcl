foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and pins only, without the power straps that cover them
set options {}
foreach {control value} {
  Layers/* false
  Layers/M3 true
  Layers/M5 true
  Nets/* false
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
} {
  lappend options [list $control $value]
}

save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_PNG)
