.. ===========================================================================
.. spares_mended.rst : spare plan mended in the base, runs L22 to T26
.. ===========================================================================

##############################################################
Spare plan mended in the base, runs L22, L23 and T20 to T26
##############################################################

The first 1.1 base (L21, T19) passed sign-off at both levels, but the
reach check of its islands failed two lane rules, and three other findings
stood against the spare plan. This record gives the causes, the changes to
the plan and the flow, and the runs of the mended base.

1 Findings on L21
=================

The reach check (``make spare-reach-lane``) of L21 ended with:

.. code-block:: text

   FAIL near island            2 of 16289 cells above the SRAM row farther than 12 um from an island, worst g_ink[3].u_linebuf.u_entry.q[2]$_DFF_P_ at 12.05 um, _27170_ at 12.03 um
   FAIL reach above row        46 of 12034 timed cells above the SRAM row without 4 islands within reach, worst _19928_ margin -5.2 um at 106.6 ps, _19933_ margin -5.2 um at 107.5 ps, _19934_ margin -4.9 um at 107.5 ps

The lane's tap columns stand at x = 24.948, 49.896 and 74.844 um. The
lattice points of columns 4 and 6 (51.5 and 74.4 um) lie within half an
island's width of a tap column, so their islands stood 1.5 um east and
1.97 um west of their points, which left gaps of 12.6 and 13.7 um between
columns. The 46 cells out of reach lie on the paths from the inks' result
registers into the output queue (106 to 137 ps of slack), in three groups:
around (48, 65), along the north edge between x = 47 and 60 um above the
top lattice row, and along the east edge by the output register. A regular
lattice cannot serve them: with columns 11.4 um and rows 11.0 um apart, a
cell midway between two islands of a row has its fourth island 16.7 um
away, while 106 ps of slack allows 14.4 um.

Three more findings came from the ink mask (IM1):

* Each island's ``TIEHIx1`` had no output net, so a change that took one
  added a net to a cell that sign-off's frozen check then counted as added
  (run IM0).
* The gating took the code-bit inputs from 105.4 to 64.8 ps at SS, over the
  quarter of their slack that the plan allowed a change. About 31 ps of
  that is the delay of the gating ``AO22``, which is the same wherever the
  spare stands, so no placement of islands can meet such a rule.
* The targets check read 57.1% over the L on the ECO and ink-mask
  revisions, because it counted them on their final databases, tree and
  hold buffers included, against the base's placed lane (54.7%).

2 Changes
=========

* The eight lattice columns stand two to a space between tap columns, at
  x = 6.32, 18.74, 31.16, 43.58, 56.00, 68.42, 78.40 and 88.00 um. The
  north-east corner keeps two islands, since the lattice's column at
  88.00 um now reaches it.
* Eleven islands were added where the cells of L21 lacked them. Each was
  put, one at a time, at the point that brought the most cells within
  reach, with every reach shortened by 2.5 um and the 12 um rule taken at
  11.5 um. A lane now has 49 islands (1,127 spares).
* Each TIEHI drives its own net, ``spare_<island>_high``, without a load.
  The floorplan check fails a TIEHI whose net is missing or loaded, and its
  self-test now spoils one.
* The plan's quarter of slack now bounds the wires to and from the islands.
  The gates that a change adds come on top, and sign-off judges the sum
  (Grapnel-EDH specification, section 10.7.3).
* The targets check measures a revision built on routed databases on the
  base's floorplan and placed lane, with each lane's logic area changed by
  what the revision's final database adds over the base's.

3 L22: slew on the scan enable tree
===================================

L22 was the first build with the new islands. Its reach check passed, but
its sign-off failed the electrical check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 212 s
           fail slew/func/SS: 54 pins over; worst spare_i32_ff_1/SE 0.5172 ns (at most 0.32), spare_i32_ff_0/SE 0.517 ns (at most 0.32)

Every pin over the limit was a spare flip-flop's ``SE``. One buffer,
``place1192``, drove 82 of the lane's 98 spare flip-flops across its east
half. The net had 31 loads after placement, 56 after the tree stage and 91
after global routing: the setup repair after global routing removed four
buffers (RSZ-0059), which merged branches of the scan enable tree after the
electrical repair had split them. In L21 the same net ended with 37 spare
flip-flops and within the limit. The flow now runs the electrical repair
again after the setup repair, ahead of hold repair. In L23 it found one
slew violation there and inserted one buffer, and L23's sign-off passed with
``--release``. T20, the top on L22's views and without the second repair,
passed every check but ``levels``, which read L22's verdict.

4 T21: repeaters out of reach at the top
========================================

T21, the top on L23's views and with the second electrical repair, passed
its placement and routing, but the reach check of the top failed:

