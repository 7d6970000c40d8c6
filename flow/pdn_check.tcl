# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/2_4_power_grid_$net.rpt
}
