# Trial global route of the placed design, for congestion before the clock tree

foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb

# Same layers and adjustment as the flow's global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(CHECK_DIR)/congestion.rpt -verbose
