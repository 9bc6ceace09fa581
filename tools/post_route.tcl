# Hook after detailed routing: the router's own repair on extracted wires,
# then its mending of the markers that routing left

# Hold keeps the flow's own margin here too: with 8 ps the partition's
# shift paths ended at +9.9 ps at FF.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
finish_route
