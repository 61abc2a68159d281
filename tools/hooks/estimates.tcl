# wire estimates that foretell the extraction rules
set_extraction_rules_file $::rcx_rules
