# INPUTS
foreach name {PICTURE_DEF PICTURE_PNG PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
set lefs [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
lappend lefs {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]
lappend lefs $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# The supply grid would hide the cells, so it is left out of the picture.
set options {}
foreach nets {Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
