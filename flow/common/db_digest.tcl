# ==============================================================================
# db_digest.tcl : digest of a database's placement and wiring
# ==============================================================================
# Usage: DIGEST_DB=a.odb openroad -exit -no_init db_digest.tcl
# Prints one line per part, so two runs can be compared stage by stage.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(DIGEST_DB)
set block [[$db getChip] getBlock]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
set lines [lsort $lines]
set instances [llength $lines]
set file [open /tmp/digest_[pid].txt w]
puts $file [join $lines \n]
close $file
set placement [lindex [exec sha1sum /tmp/digest_[pid].txt] 0]

# ------------------------------------------------------------------------------
# Connectivity and wires
# ------------------------------------------------------------------------------
set lines {}
set wires {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [lsort $pins]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend wires "[$net getName] [$wire getLength]"
    }
}
set file [open /tmp/digest_[pid].txt w]
puts $file [join [lsort $lines] \n]
close $file
set connectivity [lindex [exec sha1sum /tmp/digest_[pid].txt] 0]
set file [open /tmp/digest_[pid].txt w]
puts $file [join [lsort $wires] \n]
close $file
set wiring [lindex [exec sha1sum /tmp/digest_[pid].txt] 0]
file delete /tmp/digest_[pid].txt

puts [format "digest: %-14s %s" instances $instances]
puts [format "digest: %-14s %s" placement $placement]
puts [format "digest: %-14s %s" connectivity $connectivity]
puts [format "digest: %-14s %s" wiring $wiring]
