# Writes the outline, macros, logic cells by unit and signal pins of a database to a text file for floorplan_picture.py
#
#   openroad -no_init -exit flow/picture/floorplan_cells.tcl, with PICTURE_DB and PICTURE_CELLS set

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_CELLS) w]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Macros and cells
# Taps, fillers and decaps are left out. Cells that the flow added at the top (clock tree, hold and repair
# buffers) have no unit in their names.
# With PICTURE_BEFORE, a list of an earlier database's instances (eco/new_cells.tcl), a cell that is not in it is
# drawn as added by the ECO.
set before {}
if {[info exists ::env(PICTURE_BEFORE)]} {
    set list [open $::env(PICTURE_BEFORE)]
    while {[gets $list line] >= 0} {
        dict set before [lindex [split $line " "] 0] 1
    }
    close $list
    if {[dict size $before] == 0} {
        error "$::env(PICTURE_BEFORE) lists no instance"
    }
}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $out "macro $name [$master getName] $corners"
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[dict size $before] && ![dict exists $before [$inst getName]]} {
        set unit eco
    } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer|aclk|clk)} $name]} {
        set unit clock
    } else {
        set unit top
    }
    dict incr units $unit
    puts $out "cell $unit $corners"
}
dict for {unit count} $units {
    puts "$unit $count cells"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] $corners"
        }
    }
}
close $out
