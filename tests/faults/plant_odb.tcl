# =============================================================================
# plant_odb.tcl    Read a database, plant a fault, write it back
# =============================================================================

set database $::env(PLANT_DB)
read_db $database
source $::env(PLANT_SCRIPT)

# The new database replaces the old rather than being written through it, so
# that a linked file is never changed at its source
write_db $database.planted
file rename -force $database.planted $database
puts "plant_odb: written $database"
