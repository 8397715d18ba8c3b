.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

#############################
Grapnel-EDH integration notes
#############################

1 Block
=======

``grapnel_edh`` is a hard block with an L-shaped outline. Its bounding box of
306.720 x 190.080 um is the die of the block, and the north-east notch of
107.352 x 76.140 um is a placement blockage and a routing obstruction on
every layer, left free for the head-data formatter. The block holds five
hardened ``edh_lane`` partitions of 91.584 x 86.400 um and its own channel
logic. Signals route on M2 to M7 at both levels. The lane's abstract
obstructs M1 to M7 over its whole area, so no signal of the top crosses a
lane, and M8 and M9 carry only the power grid. The block's grid runs on M1,
M2 and M5 to M9, with its supply pins on M9 (section 7).

Release 1.0 (commit ``cab847d``) delivers two revisions. The base revision
has no late change. The ECO revision adds it to every lane by a script on the
base revision's routed database, with the SRAM placement and the clock tree
frozen. Both are handed off as the same set of views (section 10). Unless a
section says otherwise, the figures of sections 2 to 10 come from release
1.0's clean build, in which run L18c built and signed off the lane, T13c the
top and E5c the ECO revision. Section 11 gives what releases 1.1 and 1.2
change.

2 Clocks and resets
===================

2.1 Clocks
----------

The following table gives what the block expects of its clocks.

============  ===========  ===========  =============================================
Clock         ``func``     ``shift``    Note
============  ===========  ===========  =============================================
``core_clk``  1.176 ns     10 ns        Drives the lanes and the configuration engine
``reg_clk``   10 ns        10 ns        Asynchronous to ``core_clk`` in both modes
============  ===========  ===========  =============================================

The clock trees of both levels are built and balanced inside the block. The
top's tree delays its own registers to the lanes' internal arrival, so a
chip-level tree should treat each clock pin as one sink with the insertion
delay below. The following table gives the mean clock arrival at the
registers, midway between early and late, as the sign-off runs of release
1.0 measured it on the routed databases, in ps. The top of the ECO revision
is the base's database, so T13c stands for both revisions.

============  ===============  ========================================  =====  =====  =====
Clock         Level            Sinks                                     SS     TT     FF
============  ===============  ========================================  =====  =====  =====
``core_clk``  ``grapnel_edh``  Top registers (T13c)                      399.9  302.2  247.2
``core_clk``  ``edh_lane``     Lane registers from ``clk``, base (L18c)  205.0  150.0  119.1
``core_clk``  ``edh_lane``     Lane registers from ``clk``, ECO (E5c)    205.3  150.2  119.3
``reg_clk``   ``grapnel_edh``  Top registers (T13c)                      194.5  153.5  130.2
============  ===============  ========================================  =====  =====  =====

The flat timing of T13c with its five L18c lanes puts the 301 registers at
the stream ports of both levels at a mean ``core_clk`` arrival of 382.0 ps
at SS and 235.3 ps at FF. None of them is more than 28.1 ps from that mean
in either mode, against the functional limit of 58.8 ps.

The final stage's lane clock report of T13c gives the lanes' clock pins at
SS 202.2 to 218.8 ps after ``core_clk``. With the midpoint of the lane
view's clock-tree path added (176.1 ps), it puts the lanes' registers at
378.3 to 394.9 ps. The earliest of them is 38.3 ps ahead of the mean late
arrival of the top's 95 ``core_clk`` registers (416.7 ps) in the same
report.

The Liberty views carry the clock-tree path of each clock pin. The lane view
that the top's flow read for T13c was written from L18c's database with the
same script and inputs as ``make views``, and it is identical to the view
that ``make views`` wrote. In both revisions the range holds the lane
registers' mean arrival above at every corner. Note that the midpoint of
that range lies 13.7 ps (FF) to 29.6 ps (SS) below the mean, so the mean in
the table above is the insertion delay to use. The following table gives
the path in the views that ``make views`` wrote, as minimum to maximum of
the rising edge, in ps.

============  =======================  ===============  ===============  ===============
Pin           View                     SS               TT               FF
============  =======================  ===============  ===============  ===============
``clk``       ``edh_lane``, base       134.1 to 218.2   98.5 to 162.8    78.6 to 132.3
``clk``       ``edh_lane``, ECO        134.0 to 217.3   98.5 to 163.0    78.6 to 132.5
============  =======================  ===============  ===============  ===============

