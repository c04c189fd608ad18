read_db $::env(TRACE_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# every instance of the stage with its master, class and area
set table [open $::env(TRACE_TABLE) w]
puts $table "instance\tmaster\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $table [join [list [$inst getName] [$master getName] [$master getType] [format %.5f $area]] \t]
}
close $table
