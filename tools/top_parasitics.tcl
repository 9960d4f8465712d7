# ---------------------------------------------------------------------
# top_parasitics.tcl  laypnr wire estimates calibrated to extraction
# ---------------------------------------------------------------------
# Stands in for the platform's setRC.tcl at every stage of the top. The
# platform's values stay for tools that read them, and -flow keeps the
# extraction rules in force over them, so that placement and global
# routing estimates foretell the extracted timing that sign-off reads.

source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