The top's view of either revision, written by ``make views`` from T13c's
final database, gives ``core_clk`` a clock-tree path of 174.3 to 186.0 ps
(minimum) and 435.1 to 479.1 ps (maximum) at SS, and ``reg_clk`` one of
148.8 to 164.1 ps and 231.5 to 253.2 ps. These are OpenSTA's earliest and
latest arrivals over all of the block's clock pins, the lanes' pins
included, and they are not the insertion delay. The top's registers have a
mean ``core_clk`` arrival of 399.9 ps at SS (T13c sign-off), so these
figures must not be used to balance the chip's tree.

The data arcs of every view are measured from its clock pin and include
the internal clock arrival, so the clock-tree path does not enter the timing
of the block's ports.

2.2 Resets
----------

Both resets are asynchronous and active low, and each is synchronized inside
the block. Hold each reset low for at least the minimum length in the
Grapnel-EDH interface, section 4, with both clocks running. The two resets
may be asserted and released in any order. A reset closes its ports in the
cycle in which it falls (``s_tready`` and ``m_tvalid`` for ``core_rst_n``,
``reg_ack`` for ``reg_rst_n``), so no transfer is accepted or completes while the
logic behind a port is in reset.

The resets carry no clocked budget. Their paths are bounded to one ``core_clk`` period
of the grade (1,176 or 1,000 ps) from the pin (``set_max_delay`` in both modes), so that an assertion closes
the ports within one ``core_clk`` period, and hold is not checked on them,
because their release is synchronized.

3 Programming
=============

The tables come out of reset with usable values (Grapnel-EDH specification,
section 5). A write reaches every lane at once,
except a write of ``STATUS``, which clears ``OVERLONG`` in the named lane
alone. Because a write cannot be
placed on a given pixel from the register port, tables should be written
between pages, while no lane holds a pixel in flight. Reads name one lane and
return that lane's copy, so a read-back of every lane shows that all copies
agree.

The late change is controlled by the ``LATE_CHANGE`` register at offset
``0x35`` of each lane. It reads zero and ignores writes in the base
revision, and holds the fields of the Grapnel-EDH interface, section 3.4, in
the ECO revision. It is written like a table, between pages.

4 Streams
=========

Each lane has its own contone and drop-code streams with independent
handshakes. A lane accepts one pixel in every cycle while its ``m_tready`` is
high and its lines are 16 columns or longer. The drop codes of a pixel leave
7 cycles after it is accepted when the lane's output queue is empty. The
contone pins lie on the west edge, grouped by lane. The drop-code pins lie on
the notch's inner edges, lanes 0 to 2 on its south edge and lanes 3 and 4 on
its west edge (section 8).

5 Timing at the boundary
========================

Port budgets count from the mean clock arrival at the block's registers. The
following table gives them as the block's constraints set them, in the
functional mode and, where they differ, in the shift mode. Every minimum
delay is 0.

=======================================  ======  ==========  ==========  ==========  ========
Ports                                    Mode    Clock       In, max     Out, max    Load
=======================================  ======  ==========  ==========  ==========  ========
``s_tvalid``, ``s_tdata``, ...           both    core_clk    470 ps      470 ps      4 fF
``m_tvalid``, ``m_tdata``, ...           both    core_clk    410 ps      410 ps      4 fF
``reg_*``                                both    reg_clk     5.0 ns      5.0 ns      8 fF
``scan_in``, ``scan_out`` [30:0]         func    core_clk    470 ps      470 ps      4 fF
``scan_in``, ``scan_out`` [31]           func    reg_clk     5.0 ns      5.0 ns      4 fF
``scan_in``, ``scan_out``                shift   both        5.0 ns      5.0 ns      4 fF
=======================================  ======  ==========  ==========  ==========  ========

Every input is assumed driven by ``BUFx2_ASAP7_75t_L``. ``scan_en`` is held
at 0 in the functional mode and at 1 in the shift mode by case analysis, and
has no budget. The scan ports are idle in the functional mode and are timed
there only so that no path goes unconstrained. The lane's own budgets, which
add the top's wire to these, are derived in the Grapnel-EDH specification,
section 10.3. In the functional mode the scan ports take 640 ps at the
lane, as the contone stream does.

