.. ===========================================================================
.. rebuilds.rst : rebuilds that part, and the resolve loops' margin
.. ===========================================================================

###############################################
Rebuilds and the resolve loops' margin, L13-L17
###############################################

A clean rebuild of commit ``267faf7`` on a second machine of the same kind
(15 cores) did not give the layout of L12 and T10. Its lane read +9.1 ps of
setup slack at SS against +18.0 ps, the top's sign-off failed its ``record``
check on cell area, and the late change on that lane read -0.07 ps. Its
placement report equalled L12's (+156.1 ps, 15,499 cells, SLVT 16.0%), so the
builds parted after placement. The same lane's worst setup path had read
+58.8 ps (L10), +18.0 ps (L11, L12) and +9.1 ps, always on a resolve-loop
path from one ink's result to the next ink's, with no change to the loops.
This record gives the cause of both and the fixes, from runs L13 to L15 and
the trials beside them.

1 Where the rebuilds part
=========================

The lane's placement was rebuilt in a new folder on this machine: its DEF
equals L12's byte for byte. The clock-tree stage was then run seven times
from L12's placement database, with L12's scripts, at its pinned four
threads. Three runs wrote a DEF after each step of the stage's repair and
legalization. The following table gives the first eight characters of each
DEF's SHA-256.

==================================  ==========  ==========  ==========
Step                                Run 1       Run 2       Run 3
==================================  ==========  ==========  ==========
Tree built                          eccc0449    eccc0449    eccc0449
Setup repair                        eccc0449    eccc0449    eccc0449
Hold repair                         a4944bba    a4944bba    a4944bba
Legalization                        46a2091b    46a2091b    46a2091b
``optimize_mirroring``              ae211494    ae211494    4ce2366d
==================================  ==========  ==========  ==========

Run 3 mirrored 5,532 cells where runs 1 and 2 mirrored 5,533. The one cell
between them is ``g_ink[0].u_linebuf.g_first_errors.u_first_errors.q[8]``
(orientation N against FN). Four more runs of the stage, one of them with
address-space randomization off and one with the C library's FMA and AVX2
code paths off, split two and two on the same flip-flop, and their reports
agreed to the last digit. Eight runs of ``optimize_mirroring`` alone on the
legalized DEF, read in a new session at one and at four threads, all gave
5,532. The tool therefore breaks a tie in the mirroring cost on state of the
session that is not in the database. One flip-flop turned over changes the
pin positions of its nets, so the detailed router and everything after it
follow a different course.

The second machine's stage reports were not available, so it is not known
which stage parted there. On this machine the clock-tree stage is the first
that varied, and only in this step.

Fix: the clock-tree stage no longer mirrors cells after its repairs. Mirroring
had shortened the wire by 1.4% there (HPWL 94,134 um to 92,857 um in L12). The
placement stage still mirrors, and it gave the same DEF in every rebuild and
in six runs from one database. The thread counts were already pinned: four
for every stage and eight for the detailed router. Three runs of an
intermediate version of the stage, mirroring still in it, happened to agree
at every step, so a few equal runs show little by themselves.

The proof is two clean rebuilds of ``9a88ee7``, each from its own clone with
an empty build folder, run side by side on this machine (L18, T13, E5 and
L18b, T13b, E5b). The following table compares their outputs, with the first
eight characters of each file's SHA-256. The GDS files differ only in the
time stamps of their library and structure records, and are compared with
those set to zero. The SPEF files differ only in their ``*DATE`` line.

=============================  ==============  ==============
Output                         First clone     Second clone
=============================  ==============  ==============
Lane synthesis netlist         89843d99        89843d99
Lane final DEF                 e3db19f4        e3db19f4
Lane final netlist             30e318d9        30e318d9
Lane GDS, no time stamps       103daf28        103daf28
Top synthesis netlist          111942a4        111942a4
Top final DEF                  03f5d1c6        03f5d1c6
Top final netlist              259ad297        259ad297
Top GDS, no time stamps        c9fca597        c9fca597
ECO lane final DEF             4166d915        4166d915
ECO lane final netlist         a1e864a7        a1e864a7
ECO lane GDS, no time stamps   4dc33b71        4dc33b71
=============================  ==============  ==============

Every stage report of the lane, the top and the ECO lane is equal between
the two (``diff -r`` of the report folders), and the lane's final DEF also
equals that of L17, built in the working folder from the same scripts.

2 The resolve loops' margin
===========================

The worst loop path of every run goes from K's or C's result register to the
next ink's result. Two things moved its slack, and neither was the placement
of the loops' cells, whose centres moved by at most 2 um between L10 and L12.

