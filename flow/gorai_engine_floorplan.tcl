# Engine outline, macros and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Draw the outline frozen at RTL freeze, the core inside the margin on whole
# sites and rows
set sites [expr {($die_width - 2 * $core_margin) / $site_width}]
set rows [expr {($die_height - 2 * $core_margin) / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "Floorplan: the frozen die %.3f x %.3f um leaves a core of %.3f sites by %.3f rows, not whole ones" \
        $die_width $die_height $sites $rows]
}
set core_width [expr {round($sites) * $site_width}]
set core_height [expr {round($rows) * $row_height}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, %d sites by %d rows" \
    $die_width $die_height $core_width $core_height [expr {round($sites)}] [expr {round($rows)}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Put a macro corner on the site and row grid, so that rows end cleanly beside it
proc snap {x y} {
    upvar core_left left core_bottom bottom site_width width row_height height
    list [expr {$left + floor(($x - $left) / $width) * $width}] \
        [expr {$bottom + floor(($y - $bottom) / $height) * $height}]
}

# Order the interfaces along the spine edge: the chain enters from the west
# and leaves to the east, and the bank port lands near the middle, under the bank
set groups {
    chain_in  {fifo_in_*}
    master    {smm_*}
    bank      {smb_*}
    test      {core_clk core_rst_n scan_*}
    control   {ctl_* cfg_*}
    chain_out {fifo_out_*}
}
set total 0
foreach {name patterns} $groups {
    set ports($name) [get_ports $patterns]
    incr total [llength $ports($name)]
}
set edge_start [expr {$core_left + 2.0}]
set edge_length [expr {$core_right - 2.0 - $edge_start}]
set begin $edge_start
foreach {name patterns} $groups {
    set end [expr {$begin + $edge_length * [llength $ports($name)] / $total}]
    set span($name) [list $begin $end]
    set_io_pin_constraint -pin_names [lmap port $ports($name) {get_full_name $port}] \
        -region [format "%s:%.3f-%.3f" $pin_edge $begin $end]
    set begin $end
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*

# Place the bank above its port, pins facing west into the port logic, with
# a channel below it for the port registers
set bank [get_cells -filter "ref_name == fakeram_256x64" *]
set bank_master [[[ord::get_db_block] findInst [get_full_name $bank]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
lassign $span(bank) begin end
set bank_x [expr {($begin + $end) / 2 - $bank_width / 2}]
set bank_y [expr {$core_bottom + $bank_channel}]
place_macro -macro_name [get_full_name $bank] -location [snap $bank_x $bank_y] -orientation R0

# Place the lane data memories at the west and east edges, pins facing the
# core; each lane's datapath follows its memory in placement
set memories [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
set memory_master [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_y [expr {($core_bottom + $core_top - $memory_height) / 2}]
place_macro -macro_name [lindex $memories 0] -location [snap $core_left $memory_y] -orientation MY
place_macro -macro_name [lindex $memories 1] \
    -location [snap [expr {$core_right - $memory_width}] $memory_y] -orientation R0

# Place the program memory at the far edge above the sequencer, pins facing
# the middle of the core
set program [get_full_name [get_cells -filter "ref_name == fakeram7_64x28" *]]
set program_master [[[ord::get_db_block] findInst $program] getMaster]
set program_height [expr {double([$program_master getHeight]) / $dbu}]
set program_x [expr {($core_left + $core_right) / 2}]
place_macro -macro_name $program \
    -location [snap $program_x [expr {$core_top - $program_height}]] -orientation R0

# Keep a strip on the pin side of every macro free of placed logic, for the
# hold buffers that repair puts there later (a soft blockage binds global
# placement only); it starts beyond the halo and the end caps of the cut
# rows, and stops short of the next macro's
set tap_width [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set gap [expr {$macro_halo + $tap_width + $site_width}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach macro $boxes {
    lassign $macro inst x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set low [expr {$x1 + $gap}]
        set high [expr {$low + $pin_strip}]
    } else {
        set high [expr {$x0 - $gap}]
        set low [expr {$high - $pin_strip}]
    }
    foreach other $boxes {
        lassign $other - other_x0 other_y0 other_x1 other_y1
        if {$other_y1 + $gap <= $y0 || $other_y0 - $gap >= $y1} {
            continue
        }
        if {$other_x1 + $gap > $low && $other_x1 < $high} {
            set low [expr {$other_x1 + $gap}]
        }
        if {$other_x0 - $gap < $high && $other_x0 > $low} {
            set high [expr {$other_x0 - $gap}]
        }
    }
    if {$high > $low} {
        create_blockage -region [list $low $y0 $high $y1] -soft
    }
    $inst setPlacementStatus FIRM
}
