.. ===========================================================================
.. top_place_outline.rst : top placement and the L's utilization
.. ===========================================================================

###############################
Top placement and the outline
###############################

The first top placement (T1) took its outline from the lane as it then stood,
106.704 x 99.360 um at 54% of its own core. The L came out at 352.944 x
216.000 um with a 123.552 x 86.400 um notch, and the project's floorplan
check read 44.1% over the L against the specification's 54%:

.. code-block:: text

   Area of the L                       65,561 um2
   Utilization over the L                44.1 %

The cause is that the channel, the gaps, the margins and the clearance at
the notch take about a fifth of the L, so a lane sized at 54% inside leaves
the L well below 54%. The plan's own estimate (lanes of about 85 x 80 um for
about 4,400 um2 of content each) already implies about 65% inside a lane. The
lane is now sized at 68% of its own core, which gives 67.2% after rounding to
the row and track grid, and the top's check counts each lane's cells and
SRAMs instead of its outline.

T1 also showed the far lane's inputs as the worst top paths: 470 ps outside,
then 156 ps of top-level wire to lane 2, then about 490 ps inside the lane
before its first register. The lane's input budget became 640 ps, and the
lane's inputs now reach S0 flip-flops through the accept gate alone.

The following table gives the effect.

==============================  ==================  ==================
Figure                          T1                  T2
==============================  ==================  ==================
Lane die, um                    106.704 x 99.360    91.584 x 86.400
Bounding box, um                352.944 x 216.000   306.720 x 190.080
Area of the L, um2              65,561              50,128
Utilization over the L          44.1 %              53.6 %
Worst setup slack, SS           +19.7 ps            +199.5 ps
Worst path                      ``s_tlast`` into    ``m_tready`` into
                                lane 2              lane 0
==============================  ==================  ==================

The picture ``top_place.png`` shows T2, with the notch's blockage at the
north-east corner and the top's cells in the channel.

Both runs place the top against the lane's Liberty view written from its
placed database with ideal clocks, so the lane's own clock tree and routing
are not part of these figures.
