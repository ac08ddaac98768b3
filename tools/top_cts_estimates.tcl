# laypnr's estimates follow the extraction rules from here on, until a platform script sets wire
# values again.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
