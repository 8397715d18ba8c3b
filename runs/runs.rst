.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

################
Grapnel-EDH runs
################

1 Runs
======

The following table gives every run that decided something, in order. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. Before the clock tree, clocks are ideal and hold is read at the
fast corner for information only. Area is the die or bounding box. The
commit names the sources of the run, where they were committed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 10 9 9 9 8 7 14

   * - Run
     - Level
     - Sources
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area
   * - L1
     - edh_lane
     - plain-loop RTL, before ``aa4d0f6``
     - placement
     - -54.1
     - -184.0
     - -9.4
     - not run
     - not run
     - 22,581 cells
   * - L2
     - edh_lane
     - ``aa4d0f6``
     - placement
     - +22.2
     - 0
     - -9.1
     - not run
     - not run
     - 106.704 x 99.360 um
   * - T1
     - grapnel_edh
     - ``c2fc2d5``
     - placement
     - +19.7
     - 0
     - +14.0
     - not run
     - not run
     - 352.944 x 216.000 um, L at 44.1%
   * - L3
     - edh_lane
     - ``ae723e9``
     - placement
     - +149.5
     - 0
     - -4.4
     - not run
     - not run
     - 91.584 x 86.400 um
   * - T2
     - grapnel_edh
     - ``ae723e9``
     - placement
     - +199.5
     - 0
     - not read
     - not run
     - not run
     - 306.720 x 190.080 um, L at 53.6%

   * - L4
     - edh_lane
     - ``82b4516``
     - clock tree
     - +68.3
     - 0
     - +2.9
     - not run
     - not run
     - 22,630 cells
   * - L5
     - edh_lane
     - ``82b4516``
     - global route
     - +44.7
     - 0
     - -1.6
     - 0
     - not run
     - 22,630 cells
   * - L6
     - edh_lane
     - ``82b4516``
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 21
     - 91.584 x 86.400 um
   * - T3
     - grapnel_edh
     - scratch trial
     - final, on post-tree lane views
     - +72.3
     - 0
     - -60.1
     - 0
     - 0
     - 306.720 x 190.080 um

   * - L7
     - edh_lane
     - ``531b57d``
     - detailed route, stopped after six iterations
     - +22.7 at global route
     - 0
     - +10.1 at global route
     - 0
     - 127
     - 18,903 cells
   * - L8
     - edh_lane
     - ``0f3b4f2``; final stage and sign-off settings from the commit that
       adds this row
     - final, full sign-off
     - +30.0
     - 0
     - +3.9
     - 0
     - 33
     - 91.584 x 86.400 um, 18,832 cells
   * - T4
     - grapnel_edh
     - the commit that adds this row, on L8's views
     - final, full sign-off
     - +15.4
     - 0
     - +11.4
     - 0
     - 0
     - 306.720 x 190.080 um, L at 53.5%
   * - L9b
     - edh_lane
     - ``a7ab019`` but for the tree below the gates
     - detailed route, stopped
     - +44.4 (global route)
     - 0
     - +10.1
     - 0
     - 2,079 at iteration 1
     - 18,822 cells
   * - L9c
     - edh_lane
     - ``a7ab019`` with the first tree below the gates
     - final, sign-off
     - +82.9
     - 0
     - +2.7
     - 0
     - 0
     - 18,068 cells
   * - L10
     - edh_lane
     - ``a7ab019`` but for the port drivers
     - final
     - +58.8
     - 0
     - +6.7
     - 0
     - 0
     - 18,387 cells
   * - L11
     - edh_lane
     - ``a7ab019``
     - final, full sign-off
     - +18.0
     - 0
     - +10.5
     - 0
     - 0
     - 18,484 cells
   * - T5
     - grapnel_edh
     - ``a7ab019`` on L9c's views, M8 at 21.6 um
     - final, sign-off
     - +95.4
     - 0
     - +12.4
     - 0
     - 0
     - L at 53.5%
   * - T6
     - grapnel_edh
     - ``a7ab019`` on L11's views
     - final, full sign-off
     - +100.8
     - 0
     - +11.6
     - 0
     - 0
     - L at 53.5%
   * - T8
     - grapnel_edh
     - ``826da39`` on L11's views
     - final, sign-off of ir, clocks, electrical, slack, routing, lvs
     - +101.3
     - 0
     - +11.8
     - 0
     - not run
     - L at 53.5%
   * - T9
     - grapnel_edh
     - ``f2f20a1`` on L11's views
     - final, recorded figures
     - +93.6
     - 0
     - +9.5
     - 0
     - not run
     - L at 53.5%
   * - L12
     - edh_lane
     - clean checkout of ``f2f20a1``, ``make signoff``
     - full sign-off, SIGNOFF PASS
     - +18.0
     - 0
     - +10.5
     - 0
     - 0
     - 91.584 x 86.400 um, 16,968 placed cells
   * - T10
     - grapnel_edh
     - the same run, on L12's views
     - full sign-off, SIGNOFF PASS
     - +93.6
     - 0
     - +9.5
     - 0
     - 0
     - 306.720 x 190.080 um, L at 53.5%
   * - E3
     - edh_lane
     - late-change ECO of L11, after ``697db7b``
     - full sign-off, SIGNOFF PASS
     - +21.8
     - 0
     - +10.8
     - 0
     - 0
     - 18,527 cells, 76 changed
   * - E3
     - grapnel_edh
     - T9's layout on E3's views and GDS
     - full sign-off, SIGNOFF PASS
     - +93.0
     - 0
     - +9.5
     - 0
     - 0
     - 306.720 x 190.080 um, L at 53.5%

   * - L13
     - edh_lane
     - ``6b740c9`` with hold repair's setup margin of 60 ps
     - final
     - +13.8
     - 0
     - +8.3
     - 0
     - 0
     - 18,491 cells
   * - L14
     - edh_lane
     - as L13, hold repaired after global routing alone
     - final
     - +43.5
     - 0
     - -0.7
     - 0
     - 0
     - 18,499 cells
   * - L15
     - edh_lane
     - as L14 with 30 ps of hold margin, loop gates on one tree net
     - final
     - +82.6
     - 0
     - +19.9
     - 0
     - 0
     - 20,882 cells
   * - L16
     - edh_lane
     - hold at both stages, 200 ps setup margin at the tree stage
     - final
     - +77.0
     - 0
     - +7.3
     - 0
     - 0
     - 18,516 cells
   * - T11
     - grapnel_edh
     - ``a79a140`` on L16's views, long clock nets with double spacing
     - final
     - +30.2
     - 0
     - +11.7
     - 0
     - 0
     - 306.720 x 190.080 um
   * - E4
     - edh_lane
     - late-change ECO of L16
     - final
     - +77.8
     - 0
     - +6.1
     - 0
     - 0
     - 18,559 cells, 80 changed
   * - L17
     - edh_lane
     - ``9a88ee7``
     - final
     - +103.5
     - 0
     - +7.5
     - 0
     - 0
     - 18,475 cells

   * - L18
     - edh_lane
     - clean checkout of ``9a88ee7``, ``make signoff``
     - full sign-off, all but ``record`` passed
     - +103.5
     - 0
     - +10.2
     - 0
     - 0
     - 91.584 x 86.400 um, 18,475 cells
   * - T13
     - grapnel_edh
     - the same run, on L18's views
     - full sign-off, all but ``levels`` passed
     - +76.3
     - 0
     - +11.4
     - 0
     - 0
     - 306.720 x 190.080 um, L at 53.5%
   * - E5
     - edh_lane
     - late-change ECO of L18 in the same run
     - full sign-off
     - +105.7
     - 0
     - +9.4
     - 0
     - 0
     - 43 logic cells changed
   * - L18b, T13b, E5b
     - both
     - a second clean checkout of ``9a88ee7``, flow stages only
     - final
     - as L18, T13, E5
     - 0
     - as L18, T13, E5
     - 0
     - 0
     - DEF, netlists and GDS equal to L18, T13, E5
   * - L18c, T13c, E5c
     - both
     - clean checkout of ``cab847d``, ``make signoff``
     - full sign-off, every step passed
     - as L18, T13, E5
     - 0
     - as L18, T13, E5
     - 0
     - 0
     - DEF, netlists and reports equal to L18b, T13b, E5b
   * - E6 to E8
     - edh_lane
     - late change on L18b, changed nets rerouted alone
     - full sign-off (E7)
     - +100.9
     - 0
     - +9.5
     - 0
     - 0
     - 118 nets rerouted, E8 equal to E7
   * - T14 to T17
     - grapnel_edh
     - ``reg_clk`` trunk from the port's gap, on L18b
     - full sign-off (T15), all but ``levels`` and ``record``
     - +81.9
     - 0
     - +10.0
     - 0
     - 0
     - ``reg_clk`` 47.2 ps at TT
   * - L19
     - edh_lane
     - spare islands, flip-flops held from the tree stage
     - global route, stopped (ODB-0370)
     - +154.4 (placement)
     - 0
     - -2.5 (placement)
     - not run
     - not run
     - 920 spares
   * - L20
     - edh_lane
     - flip-flops held in the final stage
     - full sign-off, netlist unreadable (tie net named as its cell)
     - +96.6
     - 0
     - +4.3
     - 0
     - 0
     - 19,409 cells
   * - E9
     - edh_lane
     - late change on L20
     - ECO stage, stopped (ODB-0373)
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - T18
     - grapnel_edh
     - spare islands at the top, on L20's placed views
     - placement and floorplan check
     - +178.0
     - 0
     - not run
     - not run
     - not run
     - 690 spares, L at 55.0%
   * - L21
     - edh_lane
     - spare base, tie nets renamed
     - full sign-off, SIGNOFF PASS
     - +96.6
     - 0
     - +4.3
     - 0
     - 0
     - 91.584 x 86.400 um, 19,409 cells
   * - T19
     - grapnel_edh
     - spare base with the ``reg_clk`` trunk, on L21's views
     - full sign-off, SIGNOFF PASS
     - +111.5
     - 0
     - +10.4
     - 0
     - 0
     - 306.720 x 190.080 um, 690 spares
   * - E10
     - edh_lane
     - late change on L21, changed nets rerouted alone
     - full sign-off, SIGNOFF PASS
     - +97.9
     - 0
     - +3.7
     - 0
     - 0
     - 43 logic cells added, 117 nets rerouted
   * - IM0
     - both
     - ink mask on L20 and a top on its views, from spares
     - sign-off checks of timing, layout and ``frozen``
     - +61.7
     - 0
     - +4.0
     - 0
     - 0
     - 43 spares taken, no cell changed
   * - IM1
     - both
     - ink mask on E10 and T19, from spares
     - full sign-off of lane and top, SIGNOFF PASS
     - +60.8 (lane), +83.5 (top)
     - 0
     - +3.7 (lane), +10.4 (top)
     - 0
     - 0
     - 43 spares taken in each lane, no cell changed
   * - L22
     - edh_lane
     - mended islands, TIEHI nets, ``3c1b5a8``
     - full sign-off with ``--release``, SIGNOFF FAIL (electrical)
     - +97.7
     - 0
     - +4.1
     - 0
     - 0
     - 1,127 spares; 54 spare ``SE`` pins over the slew limit
   * - T20
     - grapnel_edh
     - TIEHI nets, on L22's views
     - full sign-off with ``--release``, FAIL on ``levels`` alone
     - +108.5
     - 0
     - +10.4
     - 0
     - 0
     - 690 spares
   * - L23
     - edh_lane
     - second electrical repair, ``ad364ea``
     - full sign-off with ``--release``, SIGNOFF PASS
     - +99.4
     - 0
     - +3.5
     - 0
     - 0
     - 18,362 cells, reach check passes
   * - T21
     - grapnel_edh
     - on L23's views, ``ad364ea``
     - full sign-off with ``--release``, SIGNOFF PASS
     - +104.7
     - 0
     - +10.4
     - 0
     - 0
     - 690 spares; reach check fails on 3 west-margin repeaters
   * - E12
     - edh_lane
     - late change on L23
     - ECO stage and final
     - not run
     - not run
     - not run
     - 0
     - not run
     - 43 logic cells added
   * - IM3
     - edh_lane
     - ink mask on E12
     - full sign-off with ``--release``, SIGNOFF PASS
     - +78.0
     - 0
     - +4.5
     - 0
     - 0
     - 43 spares taken, 100 nets rerouted
   * - T22
     - grapnel_edh
     - west islands at y = 14 and 38 um, ``75a47e8``
     - sign-off's electrical check, FAIL
     - +78.8 (flow)
     - 0
     - not run
     - 0
     - not run
     - ``place674/A`` at 333 ps
   * - T23
     - grapnel_edh
     - west islands at y = 10 and 30 um, ``6f22704``
     - full sign-off with ``--release``, SIGNOFF FAIL (``clocks``, port skew)
     - +78.6 (flow)
     - 0
     - not read
     - 0
     - 0
     - a west spare flip-flop on a scan port, 118 ps from the port's mean
   * - T24
     - grapnel_edh
     - west islands at y = 20 and 45 um
     - routing
     - +78.4 (flow)
     - 0
     - not run
     - 0
     - not run
     - two slew violations in the flow's report
   * - T25
     - grapnel_edh
     - T23 with a channel island by the ``m_tready[0]`` repeater
     - sign-off's clocks, electrical, slack and corners checks, FAIL (port skew)
     - +77.0 (flow)
     - 0
     - not read
     - 0
     - not run
     - reach check passes
   * - T26
     - grapnel_edh
     - ``TOP_SPARE_MEND=1``: west islands of logic spares, channel island
     - full sign-off with ``--release``, FAIL on ``record`` alone
     - +105.6
     - 0
     - +8.2
     - 0
     - 0
     - 755 spares, reach check passes; top of release 1.2
   * - E13
     - grapnel_edh
     - top of the ECO revision on T26 and E12's lane (``c622d39``)
     - ``--record`` of the recorded checks
     - +106.2
     - 0
     - +8.2
     - 0
     - not run
     - database equal to T26's
   * - IM4
     - grapnel_edh
     - ink mask on E13, lane as IM3 (``c622d39``)
     - ``--record`` of the recorded checks
     - +95.8
     - 0
     - +7.3
     - 0
     - not run
     - 46 nets rerouted at the top
   * - T27
     - grapnel_edh
     - ``1920fcd`` at 1.000 ns
     - placement, floorplan check FAIL (spare scan links)
     - +72.8
     - 0
     - +4.8
     - not run
     - not run
     - four spare scan links of 95.5 to 116.9 um
   * - T28
     - grapnel_edh
     - T27 with the spares inserted into chains 30 and 31 after the working
       registers
     - placement, floorplan check PASS
     - +72.8
     - 0
     - +6.8
     - not run
     - not run
     - longest spare scan link 43.8 um
   * - L24
     - edh_lane
     - ``85b4124`` at 1.000 ns, the period alone
     - global route; detailed route not finished
     - +3.7 (flow)
     - 0
     - +5.6
     - 0
     - not run
     - machine replaced during detailed routing
   * - L25
     - edh_lane
     - ``6758115``: ink-mask reserves, SRAM hold margin, timing stage
     - full sign-off at both grades, PASS
     - +4.7
     - 0
     - +5.3
     - 0
     - 0
     - 8 SLVT swaps after routing; reach check fails at 1.000 ns
   * - T29
     - grapnel_edh
     - on L25's views
     - sign-off at 1.000 ns without DRC; flat timing FAIL
     - +13.6 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - not run
     - flat setup -20.7 ps on scan and contone inputs into the lanes
   * - T30
     - grapnel_edh
     - T29 with 45 ps more input delay on the contone and scan inputs
     - global route, stopped
     - -25.5 (flow, with the reserve)
     - -39.1
     - +10.9 (flow)
     - 0
     - not run
     - the top's repair could not shorten its wire to lane 2
   * - L26
     - edh_lane
     - ``5bf6c8f``: 30 ps minimum on the contone and scan inputs
     - full sign-off at both grades with ``--record``, PASS
     - +19.0
     - 0
     - +11.8
     - 0
     - 0
     - loops least +20.8 ps at 1.000 ns; reach check fails at 1.000 ns
   * - T31
     - grapnel_edh
     - on L26's views (``5bf6c8f``)
     - full sign-off at both grades, FAIL (hold)
     - +38.8 (flow)
     - 0
     - -10.6
     - 0
     - 0
     - register-port inputs' hold, flow 14 ps too hopeful at FF
   * - T32
     - grapnel_edh
     - ``6caf11d``: register-port inputs' hold repaired with 20 ps more
     - full sign-off at both grades with ``--record``, PASS
     - +56.5
     - 0
     - +11.0
     - 0
     - 0
     - flat setup at 1.000 ns -8.9 ps (``m_tready`` into lane 3)
   * - L27
     - edh_lane
     - ``03c12fa``: 30 ps minimum on ``m_tready``
     - full sign-off at both grades with ``--record``, PASS
     - +11.9
     - 0
     - +11.7
     - 0
     - 0
     - 1.000 ns figures; reach check fails at 1.000 ns
   * - T33
     - grapnel_edh
     - ``03c12fa``: ``STATUS`` cleared by lane, on L27's views
     - full sign-off at both grades, PASS
     - +35.8
     - 0
     - +6.3
     - 0
     - 0
     - flat setup -1.1 ps at 1.000 ns (lane 0), flat hold -0.02 ps
   * - T34
     - grapnel_edh
     - T33 with 20 ps less minimum on ``m_tready`` in the flow
     - final
     - +35.8 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - not run
     - cell for cell T33: the hold repair inserted nothing (RSZ-0064)
   * - T35
     - grapnel_edh
     - T34 with a delay cell at lane 4's ``m_tready`` pin
     - final, flat timing
     - +36.1 (flow)
     - 0
     - +6.0 (flow)
     - 0
     - not run
     - flat hold +3.1 ps; flat setup -1.2 ps at 1.000 ns
   * - T36
     - grapnel_edh
     - T35 with every ``m_tready`` repeater spaced along its net
     - global route, stopped
     - -41.5 (flow, with the reserve)
     - -41.5
     - +10.2 (flow)
     - 0
     - not run
     - the port's BUFx3 drove a third of the wire
   * - T37
     - grapnel_edh
     - T35 with the later repeaters spaced
     - global route, stopped
     - -34.2 (flow, with the reserve)
     - -34.2
     - +10.2 (flow)
     - 0
     - not run
     - worse than T35's -15.5 ps at the same stage
   * - T38
     - grapnel_edh
     - ``a3a0127``: T35's flow, kept ``STATUS`` compare
     - full sign-off at both grades, FAIL (electrical)
     - +48.9 (flow)
     - 0
     - +10.6 (flow)
     - 0
     - 0
     - 351 ps of slew at a register-port flip-flop; flat timing passes
   * - T39
     - grapnel_edh
     - ``594ff41``: second slew repair at global route
     - full sign-off at both grades with ``--record``, PASS
     - +55.4
     - 0
     - +11.3
     - 0
     - 0
     - flat setup +24.4 ps at 1.000 ns, flat hold +3.2 ps; reach check fails at 1.000 ns
   * - T40
     - grapnel_edh
     - ``7cd2e93``: no request taken in register reset, on L27's views
     - full sign-off at both grades with ``--record``, PASS
     - +62.1
     - 0
     - +0.9
     - 0
     - 0
     - flat setup +23.1 ps at 1.000 ns, flat hold +0.9 ps (a spare scan link); reach check fails at 1.000 ns
   * - T41
     - grapnel_edh
     - ``9f13962``: request gated toward the core domain, hold repaired at global routing with 20 ps of margin
     - full sign-off at both grades with ``--record``, PASS
     - +55.5
     - 0
     - +16.9
     - 0
     - 0
     - flat setup +20.6 ps at 1.000 ns, flat hold +1.8 ps (``m_tready`` into lane 4); reach check fails at 1.000 ns

