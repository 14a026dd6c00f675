# Every instance of a database, with its master and, for a hold buffer, the instance that drives its input and
# the instances on its output, one line each: name master driver load,load,...
# Run in openroad with ODB (the database) and OUT (the list) in the environment; eco/new_cells.py compares two
# such lists.
read_db $::env(ODB)
set f [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set driver -
    set loads {}
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend loads [[$other getInst] getName]
                }
            }
        }
    }
    puts $f "[$inst getName] [[$inst getMaster] getName] $driver [join [concat $loads -] ,]"
}
close $f
