.. ===========================================================================
.. status_clear.rst : STATUS clear by lane, and the layouts after it
.. ===========================================================================

###################################################
STATUS clear in the named lane, runs L27 to IM11
###################################################

1 Fault and fix
===============

A host that read each lane's ``STATUS`` and cleared ``OVERLONG`` in lane 0
also cleared it in every other lane, because the configuration engine
registered one ``cfg_we`` for all five lanes. An overlong line that lane 3
took after the host had read lane 3 was then never reported. The engine
now registers one write enable per lane and enables a ``STATUS`` write
only in the lane that ``reg_addr[15:12]`` names, and the register port
refuses a ``STATUS`` write to a lane of ``LANES`` or more. The lane
partition is unchanged.

The top bench models the new rule. On the previous RTL its runs
``test=overlong``, ``test=registers`` and ``test=vectors`` failed, for
example:

.. code-block:: text

   read of 1036 returned 00000000, expected 00000001
   access to 9036 (write 1): reg_err 0, expected 1

With the fix all nine runs pass. The top smoke test now clears one lane at
a time and expects ``STATUS`` writes to lanes 5 to 15 to be refused. It
failed 30 checks on the previous RTL, the first of them
``STATUS write through lane 5 refused``, and passes on the new one.

2 Runs
======

The lane's 30 ps minimum on ``m_tready`` (run record "Closure at
1.000 ns", section 3) was committed after L26 and first built as L27. The top was laid out again from the mended RTL. The following
table gives the runs, all at 1.000 ns on the flow.

=====  ==============  ============================================================
Run    Commit          Content
=====  ==============  ============================================================
L27    ``03c12fa``     Lane with the 30 ps minimum on ``m_tready``
T33    ``03c12fa``     Top from the mended RTL, on L27's views
E17    ``03c12fa``     Late change on L27 (the same database in every later run)
E18    ``03c12fa``     Top of the late change, T33's database
IM8    ``03c12fa``     Ink mask of the lane, on E17 (the same in every later run)
IM9    ``03c12fa``     Ink mask of the top, on E18
T34    trial           T33 with 20 ps less minimum delay on ``m_tready`` in the flow
T35    trial           T34 with a delay cell at lane 4's ``m_tready`` pin
T36    trial           T35 with every ``m_tready`` repeater spaced along its net
T37    trial           T35 with the repeaters after the first spaced along the net
T38    ``a3a0127``     T35's flow on the RTL with the kept ``STATUS`` compare
E19    ``a3a0127``     Top of the late change, T38's database
IM10   ``a3a0127``     Ink mask of the top, on E19 (built, not signed off)
T39    ``594ff41``     T38 with a second slew repair at global route
E20    ``594ff41``     Top of the late change, T39's database
IM11   ``594ff41``     Ink mask of the top, on E20
=====  ==============  ============================================================

