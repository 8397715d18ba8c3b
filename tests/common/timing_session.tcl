# ============================================================================
# timing_session.tcl : shared setup of the flat and lane-loop sta sessions
# ============================================================================

# The sourcing script sets session (its summary's name) and item_width.
set passed 0
set failed 0

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
proc result {ok item detail} {
    global passed failed item_width
    if {$ok} {
        incr passed
        puts [format "PASS %-*s %s" $item_width $item $detail]
    } else {
        incr failed
        puts [format "FAIL %-*s %s" $item_width $item $detail]
    }
}

proc finish {} {
    global passed failed session
    puts "$session: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc missing_files {files} {
    set missing {}
    foreach file $files {
        if {$file eq "" || ![file isfile $file]} {
            lappend missing [expr {$file eq "" ? "an empty file name" : $file}]
        }
    }
    return $missing
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc liberty_files {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libraries $lib_dir/fakeram_256x64.lib
    return $libraries
}

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1,
# which leaves every gated register untimed in the shift mode. Sign-off
# reads the SEQ Liberty without that condition on the gate's arcs, and so
# do these sessions, each from its own copy in out_dir. Returns the name of
# a SEQ Liberty that holds no such condition, after which nothing more is
# read, or an empty string.
proc read_libraries {libraries out_dir} {
    suppress_msg 1212
    foreach library $libraries {
        if {![string match *_SEQ_* $library]} {
            read_liberty $library
            continue
        }
        set input [open $library]
        set text [read $input]
        close $input
        if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]} {
            return [file tail $library]
        }
        set copy $out_dir/[file tail $library]
        set output [open $copy w]
        puts -nonewline $output $text
        close $output
        read_liberty $copy
    }
    return ""
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Tap, filler and decap cells have no Liberty view and no pins. A cell with
# pins but no view is a module or cell that did not link.
proc check_link {} {
    set leaf_count 0
    set unlinked {}
    foreach inst [sta::network_leaf_instances] {
        incr leaf_count
        if {[$inst liberty_cell] ne "NULL"} {
            continue
        }
        set pins [$inst pin_iterator]
        set has_pins [$pins has_next]
        $pins finish
        if {$has_pins} {
            lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
        }
    }
    result [expr {![llength $unlinked]}] link \
        [expr {[llength $unlinked] ? "[llength $unlinked] unlinked: [join [lrange $unlinked 0 4] {, }]" \
                                   : "$leaf_count leaf cells, every one with a view or without pins"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each SPEF is read with the divider that it declares. Sign-off writes a flat
# layout's SPEF with '|' where names hold a slash.
proc read_parasitics {file args} {
    set input [open $file]
    set divider /
    while {[gets $input line] >= 0 && ![string match "*D_NET*" $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $input
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Drivers that report_parasitic_annotation lists, as {bare ties unloaded}:
# tie cells and drivers without a load are counted aside, and the rest are
# named. A tie cell that feeds several lane ports is split over two SPEF
# files, and OpenSTA reports it as partially annotated. Returns an empty
# string where the report gives no count.
proc unannotated_drivers {} {
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation] != 2} {
        return ""
    }
    set ties 0
    set unloaded 0
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set cell [expr {$pin eq "NULL" || [$pin is_top_level_port] ? "NULL" : [[$pin instance] liberty_cell]}]
        if {$cell ne "NULL" && [string match TIE* [$cell name]]} {
            incr ties
            continue
        }
        if {$pin ne "NULL" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
            incr unloaded
            continue
        }
        lappend bare $name
    }
    return [list $bare $ties $unloaded]
}
