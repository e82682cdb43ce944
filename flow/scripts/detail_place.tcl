source flow/scripts/setup.tcl
read_db $db_dir/4_3_repair.odb
source flow/scripts/rc.tcl

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# New buffers and resized cells join the supplies
global_connect

write_db $db_dir/4_4_place.odb
