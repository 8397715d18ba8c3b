.. ===========================================================================
.. grade_1ghz.rst : closure of the three revisions at 1.000 ns
.. ===========================================================================

######################
Closure at 1.000 ns
######################

1 Starting point
================

Release 1.2's base, timed at 1.000 ns with sign-off's parasitics, missed
in the four resolve loops (worst -74.6 ps, C), on the lane's ``m_tready``
path into the output queue's clock gates (-76.7 ps) and on the top's flat
``m_tready`` path (-110.4 ps). The Grapnel-EDH specification gives the
table by path group in section 11.2 and the plan in section 11.3. Every
run below closes at 1000 ps, and the own scripts and sign-off judge the
same databases at both periods.

2 Lane
======

L24 took the flow of commit ``85b4124``, whose only change was the period.
Synthesis mapped 20.8% of the cells to SLVT. Placement left every loop with
89 ps or more (Y the least), the tree stage left hold at -45 ps at FF on
scan inputs and the contone input registers, and after global routing and
its repair setup was +3.7 ps (the ``m_tready`` clock-gate enables) and hold
+5.6 ps at FF. Its detailed routing did not finish, since the machine was
replaced, and nothing of it was kept.

L25 added the flow-only reserves of the ink mask (60 ps on the code-bit
registers, 20 ps on the queue's clock gates) and 15 ps more hold margin at
the SRAM inputs (specification, sections 11.3 and 11.5). The following
table gives its stages, on the flow's own timing with the reserves.

==============  ==========  ==========  ==========  =======
Stage           Setup ps    Hold ss ps  Hold ff ps  Cells
==============  ==========  ==========  ==========  =======
Placement       +24.7       -           -18.7       16,773
Clock tree      +2.2        -77.5       -51.1       19,692
Global route    +6.9        +28.9       +6.9        20,060
Final           -6.7        +31.4       +2.7        20,060
==============  ==========  ==========  ==========  =======

Detailed routing cost the C loop its margin. The worst path ran from K's
result register through a BUFx6f with 52 loads and 64 ps of wire into C's
candidate select, and sign-off read it as the final report did:

.. code-block:: text

   fail setup/func/SS: -0.006663 ns (at least 0), g_ink[0].u_resolve.u_result.q[10]$_DFF_P_/QN to g_ink[1].u_resolve.u_result.q[1]$_DFF_P_/D; 7 of 6712 endpoints miss, by 0.01556 ns in all

Nothing can be repaired on a routed database without rerouting, but an
SLVT cell has the footprint and pins of its LVT and RVT twins. The new
timing stage after detailed routing swaps every slower cell on the paths
under 2 ps at SS to SLVT, and sets a swap back if a path through the cell
then has less than 5 ps of hold at FF. On L25 it swapped eight cells of
that path, and the lane's worst path became ``s_tready`` at +3.1 ps. The
first form of the stage saved the database that it had extracted, and
extraction had rewritten the wires: sign-off then found 1,840
corner-spacing faults on M2 to M5 and three wires missing from the GDS.
The stage now lists the swaps and makes them on the routed database in a
session of its own, whose DEF differs from the routed one in the eight
masters and the renamed nets alone.

L25 then passed sign-off at both grades (``edh_lane_g1000``: setup +4.7 ps,
hold +5.3 ps). The own loop check gave K +87.6, C +35.3, M +22.6 and Y
+40.8 ps at 1.000 ns, and the SRAM inputs' worst hold at FF rose from
+9.4 ps in release 1.2 to +25.2 ps.

3 Flat timing and the lanes' input budgets
==========================================

T29 placed the top on L25's views. Its flow read +13.6 ps at SS, and the
top's sign-off passed every check it finished (its DRC was stopped). Flat
timing of both netlists missed at 1.000 ns:

.. code-block:: text

   FAIL setup                    WNS -20.7 ps, TNS -78.0 ps

==============================================================  ========
Endpoint                                                        Slack ps
==============================================================  ========
``g_lane[4].u_lane/g_ink[0].u_resolve.u_result.q[5]/SI``        -20.7
``g_lane[1].u_lane/u_tables.g_volume[2].u_row.value[15]/SI``    -18.3
``g_lane[4].u_lane/u_tables.g_volume[2].u_row.value[23]/SI``    -15.4
``g_lane[2].u_lane/u_ctrl.s_tready/D``                          -8.5
``g_lane[3].u_lane/g_ink[2].u_resolve.u_candidates.q[22]/SI``   -5.8
==============================================================  ========

Each path enters a lane at a ``scan_in`` or contone input. Inside the lane
the worst one passed two HB4xp67 delay cells (121 and 108 ps at SS), and
the ``s_tvalid`` path one (126 ps). The lane's hold repair had put them
there because its constraints gave those inputs a minimum delay of 0,
while the top's input buffer and wire always lie in front of them. T30
tried the top side first: the top's flow closed the contone and scan
inputs with 45 ps more input delay. Its repair could not shorten the top's
wire to lane 2 (``s_tvalid[2]`` read -25.5 ps with the reserve after
global routing, +19.5 ps without it, against +30.5 ps on T29), and T30
was stopped there.

L26 gives the lane's contone and ``scan_in`` inputs a minimum delay of
30 ps, the least the top gives them at FF, which the top's hold repair
keeps against the lane's views (specification, section 10.3). Its tree
stage left -21.1 ps of hold at FF against L25's -51.1 ps, and global
routing +7.0 ps of setup and +14.9 ps of hold at FF. The timing stage made
the same eight swaps as on L25. The following table gives L26 against
L25 at the final stage, on the flow's timing with the plain constraints.

=======================  ==========  ==========
Figure                   L25         L26
=======================  ==========  ==========
Setup at SS, ps          +3.1        +18.5
Worst setup path         s_tready    fifo_count
Hold at FF, ps           +2.7        +8.6
Instances                20,060      20,055
=======================  ==========  ==========

Sign-off of L26 passed at both grades, with setup +194.6 ps at 1.176 ns
and +19.0 ps at 1.000 ns, and hold +11.8 ps at FF. The loops kept K +95.8,
C +41.1, M +20.8 and Y +48.1 ps at 1.000 ns, with no delay cell on any
ink's worst path, and the SRAM inputs +25.2 ps of hold at FF.

T31 placed the top on L26's views. Sign-off then missed hold at FF by
10.6 ps on 14 inputs of the register port (``reg_wdata[18]`` to
``held_wdata[18]``), where the flow's final report read +6.6 ps. The
flow's session holds both corners, and ``at_mean_arrival`` takes one
reference pin for both: ``held_wdata[9]``, whose clock arrives at 85.5 ps
at FF, where sign-off, which times FF alone, takes a spare flip-flop at
71.0 ps. The flow's hold on those inputs was thus 14 ps too hopeful. T32
repairs them with 20 ps less minimum input delay in the flow alone.

T32 passed sign-off at both grades: setup +232.5 ps at 1.176 ns and
+56.5 ps at 1.000 ns, hold +11.0 ps at FF. Flat timing of both netlists
passed at 1.176 ns (setup +167.1 ps, hold +0.9 ps) and missed setup at
1.000 ns:

.. code-block:: text

   FAIL setup                    WNS -8.9 ps, TNS -21.5 ps

The failing paths run from ``m_tready[3]`` into lane 3's output queue
(``fifo_count[2]`` -8.9 ps, ``s_tready`` -7.9 ps, three more under 2 ps),
through a 128 ps HB4xp67 that the lane's hold repair put on its
``m_tready`` input, whose minimum delay was still 0. The next base gives
``m_tready`` the contone inputs' 30 ps minimum. That change follows this
run and has not been built. Flat hold at FF is +0.9 ps, on ``s_tvalid``
into lanes 0 and 3, where the top's own part just covers the lane's 30 ps
minimum.

The picture ``top_final_1ghz.png`` shows T32 and ``lane_final_1ghz.png``
L26, routed, with the lane's supply layers hidden.

5 Late change and ink mask
==========================

The late change and the ink mask were re-derived on L26 by their stages,
unchanged. E14 and IM5 had been built on L25 before its successor and were
not signed off. The following table gives the lane's revisions.

========================  ===================  ===================
Figure                    E15 (late change)    IM6 (ink mask)
========================  ===================  ===================
Cells changed             43 logic added,      none
                          3 fill added,
                          28 fill removed
Setup, 1.176 ns           +193.4 ps            +191.9 ps
Setup, 1.000 ns           +18.9 ps             +18.9 ps
Hold at FF                +11.8 ps             +11.6 ps
Loops at 1.000 ns, least  +20.7 ps (M)         +20.2 ps (M)
Sign-off, both grades     PASS                 PASS
========================  ===================  ===================

The ink-mask stage's report on IM6 puts the code-bit inputs at +66.2 ps
before the change and +37.3 ps after it, 35.3 ps of it the gating spares,
and every group within the quarter rule. The reserves of section 11.3 gave
the code bits the room that the quarter needs at 1 GHz. The top of the
late change (E16) passed sign-off at both grades (setup +232.7 and
+56.7 ps, hold +10.5 ps), and flat timing of E15 with E16 missed at
1.000 ns by 9.4 ps on the same ``m_tready`` paths as the base.

The top of the ink mask (IM7) passed sign-off at both grades (setup
+233.6 and +57.6 ps, hold +10.5 ps). Flat timing of IM6 with IM7 passed
at 1.176 ns (setup +164.6 ps, hold +1.6 ps) and missed at 1.000 ns by
11.4 ps, on the same ``m_tready`` paths, which the mask's gating in the
queue lengthens.

6 Working sign-off run
======================

``make signoff STEP_JOBS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` of
commit ``6caf11d`` on the working build folder ran all 74 steps, four at a
time. All twelve sign-off configurations gave SIGNOFF PASS and wrote
``runs/signoff.csv``. Of the own scripts, 47 passed and nine failed: flat
timing at 1.000 ns of each revision, and the reach checks at 1.000 ns of
both levels of each revision. Every own script passed at 1.176 ns.

7 Not done
==========

* The lanes' 30 ps minimum on ``m_tready``, which removes the delay cell
  behind the flat misses, was committed after the run and first built as
  L27 (run record "STATUS clear in the named lane, runs L27 to IM11").
* No island was added for the reach check at 1.000 ns.
* No clean release run, in a new clone with an empty build folder, was
  made of any commit of this work.



4 Spare reach at 1.000 ns
=========================

The reach check passes at 1.176 ns on L25 (least margin 5.4 um above the
SRAM row, 3.8 um beside it) and fails at 1.000 ns:

.. code-block:: text

   FAIL reach above row        356 of 12302 timed cells above the SRAM row without 4 islands within reach, worst input70 margin -13.9 um at 4.7 ps
   FAIL reach beside srams     16 of 252 timed cells beside the SRAMs without 4 islands within reach, worst _19060_ margin -14.5 um at 378.4 ps

A cell's reach is the wire that a quarter of its slack buys, 0.117 um a
ps. No cell of the lane has its fourth-nearest island closer than 4.3 um,
so a cell with less than about 37 ps has no four islands within reach
however the islands are placed, and 139 of the 371 cells have less than
50 ps. The 16 cells beside the SRAMs lie 48 um or more from the nearest
island, as in every release, and lost 176 ps of slack with the period.
More islands in the lattice were not tried.

L26 gives the same picture: 353 cells above the row (worst ``_19980_``,
-9.9 um at 42.6 ps) and the same 16 beside the SRAMs. At the top of T32,
three repeaters lack an island within reach at 1.000 ns:

.. code-block:: text

   FAIL own cell reach         3 of 1465 timed own cells without an island within reach, worst wire764 margin -5.2 um at 117.6 ps, input10 margin -0.4 um at 57.6 ps, wire770 margin -0.1 um at 73.1 ps

The lane's check fails for every revision at 1.000 ns, and passes at
1.176 ns for every revision.
