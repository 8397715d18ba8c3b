.. ===========================================================================
.. interface.rst : ports, registers and reset behaviour
.. ===========================================================================

#####################
Grapnel-EDH interface
#####################

1 Ports of ``grapnel_edh``
==========================

The block has one contone stream and one drop-code stream for each lane, one
register port, two clocks with their resets, and the scan ports. ``LANES`` is
5. The streams follow AXI4-Stream: a transfer takes place in a cycle in which
valid and ready are both high, and valid, once high, is held with its data
until that transfer. The following table gives every port.

====================  =====  ============  ==========  ===================================================
Port                  Dir    Width         Clock       Function
====================  =====  ============  ==========  ===================================================
``core_clk``          in     1                         Pixel clock, 850 MHz
``reg_clk``           in     1                         Register clock, 100 MHz, asynchronous to core_clk
``core_rst_n``        in     1             async       Reset of the core_clk domain, active low
``reg_rst_n``         in     1             async       Reset of the reg_clk domain, active low
``s_tvalid``          in     LANES         core_clk    Contone pixel valid, one bit per lane
``s_tready``          out    LANES         core_clk    Lane accepts a pixel
``s_tdata``           in     32 x LANES    core_clk    Lane ``n`` in bits ``[32n+31:32n]``: Y, M, C, K
``s_tlast``           in     LANES         core_clk    Last pixel of a line
``s_tuser``           in     LANES         core_clk    First pixel of a page
``m_tvalid``          out    LANES         core_clk    Drop codes valid
``m_tready``          in     LANES         core_clk    Formatter accepts the drop codes
``m_tdata``           out    8 x LANES     core_clk    Lane ``n`` in bits ``[8n+7:8n]``: K, C, M, Y levels
``m_tlast``           out    LANES         core_clk    Copy of the pixel's ``s_tlast``
``m_tuser``           out    LANES         core_clk    Copy of the pixel's ``s_tuser``
``reg_req``           in     1             reg_clk     Access request
``reg_we``            in     1             reg_clk     1 for a write, 0 for a read
``reg_addr``          in     16            reg_clk     Register address (section 3)
``reg_wdata``         in     32            reg_clk     Write data
``reg_ack``           out    1             reg_clk     Access complete, one cycle
``reg_rdata``         out    32            reg_clk     Read data, valid with ``reg_ack``
``reg_err``           out    1             reg_clk     Access refused, valid with ``reg_ack``
``scan_en``           in     1             both        Scan shift enable, 0 in the func mode
``scan_in``           in     32            both        Scan chain inputs
``scan_out``          out    32            both        Scan chain outputs
====================  =====  ============  ==========  ===================================================

Chains 0 to 29 run on ``core_clk`` (six for each lane, lane ``n`` on chains
``6n`` to ``6n+5``). Chain 30 runs on ``core_clk`` through the top's own
registers and chain 31 on ``reg_clk``. No chain is longer than 550
flip-flops.

2 Streams
=========

2.1 Contone stream
------------------

A line is the run of pixels of one lane up to and including a pixel with
``s_tlast`` high, and holds 1 to 1,536 columns. ``s_tuser`` is read on the
first pixel of a line only, and marks the first line of a page. The first line
after a reset is treated as the first line of a page whether or not
``s_tuser`` is high. Columns beyond 1,536 are processed as the Grapnel-EDH
specification describes in its section 4.4 and set the lane's ``OVERLONG``
status bit.

Each lane's ``s_tready`` is low:

* while the core domain is in reset, from the cycle in which ``core_rst_n``
  falls (it falls asynchronously),
* in a cycle that begins with 8 of the lane's pixels accepted and not yet
  transferred,
* for at most 16 cycles after the last pixel of a line of fewer than 16
  columns is accepted.

With ``m_tready`` held high and lines of 16 columns or more, every lane
accepts one pixel in every cycle.

2.2 Drop-code stream
--------------------

A pixel accepted in cycle ``t`` is offered on ``m_tdata`` in cycle ``t + 7``,
or in the cycle after the transfer of the pixel before it if that is later. Lanes are independent: each lane's ``m_tready`` holds only that
lane's queue. ``m_tvalid`` is low while the core domain is in reset, from the
cycle in which ``core_rst_n`` falls.

