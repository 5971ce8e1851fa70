source [file join [file dirname [info script]] settings.tcl]
read_db $::env(EXTRACT_ODB)
net_instance_name_clash [ord::get_db_block]

# The platform's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, and so do these files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF).slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_SPEF).fast.spef
