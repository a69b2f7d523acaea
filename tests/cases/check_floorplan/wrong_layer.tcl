# Engine settings that route signals on M6, above the partition's M5 limit
source flow/settings/dru_engine.tcl
set max_routing_layer M6
