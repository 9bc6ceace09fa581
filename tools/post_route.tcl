# Hook after detailed routing: the router's own repair on extracted wires,
# then its mending of the markers that routing left

repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
finish_route
