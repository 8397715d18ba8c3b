# ============================================================================
# clock_balance.tcl : lane clock-tree edits and arrivals
# ============================================================================

# Centre of a box, in database units
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register's clock pin walked up through buffers: the clock gate on the
# way, or NULL, and the topmost buffer's input pin below the clock port's net
proc clock_branch {iterm port_net} {
    set gate NULL
    set root $iterm
    set net [$iterm getNet]
    while {$net ne $port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq "NULL"} {
                set gate $inst
            }
            set root [$inst findITerm CLK]
        } else {
            set root [$inst findITerm A]
        }
        set net [$root getNet]
    }
    return [list $gate $root]
}

# Mean ss arrival over a list of pin names
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin ss]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Takes a buffer out again, its loads back on its input net
proc remove_clock_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
