.. ===========================================================================
.. request_in_reset.rst : request in register reset, and the top after it
.. ===========================================================================

###############################################################
Request raised in register reset, runs T40, E21 and IM12
###############################################################

1 Fault and fix
===============

The register domain's synchronous reset acts two ``reg_clk`` edges after
``reg_rst_n`` falls (Grapnel-EDH specification, section 7), and only
``reg_ack`` was gated by the asynchronous copy in the meantime. A request
that the port sampled at either of those two edges loaded the held fields
and raised ``request``, which stayed up until the synchronous reset cleared
it one edge later. That was long enough for the configuration engine, whose
domain this reset leaves running, to take it and write every lane. A host
that is not reset with the block and raises a write of ``INK_LIMIT = 0``
just after the fall therefore made dark pixels lose their drops while
``reg_rst_n`` was still low.

The register port then took its request input through the asynchronous
copy of its reset (``request_in = reg_req & ~rst_async``), so that no
access started, and no refusal was raised, from the cycle in which
``reg_rst_n`` fell. That copy reached the load enable of the held fields,
which it must not, and the gate moved to the request toward the core
domain in run T41 ("Request gated toward the core domain, runs T41, E22
and IM13"). An access that started before the fall keeps its
outcome, and a request held through the reset was served as a new access
after the release (commit ``7cd2e93``). The core reset's window was read
as well: a pixel that a lane takes, a code that it lets go, and a table
write that the engine makes in the two cycles before the core's
synchronous reset acts are all cleared by the lane's own reset, which also
empties the line above, so nothing that outlives the reset depends on
them. Those paths are unchanged.

2 Test
======

The top smoke test has a directed case for each of the two cycles. The
tables are first reset by a core reset, and every lane streams dark pixels
(every channel 255) at full rate with ``m_tready`` high. ``reg_rst_n`` falls
between two ``reg_clk`` edges and stays low for 60 ns. A host raises a write
of ``INK_LIMIT = 0`` to a random lane field before the first edge, or
between the first and the second, and holds it until ``reg_ack``. The case
checks that every code offered while ``reg_rst_n`` is low is ``0xFF``
(four large drops, 1,020 within the limit of 1,023), that the write is
served after the release with ``reg_err`` low, and that codes are ``0x00``
once it has been served. The stub lane gives a dark pixel's codes from the
volumes and the ink limit by the specification's resolve rule, so that the
limit shows at the port in the stub run too.

On the previous RTL the two cases failed 360 checks, the first

.. code-block:: text

   FAIL 388972.006 ns: lane 0 code 0x00, expected 0xff

and the second case alone failed 160. On the mended RTL all 15,597 checks
pass on the stub lane (``make top-smoke``) and all 15,589 on the real lanes
(``make top-smoke-lane``). Sign-off's function groups of both levels (lock,
design, bench, coverage, mutants) pass, as do the lane comparison, the
four-state reset simulation and the ink mask's tests and directed cases.
The ink-mask patch's hunk of ``edh_reg_port.sv`` moved by two lines; its
lines are unchanged.

3 Runs
======

Only the top's RTL changed. The lane's stages, whose inputs are unchanged,
were not run again, so L27, E17 and IM8 stand.

=====  ==============  ============================================================
Run    Commit          Content
=====  ==============  ============================================================
T40    ``7cd2e93``     Top from the mended RTL on L27's views, T39's flow
E21    ``7cd2e93``     Top of the late change, T40's database
IM12   ``7cd2e93``     Ink mask of the top, on E21
=====  ==============  ============================================================

The top's flow put a delay cell at lane 4's ``m_tready`` pin (hold 8.2 ps
at FF after the repair), as in T39. Its final report reads setup +62.1 ps
at SS and hold +0.7 ps at FF on 7,436 cells. The ink-mask stage of the top
judged the offset decode in 14 states that show it and 8 random ones, and
moved input ``A2`` of the ``OA211x2`` ``_0866_`` (reg_addr bits 0 to 2
through an ``AND3x1``, with bits 3, 4 and 5) to the tie cell of island
``spare_gap_a0``, 8.2 um away. It changed no cell.

