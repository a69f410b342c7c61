# Cluster outline, engines and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Draw the die frozen at RTL freeze, the core inside the margin on whole
# sites and rows
set sites [expr {($die_width - 2 * $edge_margin) / $site_width}]
set rows [expr {($die_height - 2 * $edge_margin) / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "Floorplan: the frozen die %.3f x %.3f um leaves a core of %.3f sites by %.3f rows, not whole ones" \
        $die_width $die_height $sites $rows]
}
set core_width [expr {round($sites) * $site_width}]
set core_height [expr {round($rows) * $row_height}]

# Fit four engines and three channels across, two engines and the spine high
set engine_master [[ord::get_db] findMaster gorai_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set needed_width [expr {4 * $engine_width + 3 * $channel}]
set needed_height [expr {2 * $engine_height + $spine_height}]
if {round($needed_width * $dbu) > round($core_width * $dbu) || round($needed_height * $dbu) > round($core_height * $dbu)} {
    error [format "Floorplan: engines of %.3f x %.3f um need a core of %.3f x %.3f um, more than the frozen %.3f x %.3f um" \
        $engine_width $engine_height $needed_width $needed_height $core_width $core_height]
}
puts [format "Outline: engine %.3f x %.3f um, die %.3f x %.3f um, core %.3f x %.3f um" \
    $engine_width $engine_height $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_left $edge_margin
set core_bottom $edge_margin
set core_top [expr {$edge_margin + $core_height}]

# Place the engines by their number: the north row faces the spine with its
# pin edge, and the south row is mirrored so that its pin edge does too.
# place_macro moves each a little so that the engine's pins lie on the
# top's tracks, which the router needs to reach them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gorai_engine"} {
        continue
    }
    if {![regexp {(?:u_engine_|g_engine\\?\[)([0-9]+)} [$inst getName] -> number]} {
        error "Floorplan: no engine number in [$inst getName]"
    }
    foreach row {0 1} {
        set column [lsearch [lindex $engine_rows $row] $number]
        if {$column >= 0} {
            break
        }
    }
    set x [expr {$core_left + $column * ($engine_width + $channel)}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    if {$row == 0} {
        set y [expr {$core_top - $engine_height}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Fence each engine's clamps into a strip of the spine in front of it, so
# that every engine output is clamped at its pin edge. Repair must leave the
# clamps as the power intent names them, so they are kept from sizing and
# from being merged into the logic behind them. The wire from each engine
# output to its clamp is kept too, since a buffer there would sit on the
# always-on rail with its input floating while the engine is off. The crossbar stays one
# block in the middle of the spine: fenced by chain position at each engine,
# its registers drew 64-bit buses from every master to every bank along the
# spine, which global routing could not fit.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gorai_engine"} {
        continue
    }
    regexp {(?:u_engine_|g_engine\\?\[)([0-9]+)} [$inst getName] -> number
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($channel / 2 * $dbu)}]
    set x1 [expr {[$box xMax] + round($channel / 2 * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - round($fence_depth * $dbu)}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + round($fence_depth * $dbu)}]
    }
    set region [odb::dbRegion_create $block engine_${number}_clamps]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region engine_${number}_clamps]
    set members 0
    foreach cell [$block getInsts] {
        if {[regexp "^g_(engine|clamp)\\\\?\\\[$number\\\\?\\\]\\.u_(scan_)?clamps\\." [$cell getName]]} {
            $group addInst $cell
            $cell setDoNotTouch 1
            foreach pin [$cell getITerms] {
                set net [$pin getNet]
                if {[$pin isInputSignal] && $net ne "NULL" && [lsearch -exact [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}] gorai_engine] >= 0} {
                    $net setDoNotTouch 1
                }
            }
            incr members
        }
    }
    puts "Floorplan: $members clamps of engine $number fenced in front of it"
}

# Fence the two registers that drive s_in_ready through one gate at the
# west end of the spine, by its pin: the sample input's reset synchronizer
# and its ready register. The synchronizer shares its reset and tie with the
# core's synchronizers and was placed with them at the east end in one
# build, 300 um from its port. The ready register is drawn east by the beat
# counter and the control inputs that it reads, and stood 322 um from the
# pin, so that the path to s_in_ready, which the port budget leaves 376 ps,
# spent 190 ps on the wire; its own inputs have the whole period.
set region [odb::dbRegion_create $block sample_reset]
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($core_bottom + $engine_height + $fence_depth) * $dbu)}] \
    [expr {round(($core_left + $sample_reset_width) * $dbu)}] [expr {round(($core_top - $engine_height - $fence_depth) * $dbu)}]
set group [odb::dbGroup_create $region sample_reset]
set members 0
set ready 0
foreach cell [$block getInsts] {
    if {[string match u_sample_reset.* [$cell getName]]} {
        $group addInst $cell
        incr members
    } elseif {[string match {u_sample_input.ready$*} [$cell getName]]} {
        $group addInst $cell
        incr ready
    }
}
if {$members < 2} {
    error "Floorplan: only $members cells of the sample reset synchronizer"
}
if {$ready != 1} {
    error "Floorplan: $ready ready registers of the sample input, not one"
}
puts "Floorplan: $members cells of the sample reset synchronizer and the ready register fenced at the west edge"

# Put the ports on their sides: the sample input west and the results east,
# both within the spine; clocks, resets, ring and rail south; scan north
set spine_bottom [expr {$core_bottom + $engine_height}]
set spine_top [expr {$core_top - $engine_height}]
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [lmap port [get_ports {s_in_*}] {get_full_name $port}] -region left:$spine
set_io_pin_constraint -pin_names [lmap port [get_ports {r_out_*}] {get_full_name $port}] -region right:$spine
set south [lmap port [get_ports {ring_* pwr_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south ring_clk] -region bottom:*

# Bring both clocks in at the middle of the south edge, where the spine's
# trees start equally far from its west and east ends. Left to the pin
# placer, core_clk went to the east end in one build.
set middle [expr {$core_left + $core_width / 2}]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.3f-%.3f" [expr {$middle - $clock_pin_span / 2}] [expr {$middle + $clock_pin_span / 2}]]
set_io_pin_constraint -pin_names ring_clk -region [format "bottom:%.3f-%.3f" [expr {$middle + $clock_pin_span}] [expr {$middle + 2 * $clock_pin_span}]]

# Bring the core reset in at the west end of the south edge, beside the sample
# input, whose reset synchronizer drives s_in_ready straight out of the west
# edge. Left to the pin placer, the pin went to the east end in one build,
# and that path crossed the die with 51 ps of slack where it had 137.
set_io_pin_constraint -pin_names core_rst_n -region [format "bottom:%.3f-%.3f" $core_left [expr {$core_left + $reset_pin_span}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_*}] {get_full_name $port}] -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