2 Records
=========

The records below give the cause and the fix behind each change of course.

* Lane placement, first RTL and restructure (L1 to L3): "Lane placement,
  first RTL and restructure"
* Top placement and the outline (T1, T2): "Top placement and the outline"
* First clock tree and routing (L4 to L6, T3): "First clock tree and
  routing of both levels"
* First full pass to GDS and sign-off (L7, L8, T4): "First full pass of both
  levels, to GDS and sign-off"
* Cause of the lane's routing hot spot (L8): "Lane routing hot spot, L8
  cause"
* Cause of the top's VSS drop (T4): "Top-level VSS IR drop at the channel
  edge"
* Closure of both levels (L9b to L11, T5 to T9): "Closure of both levels to
  sign-off"
* The late change's ECO (E1 to E3): "Late-change ECO of the lane and the
  top, runs E1 to E3"
* Rebuilds that parted, and the resolve loops' margin (L13 to L17, T11,
  E4): "Rebuilds and the resolve loops' margin, L13-L17"
* Mutants of the second draw: "Lane mutants at seed 3 and their tests"
* Mutants that the top bench alone missed: "Lane mutants missed by the top
  bench alone"
* The late change routed on the changed nets alone (E6 to E8):
  "Incremental route of the late change, runs E6 to E8"
