source flow/settings.tcl

# Parasitics of the patched database, from a session of its own, because extraction drops the router's patches from
# the database that it runs on.
read_db $build_dir/5_patch.odb
set_thread_count $thread_count
define_process_corner -ext_model_index 0 X
extract_routed $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_patch.spef
