# Cell boxes of a database by unit, for the placement picture
#
#   openroad -no_init -exit flow/picture/dump_cells.tcl, with PICTURE_DB and PICTURE_CELLS set

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_CELLS) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match clkbuf* $name] || [string match clk_* $name] || [string match *_pad_* $name]} {
        set unit clock
    } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