3 Register port
===============

3.1 Access
----------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it samples ``reg_ack`` high. ``reg_ack`` is high for
one cycle, with ``reg_rdata`` and ``reg_err`` valid in that cycle. If
``reg_req`` is still high in the next cycle, that is a new access. Accesses
complete one at a time in the order issued. A write returns ``reg_rdata`` of
zero.

At the rated clocks an access completes within 6 ``reg_clk`` cycles, and the
first access after ``reg_rst_n`` rises within 12. The count starts at the
first ``reg_clk`` edge that samples ``reg_req`` high, which is the first edge
after the rise of ``reg_rst_n`` for a request held through that reset and the
first edge after the one that samples the previous ``reg_ack`` for a request
held from one access to the next. It ends at the edge that samples
``reg_ack`` high. Both bounds follow from the handshake of the Grapnel-EDH
specification, section 6.

3.2 Address map
---------------

Registers are 32 bits wide and each takes one address. ``reg_addr[15:12]``
names a lane, ``reg_addr[11:8]`` must be zero, and ``reg_addr[7:0]`` is the
offset of the register in the lane. A write goes to every lane, whatever the
lane field, except a write of ``STATUS``, which acts only in the named lane. A
read returns the named lane's register. The following table
gives the offsets.

=============  ====================  ======  ==================================================
Offset         Register              Access  Fields
=============  ====================  ======  ==================================================
0x00           ``THRESH_K``          RW      ``[7:0]`` t1, ``[15:8]`` t2, ``[23:16]`` t3
0x08 to 0x0F   ``THRESH_C[0..7]``    RW      As ``THRESH_K``, one row each
0x10 to 0x1F   ``THRESH_M[0..15]``   RW      As ``THRESH_K``, one row each
0x20 to 0x2F   ``THRESH_Y[0..15]``   RW      As ``THRESH_K``, one row each
0x30 to 0x33   ``VOLUME_K..Y``       RW      ``[7:0]`` small, ``[15:8]`` medium, ``[23:16]`` large
0x34           ``INK_LIMIT``         RW      ``[9:0]`` total-ink limit
0x35           ``LATE_CHANGE``       RW      ``[0]`` enable, ``[7:4]`` level (section 3.4)
0x36           ``STATUS``            RW1C    ``[0]`` ``OVERLONG``: a line had over 1,536 columns
0x37           ``INK_MASK``          RW      ``[3:0]`` mask, ink-mask revision only (section 3.5)
=============  ====================  ======  ==================================================

Bits that no field names read as zero and are ignored on write. The reset
values are those of the Grapnel-EDH specification, section 5.

3.3 Outcomes
------------

The following table gives the outcome of every kind of access.

=================================================================  ===========  =========  =================================
Access                                                             ``reg_err``  Read data  Effect
=================================================================  ===========  =========  =================================
Read or write of a register in the map                             0            Register   Write: every lane, but ``STATUS``
                                                                                           the named lane alone
Read, or ``STATUS`` write, with a lane field of ``LANES`` or more  1            0          None
Any offset not in the map, or ``[11:8]`` not 0                     1            0          None
Any access while the core domain is in reset                       1            0          None
=================================================================  ===========  =========  =================================

Requests that meet on one register are settled as follows.

* A table write and a pixel's resolve in the same lane: a resolve in or after
  the second ``core_clk`` cycle after the engine presents the write reads the
  new value (Grapnel-EDH specification, section 3.1). The host cannot place a write on a
  given pixel, so it should write tables between pages.
* A write of 1 to ``OVERLONG`` that the engine presents in cycle ``t``, and an
  overlong column accepted in cycle ``t``: the bit stays set.
* Two accesses never overlap, because the port takes one at a time.
* A write reaches every lane (a ``STATUS`` write its named lane) in the same
  ``core_clk`` cycle, before its
  acknowledge is raised, so a read that follows the acknowledge returns the
  new value.

