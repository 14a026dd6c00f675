# Placed cells, cell area and SLVT cells of one stage's database, taps, fill and SRAMs apart
# Run as an ORFS run step with STAGE_DB set; prints one FLW-0990 line.
if {![info exists ::env(STAGE_DB)] || ![file exists $::env(STAGE_DB)]} {
    puts "stage_cells: FAIL no database in STAGE_DB"
    exit 1
}
read_db $::env(STAGE_DB)
set cells 0
set area 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
            || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
utl::info FLW 990 [format "%s: %d cells, %.1f um2, %d SLVT" [file tail $::env(STAGE_DB)] $cells \
    [expr {$area / double($dbu * $dbu)}] $slvt]
