# wire estimates from the platform's extraction patterns, on which the clock tree is balanced
set_extraction_rules_file $::env(ESTIMATE_RULES)