* The top's ``reg_clk`` tree (T14 to T17): "Top reg_clk tree from the
  port's gap, T14 to T17"
* Spare islands in the base (L19 to L21, T18, E9): "Spare islands in the
  base layers, runs L19 to L21, T18"
* The spare plan mended (L22, L23, T20 to T26): "Spare plan mended in the
  base, runs L22, L23 and T20 to T26"
* The top's spare flip-flops in the chains (T27, T28): "Top spare scan
  links at placement, T27 and T28"
* Closure at 1.000 ns (L24 to L26, T29 to T32, E15, E16, IM6, IM7):
  "Closure at 1.000 ns"
* ``STATUS`` cleared by lane, and the layouts after it (L27, T33 to T39,
  E17 to E20, IM8 to IM11): "STATUS clear in the named lane, runs L27 to
  IM11"
* No request taken while ``reg_rst_n`` is low, and the top after it (T40,
  E21, IM12): "Request raised in register reset, runs T40, E21 and IM12"
* The request gated toward the core domain instead of the port's start, and
  the top after it (T41, E22, IM13): "Request gated toward the core domain,
  runs T41, E22 and IM13"

``signoff.csv`` holds the main figures of the last full sign-off run of each
level; ``signoff run --record`` writes it, and sign-off's check ``record``
compares later runs with it.

