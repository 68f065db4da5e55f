# Global routing of the placed block, for its overflow only
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
