# Clock tree set-up

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The SRAM clocks leave the net while the tree is built, so the builder makes no separate macro tree that clocks
# them early. The repair step after the tree hangs them on the register tree. Each SRAM clock pin is gated by a
# clock gate of its own (rtl/dpd_set_ram.v, rtl/dpd_history_ram.v), so what leaves the net is that gate's clock
# pin, and the gate stays on the macro's pin. A pin without such a gate leaves the net itself.
# Each entry is the pin that leaves the net, the net that it leaves, and the SRAM clock pin.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        set gate NULL
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
                && [llength [$net getITerms]] == 2} {
            set gate [[$driver getInst] findITerm CLK]
        }
        if {$gate ne "NULL"} {
            lappend ::sram_clock_pins $gate [$gate getNet] $iterm
            $gate disconnect
        } else {
            lappend ::sram_clock_pins $iterm $net $iterm
            $iterm disconnect
        }
    }
}
utl::info FLW 921 "[expr {[llength $::sram_clock_pins] / 3}] SRAM clocks held out of the tree"
