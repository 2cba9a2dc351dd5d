# ==============================================================================
# assemble.tcl : the ECO top's database from the frozen top and the ECO tile
# ==============================================================================
# Where the frozen top meets timing on the ECO tile's views, the round keeps
# every cell, wire and fill of the frozen top. The ECO top's database is
# then read from the frozen top's DEF against the ECO tile's abstract, so
# that its four tile instances are placements of the ECO tile, and written
# as a database of its own.
set out    $::env(CLUSTER_ECO_OUT)
set frozen [file dirname $::env(CLUSTER_ECO_FROZEN_DB)]
set_thread_count $::env(CLUSTER_ECO_THREADS)

set lefs $::env(CLUSTER_ECO_LEF_FILES)
foreach lef $lefs {
    if {![file exists $lef]} {
        error "assemble: missing LEF $lef"
    }
}
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
    read_lef $lef
}
read_def $frozen/final.def
write_db $out/final.odb

set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ope_tile"} {
        incr tiles
    }
}
puts [format "assemble: %d cells, %d tile instances, %d nets" \
    [llength [$block getInsts]] $tiles [llength [$block getNets]]]
if {$tiles != 4} {
    error "assemble: $tiles instances of ope_tile, not 4"
}
