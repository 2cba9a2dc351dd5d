# ==============================================================================
# extract.tcl : parasitics of a routed level for flat timing
# ==============================================================================
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root     [setting FLAT_ROOT [pwd]]
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set design   [setting EXTRACT_DESIGN ope_cluster]
set database [setting EXTRACT_DB $root/build/$design/final.odb]
set out      [setting EXTRACT_OUT $root/build/flat]
set corners  [setting EXTRACT_CORNERS "SS FF"]
set_thread_count [setting FLAT_THREADS 2]

if {![file exists $database]} {
    puts "extract: missing database $database"
    exit 1
}
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
# The database carries the technology, the cell and macro abstracts and the
# tile's abstract, so no LEF is read again here.
set lib_dir $platform/lib/NLDM
set first_corner [lindex $corners 0]
set libs [setting FLAT_LIBS_$first_corner ""]
if {$libs eq ""} {
    foreach vt {LVT RVT SLVT} {
        lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${first_corner}_nldm_2\[0-2\]*.lib*]]
    }
    lappend libs $lib_dir/fakeram_256x64.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts [format "extract: %s, %d of %d nets routed" $database $routed [llength [$block getNets]]]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The platform has one rules file, so every corner gets the same RC and the
# extraction runs once.
# The platform's layer resistances are set before extraction, as the flow's
# own sessions set them. A database written by a session that did not set
# them, as the ECO top's, otherwise extracts to another RC network: on
# cluster-r24's ECO top 1.76 million SPEF lines against 1.96 million, and
# its east link inputs 5.4 ps worse at SS.
source $platform/setRC.tcl
if {$routed > 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $corners {
        set spef $out/${design}_$corner.spef
        file delete $spef $spef.estimate
        write_spef $spef
        if {![file exists $spef]} {
            puts "extract: write_spef wrote no $spef"
            exit 1
        }
        puts "extract: wrote $spef"
    }
    exit 0
}

# A database before routing has nothing to extract. Placement estimates are
# written instead only when asked for, and each such SPEF gets a marker file
# beside it, so flat timing reports its figures as estimates.
if {[setting EXTRACT_ESTIMATE 0] != 1} {
    puts "extract: $design is not routed, set EXTRACT_ESTIMATE=1 for placement estimates"
    exit 1
}
set_wire_rc -clock -layer M5
foreach corner $corners {
    set spef $out/${design}_$corner.spef
    file delete $spef
    estimate_parasitics -placement -spef_file $spef
    if {![file exists $spef]} {
        puts "extract: estimate_parasitics wrote no $spef"
        exit 1
    }
    set marker [open $spef.estimate w]
    puts $marker "placement estimate from $database"
    close $marker
    puts "extract: wrote $spef from placement estimates"
}
