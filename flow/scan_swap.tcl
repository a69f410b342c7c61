# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop that has a scan twin; its data, clock, output and fence stay
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_[A-Z]+)$} $name -> edge size flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}${flavour}]
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    $scan setLocation {*}$location
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# Tie the test enable of every inferred clock gate to scan_en; those that the
# source places already have it
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr gates
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "Scan: $gates clock gates tied to scan_en"
