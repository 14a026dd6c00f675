# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# The scan twins have the same QN, with SE and SI added. Yosys maps every flop to DFFHQN (DFFHQx4 is kept out), and
# our RTL has only rising-edge flops with synchronous resets, so any other register cell stops the flow here.
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_} [$master getName] -> drive]} {
        if {[$master isSequential] && ![regexp {^(ICG|SDFH)} [$master getName]] && ![$master isBlock]} {
            utl::error FLW 901 "[$inst getName] is a [$master getName], which has no scan twin here"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]

    # Same name, same nets
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr replaced
}
utl::info FLW 902 "replaced $replaced flops with scan flops"
