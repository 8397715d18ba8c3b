.. ===========================================================================
.. request_gate.rst : request gated toward the core domain, and the top after it
.. ===========================================================================

###############################################################
Request gated toward the core domain, runs T41, E22 and IM13
###############################################################

1 Fault and fix
===============

From commit ``7cd2e93`` the register port took its request input through
the asynchronous copy of the register reset (``request_in = reg_req &
~rst_async``), and ``request_in`` entered ``start``. ``start`` is the load
enable of the held fields (``held_we``, ``held_offset``, ``held_lane``,
``held_wdata``), which have no reset and which the core domain reads
without a synchronizer, and the data of ``request``, ``reg_ack``,
``reg_err``, ``reg_rdata`` and the state. The asynchronous copy changes at
any time against ``reg_clk``, so a fall of ``reg_rst_n`` near an edge could
let ``request`` load while some held fields kept the previous access's
values, and the configuration engine would then write those to every lane.
That broke the rule of the Grapnel-EDH specification, section 7, that no
register loads a partial value from an asynchronous edge.

Commit ``79ce7a2`` gives ``start`` and the refusal their condition from
before ``7cd2e93``, with no reset term, and gates the request on its way to
the engine instead: ``engine_request = request & ~reg_rst_async`` at the
engine's request input, which is the first flip-flop of its two-stage
synchronizer. A request that the port starts at the first or second
``reg_clk`` edge after the fall loads its held fields whole at that edge,
is not seen by the engine while ``reg_rst_n`` is low, and is cleared by the
port's synchronous reset. A request held through the reset is served after
the release, as before. The core reset's copy still gates ``s_tready`` and
``m_tvalid`` alone.

Sign-off's crossings check then found one crossing that no entry named,
``u_reset_reg.release_stage[1]`` (``reg_clk``) to
``u_cfg_engine.u_sync_request.meta`` (``core_clk``), and failed all four top
configurations of the first run of this work on it alone. It is listed as
a reset crossing, whose rule is that the raw reset reaches only synchronizer
chains (commit ``3ed2b92``); ``signoff run --only crossings`` then passed
all 10 items.

2 Test
======

``reset-reach`` (``tests/reset_reach``) follows each synchronizer's
asynchronous output (``core_rst_async``, ``reg_rst_async``) forward through
combinational logic. A path may end only at an output port, or at the
``D`` pin of a flip-flop whose output reaches the ``D`` pin of one other
flip-flop on its clock and nothing else (the first stage of a two-flop
synchronizer). A clock, enable, set or reset pin, any other ``D`` pin, a
lane pin or an unknown cell fails, and a missing net, a loaded bit with no
driver or a failed read fails to run. It reads the top's RTL of each
revision through Yosys with the lane as a black box, the flow's synthesized
netlist, and each revision's final netlist with the ASAP7 cells' functions
from the kit's typical Liberty files, ``scan_en`` and every ``SI`` pin tied
low.

On the RTL of ``93d8be4`` it fails: ``reg_rst_async`` reaches 84 ends, of
which 82 are not allowed (the held fields, ``request``, ``reg_ack``,
``reg_err``, ``reg_rdata`` and the state). It failed the same way on T40's
ink-mask synthesized netlist and, with the script's first version, on E21's final netlist. On the mended RTL
of all three revisions, on T41's synthesized netlist and on the final
netlists of T41, E22 and IM13 it passes: ``reg_rst_async`` reaches
``reg_ack``, its own assertion stage and the engine's request synchronizer,
and ``core_rst_async`` reaches ``s_tready``, ``m_tvalid`` and its assertion
stage. Its self-test gives five bad inputs, each of which fails on its own
item: the port's request input gated by ``reg_rst_async`` as in
``7cd2e93``, ``core_rst_async`` added to the engine's and the lanes'
synchronous reset, a top without ``reg_rst_async``, the synthesized netlist
with ``held_we``'s ``D`` pin on ``reg_rst_async``, and a cell that no
library holds.

The first version of the script tied ``scan_en`` low alone. On T41's final
netlist it failed ``core_rst_async`` at ``u_reset_core.assert_stage[0]``,
whose output also reaches the ``SI`` pin of the next flip-flop of its chain
through a hold cell: Yosys's cells of the scan flip-flop's function keep
``SI`` in the cone of the stored value after constant propagation. The
script now ties every ``SI`` pin low as well (commit ``79ddd5f``).

The top smoke test passes on the stub lanes (15,597 checks, both cases of
a write raised in a register reset included) and on the real lanes
(15,589, ``make top-smoke-lane``). The gate-level simulation of a swept
``reg_rst_n`` fall with the cells' delays was not made here.

3 Runs
======

Only the top's RTL changed. The lane's stages, whose inputs are unchanged,
were not run again, so L27, E17 and IM8 stand.

=====  ==============  ============================================================
Run    Commit          Content
=====  ==============  ============================================================
T41    ``9f13962``     Top from the mended RTL on L27's views, hold repaired at
                       global route with 20 ps of margin
