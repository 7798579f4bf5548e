source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(IMAGE_DEF)

# PICTURES
set die [[ord::get_db_block] getDieArea]
set prefix $::env(IMAGE_PREFIX)

# A small picture of the whole die, for the README.
if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${prefix}.png
  exit
}

# Standard cells are drawn only from about 0.15 um a pixel.
set resolution 0.15

save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  ${prefix}_cells.png

# The grid picture zooms on the west end of the spine, where the margin, the spine and the
# first channel meet.
set spine_y [expr {[ord::dbu_to_microns [$die dy]] / 2}]
save_image -resolution [expr {$resolution / 2}] \
  -area [list 0 [expr {$spine_y - 40}] 180 [expr {$spine_y + 40}]] \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Instances/StdCells/* false} \
  ${prefix}_power.png
