# ==============================================================================
# hold_names.tcl : hold buffer names in each stage database
# ==============================================================================
set names  [open $::env(HOLD_SURVEY_NAMES) w]
set stages [open $::env(HOLD_SURVEY_STAGES) w]
puts $names  [join {database name master} \t]
puts $stages [join {database path hold_buffers instances} \t]

foreach path $::env(HOLD_SURVEY_DATABASES) {
    if {![file exists $path]} {
        puts "hold_names: error: database $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set stage [file rootname [file tail $path]]

    # Buffers made inside a module carry its scope ahead of the name.
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
        puts $names [join [list $stage [$inst getName] [[$inst getMaster] getName]] \t]
        incr count
    }
    puts $stages [join [list $stage $path $count [llength [$block getInsts]]] \t]
    puts "hold_names: $stage $count hold buffers, [llength [$block getInsts]] instances"
    odb::dbDatabase_destroy $db
}
close $names
close $stages
