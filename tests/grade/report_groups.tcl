# ============================================================================
# report_groups.tcl : one table of the path-group sessions
# ============================================================================

set out_dir [lindex $argv 0]
source [file join [file dirname [info script]] groups.tcl]

# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------
set period ""
set results {}
foreach table [lsort [glob -nocomplain -directory $out_dir *.tsv]] {
    set input [open $table]
    gets $input header
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        dict set results [lindex $fields 3] [lindex $fields 2] [lrange $fields 4 end]
    }
    close $input
}
foreach log [glob -nocomplain -directory $out_dir *.log] {
    set input [open $log]
    regexp -line {^NOTE core_clk period (\d+) ps} [read $input] -> period
    close $input
}

# ----------------------------------------------------------------------------
# Definitions
# ----------------------------------------------------------------------------
puts "Path groups of grapnel_edh, core_clk [expr {$period eq "" ? "period unknown" : "$period ps"}]"
puts ""
puts "Patterns are regular expressions on startpoint and endpoint names; an"
puts "empty one takes every pin. Loop endpoints are only those that the"
puts "ink's own resolve registers reach."
puts ""
puts [format "%-13s %-12s %-46s %s" group level start end]
dict for {name group} $path_groups {
    foreach row [dict get $group rows] {
        lassign $row start end own
        set start [expr {$start eq "" ? "(any)" : $start}]
        set end   [expr {$end eq "" ? "(any)" : $end}]
        if {$own ne ""} {
            append end "  reached from $own"
        }
        puts [format "%-13s %-12s %-46s %s" $name [dict get $group level] $start $end]
    }
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
puts ""
puts "Setup at SS and hold at FF, worst path of each group, in ps. Launch is the"
puts "arrival at the startpoint (a register output or an input port). Stages"
puts "count the cells after it, cell and wire split the delay after it, and"
puts "largest is the largest cell arc."
foreach check {setup hold} {
    puts ""
    puts [format "%-13s %-5s %8s %8s %6s %8s %8s %8s  %-30s %s" group check slack launch stages cell wire largest "largest arc" "start -> end"]
    dict for {name group} $path_groups {
        if {![dict exists $results $name $check]} {
            puts [format "%-13s %-5s %8s" $name $check "not run"]
            continue
        }
        lassign [dict get $results $name $check] slack start end launch data stages cell wire largest arc
        set cell_arc [expr {$stages ? "[lindex $arc 0] [lindex [split [lindex $arc 1] /] end-1]" : "-"}]
        puts [format "%-13s %-5s %8s %8s %6s %8s %8s %8s  %-30s %s -> %s" $name $check $slack $launch $stages $cell $wire $largest \
            $cell_arc $start $end]
    }
}
