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
       synchronous reset. Only the port gating uses the asynchronous copy:
       ``s_tready``, ``m_tvalid``, ``reg_ack`` and the request toward the
       core domain, which enters the engine's two-flop synchronizer, so that
       a request that the register port starts in the two cycles before its
       synchronous reset acts loads its held fields whole and is not taken.
       The asynchronous copy reaches the data or load enable of no other
       register.
     - ``test=resets``, ``top-smoke`` (each reset swept across an access in
       0.7 ns steps; a write raised in the first and in the second
       ``reg_clk`` cycle of a register reset and held through it),
       ``reset-reach`` (what each asynchronous copy reaches in the top's
       netlist)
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

5 Release 2.0 plan: the 1 GHz grade
===================================

The plan of release 2.0 (the Grapnel-EDH specification, section 11) was
reviewed against the requirements and the grade's targets alone, by working
concrete cases through it, after the first trial at 1.000 ns (L24) and
before the runs that closed it. The following table gives each finding,
its severity, what was done, and the test or run that covers it on the
1 GHz base (L26 and T32), its late change (E15 and E16) and its ink mask
(IM6 and IM7), where it has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Faster cells shorten the minimum paths into the loop registers at FF,
       and the loops have no setup slack left to carry a hold delay cell.
     - Medium
     - Hold is repaired after the tree and after global routing, and a
       delay cell goes in only where setup slack remains beside it
       (section 10.6).
     - Own loop check of L26 at 1.000 ns: every loop endpoint positive, least
       +20.8 ps (M), and no delay cell on the worst path of any ink;
       sign-off hold at FF +11.8 ps (``edh_lane_g1000``)
   * - G2
     - The SRAM write pins, repaired to the flow's general margin, keep the
       thinnest hold of the lane, and a second delay cell would cost more
       setup than they have.
     - Medium
     - The flow repairs the SRAM inputs with 15 ps more hold margin
       (section 11.5).
     - Sign-off parasitics of L26 at FF: the SRAM inputs' worst hold is
       +25.2 ps (release 1.2: +9.4 ps); the SRAM write group keeps over
       150 ps of setup
   * - G3
     - At 1.000 ns only the SRAM's clock-to-output is judged, not its
       minimum period, pulse width or input setup.
     - Medium
     - None needed in the plan. The SRAM model's checks are timed by
       sign-off's setup and clock checks at SS.
     - Sign-off of L26 at 1.000 ns: the SRAM's minimum period of 157 ps
       leaves 843 ps, and its setup checks are in ``slack`` (pass). The
       model is one typical view used at every corner, which sign-off
       notes as an estimate
   * - G4
     - The top's part of the flat ``m_tready`` path was 204 ps, more than
       the 170 ps between the lane's and the top's budgets, so the flat
       path misses even when the lane meets its budget.
     - High
     - The top's flow closes ``m_tready`` with 460 ps of input delay and
       the lane's flow the queue's clock gates with 20 ps of reserve.
     - Flat timing of L26 with T32 at 1.000 ns: FAIL, -8.9 ps from
       ``m_tready[3]`` into lane 3's queue, through a 128 ps delay cell
       of the lane's hold repair on ``m_tready``; the lane's 30 ps input
       minimum that removes it (section 10.3) is committed and not yet
       built. Open
   * - G5
     - The ink mask's wires are judged against a quarter of each path
       group's slack, which at 1.000 ns is smaller than the mask cost in
       release 1.2.
     - High
     - Reserves in the base's flow (section 11.3). The quarter rule stays
       the report's judgement, and an over is listed.
     - Ink-mask stage report of IM6: code-bit inputs +66.2 ps before and
       +37.3 ps after, wires within the quarter (16.6 ps allowed); every
       group within. Sign-off of IM6 and IM7 at both grades in the run
       record
   * - G6
     - Paths closed with little slack leave their cells no reach to the
       spare islands.
     - High
     - The reach check runs at both periods on every base.
     - Reach check at 1.000 ns: FAIL, 353 lane cells above the SRAM row,
       16 beside it, and three top repeaters without reach (section
       11.6). No island was added, since cells under about 37 ps have no
       reach at any island spacing. Open
   * - G7
     - The late change edits the yellow loop, and the routed base has no
       slack reserved for it.
     - High
     - The late change is re-derived on the 1 GHz base by its stage, which
       repairs what it touches.
     - E15: 43 logic cells added to the 1 GHz lane; sign-off PASS at both
       grades (setup +18.9 ps at 1.000 ns); the Y loop keeps +223.4 ps at
       1.176 ns, so about +47 ps at 1.000 ns
   * - G8
     - The 850 MHz configurations keep the lane cell limit of 28,200 on the
       same databases, so 32,000 is not the binding bar.
     - High
     - The layout must meet the tighter limit.
     - Sign-off ``size`` at both grades: 14,932 lane cells by its count
       (buffers and ties aside), under both limits; 20,055 instances in
       the flow's count
   * - G9
     - Configuration crossings and ``rst`` at a ratio of 10 between the
       clocks: shorter resolution time and shorter waits in ns.
     - Medium
     - The crossings' one-period bounds follow the grade in both modes.
     - Sign-off ``crossings`` of T32 at 1 GHz (9 of 9 items) and the bench
       at the 1.000 ns period with ``reg_clk`` at 10 ns: pass. The bench
       keeps one phase between the clocks, and no MTBF was computed
   * - G10
     - The lane's shift mode kept 588 ps on the configuration ports, more
       than the 1 GHz bar of 500 ps, and faster cells shorten shift paths
       at FF.
     - Medium
     - The shift-mode constraints follow the grade (500 ps at 1 GHz).
     - Sign-off of both grades in the shift mode at both levels, and the
       scan shift simulation of the final netlists of all three revisions
       (``scan-shift-final``, ``-eco``, ``-mask`` at both periods)
   * - G11
     - Power rises with the clock rate and the faster cells, on the same
       grid.
     - Medium
     - None in the plan. Static IR is judged at each grade.
     - Sign-off ``ir`` at 1 GHz: lane 0.31%, top 0.52%, summed 0.84%
       (bars 1.5% and 3%); block power 114.2 mW at TT against 102.1 mW
       at 850 MHz
   * - G12
     - A restructured loop would be checked only by simulation.
     - Medium
     - No loop was restructured. The RTL is release 1.2's.
     - Not applicable in release 2.0. The sign-off ``equiv`` check proves
       each netlist against the RTL
   * - G13
     - The port-register skew bar falls to 50 ps.
     - Low
     - Judged at each grade.
     - Sign-off ``clocks`` of L26 at 1 GHz: port skew 34.0 ps at SS
       (bar 50 ps), clock-pin slew 42.6 ps at TT (bar 60 ps)

