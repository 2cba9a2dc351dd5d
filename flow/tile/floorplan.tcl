# ==============================================================================
# floorplan.tcl : outline, banks, rows, grid and pins of ope_tile
# ==============================================================================
set out      $::env(TILE_OUT)
set platform $::env(TILE_PLATFORM)
set_thread_count $::env(TILE_THREADS)
source $::env(TILE_ROOT)/flow/common/scan_insert.tcl

read_db $out/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is sized for 54% utilization of cells and banks, with every flop
# counted at the area of its scan twin, because the swap below follows the
# sizing.
set utilization 0.54
set aspect      2.0
set site_width  0.054
set row_height  0.270

set db [ord::get_db]
set cell_area  0.0
set scan_area  0.0
set bank_area  0.0
set banks      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
        lappend banks $inst
        continue
    }
    set twin [scan::twin_name [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        set area $twin_area
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $banks] != 4 || [lsort -unique [lmap bank $banks {[$bank getMaster] getName}]] ne "fakeram_256x64"} {
    error "floorplan: expected four fakeram_256x64 banks, found [llength $banks] block instances"
}

# The outline is frozen since RTL freeze at 79.164 um x 159.300 um, the
# figure that this sizing gave then. The sizing is still printed, so that a
# change of the cell count shows against it.
set core_area [expr {($cell_area + $bank_area) / $utilization}]
set sized_width  [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set sized_height [expr {$row_height * round($core_area / $sized_width / $row_height)}]
puts [format "floorplan: cells %.1f um2 (scan adds %.1f), banks %.1f um2" $cell_area $scan_area $bank_area]
puts [format "floorplan: 54%% sizing gives a core of %.3f x %.3f um" $sized_width $sized_height]

# Two empty rows above and below the core keep the outer supply rails and
# their vias inside the die.
set width      79.164
set die_height 159.300
set margin     [expr {2 * $row_height}]
set height     [expr {$die_height - 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2 at %.1f%%" \
    $width $height [expr {$width * $height}] [expr {100 * ($cell_area + $bank_area) / ($width * $height)}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $width $die_height [expr {$die_height / $width}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $die_height] \
    -core_area [list 0 $margin $width [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan::swap scan_en

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# Banks are numbered by the last index in their instance names. Pair 0 (banks
# 0 and 1) forms the west column and pair 1 the east column, with column-word
# banks below and row-word banks above, so each bank-select multiplexer joins
# two banks facing each other across the decode channel.
set halo    2.0
set channel 15.0
set gap     4.08
set track   0.048

proc bank_index {inst} {
    set digits [regexp -all -inline {\d+} [$inst getName]]
    return [lindex $digits end]
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]

set master      [[lindex $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set block_height [expr {2 * $bank_height + $gap}]
set lower_y [expr {$track * round(($die_height - $block_height) / 2 / $track)}]
set upper_y [expr {$lower_y + $bank_height + $gap}]
set east_x  [expr {$site_width * ceil(($bank_width + $channel) / $site_width)}]
puts [format "floorplan: banks %.2f x %.2f um, channel %.2f um, block %.2f to %.2f um" \
    $bank_width $bank_height [expr {$east_x - $bank_width}] $lower_y [expr {$upper_y + $bank_height}]]

set places [list \
    [list 0       $lower_y MY] \
    [list 0       $upper_y MY] \
    [list $east_x $lower_y R0] \
    [list $east_x $upper_y R0]]
foreach bank $banks place $places {
    lassign $place x y orient
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus LOCKED
    puts [format "floorplan: bank %s %s at %.3f %.3f %s" [bank_index $bank] [$bank getName] $x $y $orient]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows in the decode channel are narrower than the tapper's default minimum,
# which would delete them, so the minimum is lifted and every row is checked
# for a tap below.
set flavour  [string map {VT ""} [lindex $::env(TILE_VT) 0]]
set tap_cell TAPCELL_ASAP7_75t_$flavour
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 0

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach span [dict get $taps [$box yMin]] {
            lassign $span low high
            if {$low >= [$box xMin] && $high <= [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr untapped
    }
}
puts "floorplan: [llength [$block getRows]] rows, [llength [concat {*}[dict values $taps]]] taps"
if {$untapped} {
    error "floorplan: $untapped rows have no tap cell"
}

# ------------------------------------------------------------------------------
# Power grid and pins
# ------------------------------------------------------------------------------
source $::env(TILE_ROOT)/flow/tile/pdn.tcl
source $::env(TILE_ROOT)/flow/tile/pins.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The groups go in after the grid, because they take its supply connections.
source $::env(TILE_ROOT)/flow/common/spares.tcl
spares::insert 16.0 12.5 $flavour $out/reports/spares.txt

write_db $out/2_floorplan.odb
