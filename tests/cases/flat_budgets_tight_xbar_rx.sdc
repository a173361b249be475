# XBAR_RX BUDGET
# Read after the partition's SDC. 150 ps outside the inputs leaves no room
# for the output station's register and the hop to the partition; the
# outputs keep their budget.
if {$sdc_mode eq "func"} {
  set_port_budget {xbar_rx_*} 150 540
}
