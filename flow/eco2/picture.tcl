source flow/cluster/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(IMAGE_DEF)

# USED GROUPS
# The spares that the connection list uses in one colour, the nets that it creates in a
# second and the nets that it taps in a third, on the west margin from wm3 to wm4.
set block [ord::get_db_block]
set handle [open $::env(ECO2_CONNECTIONS)]
foreach line [split [read $handle] \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    tap {
      gui::highlight_net [lindex $words 1] 2
    }
    pin {
      lassign [lrange $words 1 3] inst pin net
      if {[string match spare_* $inst]} {
        gui::highlight_inst $inst 0
      }
      if {[string match eco2_* $net]} {
        gui::highlight_net $net 1
      }
    }
  }
}

# Other wires are left out, so that the change's stand out over the cells.
save_image -area {0 122 24 166} -resolution 0.05 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} -display_option {Nets/Scan false} \
  $::env(IMAGE_PNG)
