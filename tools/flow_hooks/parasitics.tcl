# Parasitics hook

# Have laypnr's estimates foretell extraction by the kit's rules, which the
# sign-off extracts with; by set_wire_rc alone the clock trees came out
# 1.6 ns later once routed and extracted
set_extraction_rules_file $extraction_rules
