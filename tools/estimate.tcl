# wire estimates from the extraction rules of the routed stages, so that the tree and the repairs see the
# loads that extraction will find
set_extraction_rules_file $::env(RCX_RULES)