3 Release 1.0
=============

Release 1.0 is commit ``cab847d``: the sources and flow of ``9a88ee7`` with
the figures recorded from its clean run (commit ``a8eab1a``) and later
documents. The runs behind it were made as follows, each from a new clone
with an empty build folder.

* L18, T13 and E5: ``make signoff`` of ``9a88ee7``. Every flow stage, the
  sign-off run of each configuration and the own scripts ran. Every sign-off
  check passed but ``record`` at ``edh_lane`` and ``edh_lane_eco``, whose
  recorded figures were those of L12 and E3, and ``levels`` at both tops,
  which read the lanes' verdicts. Every own script passed.
* L18b, T13b and E5b: ``make lane-final top-final lane-eco top-eco`` of
  ``9a88ee7`` in a second clone. Every stage report, DEF and netlist equals
  the first run's, and so does every GDS with its time stamps aside.
* L18c, T13c and E5c: ``make signoff`` of ``cab847d``. Every one of its 21
  steps passed: the four sign-off runs gave SIGNOFF PASS, ``record``
  included, and every own script passed. Its DEF, netlists and stage
  reports equal those of L18b, T13b and E5b.
* ``signoff run --record`` on L18b, T13b and E5b wrote ``signoff.csv``, and
  ``signoff run`` of ``a8eab1a`` on the second clone's databases, with every
  flow stage skipped on its unchanged content hash, gave the following
  verdicts.

