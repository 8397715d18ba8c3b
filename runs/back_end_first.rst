.. ===========================================================================
.. back_end_first.rst : first clock tree and routing of both levels
.. ===========================================================================

###########################################
First clock tree and routing of both levels
###########################################

The lane of run L3 went through the clock tree and global routing (L4, L5)
and into detailed routing (L6). The tree came out unbalanced between the
gated and the free branches:

.. code-block:: text

   183.48  320.91 latency
           137.43 skew          (SS, rise)

Before repair this gave -99.2 ps of hold at SS and -78.9 ps at FF, and hold
repair added 3,896 buffers, mostly on scan links and at the SRAM inputs,
which need 50 ps of hold. The cells rose from 15,503 to 22,630. Taking the
SRAM clock pins off before the tree and joining them to the earliest nearby
register leaf afterwards left them the latest sinks, at up to 321 ps,
because of the wire from the leaf to the pin. ``-balance_levels`` did not
change the skew. Hold repair after global routing stopped in pin access
(DRT-0073), so hold is now repaired at the tree stage only, with a 10 ps
margin. Global routing had no overflow.

Detailed routing converged slowly. The markers went 7,518, 1,456, 1,154,
179, 45, 39, 26, 22 and 21 over nine iterations of 5 to 10 minutes each.
The run was stopped and the router capped at six iterations, so the lane
will end with a few tens of markers until the cause is found.

A trial of the top (T3) on views of the lane after its tree, in a scratch
folder, routed with no marker in about 4 minutes once the lane's LEF
obstructions were clipped to its outline: the lane's M5 straps end 23 nm
beyond its edge, and the bloated obstruction hid the north pins (DRT-0073).
The lanes' internal clock arrival came within -31 to +10 ps of the top
registers' mean. Two faults remain in ``reg_clk``: -60.1 ps of hold at FF,
and leaf nets with up to 264 ps of clock slew at TT (41 pins over 60 ps).

The following table gives the figures.

=======================  ===============  ===============  ===============
Figure                   L4 tree          L5 global route  T3 top trial
=======================  ===============  ===============  ===============
Worst setup slack, SS    +68.3 ps         +44.7 ps         +72.3 ps
Worst hold slack, SS     +15.3 ps         +17.6 ps         -20.4 ps
Worst hold slack, FF     +2.9 ps          -1.6 ps          -60.1 ps
Cells                    22,630           22,630           not read
Overflow                 not run          0                0
Router markers           not run          not run          0
=======================  ===============  ===============  ===============

Not done: the lane's final database, GDS and views, the top on the routed
lane's views, and both sign-off runs. The unbalanced tree is the next fault
to fix, because it drives most of the hold buffers and will also bear on
port-register skew at sign-off.