* A delay cell on the loop. Hold repair walks a failing path from its start
  and puts the delay cell on the first driver whose loads have setup slack
  for it. K's result bits also feed the output queue's level registers
  (``u_outq.k_level_s4``), which are clocked later, and in L11 and L12 the
  repair put an ``HB4xp67`` right after K's result register ``q[11]``: 147.3
  ps at SS on a path left with +18.0 ps. It was placed at the clock-tree
  stage, where the placement estimate read that path about 100 ps better than
  the first global route did (L13: +88.6 ps after the tree stage, -10.3 ps at
  the first global route). L10 had no such cell.
* Skew between the inks' result registers. Each ink's result and candidate
  registers hang below clock gates of their own, and the tree builder clocked
  those gates up to 44 ps apart at SS (L10: K's result at 224.8 ps, C's at
  181.2 ps; L12: 193.3 and 162.3 ps; L14x: C's 200.5 ps, M's 162.9 ps). The
  loop paths between inks lose that skew in full.

Fixes, each in the flow's scripts:

* Hold repair keeps a setup margin beside each delay cell's own delay
  (``repair_timing -setup_margin``): 200 ps at the clock-tree stage, which no
  loop path has on that stage's estimate, and 60 ps after global routing. A
  delay cell then goes on the branch to the register that needs it.
* The eight clock gates of the resolve registers are taken off the clock net
  before the tree is built and hang on one ``BUFx16f`` of their own at their
  centre, so the loop paths between inks share their clock path down to it
  and pessimism removal gives back the common part.

The following table gives the lane runs that led there, each with its final
stage report at SS and FF, and beside it a trial with one more buffer on
``cfg_wdata[3]`` inside the lane, before global placement (runs marked x).
Slack is from the flow's final report, sign-off's parasitics aside.

========  =================================================  ============  =======  =======  =======
Run       Flow                                               Worst loop    Trial x  Hold FF  Cells
========  =================================================  ============  =======  =======  =======
L12       flow of ``f2f20a1``                                +18.0         not run  +7.7     18,484
L13       60 ps setup margin on hold repair at both stages   +13.8         not run  +8.3     18,491
L14       hold after global routing alone, 15 ps             +43.5         +53.4    -0.7     18,499
L15       as L14 with 30 ps, loop gates on one tree net      +95.0         +84.4    +19.9    20,882
L16       200 ps setup margin on the tree stage's hold       +77.0         +50.7    +7.3     18,516
L17       as L16, loop gates on a buffer of their own        +114.0        +64.2    +7.5     18,475
========  =================================================  ============  =======  =======  =======

L14 lost its hold on the input ports' paths in routing (-0.7 ps, L14x +0.9 ps
at sign-off), and L15 bought it back with 2,400 more delay cells, so hold is
repaired at both stages again. In L16x the eight gates, hung straight on a
tree net with its other loads, read 68.1 ps at TT, so L17 gives them a buffer
of their own (44.7 ps, L17x 43.6 ps). The late change on L16 (E4, through its
ECO stage) read +77.8 ps on the loops against L16's +77.0 ps.

The loops now keep 64 to 114 ps at SS against 18 ps before, and no delay cell
sits on them. Their slack still moves by 10 to 50 ps between a run and its
trial with one more buffer, on the data paths between the inks' resolve
cells, whose placement follows the rest of the netlist. That is short of the
few picoseconds asked for; a placement region for each ink's loop cone is the
next step and was not tried.

3 Hold inside the lanes
=======================

L12's flat timing gave its worst hold at FF, +3.5 ps, on
``u_cfg_engine.u_sync_request.meta`` at the top, a scan input of the register
port's synchronizer reached from ``u_cfg_engine.rdata[1]``. Inside the lanes
the worst hold in flat timing was +10.5 ps, at the SRAMs' address pins, equal
to the lane's own sign-off.

HOLDFIG

4 The top's reg_clk tree
========================

In T10 the flow's own clock report read 61.0 ps at TT at the input of one
``reg_clk`` tree buffer, against its limit of 60 ps (sign-off's clock pins
30.0 ps). The tree's root stands in the gap between lanes 0 and 1, while the
port and half the registers lie in the gap between lanes 1 and 2, so one tree
net runs round lane 1 westward and another back east, each 95 um between its
buffers. Three trials on L16's views did not fix it, and none is in the flow:

* T11 with double width and spacing on the tree nets over 60 um: the
  detailed router kept 28 violations from its fourth iteration on and was
  stopped.
* T11 with double spacing alone: 69.6 ps at ``wire833/A`` and 60.8 ps at
  ``wire835/A``.
* T12 with a buffer below lane 1, midway on each such net: the strip below
  the lanes has rows only at the gaps, so the buffers were legalized into
  the gaps, and the nets read up to 179.2 ps.

The item stays open. The next step is to build ``reg_clk``'s tree from a root
in the port's gap, with one net round lane 1 to the registers of the other
gap.

5 Not checked
=============

The second machine was not available, so the fix is shown only by rebuilds on
this one. Whether ``optimize_mirroring`` also varies at the placement stage on
other machines is not known.