=====================  ==========  ==============  =============
Configuration          Layout      Verdict         Checks passed
=====================  ==========  ==============  =============
``edh_lane``           L18b        SIGNOFF PASS    28
``grapnel_edh``        T13b        SIGNOFF PASS    30
``edh_lane_eco``       E5b, lane   SIGNOFF PASS    30
``grapnel_edh_eco``    E5b, top    SIGNOFF PASS    30
=====================  ==========  ==============  =============

The release runs (``--release``) of the previous build, on L12, T10 and E3,
gave SIGNOFF PASS at all four configurations; they were not repeated on
release 1.0's databases.

4 Release 1.1
=============

Release 1.1 is commit ``c640d22`` with the recorded figures and documents
of later commits. Its revisions were first built in one working folder,
each on the databases of the one before (L23 and T21 for the base, E12 for
the late change, IM3 for the ink mask), where the runs of the table above
found and fixed what stood in the way. The release run was then made as
follows.

* L23c, T21c, E12c and IM3c: ``make signoff SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=14`` of ``c640d22`` in a new clone with an empty build
  folder, in which every sign-off run is a release run. 34 of its 35 steps
  passed, in 2.3 hours of step time on a 15-core machine. Every sign-off
  run gave SIGNOFF PASS. The failing step is ``spare-reach-top``, which
  fails on T21c's three west-margin repeaters as on T21 (Grapnel-EDH
  specification, section 10.7.3).
