# the tree is built and repaired on estimates that foretell the slow corner's
# extraction (laypnr's set_extraction_rules_file), rather than on one layer's
# wire values, which missed the drawn trunk by up to 0.3 ns a branch
set_extraction_rules_file -flow $::env(CTS_RCX_RULES)
