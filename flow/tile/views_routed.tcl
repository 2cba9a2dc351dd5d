# ==============================================================================
# views_routed.tcl : abstract and timing model of the routed tile
# ==============================================================================
# One corner per session, because with several corners loaded every model
# gets the slow corner's clock-to-output.
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set corner   $::env(TILE_CORNER)
set views    $out/views
set work     $out/views_work
file mkdir $views $work
set_thread_count $::env(TILE_THREADS)

foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
}
read_db $out/final.odb
source $platform/setRC.tcl

# Parasitics are extracted and written before the SDC, then read again,
# because a load set after them is timed wrongly until they are.
set spef $views/ope_tile_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# The views are timed from a copy of the SDC whose port delays count from the
# clock edge at the port and which has no port drivers, so the top adds its
# own (flow/common/write_view.tcl).
source $root/flow/common/sdc_copy.tcl
set ::tile_views_no_driver 1
set ::clock_tree_built 1
read_sdc [sdc_copy $root/constraints/ope_tile_func.sdc $root/flow/common/at_port.tcl \
              $work/ope_tile_func_${corner}_view.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Clock transition at the tile's clock pin as the top's tree gives it: a
# BUFx16f 2 um from the pin, 12.2 ps at SS, 9.1 ps at TT and 7.3 ps at FF on
# cluster-r23 and its ECO top.
set clock_transition [dict get {SS 12.2 TT 9.1 FF 7.3} $corner]
set_input_transition $clock_transition [get_ports core_clk]

# Port register arrival
# The top balances its own port registers to the tile's clock pin plus this
# mean, which the Liberty view does not carry.
source $root/flow/common/clock_trim.tcl
set port_inputs  [get_ports * -filter "direction == input"]
set port_inputs  [lsearch -all -inline -not -regexp [lmap port $port_inputs {get_full_name $port}] {^(core_clk|scan_en)$}]
set port_registers [trim_port_registers [get_ports $port_inputs] [get_ports * -filter "direction == output"]]
lassign [trim_spread $port_registers] mean least most
set file [open $views/ope_tile_clock_$corner.txt w]
puts $file "# late rising arrival from core_clk, ps, extracted parasitics"
puts $file [format "port_registers       %d" [llength $port_registers]]
puts $file [format "port_register_mean   %.1f" $mean]
puts $file [format "port_register_least  %.1f" $least]
puts $file [format "port_register_most   %.1f" $most]
puts $file [format "register_mean        %.1f" [trim_mean_arrival core_clk]]
close $file
puts "views: wrote $views/ope_tile_clock_$corner.txt"

if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/ope_tile.lef
    puts "views: wrote $views/ope_tile.lef"
}

# Timing model, last, because its timing changes the session's constraints
source $root/flow/common/write_view.tcl
write_view::write ope_tile $corner $views/ope_tile_$corner.lib $work [list core_clk $clock_transition] \
    [list read_spef $spef] $spef $platform
puts "views: wrote $views/ope_tile_$corner.lib"