* Two earlier starts of the same run were stopped. In the first, of
  ``a913d0b``, sign-off refused ``--release --record`` together
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``). It was started again in the same clone with
  ``--release`` alone, and there the base passed both sign-off runs, flat
  timing, the targets check, scan shift, the four-state simulation and the
  loops, but ``targets-check-selftest`` stopped on a dont_touch spare
  (fixed in ``879e321``) and ``floorplan-check-finals`` rebuilt the top on
  the placed lane's views (fixed in ``c640d22``), so it was stopped and
  the release run made anew. The commits between them change the top
  bench (``3cc46d5``), add the next base's islands behind an option that
  is off (``5ef8f52``) and fix those two steps. The message of ``3cc46d5``
  says that it is not part of release 1.1, which was true when it was
  written; ``c640d22`` holds it.
* The lane and top of the release run equal those of L23 and T21 (DEF and
  netlist), and so does a build of ``5ef8f52`` with the option off in
  copies of their folders.

The following table gives the verdicts of the release run.

=======================  =============  ==============  =============  ===========  ==========
Configuration            Layout         Verdict         Checks passed  Setup, ps    Hold, ps
=======================  =============  ==============  =============  ===========  ==========
``edh_lane``             L23c           SIGNOFF PASS    28             +99.4        +3.5
``grapnel_edh``          T21c           SIGNOFF PASS    30             +104.7       +10.4
``edh_lane_eco``         E12c, lane     SIGNOFF PASS    30             +98.1        +4.4
``grapnel_edh_eco``      E12c, top      SIGNOFF PASS    30             +105.4       +10.4
``edh_lane_mask``        IM3c, lane     SIGNOFF PASS    30             +78.0        +4.5
``grapnel_edh_mask``     IM3c, top      SIGNOFF PASS    31             +93.7        +10.4
=======================  =============  ==============  =============  ===========  ==========

