foreach name {CELLS_DB CELLS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file readable $::env(CELLS_DB)]} {
    puts "Error: cannot read $::env(CELLS_DB)"
    exit 1
}

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(CELLS_DB) holds no block"
    exit 1
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Fillers are listed by master only, since there are close to a million.
set table [open $::env(CELLS_OUT) w]
puts $table "instance\tmaster\tarea_um2"
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[string match FILLER* [$master getName]]} {
        dict incr fillers [$master getName]
        dict set filler_area [$master getName] $area
        continue
    }
    puts $table "[string map {\\ {}} [$inst getName]]\t[$master getName]\t$area"
}
dict for {name count} $fillers {
    puts $table "*$count\t$name\t[dict get $filler_area $name]"
}
close $table
puts "INSTANCES [llength [$block getInsts]]"
