.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

#########################
Grapnel-EDH design review
#########################

1 Findings
==========

The architecture plan was reviewed twice against the requirements by working
concrete cases through it. Every finding below was accepted, and the plan and
the Grapnel-EDH specification carry its fix. The following table gives each
finding, its severity, the fix, and the test or run that covers it. Bench runs
are named by their plusargs; ``lane-compare`` is the cycle-by-cycle comparison
of the restructured lane with the frozen plain-loop lane.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The read of word ``w`` at column ``6w+1`` comes after columns
       ``6w-1`` to ``6w+1`` need its errors, so every word after the first
       gets wrong pre-sums.
     - High
     - Word ``w+1`` is read when pre-sum holds column ``6w+1``, words 0 and 1
       as the line starts. Reads win over writes, which are held.
     - ``test=workload``, ``test=random``, ``test=vectors`` against the
       model on full lines
   * - R2
     - The ink limit is written between K's and C's resolve of one pixel.
       Speculated caps use the old limit and the plain loop the new one.
     - High
     - Speculated candidates read the volume table and ink limit as they
       stand in the next cycle, with the write forwarded. The late-change
       register is read in Y's own resolve cycle and needs no forwarding.
     - ``lane-compare`` and the lane's extra sign-off bench with random
       table writes in every cycle phase, ``test=tables``
   * - R3
     - Back-to-back lines of 6 or 12 columns read word 0 or 1 of the line
       above before it is written.
     - Medium
     - ``s_tready`` is held low after a short line until its writes are done
       (limit raised from 14 to 16 columns by S4).
     - ``test=random`` (lines of 1, 5, 6, 7, 12 to 17 back to back)
   * - R4
     - A line whose length is not a multiple of six never writes its last
       word.
     - Medium
     - The last word is written when the ``s_tlast`` pixel leaves resolve,
       with unused slots zero.
     - ``test=residues`` and ``lane-compare``, which check the address and
       data of every SRAM write against the model's word
   * - R5
     - Ports transfer for up to two cycles after a reset asserts, before the
       synchronous resets act.
     - Medium
     - The asynchronously asserted synchronizer output gates ``s_tready``,
       ``m_tvalid`` and ``reg_ack``.
     - ``test=resets``
   * - R6
     - A core reset during a register read clears the held read data, and the
       read completes with zero data and no error.
     - Medium
     - The held read data has no reset.
     - ``test=resets`` (core reset in each cycle of a read)
   * - R7
     - Four chains of 600 cannot hold the 3,000 flip-flops of a lane.
     - Medium
     - Six chains per lane of at most 550, one per clock at the top, 32 in
       all.
     - Floorplan and scan check in CI, ``scan-shift``
   * - R8
     - Late-change registers on a gate that opens only for pixels are never
       reset and lose writes while idle.
     - Medium
     - The new registers sit on an ungated clock leaf with a load enable,
       and are cleared by the lane's reset (specification, section 9.3).
     - ECO revision: ``eco-late-cases`` (writes while idle and in
       mid-stream, reset), ECO top bench ``test=resets``
   * - R9
     - An ICGx1 driving a 24-bit row exceeds the 60 ps clock-pin slew limit.
     - Medium
     - Every gate drives its registers through one to eight leaf buffers
       of its own, sized to 35 ps at SS on the placement estimate
       (specification, section 10.6).
     - Sign-off ``clocks`` check at both levels: the lane's worst clock
       pin reads 35.6 ps at TT in run L12 (L8: 129.6 ps on a table row).
   * - R10
     - C's threshold rows 8 to 15 can never be selected.
     - Low
     - C has eight rows.
     - Coverage in CI, with no exclusion for the threshold table
   * - R11
     - A 1,600-column line wraps the line-buffer address, so the next line
       reads its own errors.
     - Low
     - The recorded length saturates at 1,536.
     - ``test=overlong``
   * - S1
     - Rounding all four shares down loses 1.9 levels a pixel, so a flat
       K = 3 page with a lowest threshold of 43 prints blank.
     - High
     - The share below takes the remainder, so the shares sum to the error.
     - Model tests, ``test=vectors`` (flat tone page)
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset flip-flops
       at different times, so a crossing request can load with a partial
       address or data.
     - Medium
     - The assertion passes two more flip-flops before it drives any
       synchronous reset. Only the port gating uses the asynchronous copy.
     - ``test=resets``, ``top-smoke`` (each reset swept across an access in
       0.7 ns steps)
   * - S3
     - Lines of ``6k+1`` or ``6k+2`` columns back to back need two held
       writes at a line change, and one holding register loses a word.
     - Medium
     - Room for two complete words at each SRAM: the pack register and one
       queue entry behind it.
     - ``test=residues`` (lines of 1,532 and 1,533 back to back)
   * - S4
     - With read priority, a 14- or 15-column line is followed by reads of
       words 0 and 1 before their writes.
     - Medium
     - The stall applies after every line shorter than 16 columns.
     - ``test=random`` and ``lane-compare`` (lengths 13 to 17 back to back)