The own scripts of the same run read, in the functional mode at SS and FF:
flat timing +71.2, +70.8 and +47.1 ps of setup and +9.6, +10.4 and
+10.4 ps of hold (base, ECO, ink mask); lane loops worst +101.4, +101.1
and +102.0 ps (C); utilization 54.9, 55.0 and 55.0% over the L; scan
shift through every chain (96 checks at the top, 18 in the lane) and the
four-state reset simulation (2,278 checks) passed in each revision. The
views of all three revisions were written from the run's databases by
``make views`` and passed every check of the hand-off stage.
``runs/signoff.csv`` was written by ``signoff run --record`` runs of the
recorded checks (bench, size, placement, routing, power, slack,
constrained, exceptions, and frozen for the revisions), on the run's base
databases and on the working builds E12, IM3 and their tops, whose DEF and
netlists equal the run's.

5 Release 1.2
=============

Release 1.2 is commit ``2840bec`` with the documents of later commits. It
keeps release 1.1's lane and makes T26's top islands the base's plan
(``TOP_SPARE_MEND`` now defaults to 1). Its figures were first recorded on
working builds: copies of the release 1.1 run's lane folders and of T26's
folder, in which ``make top-final`` of ``c622d39`` rewrote T26's DEF,
netlist and SPEF byte for byte (the SPEF's date aside), and ``make top-eco
top-mask`` built E13 and IM4 on it. ``signoff run --record`` of the
recorded checks on T26, E13 and IM4, with the lanes' sign-off reports of
the 1.1 release run at hand, wrote the top rows of ``signoff.csv``
(``37b3a86``). The rows that ``0837e5a`` had written held the top's power
as 0.78 mW, the top's own cells without the lanes, because those runs
lacked the lanes' reports. A release run of ``0837e5a`` would have failed
``record`` on them.

The release run was made as follows.

* A first start of ``37b3a86`` was stopped by hand after its lane's
  routing began, to take in the ink-mask stage's new report (``fd84ae9``),
  which leaves the stage's database, DEF, netlist and GDS unchanged.
* The start of ``fd84ae9`` ran its base steps, every one of which passed
  but ``spare-reach-selftest``. Its removal of the channel islands counted
  184 spares, the eight lattice islands, and now found 207 with the ninth
  island at (154.2, 98.5). That run was stopped, and ``2840bec`` names
  the eight lattice islands in the self-test.
* L23d, T26c, E12d and IM4c: ``make signoff SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=14`` of ``2840bec`` in a new clone with an empty build
  folder. All 35 steps passed, in 1.7 hours of step time on a 15-core
  machine. Every sign-off run gave SIGNOFF PASS, ``record`` included.
* The run's DEF and netlists equal those of T26, E13 and IM4 and, for the
  lane in all three revisions, those of release 1.1's run (L23c, E12c and
  IM3c).
