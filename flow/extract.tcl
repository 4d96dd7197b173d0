read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(EXTRACTION_DEF)

# A fresh read keeps the technology LEF's via resistance, where the flow's sessions hold the
# platform's estimate of a tenth of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACTION_SPEF)
