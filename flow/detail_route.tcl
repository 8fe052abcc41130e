# Detailed route on the guides that the global route stored in the database

read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze [file rootname $::env(OUTPUT_DB)]_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
write_db $::env(OUTPUT_DB)
