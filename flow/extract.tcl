# Extracted parasitics of a routed checkpoint, for the slow and fast corners
# Extraction drops the router's patches, so this session never saves the
# database.

source flow/open.tcl
set checkpoint $::env(CHECKPOINT)
open_checkpoint $checkpoint

# The kit gives one set of extraction rules, so the slow and fast corners
# take its capacitance 12% high and low, as sign-off does.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${checkpoint}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${checkpoint}_fast.spef