The crossings between the clocks are bounded to one ``core_clk`` period with
``set_max_delay -ignore_clock_latency`` and carry no hold check, in both
modes. The hand-off SDC keeps them as written (section 10).

6 Test
======

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``,
with ``scan_en`` as the shift enable and the test enable of every clock
gate. Lane ``n`` holds chains ``6n`` to ``6n+5``, chain 30 runs through the
top's ``core_clk`` registers and chain 31 through its ``reg_clk`` registers.
The following table gives the chain lengths in the final netlists of the
base revision (runs L18c and T13c).

================================  ============  ===============  ==============
Chains                            Clock         Flip-flops each  Total
================================  ============  ===============  ==============
``6n``, ``6n+2``, ``6n+4``        ``core_clk``  517              1,551 per lane
``6n+1``, ``6n+3``, ``6n+5``      ``core_clk``  518              1,554 per lane
30                                ``core_clk``  88               88
31                                ``reg_clk``   89               89
================================  ============  ===============  ==============

In the ECO revision chain ``6n+2`` of every lane holds 522 flip-flops, since
the late change's five flip-flops join it (E5c). The scan shift simulation
of release 1.0 shifted every chain of both revisions' final netlists.

The kit's scan flip-flop has only an inverting output, so each flip-flop
inverts the shifted data, and a bit leaves a chain inverted once for every
flip-flop of the chain. The chain order of each level is written by the flow
with the final netlist. The four flip-flops of the reset synchronizers that
assert asynchronously are outside the chains, and no chain mixes the two
clocks.

7 Power
=======

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal 0.7 V.
The top's supply pins are its M9 straps, at a pitch of 10.8 um. Its M8
straps run every 5.4 um and join the lanes' supply pins, which are each
lane's M7 strap pairs (0.544 um wide, at a pitch of 10.8 um). Section 8
gives the pin straps of both levels.

The static IR-drop limit of 3% is shared between the levels, 1.5% in the lane
and 1.5% at the top, because their drops add. Each SRAM is counted at 1.5 mW.
The following table gives the worst drop that the sign-off runs found, with
ideal supplies at the level's own pins.

===============  ======  =====================  =====================  ========
Level            Limit   VDD                    VSS                    Run
===============  ======  =====================  =====================  ========
``edh_lane``     1.5 %   0.26 % (1.82 mV)       0.28 % (1.98 mV)       L18c
``grapnel_edh``  1.5 %   0.40 % (2.81 mV)       0.46 % (3.25 mV)       T13c
Sum              3 %     0.66 %                 0.75 %                 L18c, T13c
===============  ======  =====================  =====================  ========

Both levels and both sums are within their limits, and the ECO revision
gives the same drops (E5c). The lane's worst drop lies at an SRAM, and the
top's at a lane (``g_lane[3]`` for VDD, ``g_lane[0]`` for VSS). The power
on the bench's sustained workload at TT was 20.05 mW for one lane (15.79 mW
of it the four SRAMs, run L18c) and 100.87 mW for the block (run T13c). The
ECO revision took 20.06 mW and 100.92 mW (E5c). The SRAM figures rest on
the kit's placeholder SRAM model and are estimates.

8 Pin order
===========

The tables below were generated by ``make pin-tables`` from the routed
databases of runs L12 and T10. The same script on the databases of L18c and
T13c writes the same tables, apart from the two comment lines that name the
databases. The exact pin shapes are in the LEF views.

.. include:: generated/pins.rst

9 Macro placement
=================

Each lane holds four ``fakeram_256x64`` SRAMs, one per ink, in two mirrored
pairs whose pin edges face each other. The lanes of the south row are placed
R0 and those of the north row MX, so that every lane faces the channel. The
tables below come from the same run of ``make pin-tables``, and are equal
for L18c and T13c as well.

.. include:: generated/macros.rst

10 Views
========

``make views`` writes the hand-off views of each revision to
``build/handoff/REVISION/LEVEL/`` from that revision's routed databases
(``6_final.odb``, ``.v``, ``.gds`` and ``.spef``). The base revision is read
from ``build/edh_lane`` and ``build/grapnel_edh``, and the ECO revision from
``build/edh_lane_eco`` and ``build/grapnel_edh_eco``. ``make views`` builds
both and fails when the ECO databases are missing. ``make views
REVISIONS=base`` hands off the base alone. It builds nothing else, so the
databases must be built first (``make signoff`` builds the base).