The first working sign-off run, ``make signoff STEP_JOBS=4 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` of ``03c12fa``, gave SIGNOFF PASS at ten
configurations and SIGNOFF FAIL at both ink-mask tops, and 60 of its 74
steps passed.

3 Ink-mask top
==============

The metal-only stage of the top cuts the one term of the register port's
offset decode that refuses ``0x37``. It first looks for the random states
in which the decode shows at a register, by comparing an accepted offset
with ``0x38``. With ``0x36`` as that offset it found 3 states of 4,096 on
the mended top placed on the placed lane's views, under the 4 that it needs, because ``STATUS`` writes now
also need lane bits in range. ``0x35`` (``LATE_CHANGE``), accepted for every
lane field on writes, gave 12 states, and the search kept one input.

Sign-off of IM9 then failed ``equiv``, ``rtl`` and ``gatesim``:

.. code-block:: text

   fail registers: 83 of 199 registers' next states differ from the synthesised netlist: u_reg_port.held_lane[0], ...
   fail final/test=registers: ... ERROR 25756.832 ns: access to 5037 (write 1): reg_err 1, expected 0

Offset ``0x37`` lies outside the base's map, so synthesis took it as a
don't-care of the new compare against ``STATUS`` in the lane check. After
the tie, ``0x37`` passed the offset decode but the lane check treated it
as ``STATUS`` and refused writes to lanes of ``LANES`` or more. The
compare now carries a keep attribute, so that its net holds the exact
8-bit function in the base netlist (commit ``523e92c``).

4 Flat timing
=============

Flat timing of both netlists of L27 and T33, before and after the lane's
minimum on ``m_tready``:

=============================  ===================  ===================
Figure                         L26 with T32         L27 with T33
=============================  ===================  ===================
Setup at 1.176 ns              +167.1 ps            +174.9 ps
Setup at 1.000 ns              -8.9 ps (lane 3)     -1.1 ps (lane 0)
Hold at FF                     +0.9 ps              -0.02 ps (lane 4)
=============================  ===================  ===================

The setup miss is now ``m_tready[0]`` into lane 0's ``s_tready`` register.
The hold miss runs from ``m_tready[4]`` through the top's input buffer
into lane 4's ``m_tvalid`` register:

.. code-block:: text

   235.90  235.90   clock network delay (propagated)
     0.71  236.61 ^ m_tready[4] (in)
    13.63  250.24 ^ input14/Y (BUFx2_ASAP7_75t_R)
    15.06  265.30 ^ g_lane[4].u_lane/input34/Y (BUFx2_ASAP7_75t_L)
   ...
           -0.02   slack (VIOLATED)

With the lanes' 30 ps minimum, the top's wire must supply that hold. The
top's flow read +18.6 ps at FF at lane 4's pin against the lane's view,
and the register port's inputs had shown the same offset of the flow's
two-corner reference pin (T31).

T34 gave ``m_tready`` 20 ps less minimum input delay in the flow, as the
register port has. The hold repair then stopped at +6.3 ps on lane 4's pin
(RSZ-0064, "Unable to repair all hold checks within margin") and inserted
nothing there, and T34 was cell for cell T33. T35 adds a ``HB1xp67`` at
each lane's ``m_tready`` pin whose hold at FF is under the 10 ps margin
after the repair, which was lane 4's alone. Flat timing of L27 with T35,
on the flow's parasitics (which gave T33's figures to the hundredth of a
ps), passed hold at +3.1 ps at FF (lane 2's ``m_tvalid``) and kept setup
at +174.8 ps at 1.176 ns and -1.2 ps at 1.000 ns.

The setup path at 1.000 ns leaves the notch's south edge at (216, 114) um
and reaches lane 0's pin at (97, 86) um. On T35 its port buffer is a
``BUFx3``, followed by two ``BUFx16f`` 3 um apart, and the second drives
138 um to the pin. On T33 the top's flow read +40.4 ps there against the
lane's view, and so -9.6 ps with the 50 ps that it keeps for the ink mask,
which its repair did not close. Lanes 0 and 3 are also
clocked 13 ps before lanes 1, 2 and 4 at SS (T33: lane pins 195.7 and
195.6 ps against 208.5 to 210.5 ps). T36 spaced every cell of each
``m_tready`` chain evenly between the port buffer and the lane pin after
global routing's repair, and the path read -41.5 ps at global route, since
the port's ``BUFx3`` then drove the first third of the wire. T37 kept the
first repeater by the port buffer and spaced the rest, and read -34.2 ps
against T35's -15.5 ps. Both were stopped after global route, and
neither change is in the flow.

5 Slew at the register port
===========================

The second working run, of ``a3a0127``, built T38 from the RTL with the
kept compare and T35's flow. Flat timing of L27 with T38 passed at both
grades, and the ink-mask stage on E19 kept the same input as on E18
(``_0897_/A2``), but sign-off of T38 failed ``electrical`` at both grades:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_reg_port.state[0]$_DFF_P_/D 0.351 ns (at most 0.32)

The pin's driver, an ``OR3x1``, stands in the gap between lanes 0 and 1,
and its route runs 94 um on M4 below lane 1 to the register in the next
gap. Global routing's repair leaves a fifth of each limit, and its
electrical report had no pin over the limit. The run was stopped there.
T39 repairs slew once more after global routing's repair with half the
limit as margin. That resized 88 cells and inserted 105 buffers (7,431
cells), and the final report has no slew or capacitance violator. Flat
timing of L27 with T39, on the flow's parasitics, passed with setup
+200.4 ps at 1.176 ns and +24.4 ps at 1.000 ns and hold +3.2 ps at FF.

6 Working sign-off run
======================

``make signoff STEP_JOBS=5 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` of
commit ``594ff41`` on the working build folder ran all 74 steps, five at a
time, in 1.6 hours. All twelve sign-off configurations gave SIGNOFF PASS. It wrote ``runs/signoff.csv``. Of the
own scripts, 50 passed and six failed: the reach checks at
1.000 ns of both levels of each revision, which stand in
``signoff/pending``. The following table gives the main figures.

=================================  ==============  ==============  ==============
Figure                             Base            ECO             Ink mask
=================================  ==============  ==============  ==============
Lane setup, 1.176 / 1.000 ns       +187.9 / +11.9  +186.3 / +10.3  +186.0 / +10.0
Lane hold at FF                    +11.7           +11.7           +11.5
Top setup, 1.176 / 1.000 ns        +231.4 / +55.4  +231.6 / +55.6  +229.5 / +53.5
Top hold at FF                     +11.3           +11.3           +11.3
Flat setup, 1.176 / 1.000 ns       +200.4 / +24.4  +201.1 / +25.1  +198.4 / +22.4
Flat hold at FF                    +3.2            +3.3            +3.8
Loops at 1.000 ns, least (M)       +25.5           +25.8           +24.9
Lane cells without reach, 1 GHz    337 + 16        349 + 16        440 + 15
Top cells without reach, 1 GHz     8               8               9
=================================  ==============  ==============  ==============

The figures are in ps. Against L26 with T32, the lane's setup at
1.000 ns fell from +19.0 to +11.9 ps and flat setup at 1.000 ns rose from
-8.9 to +24.4 ps.

``make views`` then wrote and checked the views of all three revisions
from the run's databases, with each mode's SDC at each grade.

The pictures ``top_final_1ghz.png`` and ``lane_final_1ghz.png`` show T39
and L27, routed, with the lane's supply layers hidden.

7 Not done
==========

* No island was added for the reach check at 1.000 ns.
* The top's lane clock arrivals were not balanced, and the flow's reading
  of the lanes' ``m_tready`` paths stays about 41 ps better than flat
  timing.
* The ink-mask stage of the top does not compare its edit with the patched
  RTL. Sign-off does.
* No clean release run, in a new clone with an empty build folder, was
  made of any commit of this work.