.. code-block:: text

   FAIL own cell reach         3 of 1464 timed own cells without an island within reach, worst wire914 margin -36.2 um at 329.4 ps, wire917 margin -25.1 um at 288.5 ps, wire906 margin -19.3 um at 178.3 ps

The three cells are length repeaters that the second repair put on lane 0's
port nets, which run down the west margin from lane 0 to the south-west
ports. They stand at x = 4 um and y = 2 to 37 um, and the nearest island
was the west margin's lowest, at y = 78 um. Pairs of islands were added
to the west margin at three positions, and each top was built through
routing on L23's views:

=====  ==============  ============  =====================================  ==========================
Run    Islands, y um   Setup, ps     Flow's slew report                     Reach check of the top
=====  ==============  ============  =====================================  ==========================
T22    14 and 38       +78.8         ``place674/A`` 333 ps (limit 320)      ``wire840`` short 1.7 um
T23    10 and 30       +78.6         no violation                           ``wire838`` short 1.9 um
T24    20 and 45       +78.4         ``place672/A`` 344 ps,                 not run
                                     ``spare_gap_a3_ff_1/QN`` 326 ps
=====  ==============  ============  =====================================  ==========================

Every pair moved the top's placement. Sign-off's electrical check of T22
failed on ``place674/A`` at 333 ps. Its net is the scan link from
``spare_gap_a3_ff_1`` in the gap between lanes 0 and 1 to the next
flip-flop of chain 31 in the gap between lanes 1 and 2, 100.6 um of wire on
the spare's ``SDFHx1`` output. Repair can upsize that flip-flop, but the
flow sets every spare flip-flop back to ``SDFHx1`` before each legalization
(section 10.7.4 of the specification), so the slew returns. In T21 the same
link was 98.4 um and within the limit.

T23 had no slew violation, and its sign-off with ``--release`` failed
``clocks`` instead:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 321 s
           fail port_skew/func/SS/core_clk: 0.11808 ns (at most 0.0588), spare_west_3_ff_0/CLK at 0.5588, mean 0.4407; 1 of 3 port registers over

The new island's spare flip-flop had become the end of a chain, and so the
register of a scan port, on a leaf 118 ps later than the port's other
registers. In all three tops the repeater of the ``m_tready[0]`` path in
the channel stood in one place, but with 77.6 to 78.8 ps of setup slack
against 104.7 ps in T21, which put it 1.7 to 1.9 um out of reach. The
flow's report of T23 gives the port buffer ``input10`` 14.2 fF of load
against 11.3 fF in T21 and a launch clock 8.0 ps later, so the path's
route moved and not the repeater.

Release 1.1 therefore keeps T21's three west islands and its reach
failure. T25 added a channel island beside the ``m_tready[0]`` repeater to
T23, and its reach check passed, but sign-off's ``clocks`` check failed on
the same port register (93 ps from the mean). T26 made the two west
islands of logic spares alone, with the channel island, and is built by
``make top-final TOP_SPARE_MEND=1``:

.. code-block:: text

   PASS own cell reach         1464 timed own cells, each with an island within reach, least margin 5.9 um (input10, 105.6 ps, reach 14.3 um)
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 314.26, recorded as 305.41 (within 6.11)

Its sign-off with ``--release`` passed every other check, with +105.6 ps
of setup and +8.2 ps of hold. The record fails only because the figures
were recorded on T19. The bench of that run was the top bench of commit
``3cc46d5``. A build with the option in a copy of T26's folder rewrote the
scan stage's database and the DEF byte for byte. T26 is not part of
release 1.1. It became the top of release 1.2, where ``TOP_SPARE_MEND``
defaults to 1 and its ECO and ink-mask tops were built on it (runs table,
section 5).

5 Results
=========

The following table gives the mended base, L23 and T21, against the first
1.1 base, L21 and T19. Figures are sign-off's, from its runs with
``--release``, unless a row says otherwise.

======================================  ==============  ==============  ==============  ==============
Figure                                  L21             L23             T19             T21
======================================  ==============  ==============  ==============  ==============
Verdict                                 SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup slack at SS, ps                   +96.6           +99.4           +111.5          +104.7
Hold slack at FF, ps                    +4.3            +3.5            +10.4           +10.4
Cell area, um2                          2,772.8         2,827.0         305.4           307.1
Spare cells                             920             1,127           690             690
Reach check, failing rules (own)        2               0               0               1
======================================  ==============  ==============  ==============  ==============

The late change on L23 (E12) added 43 cells and rerouted 125 nets, and the
ink mask on E12 (IM3) took 43 spares, rerouted 100 nets and passed sign-off
with ``--release`` at +78.0 ps of setup and +4.5 ps of hold. The release
run of section 4 of the runs table rebuilt L23, T21 and E12 with equal DEF
and netlists.
