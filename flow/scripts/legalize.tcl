source flow/scripts/setup.tcl
read_db $db_dir/4_2_global_place.odb

# LEGALIZATION
# CI checks the globally placed cells on legal sites, before any repair.
detailed_placement
global_connect
check_placement

write_db $db_dir/4_2_legal.odb
