.. ===========================================================================
.. spare_links.rst : top spare flip-flops stitched after the working registers
.. ===========================================================================

###############################################
Top spare scan links at placement, T27 and T28
###############################################

1 Finding
=========

The floorplan check holds every scan link into or out of a spare flip-flop
below 90 um of Manhattan distance (Grapnel-EDH specification, section
10.7.4). The placed top of T27, the flow of commit ``1920fcd`` at
1.000 ns, failed it with four links, as T26 had:

.. code-block:: text

   FAIL spare scan links             4: spare_gap_a3_ff_1 to place674 100.5 um, spare_gap_b0_ff_0 to place673 95.5 um, spare_notch_7_ff_1 to place672 98.5 um, spare_strip_2_ff_0 to wire726 116.9 um, longest 116.9 um (spare_strip_2_ff_0 to wire726), limit 90.0 um

2 Cause
=======

The scan stage stitched each chain by nearest neighbour from its
``scan_in`` pin, spares and working registers alike. The working registers
lie in the two gaps and along the channel between them, so the tour took
them first, with a few spares beside them, and reached the islands under
the notch, in the strip, in the west margin and at the far gap last. It
then jumped between those groups. The four loads named above are the
repeaters that the placement stage's electrical repair put on these jumps.
The following table gives the jumps between the flip-flops themselves.

========  ======================  =========================  ==========
Chain     From                    To                         Length um
========  ======================  =========================  ==========
30        ``spare_gap_b0_ff_0``   ``spare_notch_0_ff_0``     101.6
30        ``spare_notch_7_ff_1``  ``spare_strip_0_ff_1``     112.0
30        ``spare_strip_2_ff_0``  ``spare_channel_3_ff_1``   189.3
31        ``spare_gap_a3_ff_1``   ``spare_gap_b3_ff_1``      96.8
========  ======================  =========================  ==========

Chain 30 also began on ``spare_gap_a0_ff_0`` and ended on
``spare_west_2_ff_0``, and chain 31 ended on ``spare_gap_b1_ff_1``, so
three spares were port registers of their chains.

3 Fix
=====

``flow/grapnel_edh/scan.tcl`` orders the working registers of each chain
by nearest neighbour as before and then inserts the spare flip-flops one
at a time, the one nearest the chain first. Each goes into the link where
it adds the least wire while neither of its two links exceeds 45 um, half
the check's limit, and never before the first or after the last working
register. The islands then form short runs, each run entered and left near
a working register or a neighbouring island. The stage warns (FLW-2) when
no link keeps a spare within 45 um, and its report gives each chain's
longest planned link at a spare.

4 Runs
======

Both runs built the lane through placement, its views and the top through
placement with ``make top-place`` at four threads, and ran ``make
floorplan-check-top``. T28 differs from T27 in ``scan.tcl`` alone. The
following table gives the results.

.. code-block:: text

   PASS spare scan links             every link shorter than the limit, longest 43.8 um (spare_notch_1_ff_0 to spare_notch_4_ff_1), limit 90.0 um

=============================  ===============  ===============
Item                           T27              T28
=============================  ===============  ===============
Spare scan links over 90 um    4                0
Longest spare scan link        116.9 um         43.8 um
Longest link, scan stage plan  not reported     44.0 um
Spares at a chain end          3                0
Chain lengths (30, 31)         142, 97          142, 97
Worst setup slack, SS          +72.8 ps         +72.8 ps
Worst hold slack, FF (ideal)   +4.8 ps          +6.8 ps
Utilization over the L         55.5 %           55.5 %
=============================  ===============  ===============

Of T28's 74 links at a spare, 50 join two spares and do not move in the
timed placement. The longest link to a working register grew from 34.6 to
38.1 um in it (``u_cfg_engine.rdata[8]`` to ``spare_strip_0_ff_0``).

The chains were checked against T28's chain file in two ways. A walk of
the placed database from each ``scan_in`` port, through the repair's
buffers to the next ``SI`` pin, reaches ``scan_out`` after the 142 and 97
flip-flops of the file in its order, and the same walk fails on a copy of
the file with two flip-flops swapped. ``make scan-shift-top`` on a netlist
written from T28's placed database, with the placed lane's netlist and
chains, passed all 96 checks of the 32 chains. ``make
floorplan-check-selftest`` still passes.

T28 was not taken through the clock tree or routing, so its port-register
skew, the slew on its spare links after routing and its reach check were
not measured.
