# setup and hold repair on extracted wires; each round routes the touched nets again and is undone if it loses.
# slew and capacitance keep a margin, since the sign-off extraction reads the slow corner at maximum RC
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
