.. ===========================================================================
.. mutants_release.rst : lane mutants that the top bench alone missed
.. ===========================================================================

##########################################
Lane mutants missed by the top bench alone
##########################################

Sign-off's mutant check counts a lane mutant as caught when any of the
lane's benches fails on it. At a release only the design's own bench
counts, which for the lane is the top bench (``tb/grapnel_edh_tb.sv``, with
the lane placed as ``grapnel_edh_tb.dut.g_lane[*].u_lane``), and not the
lane comparison. Two lane mutants passed every run of the top bench. Both
now fail it. The runs were made with the following commands.

.. code-block:: text

   signoff run signoff/edh_lane.toml --only design,bench,mutants -j 4
   signoff run signoff/edh_lane.toml --only design,bench,mutants --seed 1 -j 4

Sign-off does not take ``--release`` with ``--only`` (``SIGNOFF ERROR: a
release runs every check: drop --only``), and a whole release run was not
made. The top bench alone is judged instead by the note that each run
prints, ``by the design's own bench alone, which is what binds at a
release``, and by the run that caught each mutant in ``mutants.csv``.

1 Mutant 4 of the default draw: positive error saturation
=========================================================

Before the change the default draw gave ``all: 96.7% by the design's own
bench alone``, and ``mutants.csv`` named a lane comparison run as the only
one that caught mutant 4:

.. code-block:: text

   4,all,caught,"edh_lane_bench_tb.seed=3,write_percent=25","rtl/edh_resolve.sv:126:
       'error_wide > 12'sd511' stuck at 0, in the logic of g_ink[0].u_resolve.error_candidate"

The mutant drops the upper clamp of K's error candidates, so an error above
511 wraps to a negative value. The Grapnel-EDH specification, section 2.4,
saturates the error ``e = v - V[i][L]`` to the range -512 to 511, with the
value ``v`` at most 766. The Python model's vectors and the random runs
keep every error inside the range. The lower clamp cannot be reached: a
drop fires only where ``v`` reaches a threshold of 0 or more, so ``e`` is
at least -255, and with no drop ``e = v`` is at least -512.

The ``test=vectors`` run now ends with four pages whose errors saturate. The
ink limit is set to 0, so every drop whose volume is not 0 is capped, and
each ink fires the highest level whose volume is 0 and keeps its whole value
as error. With a tone of 224 to 255 on every ink, the errors grow by about
16/9 of the tone per line and pass 511 from the second line of each page.
The following table gives the volume rows that select each level. Each page
moves every ink to the next row, so every ink's error is clamped at every
level in every lane.

=====  ===============  ===============
Level  Volume row       Volumes 1, 2, 3
=====  ===============  ===============
0      ``0x00FF_AA55``  85, 170, 255
1      ``0x00FF_AA00``  0, 170, 255
2      ``0x00FF_0000``  0, 0, 255
3      ``0x0000_0000``  0, 0, 0
=====  ===============  ===============

A line under the last saturated one follows with the limit at its reset
value, so the clamped errors of the line above also reach the drop codes.
The bench's lane model counts the clamped errors of each ink and level, and
the run fails if any lane, ink and level has none. The run prints:

.. code-block:: text

   saturation: errors above 511 clamped at levels 0 to 3: 2440, 2440, 2440, 2741

In the default draw after the change, the run fails on the mutant at the
first saturated word:

.. code-block:: text

   ERROR 10806.852 ns: lane 0 ink 0: line buffer wrote word 0 data 0901029051197579,
       expected word 0 data 07fdff7fdff7fd79

The count was seen to fail on a copy of the bench that leaves the limit at
1,023. Only the all-zero row still saturates, and the run ends with
``lane 0 ink 0: no error above 511 at level 0`` and ``BENCH FAIL``.

2 Mutant 105 of the seed 1 draw: Y's read at a line end
=======================================================

The explicit ``--seed 1`` draw left one control survivor:

.. code-block:: text

   note: survivor 105 (control): rtl/edh_lane.sv:162: g_ink[3].u_linebuf.ahead_last stuck at 0

M and Y read word w+1 of the line above while their select stage holds
column 6w+1, and skip that read when the line's last pixel lies between S0
and the select stage, that is in S1 for M and in S1 or S2 for Y. The line
then ends before column 6w+5, and no column needs the word (Grapnel-EDH
specification, section 4.2). With ``ahead_last`` stuck at 0, Y issues the
read. Where the next line's read of word 0 falls in the same cycle, that
read wins and nothing changes. Otherwise the SRAM sees one more read, whose
data no column uses, and no drop code or written word changes. The top
bench checked that every read follows the pixel that the schedule names,
but not whether the line needs the word.