* ``signoff run --record`` of the recorded checks on the run's own
  databases, for all six configurations, left ``signoff.csv`` unchanged, so
  the recorded figures are those of the release run.

The following table gives the verdicts of the release run.

=======================  =============  ==============  =============  ===========  ==========
Configuration            Layout         Verdict         Checks passed  Setup, ps    Hold, ps
=======================  =============  ==============  =============  ===========  ==========
``edh_lane``             L23d           SIGNOFF PASS    28             +99.4        +3.5
``grapnel_edh``          T26c           SIGNOFF PASS    30             +105.6       +8.2
``edh_lane_eco``         E12d, lane     SIGNOFF PASS    30             +98.1        +4.4
``grapnel_edh_eco``      E12d, top      SIGNOFF PASS    30             +106.2       +8.2
``edh_lane_mask``        IM4c, lane     SIGNOFF PASS    30             +78.0        +4.5
``grapnel_edh_mask``     IM4c, top      SIGNOFF PASS    31             +95.8        +7.3
=======================  =============  ==============  =============  ===========  ==========

The own scripts of the same run read, in the functional mode at SS and FF:
flat timing +65.6, +62.7 and +39.9 ps of setup and +8.2, +8.2 and +7.3 ps
of hold (base, ECO, ink mask); lane loops worst +101.4, +101.1 and
+102.0 ps (C); utilization 54.9, 55.0 and 55.0% over the L; scan shift
through every chain (96 checks at the top, 18 in the lane) and the
four-state reset simulation (2,278 checks) passed in each revision. The
reach check of the top passed (least margin 5.9 um), as did its self-test.
The ink-mask stage's report reads every group within the quarter, with the
code-bit inputs at 28.4 ps in gates and 21.5 ps in wires against 23.9 ps
allowed. ``make views`` wrote the views of all three revisions from the
run's databases and passed every check of the hand-off stage, and
``make pin-tables`` rewrote the generated pin and macro tables, whose
bodies are unchanged.

The reach check of T26c and the ink-mask stage's report of IM4c read:

.. code-block:: text

   PASS own cell reach         1464 timed own cells, each with an island within reach, least margin 5.9 um (input10, 105.6 ps, reach 14.3 um)
   PASS flop spare reach       181 flip-flops, each with a spare flip-flop of its clock within reach, least margin 32.3 um (u_reset_core.release_stage[1]$_DFF_PN0_, 323.3 ps, spare_gap_a3_ff_0)

   Paths                     Before (ps)   After (ps)   Gates (ps)   Wires (ps) Allowed (ps)  Result
   code bit inputs                  95.6         45.6         28.4         21.5         23.9  within
   paths through take               95.6         45.6         28.4         21.5         23.9  within
   read data inputs                338.7        282.4         45.9         10.4         84.7  within
   mask register inputs                -        642.0        302.3            -            -  within

Nothing in the run failed or was left out. The lane's hold of +3.5 ps and
the top's of +8.2 ps stay the thinnest margins.
