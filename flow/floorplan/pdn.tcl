# Power grid

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, vertical straps on M5 and horizontal ones on M6 over
# the whole core, macros included, then M8 and M9. The M9 straps are the
# block's supply pins. Nothing runs on M7, which is left to signals, so M8
# reaches M5 through stacked vias where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Stripe offsets give the centre of the first strap, which is VDD. M5 straps
# alternate VDD and VSS every half pitch, centred on M5 tracks.
set m5 [m5_strap_pattern $block]
set m5_width [ord::dbu_to_microns [dict get $m5 width]]
set m5_pitch [ord::dbu_to_microns [dict get $m5 pitch]]
set m5_offset [ord::dbu_to_microns [expr {[dict get $m5 first] - [$core xMin]}]]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -starts_with POWER \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset

# M6 straps come in VDD-VSS pairs every 5.4 um. A VDD-VSS pair of M8 straps
# fills each gap between them, 0.24 um clear of the M6 pairs, so that the M6
# landing of a stacked M5 to M8 via never meets an M6 strap. With M8 every
# 5.4 um and M9 asked for every 10.8 um, no M5 strap carries current further
# than 2.7 um. In the layout of release 1.0 the M9 straps stand 10.88 um
# apart (read from its abstract); where pdngen's 0.08 um comes from is not
# traced.
set m6_pitch 5.4
set m6_offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -starts_with POWER \
    -offset $m6_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch $m6_pitch -starts_with POWER \
    -offset [expr {$m6_offset + 1.572}] -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m6_pitch - 1.6}] -pitch [expr {2 * $m6_pitch}] \
    -starts_with POWER -offset 2.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A full-width stacked via would leave M6 landings 1.5 um tall across an M6
# track, against the 0.64 um limit (M6.W.2), so each stack keeps eight rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Both SRAMs stand upright, so their M4 supply bars run east-west under the
# M5 straps, which connect to them where they cross.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