The read check now also fails a read of word w+1 for a line whose end the
lane knows when it issues the read: the pixel of column 6w+1 is itself the
last, or the last was accepted 1 to i-1 cycles after it, for ink i. An end
still in S0 may go unseen. Section 4.2 says that no read is issued for a
word that no column needs, without that allowance, but the RTL reads such
words where the end is still in S0, and so do K and C, since behind their
select stages only S0 can hold the end. A copy of the bench that
also counts an end in S0 as known fails on the unchanged design in
``test=residues`` and ``test=random``:

.. code-block:: text

   ERROR 92.316 ns: lane 3 ink 2: line buffer read word 3 for a line that ends at column 15
   ERROR 204.036 ns: lane 3 ink 1: line buffer read word 4 for a line that ends at column 20

The ``test=residues`` run now ends with a directed case. In each lane, lines
of 20 to 29 columns end 0 to 3 columns after column 6w+1, with 0 to 2 idle
cycles before the last pixel and 0 to 2 before the next line. M and Y thus
hold column 6w+1 with the end in S1 or S2, and the next line's read of word
0 falls in the cycle of the skipped read or in another. The bench counts
these ends and fails if M or Y met none. The run prints:

.. code-block:: text

   line ends seen at column 6w+1 in the select stage: M 15, Y 45

In the seed 1 draw after the change, ``test=residues`` fails on the mutant
at a line of 21 columns from the residue lists, before the directed case:

.. code-block:: text

   ERROR 206.388 ns: lane 3 ink 3: line buffer read word 4 for a line that ends at column 20

``test=random`` with seed 1 fails on it as well. A copy of the bench that
runs the directed case alone in ``test=residues`` fails on the mutant and
passes on the design:

.. code-block:: text

   ERROR 124.068 ns: lane 0 ink 3: line buffer read word 4 for a line that ends at column 20

A copy whose directed lines all end at column 6w+1 fails with ``ink 2 never
saw a line end at column 6w+1`` and ``ink 3 never saw a line end at column
6w+1``.

3 Results
=========

The following table gives the mutant check of each run, made with
``--only design,bench,mutants``. The column "Top bench alone" gives the
share of the draw and of its control part that the note of each run
reports for the release bars.

==========================  =====  ========  ========  ===============  ==============
Configuration and draw      Bench  All       Control   Top bench alone  Survivors
==========================  =====  ========  ========  ===============  ==============
Lane, default draw, before  pass   30 of 30  20 of 20  96.7%, 100%      4 at a release
Lane, default draw, after   pass   30 of 30  20 of 20  100%, 100%       none
Lane, ``--seed 1``, before  pass   30 of 30  19 of 20  100%, 95.0%      105
Lane, ``--seed 1``, after   pass   30 of 30  20 of 20  100%, 100%       none
Top, default draw, after    pass   30 of 30  20 of 20  its only bench   none
==========================  =====  ========  ========  ===============  ==============

In the runs after the change, ``mutants.csv`` gives ``test=vectors`` as the
run that caught mutant 4 of the default draw and ``test=residues`` for
mutant 105 of the seed 1 draw. The top run replaced one control mutant that
the proof showed to change no output (109, ``short_hold`` of lane 0's
control).

The bench check passed on the ECO and ink-mask revisions of the lane
(``signoff/edh_lane_eco.toml`` and ``signoff/edh_lane_mask.toml`` with
``--only design,bench``, after ``make eco-src mask-src``). Both patches
still apply to the changed bench without fuzz. ``make bench`` passed its nine
runs. The workload run is unchanged: 6,144 cycles and 4,251.7 Mpixel/s.

The sum of the nine runs' processor time, the least of five repeats on one
thread each, went from 5.13 s to 5.53 s (+7.8%). ``test=vectors`` went from
0.29 to 0.37 s and ``test=residues`` from 0.26 to 0.34 s. The machine was
shared (load average 15), and the other runs moved by up to 0.1 s in both
directions.

4 Not run
=========

A whole ``--release`` run, coverage and gate-level simulation of the changed
bench were not run. The top was drawn with the default draw only, and the
mutants of the ECO and ink-mask revisions were not drawn.
