.. ===========================================================================
.. lane_place_first.rst : first lane placements, cell count and chains
.. ===========================================================================

#########################################
Lane placement, first RTL and restructure
#########################################

The first full synthesis of ``edh_lane`` (plain-loop resolve, one clock gate
per table row) gave 21,306 cells with 3,367 flip-flops, more than twice the
plan's 9,400 cells per lane. Placement at 54% met the -59 ps bar only just:

.. code-block:: text

   worst setup slack, ss             -54.1 ps
   total negative slack, ss         -184.0 ps
   worst hold slack, ff               -9.4 ps
   standard cells, taps aside        22581

The restructured resolve loop (speculated rows and caps) and 80 more clock
gates on pipeline groups that hold still for many cycles took synthesis to
19,478 cells and placement to +22.2 ps. Every worst path then started at an
input port (``s_tlast`` into the column count, ``s_tvalid`` into the
occupancy count), and the loops had 231 to 270 ps. Two faults remained. The
lane's 3,550 flip-flops did not fit six chains of 550, so the stitcher built
chains of 592, and the top's placement showed 156 ps of wire to the far lane
against the 130 ps that the lane's 600 ps input budget assumed.

The lane was reworked for both. The pack register became the write queue's
tail entry, a counter replaced the stored write addresses, word 0 is read
from S0 so only K and C keep first columns, and the stream inputs reach S0
flip-flops through the accept gate alone. The lane's input budget was raised
to 640 ps to match the measured wire. The following table gives the effect,
from the flow run of each RTL.

=============================  ============  ============  ============
Figure                         First RTL     Restructured  Reworked
=============================  ============  ============  ============
Cells at synthesis             21,306        19,478        16,023
Flip-flops                     3,367         3,550         3,105
Worst setup slack, SS          -54.1 ps      +22.2 ps      +149.5 ps
Worst path starts at           core          ``s_tlast``   core
=============================  ============  ============  ============

The reworked RTL's figures are those of run L3, at the lane outline of
91.584 x 86.400 um (68% of its own core).

The resolve loops were read in every placement. The following lines give the
worst path of each ink's loop in L3, from the flow's loop report, with the
loop registers counted per ink.

.. code-block:: text

   ink  registers   slack ps  worst path
   K           16      252.5  g_ink[0].u_resolve.new_line -> g_ink[0].u_resolve.u_result.q[0]
   C           58      273.4  g_ink[1].u_resolve.u_candidates.q[18] -> g_ink[1].u_resolve.u_result.q[0]
   M           72      262.6  g_ink[2].u_resolve.u_result.q[9] -> g_ink[2].u_resolve.u_result.q[1]
   Y           39      219.2  g_ink[3].u_resolve.u_result.q[4] -> g_ink[3].u_resolve.u_result.q[1]

Every loop path has at least 219 ps of setup slack at SS after placement,
which leaves room for the clock tree and routing.

The picture ``lane_place.png`` shows L3: the four SRAMs along the south edge
in ink order, with the pin channels between K and C and between M and Y held
free for buffers, and the logic in the northern half.
