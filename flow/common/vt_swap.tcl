# ==============================================================================
# vt_swap.tcl : SLVT swap of cells near setup on a routed tile
# ==============================================================================
# The choosing session needs extracted parasitics at the slow corner. A
# database written after extract_parasitics has every signal net's wire
# encoded anew, and its stream lost M2 shapes that the database still held
# (tile-eco-r22), so the choice goes to a file and a second session swaps
# the listed cells on the routed database itself. An SLVT cell has its RVT
# or LVT twin's footprint and pins, so no wire moves.
namespace eval vt_swap {

    # Each combinational cell of a path within margin of setup takes its
    # SLVT twin, in up to four rounds. SCENES names the slow corner's scene
    # in a session of several corners. Writes one line "instance old-master
    # new-master" a cell to file and returns the count.
    proc choose {margin file {scenes {}}} {
        set options [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
        set swapped {}
        for {set round 1} {$round <= 4} {incr round} {
            set changed 0
            foreach path [find_timing_paths -path_delay max {*}$options -slack_max $margin \
                              -group_path_count 200 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                    set inst [get_cells -of_objects $pin]
                    set master [get_property $inst ref_name]
                    if {![regexp {^([A-Z][A-Za-z0-9]*)_ASAP7_75t_[RL]$} $master -> stem]} continue
                    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $stem]} continue
                    if {[get_lib_cells -quiet */${stem}_ASAP7_75t_SL] eq ""} continue
                    replace_cell $inst ${stem}_ASAP7_75t_SL
                    lappend swapped "[[sta::sta_to_db_inst $inst] getName] $master ${stem}_ASAP7_75t_SL"
                    incr changed
                }
            }
            if {!$changed} break
        }
        set channel [open $file w]
        foreach line $swapped {
            puts $channel $line
        }
        close $channel
        return [llength $swapped]
    }

    # Swaps the cells that choose listed, by database name. A line that no
    # longer matches its instance and master stops the session.
    proc apply {block file} {
        set count 0
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} continue
            lassign [split $line " "] name old new
            set inst [$block findInst $name]
            set master [[ord::get_db] findMaster $new]
            if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
                close $channel
                error "vt_swap: line not applicable: $line"
            }
            $inst swapMaster $master
            incr count
        }
        close $channel
        return $count
    }
}
