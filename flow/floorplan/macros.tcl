# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Lowest row boundary at or below y at which the signal pins of the macro
# lie on M4 tracks. Both masters have their pins 0.288 um apart on M4, so
# one pin decides for all.
proc track_aligned_y {block inst y} {
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set pin [$mterm getBBox]
            break
        }
    }
    set pin_offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [snap_down $y [$core yMin] $row_height]
    while {($y + $pin_offset - $origin) % $step} {
        incr y [expr {-$row_height}]
    }
    return $y
}

# place_macro checks the core bounds in the orientation that the instance
# already has, so the orientation is set first.
proc place_at {inst x y orient} {
    $inst setOrient $orient
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Set store
# The two banks stand side by side at the north-east, flush with the top of
# the core, with their pins facing each other across one shared channel that
# holds the row buffer and the loader's row select. The west bank is
# mirrored, so the same pin of both banks sits at the same height. Their
# pins are on M4, which runs east-west only, and the macro's M4 obstruction
# covers them, so the router reaches them only in an upright orientation.
# A strip between the east bank and the core edge holds the capture bus's
# second register stage beside the cap_out pins.
set set_banks [instances_of $block fakeram_256x128]
if {[llength $set_banks] != 2} {
    utl::error FLW 721 "expected two fakeram_256x128 set-store banks, found [llength $set_banks]"
}
lassign $set_banks west_bank east_bank
set set_channel [ord::microns_to_dbu 10.8]
set east_strip [ord::microns_to_dbu 8.1]
set bank_width [[$west_bank getMaster] getWidth]
set bank_height [[$west_bank getMaster] getHeight]
set set_y [track_aligned_y $block $west_bank [expr {[$core yMax] - $bank_height}]]
set east_x [snap_down [expr {[$core xMax] - $east_strip - $bank_width}] [$core xMin] $site_width]
set west_x [snap_down [expr {$east_x - $set_channel - $bank_width}] [$core xMin] $site_width]
place_at $east_bank $east_x $set_y R0
place_at $west_bank $west_x $set_y MY

# History
# The three banks stand side by side in the middle band, just under the
# north band, centred on the block, each with its pins facing west into a
# channel of its own. The channels open to the south, onto the basis
# registers and the product unit.
set history_banks [instances_of $block fakeregfile_128x64]
if {[llength $history_banks] != 3} {
    utl::error FLW 722 "expected three fakeregfile_128x64 history banks, found [llength $history_banks]"
}
set north_band [ord::microns_to_dbu 45.0]
set pin_channel [ord::microns_to_dbu 6.48]
set history_width [[[lindex $history_banks 0] getMaster] getWidth]
set history_height [[[lindex $history_banks 0] getMaster] getHeight]
set comb_width [expr {[llength $history_banks] * ($pin_channel + $history_width)}]
set history_y [track_aligned_y $block [lindex $history_banks 0] \
    [expr {[$core yMax] - $north_band - $history_height}]]
set x [expr {([$core xMin] + [$core xMax]) / 2 - $comb_width / 2 + $pin_channel}]
foreach bank $history_banks {
    place_at $bank [snap_down $x [$core xMin] $site_width] $history_y R0
    incr x [expr {$pin_channel + $history_width}]
}

# Keep-outs
# Rows are cut around every macro by the tap step (MACRO_ROWS_HALO_X/Y).
# The pin channels of the history banks also get soft blockages, so the
# global placer keeps logic out of them while buffers may still go there.
foreach bank $history_banks {
    set box [$bank getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $pin_channel}] [$box yMin] \
        [$box xMin] [$box yMax]]
    $blockage setSoft
}

foreach inst [concat $set_banks $history_banks] {
    set box [$inst getBBox]
    utl::info FLW 723 [format "%s %s at (%.3f, %.3f) %s" [[$inst getMaster] getName] [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# Pins
# The AXI4-Lite pins end at the set store, so the pins follow the macros.
source [file join [file dirname [info script]] pins.tcl]
