# ============================================================================
# groups.tcl : path groups of the speed-grade survey
# ============================================================================

# A group is one or more rows of start and end patterns, regular expressions
# on the full names of startpoints (register and SRAM clock pins, input
# ports) and endpoints (data, clock-gate enable and SRAM input pins, output
# ports). An empty pattern takes every one. A resolve loop also names its
# own registers, and only endpoints that their paths reach belong to it.
set path_groups {}

proc group {name level start end {own {}}} {
    global path_groups
    set rows {}
    if {[dict exists $path_groups $name]} {
        set rows [dict get $path_groups $name rows]
    }
    lappend rows [list $start $end $own]
    dict set path_groups $name [dict create level $level rows $rows]
}

set sram_clock {^g_ink\[\d\]\.u_linebuf\.u_sram\.u_ram/clk$}
set not_sram   {^(?!g_ink\[\d\]\.u_linebuf\.u_sram\.)}
set top_object {^[^/]*(/[^/]*)?$}

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
foreach index {0 1 2 3} ink {K C M Y} {
    group loop_$ink edh_lane {} "^g_ink\\\[$index\\\]\\.u_resolve\\.\[^/\]*/D\$" \
        "^g_ink\\\[$index\\\]\\.u_resolve\\.\[^/\]*/CLK\$"
}

group presum       edh_lane $not_sram {^g_ink\[\d\]\.u_presum\.}
group linebuf      edh_lane $not_sram {^g_ink\[\d\]\.u_linebuf\.(?!u_sram\.)}
group sram_read    edh_lane $sram_clock {}
group sram_write   edh_lane {} {^g_ink\[\d\]\.u_linebuf\.u_sram\.u_ram/}
group lane_inputs  edh_lane {^(?!clk$|rst$|cfg_)[^/]+$} {}
group lane_outputs edh_lane {} {^(?!cfg_)[^/]+$}
group config       edh_lane {^(rst|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\])$} {}
group config       edh_lane {} {^cfg_rdata\[\d+\]$}

# ----------------------------------------------------------------------------
# Top, flat
# ----------------------------------------------------------------------------
# A lane's leaf pins carry two slashes. A path that starts or ends on a top
# register or port lies in the top or crosses a lane boundary, because no
# lane drives another directly.
group top_flat     grapnel_edh $top_object {}
group top_flat     grapnel_edh {} $top_object
group top_m_tready grapnel_edh {^m_tready\[\d+\]$} {^g_lane\[\d+\]\.u_lane/u_outq\.}

# One test replaces the rows of a named group ({name {{start end own} ...}}).
if {[info exists ::env(GROUPS_OVERRIDE)] && $::env(GROUPS_OVERRIDE) ne ""} {
    dict for {name rows} $::env(GROUPS_OVERRIDE) {
        dict set path_groups $name rows $rows
    }
}
