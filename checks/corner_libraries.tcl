# Liberty of one corner for a plain OpenSTA session, read by the hand-off constraint check and the crossing
# report of the ECO
#
# The kit's clock gates make their falling output edge conditional on ENA or SE. With scan_en held at 1 by case
# analysis, OpenSTA then passes no clock through them and leaves 1,446 scan inputs unconstrained in shift mode.
# The sequential libraries are read from copies without that condition, which every mode of the block meets.

proc read_corner_libraries {libraries scratch} {
    set copies [file join $scratch libraries_[pid]]
    file mkdir $copies
    set conditions 0
    foreach library $libraries {
        if {![string match *_SEQ_* [file tail $library]]} {
            read_liberty $library
            continue
        }
        set library_file [open $library rb]
        set text [read $library_file]
        close $library_file
        if {[string match *.gz $library]} {
            set text [zlib gunzip $text]
        }
        set count [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        incr conditions $count
        set copy [file join $copies [regsub {\.gz$} [file tail $library] {}]]
        set library_file [open $copy wb]
        puts -nonewline $library_file $text
        close $library_file
        read_liberty $copy
        file delete $copy
    }
    file delete $copies
    if {$conditions == 0} {
        error "no sequential library has the clock gates' conditional falling arc"
    }
    return $conditions
}
