.. ===========================================================================
.. specification.rst : Grapnel-EDH functional and physical specification
.. ===========================================================================

###################################
Grapnel-EDH halftoner specification
###################################

1 Design
========

Grapnel-EDH is a correlated error-diffusion halftoner. Each lane takes one
contone pixel per ``core_clk`` cycle, with one 8-bit value for each of the
inks K, C, M and Y, and returns a 2-bit drop code for each ink: none, small,
medium or large. The inks are resolved in the order K, C, M, Y. Each ink's
thresholds are taken from a table row chosen by the ink volume that the
earlier inks have already placed on the same pixel, and a total-ink limit caps
the drop. The quantization error of every pixel is carried to the next pixel
and to the next line in the Floyd-Steinberg pattern.

The block holds ``LANES`` identical lanes and one register port. Each lane
halftones one strip of up to 1,536 columns. The following table gives the
levels of the design.

============  ================  =================================================
Level         Module            Contents
============  ================  =================================================
Partition     ``edh_lane``      One lane, four 256x64 SRAMs (one per ink)
Top           ``grapnel_edh``   ``LANES`` lanes, register port, clock crossing,
                                configuration engine, reset synchronizers
============  ================  =================================================

``LANES`` is a parameter of ``grapnel_edh`` only, and is 5. The lane has no
parameter that the top sets. At 850 MHz the block delivers
5 x 850 = 4,250 Mpixel/s.

2 Pixel arithmetic
==================

2.1 Formats
-----------

A contone pixel carries K in ``s_tdata[7:0]``, C in ``[15:8]``, M in
``[23:16]`` and Y in ``[31:24]``, each an unsigned value from 0 to 255. A drop
code is a level from 0 (none) to 3 (large). ``m_tdata`` carries K's level in
bits ``[7:6]``, C's in ``[5:4]``, M's in ``[3:2]`` and Y's in ``[1:0]``.

Errors are 10-bit two's-complement values from -512 to 511. All divisions by
16 below round toward minus infinity, which is an arithmetic shift right by 4:

.. math::

   f_n(e) = \lfloor n \cdot e / 16 \rfloor

2.2 Error shares
----------------

The error ``e`` of the pixel at column ``x`` is shared as follows.

=====================  =================  ========================================
Receiving pixel        Share              Value
=====================  =================  ========================================
Same line, ``x+1``     right              ``f7(e)``
Next line, ``x-1``     below left         ``f3(e)``
Next line, ``x``       below              ``e - f7(e) - f3(e) - f1(e)``
Next line, ``x+1``     below right        ``f1(e)``
=====================  =================  ========================================

The share below takes the remainder, so the four shares add up to ``e``
exactly. Rounding each share down on its own would lose 1.9 levels per pixel
on average, and a flat tone of 3 with a lowest threshold of 43 would never
fire a drop.

2.3 Pre-sum
-----------

The line above is the previous line of the same lane, as long as no start of
page came between them. ``U[x]`` is the error that the line above left at
column ``x``. It reads as zero where ``x < 0``, where ``x`` is at or beyond
the recorded length of the line above, on the first line of a page, and on
the first line after a reset. The recorded length is the number of columns of
that line, saturated at 1,536.

For a pixel at column ``x`` with contone value ``p`` the pre-sum is

.. math::

   s = p + f_3(U[x+1]) + (U[x] - f_7(U[x]) - f_3(U[x]) - f_1(U[x])) + f_1(U[x-1])

A column at or beyond 1,536 takes all three line-above terms as zero. The
pre-sum lies between -288 and 543 and is held in 11 bits.

2.4 Resolve
-----------

The value is ``v = s + c``, where ``c`` is ``f7`` of the previous pixel's
error on the same line and 0 for the first pixel of a line. The value lies
between -512 and 766 (11 bits, signed).

For ink ``i`` the coverage ``cov`` is the sum of the drop volumes that inks
before ``i`` chose on the same pixel (0 for K, at most 765 for Y). The
threshold row is ``r = min(cov >> 5, 15)``. K has one row, C eight rows (its
coverage is one volume, at most 255), and M and Y sixteen rows each.

The level is found in three steps.

1. ``n`` is the number of the row's thresholds ``t1``, ``t2``, ``t3`` that
   the value reaches (``v >= t``), counted one by one, so the thresholds need
   not be in order.
2. The level ``L`` is the largest ``l <= n`` for which ``l = 0`` or
   ``cov + V[i][l] <= LIMIT``, where ``V[i][l]`` is the ink's volume for
   level ``l`` (``V[i][0] = 0``) and ``LIMIT`` is the total-ink limit.
3. The error is ``e = v - V[i][L]``, saturated to the range -512 to 511.

The drop code of the ink is ``L``. The late change (section 9) adds one rule
between steps 1 and 2 for Y.

3 Lane pipeline
===============

The pipeline has no stall inside it. Every stage holds a valid bit, and a
stage without a valid pixel changes no loop or line-buffer state.

=====  ==================  =========  =========  =========
Stage  K                   C          M          Y
=====  ==================  =========  =========  =========
S0     Input register      Input      Input      Input
S1     Pre-sum             Skew       Skew       Skew
S2     Resolve             Pre-sum    Skew       Skew
S3     Deskew              Resolve    Pre-sum    Skew
S4     Deskew              Deskew     Resolve    Pre-sum
S5     Deskew              Deskew     Deskew     Resolve
S6     Output register     Output     Output     Output
=====  ==================  =========  =========  =========

A pixel accepted in cycle ``t`` (``s_tvalid`` and ``s_tready`` both high)
appears on ``m_tdata`` with ``m_tvalid`` high in cycle ``t + 7`` when the
output queue is empty. ``m_tlast`` and ``m_tuser`` carry the pixel's own
``s_tlast`` and ``s_tuser``.

The resolve stage of each ink is a loop of one cycle: the carried error of
one pixel enters the value of the next pixel in the next cycle. Coverage, the
threshold row and the cap depend on the previous ink's level, which is
resolved one cycle earlier. The implementation computes the four candidate
rows and caps in the previous ink's resolve cycle, one for each level that
ink may choose, and registers them. The resolve cycle then selects one with
the previous ink's registered level. Those candidates read the volume table
and the ink limit as they will stand in the next cycle, with a configuration
write of the current cycle forwarded, so that the outputs equal those of a
plain loop in every cycle, while the tables are written too. The late-change
register is read in Y's own resolve cycle and needs no forwarding
(section 9.3).

3.1 Configuration timing
------------------------

A table write that the configuration engine presents on ``cfg_*`` in cycle
``t`` is registered at the lane's input in cycle ``t + 1`` and is held in the
table from cycle ``t + 2``. A resolve stage in cycle ``t + 2`` or later reads
the new value, and one in cycle ``t + 1`` or earlier the old one. Every table
value that a resolve uses is read in that resolve's own cycle. This includes
the coverage: ink ``i`` takes the coverage that ink ``i-1`` used, plus ink
``i-1``'s volume for its chosen level as the volume table stands in ink
``i``'s resolve cycle.

3.2 Output queue and flow control
---------------------------------

Each lane has an output queue of 8 entries behind its pipeline, the output
register included. ``m_tready``
drives only this queue. An empty queue adds no cycle: the pixel leaving S5
loads the output register directly. The lane counts the pixels in S0 to S5
and in the queue, and holds ``s_tready`` low in a cycle that begins with 8 of
the lane's pixels accepted and not yet transferred. With ``m_tready`` held high a lane accepts one pixel in
every cycle, apart from the line-turnaround stall of section 4.3.

4 Line buffer
=============

4.1 Word format
---------------

Each ink of each lane has one 256x64 single-port SRAM holding the errors of
the line above. Word ``w`` holds the errors of columns ``6w`` to ``6w+5``;
column ``6w+k`` lies in bits ``[10k+9:10k]``. Bits ``[63:60]`` are written as
zero. The SRAM gives read data one cycle after the address is presented.

4.2 Access schedule
-------------------

Every word is read once and written once per line, so the single port is
busy in two of every six cycles. The unpack logic keeps a window of the
previous, current and next words, so that columns ``6w-1`` and ``6w+6`` are
at hand for the pixels of word ``w``.

* Word ``w+1`` is read when the pre-sum stage of the ink holds column
  ``6w+1``. Its data is registered and is in the window ahead of column
  ``6w+5``, the first that needs it.
* Word 0 of every ink is read while the line's first pixel is in S0. K keeps
  the errors of columns 0 to 2 of every line in registers, and C those of
  columns 0 and 1, because their pre-sums come too soon after that read. M
  and Y take every error from the SRAM.
* The line-above terms are selected, masked beyond the recorded length and
  registered one stage ahead of pre-sum.
* No read is issued beyond word 255. A read of word ``w+1`` that no column
  of the line needs is skipped where the line's end is known in time: for M
  and Y, when column ``6w+1`` is the line's last pixel or the last pixel is
  already in a stage between S1 and the ink's pre-sum. Otherwise, and
  always for K and C, the word is read and its data goes unused.
