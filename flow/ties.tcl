# ==============================================================================
# ties.tcl : shared tie cells at the SRAM pins
# ==============================================================================
#
# The tie repair gives every macro pin a tie cell of its own. The SRAMs' bit
# masks and unused data inputs are constant buses along one edge, so the pins
# of one bus share a cell, eight at most, the cells' fanout limit.

set block [ord::get_db_block]
set tie_loads 8
set merged 0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set tie [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_tie(hi|lo)$} [$tie getName] -> level]} continue
        regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
        dict lappend groups "$bus $level" $iterm
    }
    dict for {key iterms} $groups {
        set shared ""
        set loads 0
        foreach iterm $iterms {
            if {$loads == $tie_loads} {
                set shared ""
                set loads 0
            }
            set net [$iterm getNet]
            if {$shared eq ""} {
                set shared $net
            } else {
                set driver [[$net getFirstOutput] getInst]
                $iterm disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                $iterm connect $shared
                incr merged
            }
            incr loads
        }
    }
}

puts "Ties: $merged tie cells at macro pins merged into shared ones"