E22    ``9f13962``     Top of the late change, T41's database
IM13   ``9f13962``     Ink mask of the top, on E22
=====  ==============  ============================================================

The top's hold repair at global routing keeps 20 ps instead of 10 ps
(commit ``9f13962``), because T40's thinnest hold, a spare scan link on
register-tree branches 47 ps apart, read 12.7 ps better on the global
route's estimate than routed and passed by 0.9 ps. On T40's global-route
database 99 endpoints read under 20 ps at FF, nearly all scan links. In
T41 the repair at global route put 46 delay cells, after the 48 of the
clock tree stage (94 hold cells on the routed top). The flow's reports of
T41 read hold +20.1 ps at FF after global routing and +16.0 ps on the
routed database, setup +55.5 ps at SS at 1.000 ns, on 7,404 cells (T40:
7,436). The tree stage still puts a delay cell on lane 4's ``m_tready``
(hold 7.6 ps at FF after it), and the second slew repair at global routing
still acts, so no stage or script became unneeded.

The ink-mask stage of the top judged the offset decode in 20 states that
show it and 8 random ones and moved input ``A2`` of the ``OA211x2``
``_0801_`` (``reg_addr`` bits 0 to 2 through an ``AND3x1``, with bits 3, 4
and 5, as in T40) to the tie cell of island ``spare_gap_a0``, 11.2 um
away. It changed no cell.

4 Working sign-off run
======================

``make signoff STEP_JOBS=5 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` of
commit ``3ed2b92`` on the working build folder ran all 77 steps, five at a
time, in 1.9 hours. All twelve sign-off configurations gave SIGNOFF
PASS, and it wrote ``runs/signoff.csv``. Of the own scripts, 53
passed and six failed: the reach checks at 1.000 ns of both levels of each
revision, which stand in ``signoff/pending``. The figures are in ps.

It was the third run of this work. The first, of ``9f13962``, was stopped
during the top's detailed routing to add ``reset-reach`` to the step
tables. The second, of ``90ff867``, built T41, E22 and IM13 and was stopped
once the four top configurations of the base and ECO revisions had failed
on the unlisted crossing (section 1) and ``reset-reach-final`` on the
scan link (section 2). The third took every build stage from
the second's stamps, since their inputs were unchanged.

=================================  ==============  ==============  ==============
Figure                             Base            ECO             Ink mask
=================================  ==============  ==============  ==============
Lane setup, 1.176 / 1.000 ns       +187.9 / +11.9  +186.3 / +10.3  +186.0 / +10.0
Lane hold at FF                    +11.7           +11.7           +11.5
Top setup, 1.176 / 1.000 ns        +231.5 / +55.5  +231.5 / +55.5  +230.5 / +54.5
Top hold at FF                     +16.9           +16.9           +17.0
Flat setup, 1.176 / 1.000 ns       +196.6 / +20.6  +196.6 / +20.6  +195.7 / +19.7
Flat hold at FF                    +1.8            +1.7            +1.4
Port-register skew, flat           25.8            25.7            25.6
Lane cells without reach, 1 GHz    337 + 16        349 + 16        440 + 15
Top cells without reach, 1 GHz     3               3               3
=================================  ==============  ==============  ==============

Against T40, the top's sign-off hold rose from +0.9 to +16.9 ps, its setup
fell by 6.6 ps at both grades, and flat setup fell by 2.5 ps at 1.000 ns.
The top's clock-pin slew is 21.9 ps at TT, its IR drop 0.47% at 850 MHz and
0.52% at 1 GHz, and the block's power 102.1 mW and 114.2 mW.

At 1.000 ns the top's reach check misses three cells: ``wire697``
(-5.3 um at 116.8 ps), a repeater on lane 2's ``scan_in[5]``, ``wire849``
on lane 2's ``s_tvalid`` and the input buffer of ``m_tready[0]``, each
under 1 um short. The lane's misses are L27's.

5 Hold
======

The thinnest hold in flat timing of both netlists is now ``m_tready`` into
lane 4's output queue (``u_outq.m_tvalid``), +1.8 ps at FF, where the top's
wire and the tree stage's delay cell just cover the lane's 30 ps input
minimum; the same path into lane 2 has +3.0 ps. The spare scan link of T40
is no longer among the thinnest. Lanes 0 and 3 are clocked 14.7 to 17.8 ps
before lanes 1, 2 and 4 at SS (``6_final_lane_clock.rpt``: lane pins 194.7
ps against 209.4 to 212.5 ps), against 9.6 to 12.2 ps in T40.

``make views`` then wrote and checked the views of all three revisions
from the run's databases, with each mode's SDC at each grade, and ``make
pin-tables`` wrote the integration notes' tables from T41's database.

The picture ``top_final_1ghz.png`` shows T41, routed.

6 Not done
==========

* No island was added for the reach check at 1.000 ns.
* The lanes' clock arrivals were not balanced, and the flat hold of
  ``m_tready`` into lane 4 was given no more margin.
* No clean release run, in a new clone with an empty build folder, was
  made of any commit of this work.
