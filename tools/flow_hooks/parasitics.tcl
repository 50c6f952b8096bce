# Parasitics hook

# Have laypnr's estimates follow the kit's extraction rules, with which the
# sign-off extracts, in place of the set_wire_rc values alone
set_extraction_rules_file $extraction_rules