2 Late change
=============

The late change's plan (the Grapnel-EDH specification, section 9, and
interface, section 3.4) was reviewed against the requirements alone, before
the ECO was built. The following table gives each finding and what covers
it. ``eco-late-cases`` is the directed lane bench of the change, and the
ECO benches are the lane comparison and top bench run on the patched
revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - At 80 cells a lane the ECO uses all of its 400 instances, so one cell
       moved by legalization breaks the limit.
     - High
     - The logic is estimated at 35 to 65 cells a lane, the rest being kept
       for moved, resized and hold cells. The ECO stage counts added,
       moved and resized instances and fails above 80 a lane.
     - The ECO stage's instance count and the ECO sign-off targets
   * - L2
     - With Y's medium volume above its large one (0, 40, 200, 150), a
       coverage of 500 and a limit of 680, the rule fires small, while the
       outcome table said medium.
     - Medium
     - The outcome table is keyed on what the limit allows, for any order
       of volumes.
     - ``eco-late-cases``, group "medium volume above large"
   * - L3
     - The cap's inputs share the nets of M's level and the row index,
       which start loop paths, so extra pins slow every Y loop.
     - Medium
     - The cap gates the selected large allowance, never a threshold
       compare, and taps each shared net through one buffer.
     - Loop report of the ECO lane from sign-off's parasitics
   * - L4
     - The plan named no scan chain, and a chain of 546 would grow to 551.
     - Medium
     - The longest lane chain holds 518 flip-flops, so every chain stays
       under 550 with all five.
     - Floorplan check of chain lengths, scan shift simulation of the ECO
       netlist
   * - L5
     - The write's landing pixel cannot be checked cycle for cycle at the
       block's ports, because the register port's clock is asynchronous.
     - Medium
     - The interface gives a window at the block's ports, and exact cycles
       at the lane's configuration ports.
     - ``eco-late-cases`` (exact cycles), ECO lane comparison
   * - L6
     - The plan's 80 gates and 5 flip-flops read as the whole block's.
     - Low
     - The figures are given per lane, with the reason for a register in
       each lane.
     - Specification, section 9.3
   * - L7
     - A stall of two cycles would move the first pixel to see a write.
     - Low
     - The interface states that the lane pipeline never stalls, and gives
       the rule by the acceptance cycle.
     - ``eco-late-cases`` mid-stream writes
   * - L8
     - A patch written on the threshold count puts a gate after the large
       threshold compare, on every Y loop.
     - Low
     - The patch gates the allowance beside the ink-limit allowances.
     - Loop report of the ECO lane
   * - L9
     - A reset of the register port's domain alone is not specified for
       the new register.
     - Low
     - It keeps its value, as the tables do.
     - ECO top bench ``test=resets``
   * - L10
     - It is not shown that the register port answers 0x35 without
       ``reg_err``.
     - Low
     - The base revision reads 0x35 as zero without an error.
     - ``test=registers`` in both revisions
   * - L11
     - Five more clock pins on a frozen leaf change the delay to its other
       sinks.
     - Low
     - The leaf is named by the ECO stage and its sinks are timed again.
     - ECO sign-off ``slack`` and ``clocks`` at both corners

3 Changes after the plan
========================

The first synthesis and placement led to three changes of the architecture.
Each was worked through the same way, against the case that it could break,
and the following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case worked
     - Severity
     - Change
     - Cover
   * - A1
     - The lane held 3,550 flip-flops, so six chains of 550 could not hold
       it and the stitcher built chains of 592.
     - Medium
     - The pack register serves as the write queue's tail, a counter gives
       the write address, and only K and C keep first-column errors. The
       lane holds 3,105 flip-flops.
     - Floorplan and scan check in CI (chain count and length), scan shift
       simulation
   * - A2
     - With the pack register as the queue's tail, lines of 1,532 and 1,533
       columns back to back must still hold the last two words of a line
       behind the next line's first reads.
     - Medium
     - The pack register and the one entry behind it hold two complete
       words. The entry is loaded when the next error arrives.
     - ``test=residues``, ``lane-compare`` with its hazard monitor
   * - A3
     - Every lane count from 4 to 6 exceeds the estimate of 48,000 cells,
       and 4 lanes give only 3,400 Mpixel/s.
     - Low
     - Five lanes are kept and the outline follows from the measured size
       (Grapnel-EDH specification, section 10).
     - ``test=workload`` (4,251.7 Mpixel/s), sign-off ``size`` at each level
   * - A4
     - Chains stitched by location before the clock tree link flip-flops on
       leaves up to 100 ps apart, and the lane's hold repair took 2,211
       delay cells, most of them on shift paths.
     - Medium
     - After the tree, each lane chain runs from its latest leaf to its
       earliest, in steps of 10 ps (Grapnel-EDH specification, section
       10.4). Hold buffers at the tree stage fell to 1,152.
     - Scan shift simulation of the final netlists through every chain;
       sign-off ``slack`` in the shift mode