3.4 Late-change register
------------------------

``LATE_CHANGE`` controls the cap on Y's large drop that the Grapnel-EDH
specification describes in its section 9. In the base revision the offset is
in the map but holds no register: a read returns zero, a write has no effect,
and both complete with ``reg_err`` low. In the ECO revision the register has
the following fields, as it has in the ink-mask revision.

===========  ==========  =====  ==============================================================
Bits         Field       Reset  Function
===========  ==========  =====  ==============================================================
0            ``ENABLE``  0      1: Y fires no large drop on a pixel whose threshold row exceeds
                                ``LEVEL``
7:4          ``LEVEL``   0      Highest threshold row on which Y may fire a large drop
31:8, 3:1                0      Read as zero, ignored on write
===========  ==========  =====  ==============================================================

A read returns both fields as last written, and zero after a core reset,
which clears the register with the tables. A write sets both fields at once.

A ``LATE_CHANGE`` write that meets pixels in flight lands as a table write
does. Y's resolve reads the register in its own cycle, so Y of a pixel that
resolves in or after the second ``core_clk`` cycle after the engine presents
the write uses the new fields, and Y of every earlier pixel the old ones.
The lane pipeline never stalls: a pixel accepted in cycle ``a`` is in S0 in
cycle ``a + 1`` and resolves Y in cycle ``a + 6``, whatever ``m_tready``
does. A write that the engine presents in cycle ``w`` therefore applies to
every pixel of that lane accepted in cycle ``w - 4`` or later and to none
accepted before. K, C and M of the same pixel do not depend on the register.

At the block's ports the cycle ``w`` is not visible, because the write
crosses from ``reg_clk``. There a pixel whose Y resolves before ``reg_req``
of the write rises uses the old fields, a pixel accepted after ``reg_ack``
of the write uses the new ones, and a pixel in between may use either. As
with the tables, the host cannot place a write on a given pixel, and should
change the register between pages. A reset of the register domain alone
leaves the register unchanged, as it leaves the tables.

3.5 Ink-mask register
---------------------

``INK_MASK`` takes inks out of the drop-code stream, as the Grapnel-EDH
specification describes in its section 9.4. It exists in the ink-mask
revision only. In the base and ECO revisions offset 0x37 is not in the map,
and an access to it completes with ``reg_err`` high, read data zero and no
effect, as for any other offset outside the map. Behind the register port,
the lane partition ignores a write of offset 0x37 in those revisions and
reads it as zero, whatever ``STATUS`` holds. In the ink-mask revision the
register has the following fields.

===========  ==========  =====  ==============================================================
Bits         Field       Reset  Function
===========  ==========  =====  ==============================================================
0            ``MASK_K``  0      1: K's drop code leaves the lane as 0
1            ``MASK_C``  0      1: C's drop code leaves the lane as 0
2            ``MASK_M``  0      1: M's drop code leaves the lane as 0
3            ``MASK_Y``  0      1: Y's drop code leaves the lane as 0
31:4                     0      Read as zero, ignored on write
===========  ==========  =====  ==============================================================

A read returns the four bits as last written, and zero after a core reset,
which clears the register with the tables. A write sets all four bits at
once and changes no other register, ``STATUS`` included. A set bit changes
only the code on ``m_tdata``. The lane resolves the ink, carries its error
and counts its coverage as with the bit clear, and the pixel is transferred
with its other codes, ``m_tlast`` and ``m_tuser``.

An ``INK_MASK`` write that meets pixels in flight acts where the output
register takes each pixel, from the output queue or straight from the
pipeline. A write that the engine presents in cycle ``w`` holds from cycle
``w + 2``, so a pixel that the output register takes in cycle ``w + 2`` or
later leaves with the new mask, and one taken in cycle ``w + 1`` or earlier
with the old one. A pixel accepted in cycle ``a`` is taken in cycle
``a + 6`` when the output queue is empty and later otherwise. Every pixel of
that lane accepted in cycle ``w - 4`` or later therefore carries the new
mask, whatever ``m_tready`` does. An earlier pixel carries the new mask if
it still waits behind the output register in cycle ``w + 2``, and the old
one if it is already in the output register, where it keeps its codes until
it is transferred.

