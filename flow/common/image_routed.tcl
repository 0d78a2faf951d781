foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wiring on M2 to M6 over the cells, without the supply straps and fill
set options {}
foreach {control value} {
  Layers/* true
  Layers/M1 false
  Nets/* true
  Nets/Power false
  Nets/Ground false
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
} {
  lappend options [list $control $value]
}

save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_PNG)
