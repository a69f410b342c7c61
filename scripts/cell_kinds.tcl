# Placed cells by kind

# Open the layout: an .odb in the router, or a DEF with its LEFs
set layout $::env(LAYOUT)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file tail $layout]}]
if {![file readable $layout]} {
    puts "Kinds: cannot read $layout"
    exit 1
}
puts "Kinds: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# Sort a cell by its master first, then by the name that the step which
# added it gave it. A name tells the step, not the stage.
#   macros        masters of class BLOCK (engines, SRAMs)
#   fill/decap    masters FILLER* and DECAP*
#   taps          masters TAPCELL*
#   ties          masters TIEHI* and TIELO*
#   clock tree    masters ICG* (clock gates), names clkbuf_* and clkload<N>
#                 from the tree builder, and *_clock_buffer, the SRAM clock
#                 buffers of flow/cts.tcl
#   flops         masters DFF*, SDF*, ASYNC_DFF*, DHL* and DLL*
#   hold          names hold<N>, from hold repair
#   slew/wire     names load_slew<N>, max_length<N>, max_cap<N>, fanout<N>
#                 and wire<N>, from repair of limits and long wires
#   setup         names rebuffer<N>, split<N>, remap<N>, clone<N> and
#                 gate_clone<N>, from setup repair
#   ports         names input<N> and output<N>, from port buffering
#   clamps        names g_clamp[e].u_clamps.* and g_clamp[e].u_scan_clamps.*
#   logic         every other cell
proc kind {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        return macros
    }
    switch -glob -- $cell {
        FILLER* - DECAP* { return fill }
        TAPCELL* { return taps }
        TIEHI* - TIELO* { return ties }
        ICG* { return clock }
        DFF* - SDF* - ASYNC_DFF* - DHL* - DLL* { return flops }
    }
    if {[regexp {^clkbuf_|^clkload[0-9]|_clock_buffer$} $name]} {
        return clock
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(load_slew|max_length|max_cap|fanout|wire)[0-9]+$} $name]} {
        return slew
    }
    if {[regexp {^(rebuffer|split|remap|clone|gate_clone)[0-9]+$} $name]} {
        return setup
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return ports
    }
    if {[regexp {^g_clamp\[[0-9]+\]\.u_(scan_)?clamps\.} $name]} {
        return clamps
    }
    return logic
}

# Count the placed cells
set kinds {logic flops clamps clock slew hold setup ports ties taps fill macros}
set counts [dict create]
foreach kind $kinds {
    dict set counts $kind 0
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    dict incr counts [kind $inst]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "Kinds: no placed cell in $layout"
    exit 1
}
if {$unplaced} {
    puts "Kinds: $unplaced cells of $layout are not placed and not counted"
}

# Add the row to the table file, if one is named, and print the table
set row [concat [list $label] [dict values $counts] $total]
set rows [list $row]
if {[info exists ::env(TABLE)]} {
    set file [open $::env(TABLE) a]
    puts $file [join $row \t]
    close $file
    set file [open $::env(TABLE)]
    set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
    close $file
}
set headings {logic flops clamps {clock tree} {slew/wire} hold setup ports ties taps fill/decap macros total}
set format "%-20s[string repeat { %10s} [llength $headings]]"
puts [format $format layout {*}$headings]
foreach row $rows {
    puts [format $format {*}$row]
}
