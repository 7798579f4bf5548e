# ECO BLOCKS
# Each block of the ECO has some of these clocks; the top's constraints time it once it is
# in the layout.
foreach {port period} {clk 1111 pclk 10000} {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name $port -period $period [get_ports $port]
  }
}