6 Review of release 1.2
=======================

The following table gives the findings on release 1.2 taken into release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The ink-mask report's guard against a spare arc that it cannot pair
       had never been seen to fail.
     - Low
     - The report's procedures are shared with a self-test that gives the
       guard a bad input.
     - ``make mask-report-selftest``: the guard fails on the bad input
   * - P2
     - Lane hold was +3.5 ps, read as an SRAM write-data pin.
     - Medium
     - The +3.5 ps endpoint was the ``rst`` input's register. The SRAM
       inputs were next (+9.4 ps), and their cause is stated in section
       11.5, where the flow gives them 15 ps more hold margin.
     - Sign-off parasitics of L26 at FF: SRAM inputs +25.2 ps, the lane's
       worst hold +11.8 ps on a scan input
   * - P3
     - Spare flip-flops on long scan links were judged only after routing.
     - Medium
     - The floorplan check holds the spare flip-flops' scan links to 90 um
       from placement on.
     - Floorplan check of the placed top in CI and of the final databases
       (T32): longest spare scan link 43.8 um at the top and 41.6 um in
       the lane, limit 90 um
   * - P4
     - The ink-mask report's wire cost carries any move of the worst path.
     - Low
     - The report says that its paths are unpaired (section 9.4.4).
     - Ink-mask stage report of IM6 and IM7
   * - P5
     - Mutant 6 of the ``--seed 3`` draw is killed only by the lane
       comparison's clock-gate watch, and the top bench is locked.
     - Low
     - Listed as it stands.
     - Listed in the README's open items
