# Instances of one saved stage of the layout, a line each: name and master. cell_kinds.tcl reads these
# to tell in which stage each added cell first stood. STAGE names the database, INVENTORY the output.
if {![file exists $::env(RESULTS_DIR)/$::env(STAGE).odb]} {
  puts "stage_inventory: FAIL no database $::env(RESULTS_DIR)/$::env(STAGE).odb"
  exit 1
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set out [open $::env(INVENTORY).new w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  incr count
}
close $out
file rename -force $::env(INVENTORY).new $::env(INVENTORY)
puts "stage_inventory: $::env(STAGE) holds $count instances"
