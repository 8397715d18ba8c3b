.. ===========================================================================
.. mutants_seed3.rst : lane mutants of the second draw and their tests
.. ===========================================================================

######################################
Lane mutants at seed 3 and their tests
######################################

Sign-off's mutant check draws 30 mutants over the lane's RTL and 20 more in
its control logic. The usual draw (seed 1) catches all of them. A second
draw, with ``--seed 3``, left three survivors in both revisions, two in Y's
line buffer and one at a clock gate of C's line buffer. All three now fail
new tests. The runs were made with the following command, on
``signoff/edh_lane.toml``, on ``signoff/edh_lane_eco.toml`` after ``make
eco-src`` and on ``signoff/edh_lane_mask.toml`` after ``make mask-src``.

.. code-block:: text

   signoff run signoff/edh_lane.toml --only design,bench,mutants --seed 3 -j 4

1 Survivors
===========

The first draw of each revision ended with these notes:

.. code-block:: text

   survivor 6 (all): rtl/edh_clock_gate.sv:15: g_ink[0].u_linebuf.g_first_errors.u_first_errors.u_gate.clk
       inverted at pin CLK of g_ink[1].u_linebuf.u_window_previous.u_gate.g_x1.u_icg
   survivor 14 (all): rtl/edh_linebuf.sv:185: bit 0 of a constant inverted in 'if (rst) begin',
       in the logic of g_ink[3].u_linebuf.request_enable
   survivor 90 (control): rtl/edh_linebuf.sv:79: rst_q stuck at 0 as the condition of
       'pack_valid <= 1'b0;', in the logic of g_ink[3].u_linebuf.pack_valid

1.1 Mutant 14: Y's SRAM enabled in reset
----------------------------------------

The mutant resets Y's SRAM request to a read. The SRAM is then read in every
cycle of the lane's reset and in the first cycle after it, at the address
that the request register last held, and the returned word loads Y's read
window. The first line after a reset has no line above (Grapnel-EDH
specification, section 2.3), and the next line loads its window again
before it uses it, so no drop code changes. The top bench checked every
SRAM write against its model but no read.

Section 4.2 of the specification says when each word is read and that no
read is issued for a word that no column of the line needs. The bench's SRAM
model now reports reads as well as writes, and the top bench checks each
read against the pixels that the lane has accepted. A read of word 0 must
follow a line's first pixel, and a read of word w+1 column 6w+1, by the
cycles of that schedule (2 cycles, or 2 + i for ink i), with one cycle of
slack for the order in which the bench sees them. Reads are not checked
before the first reset ends, nor in the first 8 cycles of a core reset,
while the lane can still take pixels that the ports no longer show. Every top bench run now fails on the
mutant, in both revisions, in the first cycle after the start-up reset is
released:

.. code-block:: text

   ERROR 53.508 ns: lane 0 ink 3: line buffer read word 0, which no pixel just accepted needs

1.2 Mutant 90: Y's pack valid kept through reset
------------------------------------------------

Without its reset, the pack's valid bit of Y loads the resolve stage's valid
bit in the first cycle of the lane's reset. A reset of two cycles or more
clears it again before anything uses it. After a reset of one cycle, if
the dropped pixel held the sixth column of a word and did not end its line,
the stray bit pushes that word, which is written to word 0 and moves the
write counter on. The next line's words then land one address up, and the
line after it reads the wrong errors. The top's core reset lasts at least
16 cycles (Grapnel-EDH interface, section 4), and the lane comparison's two
resets lasted 12, so no bench made a shorter one. The lane's ``rst`` has
no minimum length.

The lane comparison bench now adds 42 lines at full rate, each cut by a
reset of one cycle that comes 0 to 6 cycles after the line's last accepted
pixel, with that pixel in each slot of a word. The lane's registered reset
thus acts while that pixel is in each stage from S1 on, and each line reads
the one restarted before it. With a delay of 4, it acts in the cycle in
which Y resolves the pixel. All four runs of the bench fail on the
mutant in both revisions. The base revision's run with seed 1 begins:

.. code-block:: text

   MISMATCH: cycle 20386 lane 3164035600ac0, reference 3174035600ac0
   MISMATCH: cycle 20386 output 00010110 last 0 user 1, model 00010111 last 0 user 1 (column 5)

The line-buffer monitor of ``make lane-compare`` now also skips the cycle
after a reset, because a write issued before the lane's registered reset
acts still goes out. Without that, the monitor flagged 232 words in the
first run with the new resets.

1.3 Mutant 6: C's previous-word register on the falling edge
------------------------------------------------------------

The mutant inverts the clock at the gate of ``u_window_previous`` in C's
line buffer. The gate's latch then follows its enable while the clock is
high, and the register loads on the falling edge of the same cycle. Its
enable is the shift at slot 5 and its input is the current window's slot 5,
which holds still through the cycle, so the register takes the same value
half a cycle early. It is read only at slot 0, never in the cycle of a
shift, so no port, SRAM pin or register differs at any rising edge, and no
comparison of values can catch it. Sign-off's proof cuts latches out and
reports the miter satisfiable, so the mutant is counted as a survivor.

The defect is a register on the wrong edge, which halves the time of every
path into it. The Grapnel-EDH specification makes every lane register a
rising-edge register of ``clk``, and a clock gate passes rising edges only.
The lane's sign-off bench, ``tests/lane_compare/edh_lane_bench_tb.sv``, now
binds a watch to every instance of the kit's clock gates (``ICGx1`` to
``ICGx4``), in the lane and in the reference lane. At each rising edge of a
gated clock the watch reads the bench's ``clk``, and the run fails if it is
low, or if no gated clock rose in the whole run. The cell names are the only
names inside the lane that the RTL and the flattened netlist of the mutant
check share, so the watch works in both. A clock gate passes rising edges
only in scan mode as well, so the watch does not depend on ``scan_en``,
which the bench holds low. Each run of the lane comparison at seed 1
watches 3,578,285 gated clock edges.

