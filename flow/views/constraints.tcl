source [file dirname [info script]]/libraries.tcl
set mode $::env(MODE)

# slow corner
# the port delays refer to the register nearest the clock's mean arrival at this corner
read_libraries SS
read_memories
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set name [[ord::get_db_block] getName]

# mode constraints as sign-off reads them
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source constraints/$mode.sdc

write_sdc -no_timestamp $::env(VIEWS_DIR)/${name}_$mode.sdc