* A word is complete when its sixth error leaves resolve, or when the error
  of the line's last pixel does. Unused slots of the last word are written
  as zero. Words are written in line order, so a counter gives the address.
* A read and a write in the same cycle give the read priority. Up to two
  complete words wait for the port: one in the pack register and one in a
  queue entry behind it. Two are needed at a line change, where the last two
  words of one line wait behind the first reads of the next.

4.3 Line turnaround
-------------------

A read of a word for the next line must come after the write of that word by
the line before. At full rate this holds for every line of 16 columns or
more. After a line of fewer than 16 columns the lane holds ``s_tready`` low
until that line's writes are done, so that every line length from 1 to 1,536
gives the result of section 2. The pre-sum of a word ``w`` whose write is
still queued never takes stale data from the SRAM.

4.4 Overlong lines
------------------

A column at or beyond 1,536 is resolved with zero line-above terms, its error
is not written, and it sets the sticky ``OVERLONG`` bit of the lane's status
register from the second cycle after it is accepted, whether or not its codes
have left the lane. The recorded length of that line is 1,536, so the next line reads
no column beyond 1,535.

5 Tables
========

Every lane holds its own copy of every table, and a write reaches every lane
at once. A write of 1 to ``OVERLONG`` clears it in the named lane alone. The following table gives their contents and reset values.

=================  ==========================================  ======  ==================
Table              Contents                                    Bits    Reset value
=================  ==========================================  ======  ==================
Threshold, K       1 row of ``t1``, ``t2``, ``t3``, 8 bits     24      43, 128, 213
Threshold, C       8 rows                                      192     43, 128, 213
Threshold, M       16 rows                                     384     43, 128, 213
Threshold, Y       16 rows                                     384     43, 128, 213
Volume             4 inks x 3 levels x 8 bits                  96      85, 170, 255
Ink limit          10 bits                                     10      1,023
Status             ``OVERLONG`` sticky bit                     1       0
=================  ==========================================  ======  ==================

The table registers are written through clock gates, one for each row. A
gate opens in the cycle of its row's write and while the lane's reset is
asserted. In the shift mode every gate is open.

6 Register port and configuration engine
========================================

The register port runs on ``reg_clk``. An access is a request held until it
is acknowledged, as the Grapnel-EDH interface describes in its section 3. A write to a lane
register crosses to ``core_clk`` through a four-phase request and
acknowledge handshake with two-stage synchronizers on both sides. The
address and data are held stable in ``reg_clk`` registers while the request
is up. The configuration engine in the ``core_clk`` domain then presents the
write to every lane through one register stage (``cfg_we``, ``cfg_addr``,
``cfg_wdata``). The engine registers one write enable for each lane, and a
``STATUS`` write enables only the lane that its address names. The register
port refuses a ``STATUS`` write to a lane of ``LANES`` or more, as it refuses a
read.

A read names one lane in its address. The engine presents the address to all
lanes, captures the named lane's ``cfg_rdata`` after its fixed read latency,
and holds it while its acknowledge is up. The held read data has no reset, so
a core reset during a read cannot change it while the register side samples
it.

7 Resets
========

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active-low resets, one for
each clock domain. Each passes through a synchronizer of two flip-flops that
asserts asynchronously and releases on the second clock edge. That output
gates the ports at once (``s_tready`` and ``m_tvalid`` for the core reset,
``reg_ack`` and the request toward the core domain for the register reset), so
no transfer is accepted or completes from the cycle in which a reset asserts.
Its assertion then passes through two more flip-flops of the same domain, and
only that copy drives the synchronous resets, so that no register can load a
partial value from an asynchronous edge. Apart from those two flip-flops, the
asynchronous output reaches only the gated ports and, for the register reset,
the first flip-flop of the configuration engine's two-flop request
synchronizer. Each lane registers the core reset once more before use.

Logic behind the synchronizers uses synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous reset. The reset synchronizer flip-flops are
the only flip-flops outside the scan chains.

The behaviour of each reset at the ports, and each reset's minimum length,
are given in the Grapnel-EDH interface, section 4.

8 Clocks and modes
==================

The following table gives the clocks in each mode.

============  ==========  ============  ===========  ===========================================
Clock         Port        ``func``      ``shift``    Domain
============  ==========  ============  ===========  ===========================================
``core_clk``  core_clk    1.176 ns      10 ns        Lanes, configuration engine, core side of
                                                     the crossing
``reg_clk``   reg_clk     10 ns         10 ns        Register port, register side of the
                                                     crossing
============  ==========  ============  ===========  ===========================================

The clocks are asynchronous in both modes. The setup uncertainty is 35 ps and
the hold uncertainty 8 ps. Timing is signed off at SS, 0.63 V, 100 C for
setup and at SS and FF for hold, with 5% on-chip variation early and late.
The SRAM has only a typical model, so its arcs carry a derate of 10%. In
``shift`` ``scan_en`` is 1. Scan chains never mix the two domains.

9 Late change
=============

9.1 Function
------------

The late change caps Y's drop for a low-bleed ink set. It is controlled by
the ``LATE_CHANGE`` register of each lane, which holds an enable bit and a
4-bit level (Grapnel-EDH interface, section 3.4). While the enable is clear
the register has no effect. While it is set, Y may not fire a large drop on a
pixel whose threshold row ``r`` exceeds the level. ``r`` is the row of
section 2.4, taken from the coverage that K, C and M placed on the pixel.
The rule sits between steps 1 and 2 of section 2.4, for Y only:

* if the enable is set and ``r > level``, ``n`` is replaced by
  ``min(n, 2)``.

Steps 2 and 3 then run unchanged. The ink limit can therefore still lower the
drop below medium, and the error is that of the level ``L`` actually fired.
That error is carried to the next pixel and shared to the next line like any
other. Because the late cap acts on ``n`` before the ink-limit cap, the drop
fired is the largest level no higher than medium that the limit allows. With
volumes that rise with the level this is the lower of the two caps. With a
medium volume above the large one, a pixel whose large drop would fit the
limit can fall to a small drop or none.

The following table gives the outcome for a pixel on which Y reaches all
three thresholds, with the enable set. It holds for any order of Y's volumes.

==================  ==========================================  ==========================
Row ``r``           Ink limit                                   Y fires
==================  ==========================================  ==========================
``r <= level``      Any                                         As section 2.4
``r > level``       Medium fits                                 Medium
``r > level``       Medium does not fit, small fits             Small
``r > level``       Neither fits                                None
==================  ==========================================  ==========================

K, C and M are never affected. A level of 15 never caps, because ``r`` is at
most 15. A level of 0 caps every pixel whose Y coverage is 32 or more.

9.2 Revisions
-------------

Three revisions are delivered (section 9.4.5). The base revision lacks the late
change: its ``LATE_CHANGE`` register reads as zero and ignores writes, and Y
follows section 2.4 alone. The ECO revision adds the change to every lane. A
register write that lands while pixels are in flight follows the timing of
section 3.1, as the Grapnel-EDH interface gives in its section 3.4.

9.3 Implementation
------------------

Each lane holds the register in its table block at offset ``0x35``. The
following table gives its flip-flops.

=============  ====  =====  =================================================
Field          Bits  Reset  Clock
=============  ====  =====  =================================================
Enable         1     0      ``clk``, ungated, with a load enable
Level          4     0      ``clk``, ungated, with a load enable
=============  ====  =====  =================================================

The five flip-flops are cleared by the lane's registered reset and loaded
from the registered configuration write, as the table rows are, so a write
presented in cycle ``t`` holds the new value from cycle ``t + 2``. A read
of the offset returns bit 0 and bits 7 to 4 of the register and zeros
elsewhere. Each field bit is ORed into the input of the table block's read
data register (``cfg_rdata``), after the gate that clears it in reset, so
the read keeps the timing of the other offsets.

The flip-flops are ``SDFHx1`` cells on an existing ungated leaf of the
lane's clock tree (``clknet_leaf_9_clk_regs``), so the change adds no clock
gate. They join scan chain 2 between positions 13 and 14, after
``u_tables.write_data[6]``, which is the link nearest them whose two
flip-flops share that leaf. Their scan enable comes from an existing net
driven by a buffer, since a branch that a hold delay cell drives cannot take
five more loads within the slew limit. Chain 2 grows from 517 to 522
flip-flops, which is the longest chain of the lane and stays below 550 (run
E3). Every chain still ends at the lane's own scan ports. Setup and hold of
the leaf's other sinks are checked again at both corners by sign-off.

The cap acts in Y's resolve cycle (S5). Y's candidate register, loaded in
S4, holds for each of M's four levels a threshold row index and the
allowance of the large drop. Each of the four candidates gets its own 4-bit
compare of its registered row index against the level, qualified by the
enable, and the result gates that candidate's registered large-drop
allowance. M's registered level then selects among the gated allowances as
before, which equals gating the one that it selects. The level choice falls
to the medium level, or lower where the ink limit says so, and the error
select follows the chosen level. Because the register is read in the
resolve cycle itself, and not in S4 with the candidates, no forwarding of a
pending write is needed.

