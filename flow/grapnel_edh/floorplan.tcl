# ============================================================================
# floorplan.tcl : L-shaped outline, lane placement, rows and pins
# ============================================================================

source flow/grapnel_edh/setup.tcl
source $lane_views/edh_lane.area.tcl

read_asap7_lefs {L R} [list $lane_views/edh_lane.lef]
read_verilog $build/1_synth.v
link_design grapnel_edh
read_sdc constraints/grapnel_edh.func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc snap {value step mode} {
  switch $mode {
    up      { return [expr {ceil($value / $step - 1e-6) * $step}] }
    down    { return [expr {floor($value / $step + 1e-6) * $step}] }
    nearest { return [expr {round($value / $step) * $step}] }
  }
}

# ============================================================================
# Lanes, sorted by index
# ============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edh_lane"} {
    regexp {\[(\d+)} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 5} {
  error "expected 5 instances of edh_lane, found [llength $lanes]"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_w [um [$lane_master getWidth]]
set lane_h [um [$lane_master getHeight]]

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]

# ============================================================================
# Outline
# ============================================================================

# Lane corners lie on a grid of 8 sites by 8 rows (0.432 by 2.16 um), which
# is also a whole number of M5 and M4 pitches, so that the lanes' pins stay
# on the top's tracks. The core is inset from the die by 4 rows, so that the
# grid's straps stay clear of the boundary pins. The west margin adds a
# strip of rows for the port buffers of lanes 0 and 3.
set x_step       [expr {8 * $site_w}]
set y_step       [expr {8 * $row_h}]
set gap          [snap $target(gap_um) $x_step up]
set channel      [snap $target(channel_um) $y_step nearest]
set notch_clear  [snap $target(notch_clearance_um) $x_step up]
set notch_w_frac [expr {$target(notch_width_pct) / 100.0}]
set notch_h_frac [expr {$target(notch_height_pct) / 100.0}]
set halo         $target(macro_halo_um)
set core_inset   [expr {4 * $row_h}]
set buffer_strip 3.24

set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set content [expr {5 * ($lane_cell_area + $lane_macro_area) + $top_cell_area}]

# The box follows from the lane's outline alone, with margins of 8 rows,
# and is wide enough to keep the notch clear of lane 4. The lane is sized
# so that the L comes to the target utilization at the start. The figure
# below uses the lane's own cells as its views give them, which include
# the clock tree and repair buffers once the lane is routed.
set edge        $y_step
set west        [snap [expr {$edge + $buffer_strip}] $x_step up]
set south_row_w [expr {$west + 3 * $lane_w + 2 * $gap + $edge}]
set north_row_w [expr {$west + 2 * $lane_w + $gap + $notch_clear}]
set box_w [expr {max($south_row_w, $north_row_w / (1.0 - $notch_w_frac))}]
set box_w [snap $box_w $x_step up]
set box_h [snap [expr {2 * $edge + 2 * $lane_h + $channel}] $row_h up]

set notch_x0 [snap [expr {$box_w * (1.0 - $notch_w_frac)}] $site_w down]
set notch_y0 [snap [expr {$box_h * (1.0 - $notch_h_frac)}] $row_h nearest]
set l_area   [expr {$box_w * $box_h - ($box_w - $notch_x0) * ($box_h - $notch_y0)}]
set util     [expr {$content / $l_area}]

set south_y   $edge
set channel_y [expr {$south_y + $lane_h}]
set north_y   [expr {$channel_y + $channel}]
if {$notch_y0 < $north_y} {
  error "notch bottom $notch_y0 lies below the channel top $north_y"
}

