# ==============================================================================
# at_port.tcl : port budgets from the clock edge at the port
# ==============================================================================
# Sourced by a copy of a level's SDC right after the sign-off command's
# budget procedures (sdc_copy.tcl). Port delays then count from the clock
# edge at the port, not from a register inside: as a parent that drives the
# ports sees them, and as flow/common/model_arcs.tcl needs them.
if {[info commands ::at_mean_arrival] eq ""} {
    error "at_port.tcl: the sign-off budget procedures are not loaded"
}
proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
}
