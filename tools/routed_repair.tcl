# setup and hold repair on extracted wires; each round routes the touched nets again and is undone if it loses
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