Release 1.0's views were written by one ``make views`` in the build of its
clean ``make signoff`` (L18c, T13c and E5c, commit ``cab847d``), which ran
no flow stage and changed no file outside ``build/handoff``. Every check
passed in both revisions. The following table gives the checks and what
they read.

==================================  ===========================  ===========================
Check                               ``edh_lane``                 ``grapnel_edh``
==================================  ===========================  ===========================
Liberty loads with its cell         SS, TT and FF                SS, TT and FF
Clock-to-output falls SS, TT, FF    84 tables                    252 tables
LEF against the routed database     138 pins, 91.584 x 86.4 um   395 pins, 306.72 x 190.08 um
Signal pins, LEF and Liberty        136                          393
SDC read back, same slack           282 figures in each mode     796 figures in each mode
==================================  ===========================  ===========================

Each revision's views serve both speed grades of the Grapnel-EDH
specification (section 11). One layout of a revision is signed off at
850 MHz (``core_clk`` 1.176 ns) and at 1 GHz (1.000 ns), so its GDS, LEF,
Liberty, netlist and SPEF are one set for both grades. Only the constraints
are written per grade: ``LEVEL_850.MODE.sdc`` serves the 850 MHz grade and
``LEVEL_1000.MODE.sdc`` the 1 GHz grade. Scan shift runs at 100 MHz at both
grades, so the two shift-mode files hold the same constraints. The Liberty
views are written with ``core_clk`` at 1.000 ns and carry no port budget.

The layout is closed at 1.000 ns from release 2.0, so it is no longer the
layout of release 1.2, which was closed at 1.176 ns and handed off for
850 MHz alone. Its cells, placement, clock tree and routing differ from
release 1.2's, and views of the two releases must not be mixed in one
integration.

The top of the ECO revision is the base's database, so its LEF, netlist and
SPEF equal the base's. Its GDS and Liberty views differ, because they hold
the ECO lane. Each level's ``manifest.txt`` names the database that it was
written from, with its sha256.

The following table gives the files of each level.

==========================================  ===========================================================
File                                        Contents and origin
==========================================  ===========================================================
``LEVEL.gds``                               Final layout, the top's with the lanes' layouts in it
``LEVEL.lef``                               Abstract of the routed level (``write_abstract_lef``)
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``  Timing model of one corner, written in a session that holds
                                            that corner alone (``write_timing_model``)
``LEVEL.v``                                 Final netlist
``LEVEL_ss.spef``, ``_tt``, ``_ff``         Parasitics of the final layout
``LEVEL_850.MODE.sdc``                      Constraints of one mode (``func``, ``shift``) at 850 MHz,
                                            written by ``write_sdc`` from the committed SDC on the
                                            routed level
``LEVEL_1000.MODE.sdc``                     The same at 1 GHz
``manifest.txt``                            sha256, file and origin of every file above
==========================================  ===========================================================

The following points apply to these views.

* The kit has one set of extraction rules, the ASAP7 platform's
  ``rcx_patterns.rules``, with no corner-specific RC. The three SPEF files of
  a level are therefore the same extraction of the final layout. Sign-off's
  own extraction also gives one wire capacitance at SS, TT and FF (19.43 pF
  in L18c).
* The timing models are written from constraints that hold only the clocks,
  with no driving cell, load, port delay or derate, because
  ``write_timing_model`` would fold them into every arc. The SRAM has only a
  typical model, which every corner uses with a derate of 10%, so arcs through
  an SRAM are estimates at SS and FF.
* ``make views`` checks that every Liberty view loads in ``sta`` with its
  cell, that every clock-to-output table falls from SS to TT to FF, that the
  LEF loads on the kit's technology LEF as a BLOCK with the die's size and
  exactly the routed database's pin shapes, and that the Liberty and LEF name
  the same signal pins.
* The committed SDC counts its budgets from the mean clock arrival through
  the sign-off tool's ``at_mean_arrival`` procedure. The hand-off SDC replaces each such budget by
  the register clock pin nearest that mean at every corner
  (``-reference_pin``), so it stands alone. ``make views`` reads it back and
  requires the same setup and hold slack at every corner and every port as
  the committed SDC, within 0.01 ps.
