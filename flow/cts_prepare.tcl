# Clock tree set-up

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the net while the tree is built, so the builder makes no separate macro tree that
# clocks them early. The repair step after the tree hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
utl::info FLW 921 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held out of the tree"