The check was first run on two broken copies. With ``u_window_previous``
clocked from ``~clk`` in every ink of a copy of the RTL, ``make
lane-compare`` fails on the watch alone, and a copy of the bench bound only
to the unused ``ICGx5`` fails with ``no gated clock edge was seen``:

.. code-block:: text

   MISMATCH: 79168 gated clock rises at a falling edge of clk, the first at 88200 ps in
       edh_lane_compare_tb.u_bench.dut.g_ink[0].u_linebuf.u_window_previous.u_gate.g_x1.u_icg.u_gate_watch

The mutant now fails the bench's four runs in all three revisions. The run
with seed 4 gives:

.. code-block:: text

   MISMATCH: 9807 gated clock rises at a falling edge of clk, the first at 89376 ps in
       edh_lane_bench_tb.dut.g_ink[1].u_linebuf.u_window_previous.u_gate.g_x1.u_icg.u_gate_watch

The watch covers the clock-gated register groups only. A register on the
ungated clock becomes a plain flip-flop in the flattened netlist, with no
name that a bench can bind to. Extra benches do not count at a release, so
the release bars judge the mutants by the top bench alone, which has no
watch.

2 Results
=========

The following table gives the mutant check of each run, made with
``--only design,bench,mutants``. The runs at seed 1 are the default draw,
made after the change to show that nothing else moved. In each top run one
more control mutant was proved to change no output and was replaced.

========================================  =====  ========  ========  ==========
Configuration and draw                    Bench  All       Control   Survivors
========================================  =====  ========  ========  ==========
Lane, base, seed 3, before                pass   28 of 30  19 of 20  6, 14, 90
Lane, ECO, seed 3, before                 pass   28 of 30  19 of 20  6, 14, 90
Lane, base, seed 3, after                 pass   29 of 30  20 of 20  6
Lane, ECO, seed 3, after                  pass   29 of 30  20 of 20  6
Lane, base, seed 1, after                 pass   30 of 30  20 of 20  none
Lane, ECO, seed 1, after                  pass   30 of 30  20 of 20  none
Top, base, seed 1, after                  pass   30 of 30  20 of 20  none
Top, ECO, seed 1, after                   pass   30 of 30  20 of 20  none
Lane, base, seed 3, with watch            pass   30 of 30  20 of 20  none
Lane, ECO, seed 3, with watch             pass   30 of 30  20 of 20  none
Lane, ink mask, seed 3, with watch        pass   30 of 30  20 of 20  none
Lane, base, seed 1, with watch            pass   30 of 30  20 of 20  none
Lane, base, ``--seed 1``, with watch      pass   30 of 30  19 of 20  105
========================================  =====  ========  ========  ==========

The rows with watch are the runs after the clock-gate watch of section
1.3. An explicit ``--seed 1`` draws another set than the default, and left
one survivor in control logic, mutant 105 (``rtl/edh_lane.sv:162:
g_ink[3].u_linebuf.ahead_last stuck at 0``), which no test answers yet.

The new resets take the lane comparison from 233 to 275 lines and, at
seed 1, from 137,242 to 140,089 cycles. In the lane's seed 1 runs, the top
bench's runs take 6.4 s together in both revisions and the lane
comparison's four 5.3 s (base) and 5.9 s (ECO), on one thread each. The
watch adds about 13% to the lane comparison: its four runs took 4.87 s of
processor time against 4.31 s without it, the mean of three repeats on one
thread each. In the base run at seed 1 with the watch, the four runs of the
mutant check took 5.3 s.

Sign-off's gate-level simulation of the top bench, with the read check,
passed on the lane's synthesized and final netlists in both revisions (18
of 18 items in the base, 20 of 20 in the ECO revision with
``test=late_change``).

3 Late change at the level's row
================================

The ECO revision's top bench has a new run, ``test=late_change``, in the
bench runs of ``designs/edh_lane_eco.json`` and
``designs/grapnel_edh_eco.json``. K, C and M fire either no drop or
the drop whose volume equals their value, so Y's coverage is set exactly.
For each level from 0 to 15, with the enable set, Y wants a large drop at
coverages of the last value of the row below the level, the first and last
values of the level's row, and the first of the row above. Levels 0 and 7
follow with the enable clear and the unused bits set. The bench's model of
the specification gives the expected codes, and the run fails if any of
these rows was not met with Y reaching all three thresholds. Run on the
patched RTL, it met 110 pixels one row below the level, 185 at it, 90 one
above and 25 above it with the enable clear, and passed.

Two copies of the patched RTL with the compare off by one, ``row >=
late_level`` and ``row > late_level + 1``, fail the run at level 0, in the
first line:

.. code-block:: text

   ERROR 1909.236 ns: lane 1: got code 02 last 0 user 0, expected 03 last 0 user 0 (pixel of cycle 1617)
   ERROR 1908.060 ns: lane 4: got code 0f last 0 user 0, expected 0e last 0 user 0 (pixel of cycle 1616)

Of the earlier runs, ``test=random`` with seed 1, ``test=workload``,
``test=registers``, ``test=overlong`` and ``test=residues`` pass on both
copies. ``test=random`` with seed 2, ``test=resets`` and ``test=tables``
fail on both, and ``test=vectors`` fails on the first, whose level of 15
then caps.

4 Not run
=========

Coverage and a release run were not run. The top level's mutants were
drawn at seed 1 only, and its gate-level simulation was not run.