Each compare is a carry chain on the inverted row index (one ``OA332x1``
and two ``MAJx2`` cells), and each gate is one cell placed after the
allowance's existing inverter, or an inverter and an ``AO21x1`` on the
register's inverted output. The compares start from registers (the
candidate rows and the new register) and end at the level choice, in
parallel with the threshold-row read and the three threshold compares. They
stay off the loop's carried-error path, so the loop remains one cycle and
the latency remains 7 cycles. The cap never gates a threshold compare. The
nets of the candidate rows gain one pin each. Every loop path of the five
lanes must keep positive setup slack at SS with OCV after the change, as
before it.

The change is made in every lane, because the lane is one hardened
partition and a register at the top would need five new pins on it. The ECO
may add, remove, move or resize 400 instances in all, which is 80 in each
lane. The routed lane is filled end to end, so every new cell takes the
place of fill, and the fill cells removed and added count against the same
limit. The following table gives the count of each lane (run E3).

==========  =====  ====  ===
Change      Logic  Fill  All
==========  =====  ====  ===
Added       43     6     49
Removed     0      27    27
Moved       0      0     0
Resized     0      0     0
Total                    76
==========  =====  ====  ===

The five lanes change 380 instances. The ECO script counts every instance
of the lane against the base database and fails above 80. Sign-off's goal
``eco_cells_changed`` holds the logic cells alone, from its ``frozen``
check, to the same limit.

9.4 Ink mask (second change)
----------------------------

The ink mask takes inks out of the drop-code stream while their printheads
are out of service. It is the second change and makes the third revision,
which is built on the ECO revision as a metal-only change from the spare
cells of section 10.7. It is controlled by the ``INK_MASK`` register of each
lane, which holds one bit for each ink (Grapnel-EDH interface, section 3.5).

9.4.1 Function
~~~~~~~~~~~~~~

While an ink's bit is set, that ink's drop code leaves the lane as 0 (none).
The ink's quantizer, its error, the coverage that later inks see and the
total-ink limit are unchanged, so the other inks and the following pixels
come out as they would with the ink printed. The pixel is transferred as
usual, with the codes of the other inks, ``m_tlast`` and ``m_tuser``. A clear
bit has no effect. The following table gives the bits.

=====  =====  ==================
Bit    Ink    ``m_tdata`` bits
=====  =====  ==================
0      K      ``[7:6]``
1      C      ``[5:4]``
2      M      ``[3:2]``
3      Y      ``[1:0]``
=====  =====  ==================

Y's code is masked after the late change of section 9.1 has chosen it, so a
masked Y leaves as 0 whatever the ``LATE_CHANGE`` register holds.

9.4.2 Point of action and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask acts at the output register of section 3.2, on each code as the
register takes it, whether from the output queue or straight from S5. A code
that waits on ``m_tdata`` for ``m_tready`` is therefore never changed, as
AXI4-Stream requires, and a code still waiting behind the output register
when the mask is set does not leave with the masked ink. The input of the
output queue was the other choice. It would leave waiting codes as they
were, and it has no single net to gate for Y, because the synthesized output
register takes Y's code for the straight path from logic of its own (run
L12).

The register is written like a table row (section 3.1). A write that the
configuration engine presents in cycle ``w`` is held in the register from
cycle ``w + 2``. The output register applies the mask that stands in the
cycle in which it takes a code. A code taken in cycle ``w + 2`` or later,
which ``m_tdata`` shows from cycle ``w + 3``, carries the new mask, and a
code taken in cycle ``w + 1`` or earlier carries the old one and keeps it
until it is transferred. Each code waiting behind the output register takes
the mask that stands in the cycle in which the register takes it. The
register takes the four codes of a pixel in one cycle and takes pixels in
stream order, so the codes of a pixel always share one mask, and a write
switches each lane once, between two consecutive pixels. The Grapnel-EDH
interface gives the outcome for pixels in flight and at the block's ports in
its section 3.5.

9.4.3 Register
~~~~~~~~~~~~~~

Each lane holds the register in its table block at offset ``0x37``. The
following table gives its flip-flops.

=============  ====  =====  =================================================
Field          Bits  Reset  Clock
=============  ====  =====  =================================================
Mask           4     0      ``clk``, ungated, with a load enable
=============  ====  =====  =================================================

The four flip-flops are cleared by the lane's registered reset and loaded
from the registered configuration write, as the table rows are. A read of
the offset returns bits 3 to 0 of the register and zeros elsewhere. Each bit
is ORed into the input of the table block's read data register
(``cfg_rdata``) after the gate that clears it in reset, as the late-change
register's bits are. A core reset clears the register with the tables, and a
reset of the register domain alone leaves it unchanged.

Offset ``0x37`` is defined at the lane's configuration ports in every
revision. In the base and ECO revisions no register answers it, so a write
changes nothing and a read returns zero, whatever ``STATUS`` holds. Every
register's decode compares all eight offset bits, ``STATUS`` (``0x36``)
included, so no existing logic acts at ``0x37`` and the new register needs
no gate to keep it apart. The second patch models the offset in full in the
RTL, the reference and the model, and sign-off's equivalence holds the
netlists to it.

The register port at the top refuses offset ``0x37`` in the base and ECO
revisions, as it refuses every offset outside the map. In the ink-mask
revision its offset decode accepts ``0x37`` as well.

9.4.4 Implementation from spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane makes the change from its own spare cells, with the logic in the
following table. ``match_n`` is low when the registered offset is ``0x37``,
``load`` is the write of the offset, ``read`` its read with the lane's reset
low, and ``take`` the output register's own condition for taking a code
(``m_tvalid`` low or ``m_tready`` high, with a code at the head of the queue
or in S5).

=======================  ==============================================  ==========================  ==============================
Part                     Logic                                           Spare cells                 Islands
=======================  ==============================================  ==========================  ==============================
Offset decode            ``match_n`` from four NAND2 on pairs of         5 NAND2, 4 NOR2,            Over the table block
                         address literals, two NOR2 and one NAND2,       1 or 2 INV
                         ``load = NOR2(match_n, we_n)``, ``load_n``,
                         ``read = NOR2(match_n, rst)``
Register, 4 bits         ``D = NOR2(rst, AO22(load, data_n, load_n,      4 SDFH, 4 AO22, 4 NOR2,     By the output register
                         q_n))`` on each spare flip-flop, and an         4 INV
                         inverter for the true bit
Read-back, 4 bits        ``cfg_rdata`` input OR (``read`` AND bit), an   4 AO22                      Over the read data register
                         AO22 with the old input on both inputs of
                         its second pair
Output gating            ``take`` through one buffer, per ink            1 BUF, 4 NAND2, 8 AO22      By the output register
                         ``g = NAND2(bit, take)``, per code bit
                         ``D = AO22(D, g, 0, 0)`` at the output
                         register's input
Total                                                                    43 or 44, 4 flip-flops      At least four, for 16 AO22
=======================  ==============================================  ==========================  ==============================

The address literals are the true outputs of bits 0, 2, 4 and 5 from the
inverters that already sit on the registered address, as the late change
used them, the ``QN`` outputs of bits 3, 6 and 7, and bit 1 through a spare
inverter where no inverter exists. ``we_n`` is the ``QN`` output of the
registered write enable. The table block has no read enable, because its
read data register takes the addressed value in every cycle, so ``read``
needs only the registered reset of true polarity (``rst``). That net exists
in E3, where the late change found it without adding an inverter, and the
ink-mask stage finds it by the same query.

``take`` is the net that drives the ``OA211x2`` in front of each
output-register bit. In E3 its nine loads are the data gates of the output
register alone, and it drives no pointer, count or valid logic. The four
gating NAND2 cells hang on one spare ``BUFx4``, whose input adds 0.53 fF to
``take``. Where a later netlist has no such net, up to five more spare gates
make it from ``m_tvalid``, ``m_tready``, the queue count and S5's valid bit.
They tap ``m_tvalid``'s register output and the ``m_tready`` input each
through a spare ``BUFx4``, so that each port's path gains one buffer input.

Each output-register bit gains one ``AO22x1`` in front of its input. The
following table gives the setup slack at SS of the paths that the gating
touches, from OpenSTA sessions on E3's lane and on T10 timed flat with L12's
lanes, before and after the gating is edited into the netlist with 5 um of
wire on every new net. Both are estimates (section 9.4.5).

=============================  ===============  ===============  =====================  =====================
Endpoints                      E3 before (ps)   E3 after (ps)    T10 flat before (ps)   T10 flat after (ps)
=============================  ===============  ===============  =====================  =====================
Output-register inputs         186.3            149.7            93.1 (lane 3)          61.7 (lane 3)
Paths through ``take``         346.3            323.4            93.1 (lane 3)          61.7 (lane 3)
``m_tvalid`` port              89.2             89.2             284.0 (lane 0)         284.0 (lane 0)
``m_tvalid`` register input    533.9            533.9            284.0 (lane 3)         284.0 (lane 3)
=============================  ===============  ===============  =====================  =====================