# The outline is a target of its own. A lane of another size moves it, and
# the targets must then be updated on purpose.
set outline [list $box_w $box_h $notch_x0 $notch_y0]
foreach derived $outline fixed $target(outline_um) {
  if {abs($derived - $fixed) > 0.001} {
    error [format "derived outline {%.3f %.3f %.3f %.3f} differs from target(outline_um) {%s}" \
      {*}$outline $target(outline_um)]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $box_w $box_h] \
  -core_area [list $core_inset $core_inset [expr {$box_w - $core_inset}] [expr {$box_h - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
  -clock M4-$target(max_routing_layer)

# ============================================================================
# Lane placement
# ============================================================================

# South row in R0 with its channel-facing pin edge up. North row mirrored
# (MX), so that its pin edge faces the channel too. Mirroring puts the
# lane's M4 pins half a pitch off the tracks, and place_macro moves the
# north row up by 0.024 um to bring them back on.
set column_x [list $west \
                   [expr {$west + $lane_w + $gap}] \
                   [expr {$west + 2 * ($lane_w + $gap)}]]
set lane_places [list \
  [list [lindex $column_x 0] $south_y R0] \
  [list [lindex $column_x 1] $south_y R0] \
  [list [lindex $column_x 2] $south_y R0] \
  [list [lindex $column_x 0] $north_y MX] \
  [list [lindex $column_x 1] $north_y MX]]

foreach inst $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.0005 || abs([um [$box yMin]] - $y) > 0.025} {
    error "[$inst getName] was moved off its place to ([um [$box xMin]], [um [$box yMin]])"
  }
}

# ============================================================================
# Notch
# ============================================================================

set notch_box [list [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $notch_y0] \
                    [ord::microns_to_dbu $box_w]    [ord::microns_to_dbu $box_h]]

odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# The core is a rectangle, so rows that reach into the notch are cut back
# to its west edge. So is the row that only touches it, because pdngen
# drops the half of that row's rail that lies in the obstruction and
# leaves its cells unpowered.
lassign $notch_box nx0 ny0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $ny0 || [$box xMax] <= $nx0} {
    continue
  }
  set name      [$row getName]
  set origin    [$row getOrigin]
  set row_site  [$row getSite]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set num_sites [expr {($nx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $num_sites $spacing
}

# ============================================================================
# Taps and row cuts around the lanes
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ============================================================================
# Pins
# ============================================================================

set pin_depth 0.24

# Ports of one lane's stream, each with the lane pin behind it
proc stream_ports {prefix n} {
  set width [dict get {s 32 m 8} $prefix]
  set pairs {}
  foreach name {tvalid tready tlast tuser} {
    lappend pairs [list "${prefix}_${name}\[$n\]" "${prefix}_${name}"]
  }
  for {set k 0} {$k < $width} {incr k} {
    lappend pairs [list "${prefix}_tdata\[[expr {$width * $n + $k}]\]" "${prefix}_tdata\[$k\]"]
  }
  return $pairs
}

proc scan_ports {chains} {
  set ports {}
  foreach chain $chains {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $ports
}

proc bus {name width} {
  set bits {}
  for {set k 0} {$k < $width} {incr k} {
    lappend bits "$name\[$k\]"
  }
  return $bits
}

# Centre, layer and layer direction of a lane pin, as placed
proc lane_pin {lane name} {
  set iterm [$lane findITerm $name]
  set box   [$iterm getBBox]
  set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
               [$layer getName] [$layer getDirection]]
}

proc track {layer_name coord} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set at [ord::microns_to_dbu $coord]
  return [um [expr {$origin + round(double($at - $origin) / $step) * $step}]]
}

proc pitch {layer_name} {
  return [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

# One pin: its coordinate along the edge, and its depth into the L
proc place_port {port layer coord edge} {
  global pin_depth notch_x0 notch_y0
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set half  [expr {$pin_depth / 2}]
  switch $edge {
    west        { set location [list $half $coord] }
    south       { set location [list $coord $half] }
    notch_west  { set location [list [expr {$notch_x0 - $half}] $coord] }
    notch_south { set location [list $coord [expr {$notch_y0 - $half}]] }
  }
  if {$edge in {west notch_west}} {
    set size [list $pin_depth $width]
  } else {
    set size [list $width $pin_depth]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# A run of pins from a starting point or centred on one, dealt in turn to
# the layers given, each layer at its own pitch times the tracks given
proc spread {ports layers at tracks edge {anchor centre}} {
  set count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers $i]
    set mine  {}
    for {set k $i} {$k < [llength $ports]} {incr k $count} {
      lappend mine [lindex $ports $k]
    }
    set step [expr {$tracks * [pitch $layer]}]
    if {$anchor eq "centre"} {
      set first [track $layer [expr {$at - ([llength $mine] - 1) * $step / 2}]]
    } else {
      set first [track $layer [expr {$at + $i * [pitch $layer]}]]
    }
    foreach port $mine {
      place_port $port $layer $first $edge
      set first [expr {$first + $step}]
    }
  }
}

# ----------------------------------------------------------------------------
# West edge, contone stream
# ----------------------------------------------------------------------------

# Lanes 0 and 3 face the west edge, so each pin sits level with its lane pin
foreach n {0 3} {
  foreach pair [stream_ports s $n] {
    lassign $pair port name
    lassign [lane_pin [lindex $lanes $n] $name] x y layer direction
    if {$direction ne "HORIZONTAL"} {
      set layer M4
    }
    place_port $port $layer [track $layer $y] west
  }
}

# Lanes 1, 2 and 4 are fed along the channel. Lane 1 turns south first, so
# its group lies lowest, and lane 4 turns north, so its group lies highest.
set channel_ports {}
foreach n {1 2 4} {
  set group {}
  foreach pair [stream_ports s $n] {
    lassign $pair port name
    lappend group [list $port [lindex [lane_pin [lindex $lanes $n] $name] 1]]
  }
  foreach entry [lsort -real -index 1 $group] {
    lappend channel_ports [lindex $entry 0]
  }
}
spread $channel_ports {M4} [expr {$channel_y + $channel / 2}] 2 west

# ----------------------------------------------------------------------------
# Notch, drop-code stream
# ----------------------------------------------------------------------------

# South row on the notch's south edge, lanes 0 to 2 from west to east, one
# third of the edge each
set third [expr {($box_w - $notch_x0) / 3}]
foreach n {0 1 2} {
  set ports [lmap pair [stream_ports m $n] {lindex $pair 0}]
  spread $ports {M5} [expr {$notch_x0 + ($n + 0.5) * $third}] 4 notch_south
}

# North row on the notch's west edge, lane 3 and then lane 4 from the
# notch's south-west corner up, where both rows' pins lie nearest
set ports [concat [lmap pair [stream_ports m 3] {lindex $pair 0}] \
                  [lmap pair [stream_ports m 4] {lindex $pair 0}]]
spread $ports {M4} [expr {$notch_y0 + 1.0}] 4 notch_west start

# ----------------------------------------------------------------------------
# South edge, register port, clocks, resets and scan
# ----------------------------------------------------------------------------

# Gap between lanes 0 and 1: core_clk, its reset, the scan enable, the
# chains of lanes 0 and 3, chain 30 and the register port's inputs. Gap
# between lanes 1 and 2: reg_clk, its reset, chain 31, the register port's
# outputs and the chains of lanes 1, 4 and 2. The register port's logic
# is placed in these gaps and in the channel between them.
set gap_a_ports [concat \
  [scan_ports {0 1 2 3 4 5 18 19 20 21 22 23}] \
  {core_clk core_rst_n scan_en} [scan_ports 30] \
  {reg_req reg_we} [bus reg_addr 16] [bus reg_wdata 32]]

set gap_b_ports [concat \
  {reg_ack reg_err} [bus reg_rdata 32] \
  {reg_clk reg_rst_n} [scan_ports 31] \
  [scan_ports {6 7 8 9 10 11 24 25 26 27 28 29 12 13 14 15 16 17}]]

set gap_a_centre [expr {[lindex $column_x 1] - $gap / 2}]
set gap_b_centre [expr {[lindex $column_x 2] - $gap / 2}]
spread $gap_a_ports {M3 M5} $gap_a_centre 2 south
spread $gap_b_ports {M3 M5} $gap_b_centre 2 south

# ============================================================================
# Checks and report
# ============================================================================

# Every port has a pin, the pins of each gap stay between its lanes, and no
# two pins of one layer share a track
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
foreach {ports centre} [list $gap_a_ports $gap_a_centre $gap_b_ports $gap_b_centre] {
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {abs([um [$box xMin]] - $centre) > $gap / 2 - 0.3} {
      error "pin $port lies outside its gap"
    }
  }
}
set taken {}
foreach bterm [$block getBTerms] {
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
    if {[dict exists $taken $key]} {
      error "pins [dict get $taken $key] and [$bterm getName] overlap"
    }
    dict set taken $key [$bterm getName]
  }
}

set report [open $report_dir/2_1_floorplan.rpt w]
puts $report [format "%-28s %10.3f x %.3f um" "Bounding box" $box_w $box_h]
puts $report [format "%-28s %10.3f x %.3f um, from (%.3f, %.3f)" "Notch" \
  [expr {$box_w - $notch_x0}] [expr {$box_h - $notch_y0}] $notch_x0 $notch_y0]
puts $report [format "%-28s %10.3f" "Aspect ratio" [expr {$box_w / $box_h}]]
puts $report [format "%-28s %10.1f um2" "Area of the L" $l_area]
puts $report [format "%-28s %10.1f um2" "Lane cells and SRAMs" [expr {5 * ($lane_cell_area + $lane_macro_area)}]]
puts $report [format "%-28s %10.1f um2" "Top cells before taps" $top_cell_area]
puts $report [format "%-28s %10.1f %%" "Utilization over the L" [expr {100 * $util}]]
puts $report [format "%-28s %10.3f um" "West margin" $west]
puts $report [format "%-28s %10.3f um" "South and north margins" $edge]
puts $report [format "%-28s %10.3f um" "Gap between lanes" \
  [um [expr {[[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMax]}]]]
puts $report [format "%-28s %10.3f um" "Channel" \
  [um [expr {[[[lindex $lanes 3] getBBox] yMin] - [[[lindex $lanes 0] getBBox] yMax]}]]]
puts $report [format "%-28s %10.3f um" "Lane 4 to notch" \
  [expr {$notch_x0 - [um [[[lindex $lanes 4] getBBox] xMax]]}]]
puts $report ""
foreach inst $lanes {
  set box [$inst getBBox]
  puts $report [format "%-28s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [string map {\\ {}} [$inst getName]] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

write_db $build/2_1_floorplan.odb
