source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# the supply grid would hide the cells
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