4 Working sign-off run
======================

``make signoff STEP_JOBS=5 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` of
commit ``7cd2e93`` on the working build folder ran all 74 steps, five at a
time, in 1.8 hours. All twelve sign-off configurations gave SIGNOFF PASS,
and it wrote ``runs/signoff.csv``. Of the own scripts, 50 passed and six
failed: the reach checks at 1.000 ns of both levels of each revision,
which stand in ``signoff/pending``. The figures are in ps.

=================================  ==============  ==============  ==============
Figure                             Base            ECO             Ink mask
=================================  ==============  ==============  ==============
Lane setup, 1.176 / 1.000 ns       +187.9 / +11.9  +186.3 / +10.3  +186.0 / +10.0
Lane hold at FF                    +11.7           +11.7           +11.5
Top setup, 1.176 / 1.000 ns        +238.1 / +62.1  +238.1 / +62.1  +235.7 / +59.7
Top hold at FF                     +0.9            +0.9            +1.3
Flat setup, 1.176 / 1.000 ns       +199.1 / +23.1  +197.5 / +21.5  +198.1 / +22.1
Flat hold at FF                    +0.9            +0.9            +1.3
Loops at 1.000 ns, least (M)       +25.5           +25.8           +24.9
Port-register skew, flat           27.9            27.8            28.4
Lane cells without reach, 1 GHz    337 + 16        349 + 16        440 + 15
Top cells without reach, 1 GHz     6               6               6
=================================  ==============  ==============  ==============

Against T39, top setup rose by 6.7 ps and flat setup fell by 1.3 ps at
1.000 ns. The top's clock-pin slew is 28.2 ps at TT, its IR drop 0.47% at
850 MHz and 0.52% at 1 GHz, and the block's power 102.1 mW and 114.2 mW.
The worst port-register offset is the core reset synchronizer's
``release_stage[1]``, against a limit of 50.0 ps at 1 GHz.

At 1.000 ns the top's reach check misses six cells, worst ``wire866``
(-5.7 um at 140.4 ps), a repeater in the west margin on lane 0's
``scan_out[2]``, then ``wire712`` on lane 2's ``scan_in[5]`` and
``wire760`` on lane 2's ``s_tdata[13]``. The lane's misses are L27's.

5 Hold at the top
=================

The thinnest hold of T40, in sign-off of the top and in flat timing
alike, is the scan link from ``spare_channel_8_ff_0`` to
``spare_channel_5_ff_1`` (``SI``), +0.9 ps at FF. The two spare flip-flops
stand close together, and the data path is the first flop's clock-to-output
and 1.4 ps of wire, but the second is clocked 47 ps later, from another
branch of the top's register tree. A timing session on the global-route
database with global-route parasitics read +13.4 ps on that path, over the
repair's margin of 10 ps, and the routed database +0.7 ps: on the
estimate the two branches were 7.1 ps closer, the data path 4.3 ps
slower and the pessimism removed 1.9 ps larger. The next thinnest in flat timing are ``s_tvalid`` into the
``s_tready`` registers of lanes 0 and 3, +1.8 and +1.9 ps (T39: +3.2 ps).

Lanes 0 and 3 are clocked 9.6 to 12.2 ps before lanes 1, 2 and 4 at SS,
as in T39 (``6_final_lane_clock.rpt``: lane pins 198.4 ps against 208.0
to 210.6 ps).

``make views`` then wrote and checked the views of all three revisions
from the run's databases, with each mode's SDC at each grade.

The picture ``top_final_1ghz.png`` shows T40, routed.

6 Not done
==========

* The spare link's hold was not given more margin after routing: the top
  has no routed hold repair stage, and sign-off and flat timing pass.
* No island was added for the reach check at 1.000 ns.
* No clean release run, in a new clone with an empty build folder, was
  made of any commit of this work.
