source flow/common/load_scenes.tcl

# The detailed route's parasitics for the ECO stage, which reads them in every
# scene. Extraction drops the router's patches, so it runs in a session of its
# own and the database is not saved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_extract.spef
