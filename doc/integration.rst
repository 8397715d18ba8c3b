.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

#############################
Grapnel-EDH integration notes
#############################

1 Block
=======

``grapnel_edh`` is a hard block with an L-shaped outline. Its bounding box is
the die of the block, and the north-east notch is a placement blockage and a
routing obstruction on every layer, left free for the head-data formatter.
The block holds five hardened ``edh_lane`` partitions and its own channel
logic. Signals use M2 to M7. M8 and M9 carry the block's power grid, and its
supply pins (``VDD``, ``VSS``) are the M9 straps.

2 Clocks and resets
===================

The following table gives what the block expects of its clocks.

============  ===========  ===========  =============================================
Clock         ``func``     ``shift``    Note
============  ===========  ===========  =============================================
``core_clk``  1.176 ns     10 ns        Drives the lanes and the configuration engine
``reg_clk``   10 ns        10 ns        Asynchronous to ``core_clk`` in both modes
============  ===========  ===========  =============================================

Both resets are asynchronous and active low, and each is synchronized inside
the block. Hold each reset low for at least the minimum length in the
Grapnel-EDH interface, section 4, with both clocks running. The two resets
may be asserted and released in any order.

3 Programming
=============

The tables come out of reset with usable values (Grapnel-EDH specification,
section 5). A write reaches every lane at once. Because a write cannot be
placed on a given pixel from the register port, tables should be written
between pages, while no lane holds a pixel in flight. Reads name one lane and
return that lane's copy, so a read-back of every lane shows that all copies
agree.

4 Streams
=========

Each lane has its own contone and drop-code streams with independent
handshakes. A lane accepts one pixel in every cycle while its ``m_tready`` is
high and its lines are 16 columns or longer. The drop codes of a pixel leave
7 cycles after it is accepted when the lane's output queue is empty. The
contone pins lie on the west edge, grouped by lane. The drop-code pins lie on
the notch's inner edges, lanes 0 to 2 on its south edge and lanes 3 and 4 on
its west edge.

5 Timing at the boundary
========================

Port budgets count from the mean clock arrival at the block's registers, as
the following table gives. Inputs are assumed driven by
``BUFx2_ASAP7_75t_L``.

=====================================  ==========  ==========  ==========
Ports                                  Clock       In, max     Out, max
=====================================  ==========  ==========  ==========
``s_tvalid``, ``s_tdata``, ...         core_clk    470 ps      470 ps
``m_tvalid``, ``m_tdata``, ...         core_clk    410 ps      410 ps
``reg_*``                              reg_clk     5.0 ns      5.0 ns
``scan_in``, ``scan_out`` (shift)      both        5.0 ns      5.0 ns
=====================================  ==========  ==========  ==========

Output loads are 4 fF on the streams and 8 fF on the register port.

6 Test
======

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``,
with ``scan_en`` as the shift enable and the test enable of every clock
gate. Chains 0 to 30 run on ``core_clk`` and chain 31 on ``reg_clk``. No
chain is longer than 550 flip-flops. Every scan flip-flop of the kit has an
inverting output, so each flip-flop inverts the shifted data. The chain order
of each level is written by the flow. The four flip-flops of the reset
synchronizers that assert asynchronously are outside the chains.

7 Views
=======

``make views`` builds both levels to GDS and writes the hand-off views: GDS,
LEF, Liberty at the slow, typical and fast corners, the final netlist and
SPEF of each level, under ``build/``. The SDC of each level and mode is
kept in ``constraints/``.