* The kit has no layout for ``fakeram_256x64``, so the SRAM cells in the GDS
  are empty and must be replaced by the memory's own layout.
* The top's netlist instantiates ``edh_lane`` (as ``g_lane[n].u_lane``)
  without defining it, and the lane's netlist defines it. The lane's netlist
  in turn instantiates ``fakeram_256x64``, which has no netlist.

11 Releases 1.1 and 1.2
=======================

Release 1.1 adds spare cells to the base layers of both levels and a third
revision, the ink mask, made from those spares by a metal-only change on
the ECO revision (Grapnel-EDH specification, sections 9.4 and 10.7).
Release 1.2 adds three spare islands to the top, where the reach check of
release 1.1 failed, and keeps the lane of release 1.1 unchanged. The figures
of this section come from release 1.2's run, ``make signoff
SIGNOFF_FLAGS=--release`` in a new clone (runs L23d and T26c for the base,
E12d for the late change and IM4c for the ink mask). Every sign-off run of it passed with ``--release``, and every own script
passed, the reach checks of both levels included.
``make views`` wrote the views of all three revisions from that run's
databases, and every check of the hand-off stage passed on them. The
figures of section 10 are release 1.0's.

11.1 Spare cells
----------------

Spare cells stand in islands of 23 LVT cells (21 in two islands of the top,
which hold no flip-flop), placed firm on their sites after global placement, so that a later change can be made in the metal and
via layers alone. The logic spares and tie cells are dont_touch. The
following table gives the cells of one island and the count at each level.

=======================  ==========  ====================  ====================
Cell                     One island  ``edh_lane``, 49      ``grapnel_edh``, 33
=======================  ==========  ====================  ====================
``INVx2_ASAP7_75t_L``    2           98                    66
``BUFx4_ASAP7_75t_L``    1           49                    33
``NAND2x1_ASAP7_75t_L``  3           147                   99
``NOR2x1_ASAP7_75t_L``   3           147                   99
``AOI22x1_ASAP7_75t_L``  3           147                   99
``AO22x1_ASAP7_75t_L``   4           196                   132
``XOR2xp5_ASAP7_75t_L``  3           147                   99
``SDFHx1_ASAP7_75t_L``   2           98                    62
``TIEHIx1_ASAP7_75t_L``  1           49                    33
``TIELOx1_ASAP7_75t_L``  1           49                    33
All                      23          1,127                 755
=======================  ==========  ====================  ====================

The block holds 6,390 spare cells in all. Every logic input and every spare
flip-flop's ``D`` input is tied to the island's ``TIELOx1``, every logic
output is open, and each ``TIEHIx1`` drives a net of its own
(``spare_<island>_high``) that has no load. The spare flip-flops sit on
ungated clock leaves and in the scan chains. Every island of the top's gaps
carries one ``core_clk`` and one ``reg_clk`` spare flip-flop, the two
southern west islands none, and every other island two ``core_clk`` ones.
The floorplan check of L23 and T26 counts the lane's longest chain at 534
flip-flops and the top's chains 30 and 31 at 142 and 97.

The islands are placed by reach. The wires to and from an island may take a
quarter of the setup slack of the paths that a change touches, and each new
net costs about 1.77 ps per um at SS, so a cell can use the islands within
the distance that this allows. The gates of a change come on top of that
budget. In the lane every cell above the SRAM row must have an island within
12 um, and every cell four islands within its reach. No island sits in the
SRAM row, and changes inside the resolve loops are out of reach, so they
need new cells. At the top every own cell must have an island within its
reach, and every flip-flop a spare flip-flop of its own clock. The
following table gives the islands of each region, whose centres are listed
in the Grapnel-EDH specification, section 10.7.3.

==========================================  =======
Region                                      Islands
==========================================  =======
Lane, lattice above the SRAM row (8 x 4)    32
Lane, north-east corner, output register    2
Lane, north-west corner, input register     4
Lane, output-queue and port paths           11
Top, gaps between lanes 0, 1 and 2          8
Top, channel                                9
Top, strip under the notch                  8
Top, strip between lane 4 and the notch     3
Top, west margin by the contone inputs      3
Top, west margin by lane 0's ports, logic   2
==========================================  =======

The following table gives the spares as built in the 1.2 base (L23 and T26),
from their final databases and the reach check.

