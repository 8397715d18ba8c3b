# ============================================================================
# targets.tcl : floorplan and scan targets of edh_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set target(utilization_pct)       68.0
set target(utilization_margin)     4.0
set target(macro_halo_um)          1.08

# Ink order K, C, M, Y from west to east, pin edges facing in pairs
set target(macros) {
    {*ink[0]*  MY}
    {*ink[1]*  R0}
    {*ink[2]*  MY}
    {*ink[3]*  R0}
}

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------
set target(pins) {
    {s_*      west}
    {m_*      east}
    {clk      north}
    {rst      north}
    {cfg_*    north}
    {scan_*   north}
}
set target(min_routing_layer)   M2
set target(max_routing_layer)   M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set target(chains)              6
set target(chain_length)        550
