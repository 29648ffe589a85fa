# the platform's layer values, then the extraction rules, so that every estimate foretells the
# extraction; a plain estimate read clock nets of 20 to 30 registers 25 ps early against small ones
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