=====================================  ==============================  ==============================
Item                                   ``edh_lane`` (L23)              ``grapnel_edh`` (T26)
=====================================  ==============================  ==============================
Spare area                             142.9 um2                       94.8 um2
Share of placed cells                  6.1 % of 18,362                 32.5 % of 2,326
Share of standard-cell area            5.1 % of 2,827.0 um2            30.2 % of 314.3 um2
Utilization                            71.8 % of its own core          54.9 % over the L
Outline                                91.584 x 86.400 um, unchanged   306.720 x 190.080 um,
                                                                       unchanged
Island within 12 um                    16,541 cells, at most 11.63 um  No such rule
Islands within reach                   12,284 cells with four, least   1,464 own cells with one, least
                                       margin 0.8 um                   margin 5.9 um
Spare flip-flop within reach           No such rule                    181 flip-flops, least margin
                                                                       32.3 um
=====================================  ==============================  ==============================

In release 1.1 (T21) the top had 30 islands, and three length repeaters on
lane 0's port nets in the west margin, between y = 2 and 37 um, stood 19 to
36 um beyond the reach of their slack (178 to 329 ps) from the lowest west
island. The two southern west islands and the ninth channel island of
release 1.2 close that gap.

11.2 Ink-mask register
----------------------

In the ink-mask revision each lane holds an ``INK_MASK`` register at offset
``0x37`` (Grapnel-EDH interface, section 3.5). Like every register, a write
reaches all five lanes and a read returns the named lane's copy. The
following table gives its fields.

========  ==========  =====  ==================================================
Bits      Field       Reset  Function
========  ==========  =====  ==================================================
0         ``MASK_K``  0      1: K's drop code leaves the lane as 0
1         ``MASK_C``  0      1: C's drop code leaves the lane as 0
2         ``MASK_M``  0      1: M's drop code leaves the lane as 0
3         ``MASK_Y``  0      1: Y's drop code leaves the lane as 0
31:4                  0      Read as zero, ignored on write
========  ==========  =====  ==================================================

A set bit changes only the code on ``m_tdata``. The lane still resolves the
ink, carries its error and counts its coverage, so the other inks and the
following pixels come out as they would with the ink printed, and the pixel
is transferred with its other codes, ``m_tlast`` and ``m_tuser``. Y is
masked after the late change has chosen its code, so a masked Y leaves as 0
whatever ``LATE_CHANGE`` holds. A core reset clears the register, and a
reset of the register domain alone leaves it unchanged.

Unlike the tables, the mask may be changed in the middle of a page. The four
codes of a pixel always carry the same mask, and each lane switches once,
between two consecutive pixels in stream order. A pixel offered on
``m_tdata`` before ``reg_req`` of the write rises carries the old mask, and
a pixel first offered after ``reg_ack`` carries the new one. In the base and
ECO revisions offset ``0x37`` is outside the map, so an access to it
completes with ``reg_err`` high and read data zero, and has no effect.

11.3 Masks of the ink-mask revision
-----------------------------------

The ink-mask revision is made on the ECO revision's routed databases at both
levels. No cell is added, removed, moved or resized, and every filler and
tap cell stays in place. The nets that the change touches are routed again,
and the router may move neighbouring wires, so the metal and via masks up to
M7 are remade for the lane and for the top. M1 changes although signals
route from M2, because each new V1 via has its enclosure on M1. The
following table gives the layers.

=============================================  ================  ================
Layers                                         ``edh_lane``      ``grapnel_edh``
=============================================  ================  ================
Wells, fins, active, gate, threshold implants  Unchanged         Unchanged
SDT, LIG, LISD, V0                             Unchanged         Unchanged
M1 to M7, V1 to V6                             Remade            Remade
V7, M8, V8, M9                                 Unchanged         Unchanged
=============================================  ================  ================

Sign-off's frozen check of the ink-mask revision holds the base layers, the
clock tree, the ports, the pins, the pin order and the outline to those of
the ECO revision. The gating takes 50.0 ps of setup slack at SS from the
inputs of the lane's output register (95.6 to 45.6 ps in IM3, on the flow's
timing), 28.7 ps of it in the gating ``AO22``, and flat timing of the
ink-mask revision reads +39.9 ps of setup at SS in IM4c. Against the
base, the ECO revision changes every
layer of the lane, because its 43 new cells per lane take the place of
fill, and no layer of the top.