At the block's ports the cycle ``w`` is not visible, because the write
crosses from ``reg_clk``. There the following rules hold for each lane.

* The four codes of a pixel always carry the same mask.
* The lane switches from the old mask to the new once, in stream order. No
  pixel with the old mask follows a pixel with the new one.
* A pixel offered on ``m_tdata`` before ``reg_req`` of the write rises
  carries the old mask.
* A pixel first offered after ``reg_ack`` of the write carries the new mask.
  ``reg_ack`` rises more than two ``reg_clk`` periods (20 ns) after cycle
  ``w``, far later than the two ``core_clk`` cycles that the mask needs to
  stand.

Lanes switch in the same ``core_clk`` cycle, each at its own pixel. After
``reg_ack`` only the pixel then held on a lane's ``m_tdata`` can still carry
a drop of a newly masked ink, so the mask can take an ink out in the middle
of a page. A reset of the register domain alone leaves the register
unchanged, as it leaves the tables.

4 Resets
========

The following table gives what each reset does, alone, at the ports.

===============  ==================================================================================
Reset            Behaviour
===============  ==================================================================================
``core_rst_n``   ``s_tready`` and ``m_tvalid`` fall in the cycle it falls. Pixels in flight and in
                 the output queues are dropped, the tables return to their reset values, and the
                 next pixel accepted is column 0 of a new line, the first of a page. A register access that has not completed
                 completes with ``reg_err`` high and no effect, or with its true result if the
                 acknowledge crossed first. While the core domain is in reset, every access
                 completes with ``reg_err`` high. An access whose ``reg_req`` is first
                 sampled by ``reg_clk`` less than 40 ns after ``core_rst_n`` rises may
                 complete with ``reg_err`` high, and a later one is served, because the
                 register side sees the release through a synchronizer.
``reg_rst_n``    ``reg_ack`` falls in the cycle it falls, and an access that has not completed is
                 dropped with no acknowledge. A request raised while ``reg_rst_n`` is low has
                 no effect. A write that was dropped is done whole or not at all, and the
                 host must write again. A request that is still high when ``reg_rst_n``
                 rises is served as a new access. The core domain and its streams run on.
===============  ==================================================================================

The minimum lengths are given below. A shorter reset may leave a handshake
between the domains unfinished.

===============  ==============================================================
Reset            Minimum time low, with both clocks running
===============  ==============================================================
``core_rst_n``   16 ``core_clk`` cycles and 4 ``reg_clk`` cycles (40 ns at
                 the nominal clocks)
``reg_rst_n``    4 ``reg_clk`` cycles and 16 ``core_clk`` cycles (40 ns)
===============  ==============================================================

After ``core_rst_n`` rises, ``s_tready`` rises within 8 ``core_clk`` cycles.
After ``reg_rst_n`` rises, an access raised in the first ``reg_clk`` cycle is
served as usual.

5 Ports of ``edh_lane``
=======================

The lane's ports carry the same prefixes as the top's. All run on ``clk``,
which is ``core_clk``. The following table gives them.

==================  =====  =====  ==========================================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================================
``clk``             in     1      ``core_clk``
``rst``             in     1      Synchronous reset, active high, registered once inside
``s_tvalid``        in     1      As the top, one lane
``s_tready``        out    1      Register output
``s_tdata``         in     32
``s_tlast``         in     1
``s_tuser``         in     1
``m_tvalid``        out    1
``m_tready``        in     1
``m_tdata``         out    8
``m_tlast``         out    1
``m_tuser``         out    1
``cfg_we``          in     1      Table write, one cycle
``cfg_addr``        in     8      Register offset, for writes and reads
``cfg_wdata``       in     32     Write data
``cfg_rdata``       out    32     Register at ``cfg_addr``, two cycles after it is presented
``scan_en``         in     1      Scan shift enable, and test enable of the clock gates
``scan_in``         in     6      Chain inputs
``scan_out``        out    6      Chain outputs
==================  =====  =====  ==========================================================