4 Release 1.1 plan: spare cells and the ink mask
================================================

The plan of release 1.1 (the Grapnel-EDH specification, sections 9.4 and
10.7, and interface, section 3.5) was reviewed against the requirements by
working concrete cases through it, before any 1.1 run. Every finding below
was accepted, and the specification carries its fix. The Cover column
gives the test or run of the spare base (L23 with T21 in release 1.1, T26
in release 1.2), of the late change on it (E12) and of the ink mask (IM3,
and IM4 with T26), where it has been run, and says so where it
has not. The first base (L21, T19, E10, IM1) is named where it gave a
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - With islands of 17 cells a change of the late change's size needs six
       islands, but a cell midway between two centres has two islands at
       5.7 um and the next four at 16.7 um, and none has six within 12 um.
     - Medium
     - Islands of 23 cells, so that four hold such a change. The 32-island
       lattice gains four islands at each of the lane's two port corners,
       and every timed L12 cell has four islands within the reach of its
       slack.
       Changes inside the resolve loops are stated to be out of reach.
     - Reach check of the islands (``make spare-reach-lane``) and floorplan
       check of spare islands. On L21 the reach check failed two rules (two
       cells 12.03 and 12.05 um from an island, 46 cells on the
       output-queue paths with fewer than four islands within reach). The
       lattice now keeps clear of the tap columns and eleven islands serve
       those paths. On L23 both checks pass (nearest island at most
       11.63 um, least reach margin 0.8 um). At the top three length
       repeaters of T21 (release 1.1) were out of reach. Two west islands
       of logic spares and a channel island were added, and on T26
       (release 1.2) the top's reach check passes (least margin 5.9 um).
   * - M2
     - The 249 cells beside the SRAMs lie up to 52.8 um from an island, over
       the stated 12 um.
     - Medium
     - A stated exclusion. Every path through the 246 cells there outside
       the clock tree has at least 359.0 ps (L12), and four islands above
       the row lie within each cell's reach, so no island goes into the pin
       channels.
     - Reach check of the islands on L23: 249 cells beside the SRAMs, at
       most 52.6 um from an island, each with four islands within reach
       (least margin 11.6 um)
   * - M3
     - The leaf, chain link, tie cell and slack figures of the plan name
       objects of L12, E3 and T10, which have no spares, although firm
       islands change placement, stitch, tree and hold buffers.
     - Medium
     - The runs are spare base, then late change, then ink mask, each on
       the one before. Every figure from L12, E3 or T10 is marked as an
       estimate and recomputed by query on the 1.1 databases.
     - Sign-off with ``--release`` of L23c, T21c, E12c and IM3c (release
       1.1) and of L23d, T26c, E12d and IM4c (release 1.2), each from one
       clean ``make signoff`` (runs table, section 4). The late change's
       and the ink mask's stages find every object by query on the spare
       base's databases.
   * - M4
     - Four NAND2 gates on ``take`` add load to every path through it, and
       no slack was given for those paths or for ``m_tvalid``.
     - Medium
     - One spare ``BUFx4`` drives the four gates. E3 and flat T10 slack is
       given for every ``take`` and ``m_tvalid`` endpoint, before and after
       an edit of the gating (flat T10 61.7 ps after, estimate). In E3
       ``take`` drives the output register's data gates alone.
     - Ink-mask stage's timing report, an OpenSTA session on E12 and IM3,
       and sign-off of IM3. The gating costs the code-bit inputs 50.0 ps
       (95.6 to 45.6 ps at SS), 28.7 ps of it in the gating ``AO22``. The
       first plan let a change take a quarter of the slack in all, which no
       added gate on such a path can meet (IM1: 40.6 ps). The plan now
       bounds the wires by the quarter (21.3 ps against 23.9 ps) and lets
       sign-off judge the gates. Sign-off of IM3's lane passes with
       +78.0 ps of setup.
   * - M5
     - Layers up to M1 are said to stay as they are, but a cut net with M1
       shapes would change M1.
     - Medium
     - Signals route from M2 upward in the base, ECO and metal-only runs,
       and the metal-only stage proves it with an XOR of the layers up to
       M1, and of V7, M8, V8 and M9 at the top.
     - Sign-off's frozen check of IM1, which holds the base layers and
       V7, M8, V8 and M9. The plan's claim that M1 stays was wrong: each new
       V1 via has its enclosure on M1 (92 in run IM0), so M1 is remade too.
       No own XOR was written, since sign-off's check covers the base
       layers.
   * - M6
     - The lane's answer at 0x37 in the ECO revision is not given, so a
       lane that took 0x37 as ``STATUS`` would clear ``OVERLONG`` on a mask
       write.
     - Medium
     - The lane's 0x37 is defined in every revision. The RTL compares all
       eight offset bits for ``STATUS``, so no alias exists and no gate is
       needed, and the second patch models 0x37 in full.
     - Ink-mask directed cases (``make mask-cases``), with offset 0x37 and
       ``STATUS`` set in all three revisions: pass, and fail on copies that
       alias 0x37 to ``STATUS``
   * - M7
     - The metal-only edit disconnects pins of dont_touch spares and joins a
       dont_touch tie net, which OpenROAD refuses.
     - Low
     - Confirmed on L12's database (ODB-0370, ODB-0372, ODB-0373). The stage
       clears dont_touch on each spare and tie net that it edits and sets it
       again.
     - Metal-only stage of the ink mask, runs IM0 and IM1: 43 spares taken,
       each released and held again
   * - M8
     - Repair may resize a spare flip-flop, which then overlaps its abutted
       neighbour, and the floorplan check tests the size.
     - Low
     - Spare flip-flops and the nets into their ``SI`` are set dont_touch
       once the tree is built and the chains ordered. Each follows a
       flip-flop of its own leaf, which needs no delay cell (at least
       11.7 ps of hold in L12).
     - Floorplan check of spare islands on the placed and final databases
       of L21 and T19. The plan changed: held from the tree stage on, the
       flip-flops stopped repair (L19), so they are held in the final stage,
       and a resized one is set back before each legalization (one in T18).
       Sign-off hold in the shift mode passes on L21.
   * - M9
     - On the ink-mask databases the check that every spare input is tied
       fails on the 43 or 44 spares that the change took.
     - Low
     - The metal-only stage writes the list of taken spares, and the check
       tests the rest in full.
     - Floorplan check of spare islands on IM1 and IM3c (``make
       floorplan-check-lane-mask``): 43 taken, the rest tested in full, pass
   * - M10
     - The decode was counted as 5 NAND2, while a read enable qualified by
       reset needs a sixth.
     - Low
     - The nets are named. The table block has no read enable, so ``read``
       is a NOR2 of ``match_n`` and the registered reset, which exists in
       E3. The count stays at 5 NAND2.
     - Equivalence of IM1 and IM3c against the twice-patched RTL, in their
       sign-off runs: passed at both levels
   * - M11
     - The port-level rule let pixels in between carry either mask, which
       passes old, new, old.
     - Low
     - Each lane switches once, in stream order, and all four codes of a
       pixel share one mask. ``reg_ack`` follows cycle ``w`` by more than
       20 ns.
     - Ink-mask directed cases, top bench with a mask write in mid-stream
       (``top-write-in-mid-stream``): pass
   * - M12
     - The west-margin islands lie 16.9 um from input buffers, and a
       ``core_clk`` change in a gap finds no ``core_clk`` spare within
       20 um.
     - Low
     - Every gap island carries a ``core_clk`` and a ``reg_clk`` spare. Three
       west islands lie within 10.1 um of every contone input buffer, and the
       notch strip's row moves towards the ``m_tready`` buffers, so every own
       cell of T10 has an island within its reach.
     - Reach check of the top. On T19 every own cell had an island within
       its reach (least margin 2.6 um). On T21 every flip-flop had an
       own-clock spare (least margin 29.8 um), but three length repeaters
       that the second electrical repair put on lane 0's port nets in the
       west margin were 19 to 36 um out of reach. With the two west islands
       of logic spares and the channel island of T26, every own cell has an
       island within its reach (least margin 5.9 um) and every flip-flop an
       own-clock spare (least margin 32.3 um). Floorplan check of the top's
       islands: pass