In T10 the least slack through ``take`` is on the path from the block's
``m_tready`` port into the farthest lanes, where the top's wire from the
notch is longest. The gating takes about 31 ps of it, which is a gate delay
and not island distance, and the ink-mask revision's sign-off, flat timing
included, judges the result. In IM3 the gating took the code-bit inputs
from 95.6 to 45.6 ps at SS in the lane's own timing (OpenSTA sessions on
E12 and IM3, worst path from ``m_tready`` through ``take``). The gating
``AO22`` takes 28.7 ps of that. The loads of the new nets take the other
21.3 ps, within the quarter of 23.9 ps that section 10.7.3 allows the
wires, and most of it is the tap of ``take``, which slows its inverter and
the next gate by 14.6 ps. Flat timing reads +47.1 ps of setup at SS in IM3c, and +39.9 ps in
IM4c, on the same path from ``m_tready[3]`` with the top of release 1.2. The ink-mask stage's
own timing report gives each group's gate and wire cost from its worst path
after the change, with the delay through the spares taken into use as the
gate cost, and judges the wires against the quarter. On IM3's lane it reads
28.4 ps in gates and 21.5 ps in wires for the code-bit inputs, within the
23.9 ps allowed. The wire cost is the slack before less the slack after and
the gate cost. The worst path before the change and the worst path after it
are found separately and are not paired by start and end, so where the worst
path moves, the wire cost also holds the difference between the two paths.
The report's header says so. The report stops on a pin of a taken spare that
it cannot pair with the same spare's other pin, and ``make
mask-report-selftest`` shows it stop on a path that starts at the output of
the taken buffer on IM4's routed lane. The register's load and read paths are like
those of the late-change register, which have over 700 ps in E3. The change
touches no resolve loop, and the latency remains 7 cycles.

The four spare flip-flops nearest the output register become the mask. They
already hang on ungated leaves and sit in scan chains, so the change adds no
clock sink and no scan link. Only their ``D`` input moves from the tie cell
to the new logic, and their ``QN`` output gains loads beside the next
flip-flop's scan input.

At the top, the offset decode accepts ``0x37``. In T41's netlist the term
that refuses it is an ``AND3x1`` of ``reg_addr`` bits 0, 1 and 2 on input
``A2`` of the ``OA211x2`` that ORs it with bit 3 and ANDs the result with
bits 4 and 5. That input moves to the ``TIELOx1`` of the nearest island in
the gap between lanes 0 and 1, 11.2 um from the gate. This removes the term,
and the ``AND3x1`` is left without a load. Offsets ``0x38`` to ``0x3F`` stay
refused through bit 3 of the same gate. The register port's compare against
``STATUS`` carries a keep attribute, so that synthesis cannot take ``0x37``
as a don't-care of it, and a write of ``0x37`` to a lane field of ``LANES``
or more is accepted after the change, as the patched RTL has it (run IM9
showed the fault without the attribute).

The metal-only stage finds every object by query on the ECO revision's
databases: ``take`` from the output register's data gates, the literals,
``we_n`` and ``rst`` from their registers, the spares by their distance to
those, and the top's term from the register port's offset decode. Spares,
tie cells and tie nets are dont_touch (section 10.7.4), and OpenROAD refuses
to edit them. On L12's database it stops with ODB-0370 on a term of a
dont_touch instance, and with ODB-0372 and ODB-0373 on a dont_touch net. The
stage therefore clears dont_touch on each spare that it takes and on each
tie net that it cuts or joins, makes the edit, and sets dont_touch again. It
writes the list of the spares it took, which the floorplan check reads.

No cell is added, removed, moved or resized at either level. Every cell,
filler and tap cell stays in its place. Each read-back AO22 takes the old
``cfg_rdata`` input on both inputs of its second pair, so the lane's change
needs no ``TIEHIx1``. At the top a term cut by a one would take the island's
TIEHI through its own net (section 10.7.4). Signals route from M2 upward in every run of both levels
(section 10.5), but each new ``V1`` via has its enclosure on ``M1``, so M1
changes at the pins that the change joins (92 vias in run IM0). The layers
below M1 (wells, fins, active, gate, the threshold implants, SDT, LIG,
LISD and V0) stay as they are, which sign-off's frozen check of the base
layers holds. Its layer list names V7, M8, V8 and M9, which no net of the
change reaches. The touched nets are routed again on the ECO revision's
routed databases, and the router may move neighbouring wires, so the masks
of M1 to M7 and V1 to V6 are remade for the lane and for the top. Sign-off's
frozen check holds the base layers, the clock tree, the ports, pins, pin
order and outline against the ECO revision, and ``eco_cells_changed`` is 0.

The function is a second patch on the ECO revision's copy of the RTL and
model. It covers the table block (register, decode and read), the output
queue (the mask at the output register), the lane's wiring and the register
port's decode. Sign-off proves the netlists of both levels against the
patched RTL.

9.4.5 Revisions and runs
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.2 deliver three revisions, which the following table gives.

==========  =======================  ==================================  ===========================  ==================  ==================
Revision    Function                 Built as                            Layers changed from the      Offset ``0x35``     Offset ``0x37``
                                                                         revision before
==========  =======================  ==================================  ===========================  ==================  ==================
Base        Sections 2 to 8          From the RTL, with the spare        Not applicable               Reads zero,         Refused
                                     cells of section 10.7                                            ignores writes
ECO         Base and the late        ECO stage on the routed base        Every layer of the lane      ``LATE_CHANGE``     Refused
            change (section 9.1)     lane, 43 new cells per lane in      (new cells), none at the
                                     place of fill                       top
Ink mask    ECO and the ink mask     Metal-only stage from spare cells   V1 to V6 and M1 to M7 at     ``LATE_CHANGE``     ``INK_MASK``
            (section 9.4)            on the routed ECO lane and top      both levels
==========  =======================  ==================================  ===========================  ==================  ==================

Each revision is built on the routed databases of the one before it, in
three runs:

* the spare base, both levels from the RTL with the islands of section 10.7,
* the late change, the ECO stage of section 9.3 on the spare base lane, and
  the top on the ECO lane's views,
* the ink mask, the metal-only stage on the late change's lane and top.

The late change's stage finds its clock leaf, scan enable and chain link by
query, so it runs unchanged on the spare base. The netlist names and figures
of sections 9.3, 9.4 and 10.7 that cite L12, T10 or E3 come from runs
without spares, whose placement, chains, tree and hold buffers all differ
from the 1.1 base. They are estimates, and each one is recomputed by the
same queries on the 1.1 databases before the revision is signed off.

10 Size, floorplan and budgets
==============================

10.1 Size and lane count
------------------------

The first full synthesis counted each lane and set the lane count. The
following table gives the counts of the current RTL from the flow's own
synthesis at the slow corner, with the four SRAMs apart.

==========================  ================  ================
Item                        Per lane          Block, 5 lanes
==========================  ================  ================
Cells at synthesis          16,023            about 81,000
Flip-flops                  3,105             15,702 (177 at top)
Standard-cell area          2,492 um2         12,460 um2
SRAMs                       4 (2,809 um2)     20 (14,045 um2)
==========================  ================  ================

Every permitted lane count lies above the planned estimate of 48,000
cells: four lanes would give about 65,000, which is the nearest. The block
keeps five lanes, because four deliver 4 x 850 = 3,400 Mpixel/s, below the
4,250 Mpixel/s that the block must sustain. Most of the excess over the
plan's 9,400 cells per lane comes from the line buffers' read windows and
write queue, the speculated candidates of the resolve loops, and the
buffering that synthesis adds at this clock.

10.2 Outline
------------

The block's starting utilization is 54% over the L: the lanes' cells and
SRAMs and the top's own cells, over the area of the L. The top's channel,
gaps and margins take about a fifth of the L, so each lane is sized at 68%
of its own core. The lane's width is 1.07 times its height, so that three
lanes, two 5 um gaps and the 13 um channel give the box's 1.6:1. Widths are
multiples of 0.432 um and heights of 2.16 um. The lane's rows start one row
above its south edge and end one row below its north edge. The outline is
fixed at the RTL freeze; the following table gives it, with the
utilization measured on the final databases (runs L12 and T10).

===============================  ===========================================
Item                             Value
===============================  ===========================================
Lane die                         91.584 x 86.400 um (7,912.9 um2)
Lane core                        91.584 x 85.860 um
Lane utilization, own core       67.4 % at the floorplan, 70.0 % final
Top bounding box                 306.720 x 190.080 um (1.61:1, 58,301.3 um2)
Notch                            107.352 x 76.140 um (35.0 % x 40.1 %)
Area of the L                    50,128 um2
Utilization over the L           53.6 % after placement, 53.5 % final
===============================  ===========================================

The clock tree and the hold buffers add to the cell area after placement,
and are not part of the starting utilization.

10.3 Lane port budgets
----------------------

