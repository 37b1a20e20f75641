# Steatite-LL hand-off: parasitics of the sign-off database

read_db $::env(HANDOFF_ODB)

# ASAP7 ships one set of extraction rules, so every timing corner shares this SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