Each lane port carries the top's budget at its port plus the top-level wire
and gating between that port and the farthest lane, counted from the mean
clock arrival at the registers. The first top placement measured 156 ps of
wire from the west edge to lane 2. The following table gives the budgets in
ps.

=====================================  ===  ==========  ==============  ===========
Ports                                  Dir  Top budget  Wire and gate   Lane budget
=====================================  ===  ==========  ==============  ===========
``s_tvalid``, ``s_tdata``, ...         in   470         170             640
``s_tready``                           out  470         170             640
``m_tready``                           in   410         170             580
``m_tvalid``, ``m_tdata``, ...         out  410         190             600
``rst``, ``cfg_we``, ``cfg_addr``,     in   register    half period     588 or 500
``cfg_wdata``
``cfg_rdata``                          out  register    half period     588 or 500
``scan_en``, ``scan_in`` (func)        in   470 (idle)  170             640
``scan_out`` (func)                    out  470 (idle)  170             640
=====================================  ===  ==========  ==============  ===========

The configuration ports and ``rst`` run between registers of the top's
channel and registers at the lane's edge, so each side takes half the
period. The scan ports are idle in the functional mode, and their budgets
there are split like the contone stream's, so that a path from the top's
``scan_in`` port to a lane's first flip-flop is timed whole in both modes.
In the shift mode the scan ports take 5,000 ps each way at both
levels, half the 10 ns period, and the stream ports keep their functional
budgets. The contone inputs, ``m_tready`` and ``scan_in`` have a minimum
delay of 30 ps,
the least that the top's input buffer and wire give at FF, and the top's
hold repair keeps it against the lane's view. The top's flow reads
``m_tready`` 20 ps early at FF, and a lane's ``m_tready`` pin that its
repair leaves under the 10 ps margin gets a delay cell of its own (runs T34
and T35). With a minimum of 0, the
lane's hold repair put delay cells of 126 to 229 ps at SS on these inputs
(L25), which flat timing at 1.000 ns could not afford (section 11.6). Every
other minimum delay is 0. Every input is driven by ``BUFx2_ASAP7_75t_L``
and every output drives 4 fF.

10.4 Scan
---------

Every flip-flop of the block is a scan flip-flop except the four that assert
the reset synchronizers asynchronously. Each lane has six chains of at most
550 flip-flops, stitched by location after global placement and put in
order again once the clock tree is built: the flip-flops of one clock leaf
stay together, and the leaves follow one another from the latest mean
arrival to the earliest, so that no flip-flop shifts into one clocked more
than 10 ps later. The top has chain 30 on ``core_clk`` and chain 31 on
``reg_clk``, stitched after the scan stage's provisional placement. The
working registers of a chain are put in order by nearest neighbour from its
``scan_in`` pin. The spare flip-flops are then inserted one at a time, the
one nearest the chain first, each into the link where it adds the least
wire while neither of its two links exceeds 45 um. No spare is put at
either end of a chain, because it would become the chain's port register
(section 10.7.3). The 45 um are half the limit on a spare's scan links
(section 10.7.4), and the other half is left for the timed placement,
which moves the working registers but not the spares. ``scan_en`` drives
every scan enable and the test enable of every clock gate. The kit's scan
flip-flop has only an inverting output, so every flip-flop of a chain
inverts the data it shifts.

10.5 Power grid and pins
------------------------

Each lane has M1 and M2 rails on every row and VDD and VSS strap pairs on
M5, M6 and M7. Its supply pins are the M7 pairs, and its signals route on
M2 to M7 between them. The top adds M5 to M7 pairs over its channel, gaps
and margins, and M8 and M9 pairs across the whole block, whose M8 straps
join the lanes' M7 pins every 5.4 um. With M8 at 21.6 um the drop at a
lane was 2.0% (run T6). The following table gives the pairs.

=======  ===========  =======  =======  ========  ======================
Layer    Level        Width    Space    Pitch     First pair from edge
=======  ===========  =======  =======  ========  ======================
M5       lane, top    0.120    0.072    5.4       2.7 (lane), 0.3 (top)
M6       lane, top    0.288    0.096    5.4       0.513
M7       lane, top    0.544    0.096    10.8      2.0
M8       top          1.600    0.400    5.4       4.0
M9       top          1.600    0.400    10.8      4.0
=======  ===========  =======  =======  ========  ======================

All figures are in um. The first M5 pair of a lane stands half a pitch from
its west edge, clear of the west pins' routes, and the north pins stand at
least 0.3 um from every M5 pair, whose straps end at the last rail. The
lane's grid script stops on any signal pin within 0.15 um of a supply
shape on its own layer. At the top, the rows stop 1.08 um short of each
lane and the lanes' grid halo is a row smaller, so that the rails at the
rows' edges get their vias. Both edge rails of the channel are VSS.

10.6 Clock tree
---------------

The lane's tree is built on the clock port's net down to the clock gates
and the free registers. Below each of the 124 clock gates, one BUFx12 at
the centre of the gate's registers drives them, or, where the placement
estimate gives a register more than 35 ps of slew at the slow corner, two,
four or eight such buffers, each over a run of the registers along their
longer side. A gate with more than one leaf whose own net then reads over
35 ps drives them through one BUFx16f. Every tree buffer and gate whose net
reads over 35 ps takes the next size up. The trees of the gated and the
free registers are balanced at their roots to within 10 ps at the slow
corner, by BUFx4 or BUFx2 delay buffers, each kept only where it brings the
two closer. Each SRAM is clocked by a BUFx8 beside its clock pin, on the net
above the earliest free leaf that has a register within 30 um of the pin.
The eight gates of the resolve registers (each ink's result and candidates)
are left out of the builder's tree and hang on one BUFx16f of their own at
their centre, fed from the tree net nearest it, so that the loop paths
between inks share their clock path down to that buffer.

Hold is repaired with delay cells, with 10 ps to spare after the tree and
15 ps after global routing. A delay cell is put in only where setup slack
remains beside its own delay: 200 ps after the tree, whose placement
estimate reads the resolve loops about 100 ps better than global routing
does, and 60 ps after global routing. No delay cell then sits on a resolve
loop.

10.7 Spare cells
----------------

From release 1.1 the base layers of the lane and of the top carry spare
cells, so that a later change can be made in the metal and via layers alone.
The ink mask of section 9.4 is the first such change. The spares are placed
in islands of 23 cells, so that four islands hold a change of the late
change's size. Two islands at the top hold the 21 logic spares alone
(section 10.7.3).

10.7.1 Island
~~~~~~~~~~~~~

Every island holds the cells in the following table, all of LVT like the
cells of the late change. The kit has no two-input multiplexer, so
``AO22x1`` takes its place. With a select and its complement on its two
pairs it is a multiplexer, and with one pair tied it is an AND2 or an AO21.

=======================  =====  ========  =============================================
Cell                     Count  Width um  Use
=======================  =====  ========  =============================================
``INVx2_ASAP7_75t_L``    2      0.216     Inversion, true value of a ``QN`` output
``BUFx4_ASAP7_75t_L``    1      0.378     Drive of a long new net, tap of a loaded net
``NAND2x1_ASAP7_75t_L``  3      0.324     Decode
``NOR2x1_ASAP7_75t_L``   3      0.324     Decode, synchronous reset
``AOI22x1_ASAP7_75t_L``  3      0.540     AND-OR-invert, carry of a compare
``AO22x1_ASAP7_75t_L``   4      0.486     Multiplexer, AND2, AO21
``XOR2xp5_ASAP7_75t_L``  3      0.486     Compare, parity
``SDFHx1_ASAP7_75t_L``   2      1.350     Scan flip-flop
``TIEHIx1_ASAP7_75t_L``  1      0.162     Logic 1
``TIELOx1_ASAP7_75t_L``  1      0.162     Logic 0, and the tie of the island's inputs
=======================  =====  ========  =============================================

An island takes 10.800 um of row, or 2.916 um2, with the widths of the kit's
LEF. In the lane, along the top's channel and under the notch it is placed
as two abutting rows of 5.400 um. The rows of the top's gaps, of the strip
between lane 4 and the notch and of the west margin hold 2.808 um between
their end taps, so there an island is placed as four rows of at most
2.808 um, widest cell first. Each island stands on the free rows nearest its
centre that no tap, macro or hard blockage covers.

10.7.2 Count
~~~~~~~~~~~~

The count follows from the late change, which added 43 cells to each lane,
five of them flip-flops (run E3). Made from spares alone, the same logic
takes the cells in the following table. The decode becomes a tree of NAND2
and NOR2 cells, each register bit a multiplexer and a reset NOR2 in front of
a spare flip-flop, each read bit an AO22 with one input tied high, and each
4-bit compare a carry chain of one NAND2 and three pairs of XOR2 and AOI22.

=====================================  =================================  ====================================
Part                                   Late change, E3                    From spares
=====================================  =================================  ====================================
Offset decode, load and read enables   2 AND4x1, 2 AND3x1, 1 INVx1        5 NAND2, 4 NOR2, 1 INV
Register, 5 bits                       5 SDFHx1, 5 AOI221x1, 5 INVx1      5 SDFH, 5 AO22, 5 NOR2, 5 INV
Read-back, 5 bits                      5 AO21x1                           5 AO22
Compare, 4 candidates                  4 OA332x1, 8 MAJx2                 4 NAND2, 12 XOR2, 12 AOI22
Cap of the large drop, 4 candidates    2 OA21x2, 2 AO21x1, 2 INVx1        4 AO22
Total                                  43                                 67
=====================================  =================================  ====================================

Four islands hold such a change, as the following table shows. Every AO22
with a tied input takes the tie cell of its own island, so the change counts
one TIEHI in each island. The AOI22 and XOR2 cells of four islands are used
to the last. One compare and its cap (a NAND2, three XOR2, three AOI22 and
an AO22) fit in one island, so each compare's path passes through one
island only.

==========  ============  ============  ==================  =================
Cell        One change    Four islands  Lane (49 islands)   Top (33 islands)
==========  ============  ============  ==================  =================
INV         6             8             98                  66
BUF         0             4             49                  33
NAND2       9             12            147                 99
NOR2        9             12            147                 99
AOI22       12            12            147                 99
AO22        14            16            196                 132
XOR2        12            12            147                 99
SDFH        5             8             98                  62
TIEHI       4             4             49                  33
TIELO       0             4             49                  33
All         71            92            1127                755
==========  ============  ============  ==================  =================

The number of islands, and with it the count, is set by the reach of
section 10.7.3 and not by the total. A lane holds enough for twelve changes of
the late change's size, but a change in any unit must find four islands near
it. The ink mask takes 43 or 44 cells, among them the AO22 cells of four
islands.

10.7.3 Placement
~~~~~~~~~~~~~~~~

A spare joins a change through a new net at its input and one at its output.
With the flow's signal wire model (0.173 fF and 32.3 ohm per um) and a
``NAND2x1_ASAP7_75t_L`` driving each net (5.1 ps per fF at SS, 40 ps input
slew, rising output), an island at a Manhattan distance of ``d`` um adds
about ``1.77 d + 0.0056 d^2`` ps to a path through the spare. The wires to
and from the islands may take a quarter of the setup slack of the paths
that a change touches, so a cell can reach the islands within the distance
at which that cost equals a quarter of the least slack through it. The
delay of the gates that a change puts into a path comes on top of this
budget, since it is the change's own and the same wherever the spare
stands. The change's sign-off judges the sum. The following table gives the
reach.

========================================  ==========
Least slack through the cell              Reach
========================================  ==========
21.8 ps (resolve loop, E3)                3.1 um
91.1 ps (``m_tvalid`` port, L12)          12.4 um
93.6 ps (top, ``m_tready`` input, T10)    12.7 um
146.0 ps (output queue, L12)              19.5 um
200 ps                                    26.2 um
359.0 ps (beside the SRAMs, L12)          44.6 um
========================================  ==========

Every cell of the final databases is checked against the islands, with the
least setup slack through it at SS from OpenSTA sessions on the same runs.
The rules are the following.

* In the lane, every cell above the SRAM row has an island within 12 um, so
  that a gate or two can be added anywhere. Every cell has four islands
  within its reach, which is taken over every path through the cell except
  those into the resolve registers and to the scan outputs, which are idle
  in the functional mode.
* Changes inside the resolve loops are out of reach. E3's least loop slack
  of 21.8 ps allows 3.1 um, so such a change needs new cells, as the late
  change had.
* At the top, every own cell has an island within its reach, and every
  flip-flop has a spare flip-flop of its own clock within its reach. A
  change at the top is expected to take a few gates (the ink mask's takes
  one connection).

Islands sit on the points of the following table. All figures are in um.

==========================================  =======  ==============================================
Region                                      Islands  Centres
==========================================  =======  ==============================================
Lane, above the SRAM row                    32       ``x`` = 6.32, 18.74, 31.16, 43.58, 56.00,
                                                     68.42, 78.40 and 88.00, ``y = 47.768 +
                                                     10.961 j`` (8 x 4)
Lane, north-east corner, output register    2        (88.8, 84.6), (83.4, 84.6)
Lane, north-west corner, input register     4        (2.8, 84.6), (8.2, 84.6), (2.8, 72.0),
                                                     (2.8, 64.8)
Lane, output-queue and port paths           11       (55.5, 77.5), (53.0, 65.6), (58.0, 82.4),
                                                     (86.5, 73.2), (54.5, 64.0), (59.0, 73.7),
                                                     (85.0, 79.1), (56.5, 71.0), (45.5, 84.0),
                                                     (14.0, 74.8), (78.0, 60.8)
Top, gaps between lanes 0, 1 and 2          4 each   ``x = 99.792`` and 196.560,
                                                     ``y = 12.960 + 21.600 k``
Top, channel                                8        ``x = 12.461 + 24.921 k``, ``y = 95.052``
Top, channel by the ``m_tready[0]`` path    1        (154.2, 98.5)
Top, strip under the notch                  8        ``x = 206.079 + 13.419 k``, ``y = 106.000``
Top, strip between lane 4 and notch         3        ``x = 196.668``, ``y = 116.300 + 29.512 k``
Top, west margin by the contone inputs      3        ``x = 2.808``, ``y`` = 78.0, 95.0 and 112.0
Top, west margin by lane 0's ports, logic   2        ``x = 2.808``, ``y`` = 10.0 and 30.0
==========================================  =======  ==============================================

The lattice's columns stand two to a space between the lane's tap columns
(x = 24.948, 49.896 and 74.844 um), so that no island of 5.4 um crosses a
tap column and every island stands on its point. The corner islands serve
the lane's ports, whose paths have the least slack outside the loops
(``m_tvalid`` 91.1 ps, ``s_tready`` 113.2 ps in L12). The eleven islands of
the output-queue and port paths were placed on the cells of L21 that had
fewer than four islands within reach, with 2.5 um of margin on every reach
and 0.5 um on the 12 um rule. Each was put, one at a time, where it served
the most such cells. Nine of them stand between x = 45 and 60 um and around
x = 86 um, where the paths from the inks' result registers into the output
queue and the output register run, and two close gaps of the 12 um rule. The
top's least slack is on the path from ``m_tready[0]`` by the notch into
lane 0 (93.6 ps in T10's sign-off), whose buffers stand at the notch's south
edge and in the channel. The strip under the notch therefore has its row at
y = 106.000, nearer that edge than the strip's centre line. The three west
islands stand within 10.1 um of every contone input buffer, inside the reach
of 93.6 ps. Two more west islands, at y = 10 and 30 um, serve the length
repeaters that the flow puts on lane 0's port nets along the west margin,
and the channel island at (154.2, 98.5) stands beside the repeater of the
``m_tready[0]`` path, whose place moves with the top's placement. Every gap
island carries one ``core_clk`` and one ``reg_clk`` spare flip-flop,
because the register port and the configuration engine share the gaps. The
two southern west islands hold logic spares alone, so that no spare
flip-flop there can take the end of a scan chain, and every other island
holds two ``core_clk`` ones.

No island sits in the SRAM row. Its pin channels hold the repair and hold
buffers of the SRAM pins, and a column of line-buffer gates runs between the
SRAMs of C and M. Every path through these 246 cells has at least 359.0 ps
(L12), and four islands above the row lie within each one's reach, so
islands in the channels would take routing room there for no gain.

The following table gives the result of the rules, first as estimated on
L12 and T10, which have no spares, and then as measured by the reach check
(``make spare-reach-lane``, ``make spare-reach-top``) on the 1.2 base, L23
and T26. The estimate of the top's slack comes from an OpenSTA session on T10
lowered by 11.5 ps, the amount by which that session reads sign-off's worst
path high. The reach check times each level alone from its final parasitics.

=====================================================  ====================================  ========================================
Check                                                  Estimate, L12 and T10                 Measured, L23 and T26
=====================================================  ====================================  ========================================
Lane cells above the SRAM row, nearest island          16,290 outside the clock tree, at     16,541 cells, at most 11.63 um
                                                       most 11.1 um
Lane cells on timed paths above the row, four          Every one, least margin 1.3 um        12,284 cells, least margin 0.8 um
islands within reach
Lane cells beside the SRAMs, four islands within       Every one, least margin 10.3 um       249 cells, least margin 11.6 um
reach
Lane cells only on resolve-register or scan-out paths  4,237, nearest island rule only       4,280
Lane cells beside the SRAMs, nearest island            246 cells, at most 52.8 um            249 cells, at most 52.6 um
Top own cells, nearest island within reach             Every cell, least margin 0.5 um       1,464 cells, least margin 5.9 um
Top flip-flops, own-clock spare within reach           Every flip-flop, least margin         181 flip-flops, least margin 32.3 um
                                                       45.5 um
=====================================================  ====================================  ========================================

The first 1.1 base (L21, T19) failed two lane rules, which were findings
against the first plan: two cells lay 12.03 and 12.05 um from an island,
because tap columns pushed two lattice columns off their points, and 46
cells on the output-queue paths had fewer than four islands within reach.
The lattice's columns now keep clear of the tap columns, and the eleven
islands of the output-queue and port paths were added for those cells.

Release 1.1 (T21) failed one top rule, a finding against the plan of 30
top islands. The flow's second electrical repair, which follows the setup
repair after global routing, puts length repeaters on lane 0's port nets
along the west margin, between y = 2 and 37 um. Three of them (178 to
329 ps of slack) stood 19 to 36 um beyond their reach, because the west
margin's islands began at y = 78 um. Two west islands with spare
flip-flops were tried first (runs T22 to T24), and each pair moved the
top's placement. In T22 a gap spare flip-flop then drove a scan link of
100.6 um at 333 ps of slew, over the 320 ps limit, and in T23 the new
island's spare flip-flop became the register of a scan port, with its clock
118 ps from the port's mean, over the port-skew limit. The two west islands
of the 1.2 base therefore hold logic spares alone, and the channel island
was added beside the ``m_tready[0]`` repeater (run T26, 33 islands and 755
spares at the top). ``make top-final TOP_SPARE_MEND=0`` still builds the
plan of release 1.1.

10.7.4 Rules
~~~~~~~~~~~~

* Spares are created after global placement, on their island sites, and are
  placed firm before detailed placement, the scan stitch and the clock tree.
  At the top that is after the scan stage's provisional placement, so that
  the spare flip-flops join chains 30 and 31, and the timed global placement
  that follows keeps the firm spares where they stand. They are not in the
  synthesized netlist and do not enter the outline's area sum.
* Their supply pins are connected before they become dont_touch, because
  ``global_connect`` skips a dont_touch cell (ODB-0383).
* Every input of a logic spare, and the ``D`` input of each spare
  flip-flop, is tied to its island's ``TIELOx1``, and every logic output is
  left open. The ``TIEHIx1`` drives a net of its own
  (``spare_<island>_high``) that has no load until a change takes it. In
  the first 1.1 base its output had no net, and sign-off's frozen check
  counted a TIEHI taken into use as an added cell (run IM0).
* Logic spares, tie cells and the tie nets are dont_touch, so that no
  repair, buffer removal, tie split or final stage removes, moves, resizes
  or buffers them.
* Spare flip-flops enter the clock tree and the chains like any free
  register. Their ``CLK`` is on the clock port's net before the tree is
  built, ``SE`` on ``scan_en``, and ``SI`` and ``QN`` in the chains. They
  cannot be dont_touch while the tree is built, because the builder then
  stops with ODB-0370.
* The spare flip-flops are placed firm like the other spares, so no repair
  moves them. Held dont_touch from the tree stage on, as first planned, they
  stopped the setup repair after global routing with ODB-0370 (run L19),
  which rebuffered a scan enable net that they share with other flip-flops
  and could not move their ``SE`` pins. Repair may therefore move their pins
  to new nets, but a spare flip-flop that repair resizes (at the top one
  became an ``SDFHx2`` of RVT, run T18) is set back to
  ``SDFHx1_ASAP7_75t_L`` before each legalization, so that it never
  overlaps its neighbour. In the final stage, after the last repair, each
  spare flip-flop is set dont_touch, so that no later change resizes it.
  The net into its ``SI`` stays free. Held as well, as first planned, it
  stopped the late change's stage with ODB-0373 (run E9), because such a
  net is often the output of a working register that a change taps. The reorder after the tree puts
  each spare among the flip-flops of its own leaf, so its scan input rarely
  needs a delay cell.
* A spare flip-flop taken into use keeps its leaf and its place in its
  chain, so it keeps full scan without a new wire to the chain. A lane's
  3,105 flip-flops and 98 spares make chains of at most 534, and 539 with
  the late change's five (L23, E12). The top's chain 30 grows from 88 to
  142 and chain 31 from 89 to 97 (T26). Every chain stays within 550.
* The floorplan check tests on the placed and final databases that every
  island's cells are present, unmoved and of their size, that every logic
  input is tied and every logic output open, and that every spare
  flip-flop sits on an ungated leaf of its island's clock and in a chain,
  and is dont_touch on the final database.
  On the ink-mask databases it reads the list of spares that the metal-only
  stage took, tests those for presence, place and size only, and tests the
  rest in full.
* Each untaken spare flip-flop's scan links, from the driver of its ``SI``
  and to every load of its ``QN``, must be shorter than 90 um of Manhattan
  distance. The flip-flop stays ``SDFHx1``, and in T22 such a link of
  100.6 um reached 333 ps of slew at SS, from about 24 ps on the shortest
  links of L23 and T26. That rate of 3.07 ps per um reaches the 320 ps
  limit at 96 um, and the 6 um below it are left for a route longer than
  the Manhattan distance. The placed lane's longest link is 9.8 um (43.1 um
  on the final database, after the tree stage's reorder of the chains).
  The placed top of T26 failed the rule with four links of 95.6 to
  116.8 um. Its stitch took the spares in the same nearest-neighbour tour
  as the working registers, so most islands were left to the end of the
  tour and reached by long jumps, for example from ``spare_strip_2_ff_0``
  at the strip's north end to the channel. T26's final database kept one
  of them, 95.6 um on M5 with 217 ps of slew at SS. With the spares
  inserted as section 10.4 describes, the placed top's longest spare link
  is 43.8 um (T28, ``spare_notch_1_ff_0`` to ``spare_notch_4_ff_1``), and
  no chain begins or ends on a spare.

10.7.5 Area and outline
~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the spares against each level's final database,
as estimated on L12 and T10 and as built in the 1.2 base (L23 and T26).

===============================  ===================================  ===================================
Item                             Lane, estimate (L12) / built (L23)   Top, estimate (T10) / built (T26)
===============================  ===================================  ===================================
Islands                          40 / 49                              30 / 33
Spare cells                      920 / 1,127                          690 / 755
Spare area                       116.6 / 142.9 um2                    87.5 / 94.8 um2
Share of placed cells            5.4 % of 16,968 / 6.1 % of 18,362    45.7 % of 1,509 / 32.5 % of 2,326
Share of standard-cell area      4.4 % of 2,654.2 um2 /               41.3 % of 212.0 um2 /
                                 5.1 % of 2,827.0 um2                 30.2 % of 314.3 um2
Utilization                      Own core, 71.8 % built               Over the L, 54.9 % built (targets
                                                                      check on T26 and L23's placement)
Outline                          91.584 x 86.400 um, unchanged        306.720 x 190.080 um, unchanged
===============================  ===================================  ===================================

The estimate was made for the first plan of 40 lane islands. The lane's outline is computed from its synthesized cell area
(2,492 um2, section 10.1) at 68% utilization, and would widen by one step
of 0.432 um above 2,521.5 um2. The spares would pass that, which is why
they are created after the outline and stay out of its sum. The lane keeps
its outline, so the top keeps its bounding box of 58,301.3 um2, within the
die-area goal of 58,300 to 58,302 um2. The lane's rows hold 1,992 um2 of
fill in L12, of which the spares take 7%. Both utilizations stay within the
placed-design check's targets (68 +- 4% of the lane's die, 54 +- 2% over
the L), the lane's final figure with 0.2 points to spare. The block holds
6,390 spare cells in all (809.3 um2). Being LVT, they lower the block's
SLVT share slightly. The 98 spare flip-flops of a lane are clocked like any
free register, which adds 3.2% to its clock sinks.

11 Speed grades
===============

One layout of each revision is signed off at two grades of ``core_clk``:
850 MHz (1.176 ns), the grade of releases 1.0 to 1.2, and 1 GHz (1.000 ns)
from release 2.0. The 1 GHz grade is a drop-in part with the same outline,
notch, pins, pin order, register map and cycle behaviour (latency 7, the
line-buffer schedule, the table timing and flow control). Release 2.0's
RTL, at both grades, clears ``OVERLONG`` only in the lane that a ``STATUS``
write names, where releases 1.0 to 1.2 clear it in every lane. The flow closes
every revision at 1.000 ns, and the functional constraints take the period
from ``EDH_PERIOD_PS`` (1000 or 1176), which each sign-off configuration sets
for its grade.

11.1 Targets
------------

The following table gives the targets that differ between the grades. All
others, including the port budgets of the top in ps, are the same.

=====================================  ================  ================
Item                                   850 MHz           1 GHz
=====================================  ================  ================
``core_clk`` period at SS              1.176 ns          1.000 ns
Throughput, five lanes                 4,250 Mpixel/s    5,000 Mpixel/s
Lane configuration-port budget         588 ps            500 ps
Port-register skew (5% of period)      58.8 ps           50.0 ps
Lane cell limit (sign-off)             28,200            32,000
Sign-off configurations                ``edh_lane``,     ``edh_lane_g1000``,
                                       ``grapnel_edh``   ``grapnel_edh_g1000``
                                       and their         and their
                                       ``_eco`` and      ``_eco_g1000`` and
                                       ``_mask`` forms   ``_mask_g1000`` forms
=====================================  ================  ================

The clock uncertainty (35 ps setup, 8 ps hold), the 5% OCV derates, the
clock-pin slew limit at the typical corner (60 ps, sign-off's rule for the
kit, which does not follow the period), the SLVT share (at most 35% of
instances), static IR drop (1.5% a level, 3% summed), ``reg_clk`` at 100 MHz
and scan shift at 100 MHz are the same at both grades. The lane's
stream-port budgets of section 10.3 keep their values in ps, since they are
the top's budgets plus the top's wire. Its configuration ports and ``rst``
take half the period each way, 500 ps at 1 GHz.

11.2 Release 1.2 at 1.000 ns
----------------------------

The following table gives the worst setup slack at SS of each path group on
release 1.2's base databases (runs L23d and T26c) at both periods, from
``make grade-groups`` with sign-off's parasitics. Hold at FF is the same at
both periods, since every hold check is on one edge.

=================================  ========  ========  ===============================================
Group                              1.176 ns  1.000 ns  Cause of the worst path
=================================  ========  ========  ===============================================
Resolve loop K                     154.7     -21.3     17 stages, with a 105 ps hold delay cell on it
Resolve loop C                     101.4     -74.6     17 stages, 859 ps of cells after K's level
Resolve loop M                     105.7     -70.3     19 stages, 781 ps of cells and 90 ps of wire
Resolve loop Y                     150.5     -25.5     17 stages, 790 ps of cells
Pre-sum                            232.8     56.8      15 stages from the volume table
Line buffer                        319.7     143.7     17 stages from the column count
SRAM read                          496.4     320.4     SRAM clock to output (218 ps plus 10%)
SRAM write                         337.3     161.3     7 stages and a 178 ps hold delay cell
Lane inputs (``m_tready``)         99.3      -76.7     580 ps budget, 5 stages, 68 ps gate setup
Lane outputs                       300.7     124.7     600 ps budget, 3 stages
Configuration ports                211.0     123.0     half-period budget, 5 stages
Top, flat (``m_tready[3]``)        65.6      -110.4    410 ps budget, 86 ps of top wire, 6 stages
=================================  ========  ========  ===============================================

The resolve loops and the ``m_tready`` path into the output queue's clock
gates miss. A port budget is fixed in ps, so the whole 176 ps lands on the
port paths, and the loops were built with no more margin than 1.176 ns
needed.

11.3 Closure plan
-----------------

The layout is closed at 1.000 ns in the same floorplan, so the outline, the
SRAM row, the pins and the spare islands stay. Each group that misses has
its own means, judged at placement and global routing before detailed
routing.

* Resolve loops. Synthesis maps for the 1.000 ns target, and every setup
  repair works against it, swapping Vt and sizing along the loops. The
  lane's SLVT share was 13.5% in release 1.2, so a loop can go to SLVT
  throughout within the 35% bar. A hold delay cell is put in only where the
  setup slack beside it remains (section 10.6), so no delay cell is left on
  a loop. If the loops still miss, each ink's resolve cells get a placement
  region of their own around their registers, and past that the level
  choice is restructured inside the same cycle (the candidates are computed
  for each previous-ink level and selected late), which the lane comparison
  against the frozen reference checks cycle for cycle.
* ``m_tready`` into the output queue. The lane's budget stays 580 ps, so its
  part of the path must fit 385 ps less the gate's setup. Repair at the
  tighter period sizes the enable's cone. If it misses, the queue's clock
  gate enables are registered a cycle earlier from the queue's own count,
  which leaves the flow-control behaviour at the ports unchanged.
* Room for the ink mask. The ink mask is made from spares on the routed
  database, where nothing can be repaired, and in IM4 it cost the code-bit
  inputs of the output register 50 ps (28.4 ps of gate and 21.5 ps of
  wire), with about 15 ps more on the queue's clock-gate enables from the
  tap of ``take``. At 1.176 ns the base had that slack to spare, and at
  1.000 ns it has not. The lane's flow therefore closes the code-bit
  registers with 60 ps and the queue's clock gates with 20 ps more setup
  uncertainty than sign-off's, and the top's flow closes ``m_tready`` with
  50 ps more input delay (460 ps), so that the top's own part of the flat
  path leaves the lanes' growth room. Sign-off reads the plain constraints.
* SRAM write and hold. The flat 50 ps hold requirement of the SRAM's model
  at every input and a capture clock that reaches the SRAM 49 ps after the
  launching registers (section 11.5) make each write pin need about 107 ps
  of minimum delay against about 57 ps of logic, so each takes one delay
  cell of about 60 ps. The faster period leaves these paths 161 ps of setup,
  so the cell stays, and the flow repairs the SRAM inputs with 15 ps more
  hold margin than the rest.
* Hold in general. Faster cells on the loops shorten minimum paths as well,
  and hold is repaired again after global routing with 15 ps to spare.
* After detailed routing. A timing stage swaps the cells of every path
  under 2 ps of setup at SS to their SLVT twins, which have the same
  footprint and pins, so no wire changes. A swap that leaves a path
  through the cell under 5 ps of hold at FF is set back.

11.4 Spare cells and the ink mask at 1 GHz
------------------------------------------

The reach of a cell to the spare islands (section 10.7.3) follows a quarter
of the least setup slack through it, so the shorter period shrinks it for
every cell. A cell with 0 ps of slack has no reach, and the rule that every
lane cell has four islands within reach then fails for cells on paths that
are closed with little margin. The reach check runs at both periods on
every base database, and the 1 GHz run judges the plan. The ink-mask
stage's allowance, a quarter of each path group's setup slack before the
change, is taken at 1.000 ns, the tighter grade.

11.5 Hold at the SRAM inputs
----------------------------

Release 1.2's thinnest hold endpoint in the lane at FF was the ``rst``
input's register (+3.5 ps, from a port with no minimum delay), and next to
it the SRAMs' inputs (+9.4 ps in the lane, +9.7 ps in flat timing of the
top). The SRAM inputs are thin by construction. The model of the SRAM asks
50 ps of hold on every input at every corner. The SRAM is clocked from the
free branch, through the balancing delay buffers and the BUFx12 that the
clock-pin slew rule made of its own buffer, and on release 1.2's base its
clock arrived at 171.3 ps against 122.5 ps at the gated registers that
launch its address, data and enables. Each input path therefore needs about 107 ps of
minimum delay, and the repair brings it there and no further. The flow now
repairs the SRAM inputs with 15 ps more hold margin than the rest, by a
flow-only hold uncertainty of 23 ps on the SRAM clock pins. Clocking the
SRAMs earlier, from the gated branch, would remove the need at its source.
It was not tried in release 2.0, whose lane keeps release 1.2's tree.

11.6 Results at 1.000 ns
------------------------

The following table gives the base revision's results at both grades from
the working sign-off run of commit ``3ed2b92`` (lane L27, top T41), which
the run record "Request gated toward the core domain, runs T41, E22 and
IM13" describes. Slack is at SS with OCV for setup and at FF for hold.

================================  ==============  ==============
Item                              850 MHz         1 GHz
================================  ==============  ==============
Lane setup, sign-off              +187.9 ps       +11.9 ps
Lane hold, sign-off               +11.7 ps        +11.7 ps
Top setup, sign-off               +231.5 ps       +55.5 ps
Top hold, sign-off                +16.9 ps        +16.9 ps
Flat setup, both netlists         +196.6 ps       +20.6 ps
Flat hold, both netlists          +1.8 ps         +1.8 ps
Resolve loops, least (M)          +201.5 ps       +25.5 ps
SLVT share of the block           13.6%           13.6%
Static IR drop, lane and top      0.75%           0.84%
Port-register skew, flat          25.8 ps         25.8 ps
Power, block at TT                102.1 mW        114.2 mW
Throughput                        4,251.7         5,000
                                  Mpixel/s        Mpixel/s
================================  ==============  ==============

The thinnest hold in flat timing is ``m_tready`` into lane 4's output
queue (+1.8 ps), whose minimum the top's input buffer, wire and delay cell
supply against the lanes' 30 ps (section 10.3). The top's own thinnest hold
is a spare scan link at +16.9 ps, since the top's hold repair at global
routing keeps 20 ps, above the 12.7 ps by which that stage's estimate read
one such link better than routed in T40.

The reach check of section 10.7.3 passes at 1.176 ns and fails at
1.000 ns, in the lane for 337 cells above the SRAM row and 16 beside it,
and at the top for three cells. A cell's reach is the wire that a
quarter of its slack buys, 0.117 um a ps, and no lane cell has its
fourth-nearest island closer than 4.3 um, so a cell with less than about
37 ps of slack has no four islands within reach however they are placed.
At 1 GHz the spare plan therefore does not serve the cells on the paths
closed with the least margin, and a change there needs the late change's
kind of stage, which repairs what it touches. No island was added.
