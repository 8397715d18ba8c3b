# Grapnel-EDH

Grapnel-EDH is a five-lane, four-ink correlated error-diffusion halftoner for
ASAP7, in two speed grades of one layout: 850 MHz and 1 GHz. Each lane takes one contone pixel (K, C, M, Y, 8 bits each)
per cycle and returns a 2-bit drop code per ink, seven cycles later. The lane
is hardened once as the partition `edh_lane`, with one 256x64 SRAM per ink as
its error line buffer, and placed five times in the L-shaped top
`grapnel_edh`, whose north-east notch is left for the head-data formatter.

![Routed top level: five lanes in two rows around the channel, notch at north-east](runs/top_final_1ghz.png)

Release 2.0, the 1 GHz grade, is in progress on `main` and not yet
released. Each revision is built once and closed at 1.000 ns in release
1.2's outline and pins, and signed off with the limits of both grades
(Grapnel-EDH specification, section 11). Its RTL differs from release
1.2's in two rules. A write of 1 to `STATUS` clears `OVERLONG` in the lane
that the address names alone, and a `STATUS` write to a lane of `LANES`
or more is refused (Grapnel-EDH interface, sections 3.2 and 3.3). A
request raised while `reg_rst_n` is low has no effect (interface, section
4). Releases 1.0 to 1.2 clear `OVERLONG` in every lane on such a write, and
their top, which does not gate the request toward the core domain, takes
a request raised in the first two `reg_clk` cycles of a register reset
and has the core domain carry it out.

A working sign-off run of commit `3ed2b92` (`make signoff STEP_JOBS=5
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record` on the working build folder, runs
L27, T41, E17, E22, IM8 and IM13) gave SIGNOFF PASS at all twelve
configurations (with `--record`, which writes `runs/signoff.csv`), and 71
of its 77 steps passed in 1.9 hours. Flat timing passes at both grades in
every revision. The six steps that failed are the reach checks at 1 GHz of
both levels of each revision, each listed in `signoff/pending` with its
figure. `make views` then wrote and checked the views of all three
revisions with each mode's SDC at each grade. The clean release run of a
release commit, in a new clone with an empty build folder, has not been
made.

Sign-off's lock now holds the 1 GHz grade's limits and a top bench that
models the per-lane rule. A clone of release 1.2 (`2840bec`) with the two
1 GHz limits of `main` copied into `signoff/` fails `signoff run
signoff/edh_lane.toml --only lock` ("1 of 8 locked files are missing or
changed: tb/grapnel_edh_tb.sv"), and with `main`'s bench its RTL fails the
bench runs `test=overlong`, `test=registers` and `test=vectors`, so
release 1.2 can no longer be signed off as it stands.

Release 1.2 is commit `2840bec` with the documents of later commits. It
keeps release 1.1's lane, revisions and RTL, and adds three spare islands
to the top (two of logic spares alone in the west margin and one in the
channel), where release 1.1's reach check failed. Its release run,
`make signoff SIGNOFF_FLAGS=--release` of `2840bec` in a new clone with an
empty build folder (runs L23d, T26c, E12d and IM4c), passed all 35 steps
in 1.7 hours of step time: SIGNOFF PASS with `--release` at every level of
all three revisions, and every own script, the reach checks of both levels
included.
`make views` wrote and checked the views of all three revisions from that
run's databases. The pictures `runs/lane_spares.png` and
`runs/top_spares.png` show the base (L23, T26) with the islands
highlighted.

Release 1.1 is commit `c640d22` with the figures and documents of later
commits. It adds spare-cell islands to the base layers of both levels,
re-derives the late change on that base with a stage that reroutes only the
nets it changes, and adds the ink mask as a third revision, made from the
spares by a metal-only stage (Grapnel-EDH specification, sections 9.4 and
10.7). Its release run, `make signoff SIGNOFF_FLAGS=--release` of
`c640d22` in a new clone with an empty build folder (runs L23c, T21c, E12c
and IM3c), gave SIGNOFF PASS with `--release` at every level of all three
revisions, and every own script passed but the reach check of the top's
spare islands (see the open items). `make views` wrote and checked the
views of all three revisions from that run's databases.

Release 1.0 is commit `cab847d`. One `make signoff` of it from a new clone
(runs L18c, T13c and E5c) passed all 21 steps, and its DEF, netlists and
stage reports equal those of two more clean rebuilds. Rebuilds were compared
on one machine of this kind (15 cores, AMD EPYC, Debian 13, OpenROAD 26Q2),
with every stage at four threads and the detailed router at eight.

The ECO revision adds the late change (the low-bleed yellow cap) by a
scripted stage on the routed base lane; the top of that revision is placed
on the ECO lane's views. The ink-mask revision edits both levels of the
ECO revision in the metal and via layers alone.

The RTL is frozen at commit `79ce7a2` (the last commit that changed
`rtl/`). The late change and the ink mask are patches on copies of the RTL
(`eco/`), so `make` still rebuilds the base revision.

## Releases

The following table gives each release and the run that signed it off.

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | `cab847d` | Base and late-change revisions; resolve loops without delay cells; rebuilds equal on this machine | SIGNOFF PASS at every level of both revisions, from one clean `make signoff` (L18c, T13c, E5c) |
| 1.1 | `c640d22` | Spare islands in the base (49 a lane, 30 at the top); the late change re-derived on it with a stage that reroutes only its nets; the ink mask as a metal-only third revision (specification 9.4 and 10.7); the top bench's saturation and line-end cases | SIGNOFF PASS with `--release` at every level of all three revisions, from one clean `make signoff` (L23c, T21c, E12c, IM3c); every own script passes but the top's reach check, which fails on three repeaters |
| 1.2 | `2840bec` | Release 1.1's lane and revisions, with three more top islands (33 at the top, 755 spares) where 1.1's reach check failed; the ink-mask stage's report judges the wires alone against the quarter | SIGNOFF PASS with `--release` at every level of all three revisions, and every own script, from one clean `make signoff` (L23d, T26c, E12d, IM4c); `runs/signoff.csv` equals the `--record` runs on that run's databases |

## Targets and results

The following table gives each target of the specification against the
working sign-off run of commit `3ed2b92` (not a release run) for the base
revision (L27 for the lane, T41 for the top), the ECO revision (E17, E22)
and the ink-mask revision (IM8, IM13), all closed at 1.000 ns. Slack is at
the slow corner with 5% OCV for setup, at the fast corner for hold, first
at 850 MHz and then at 1 GHz. Flat timing, loops, targets, reach and scan
come from the project's own scripts in the same run. Release 1.2's
figures are in the runs table, section 5.

| Target | Specification | Base revision (L27, T41) | ECO revision (E17, E22) | Ink-mask revision (IM8, IM13) |
|---|---|---|---|---|
| Clock, `core_clk`, 850 MHz | 1.176 ns at SS, 0.63 V, 100 C | setup: lane +187.9 ps, top +231.5 ps; flat +196.6 ps | lane +186.3 ps, top +231.5 ps; flat +196.6 ps | lane +186.0 ps, top +230.5 ps; flat +195.7 ps |
| Clock, `core_clk`, 1 GHz | 1.000 ns at SS | setup: lane +11.9 ps, top +55.5 ps; flat +20.6 ps | lane +10.3 ps, top +55.5 ps; flat +20.6 ps | lane +10.0 ps, top +54.5 ps; flat +19.7 ps |
| Resolve loops | positive setup slack at SS with OCV | every loop endpoint positive; least +201.5 ps (M) at 850 MHz, +25.5 ps at 1 GHz | every loop endpoint positive; least +25.8 ps (M) at 1 GHz, Y +54.5 ps | every loop endpoint positive; least +24.9 ps (M) at 1 GHz |
| Hold | no violation at FF or SS | lane +11.7 ps, top +16.9 ps; flat +1.8 ps | lane +11.7 ps, top +16.9 ps; flat +1.7 ps | lane +11.5 ps, top +17.0 ps; flat +1.4 ps |
| Throughput | 4,250 Mpixel/s at 850 MHz, 5,000 at 1 GHz | 4,251.7 and 5,000 Mpixel/s | the same | the same |
| Latency | at most 8 cycles | 7 cycles, checked on every pixel | 7 cycles | 7 cycles |
| Cells | about 48,000 | 16,019 per lane at synthesis; 20,053 lane instances after routing, 7,404 at the top | 43 logic cells added per lane | no cell added; spares taken |
| ECO size | at most 400 added or moved | not applicable | 43 logic cells added per lane (215 for the block) | 0 cells changed |
| Utilization | 54% over the L | 55.1% over the L | 55.2% | 55.2% |
| SLVT share | at most 35% of instances | 13.6% of the block's cells (lane 14.0%, top 0%) | 13.6% (lane 13.9%) | 13.6% (lane 13.9%) |
| Scan | full scan, 32 chains, at most 550 each | every chain shifts in the final netlists at both periods | every chain shifts | every chain shifts |
| Static IR drop | 1.5% per level, 3% summed | 0.75% summed at 850 MHz, 0.84% at 1 GHz (lane 0.31%, top 0.52%) | 0.75% and 0.84% summed | 0.75% and 0.84% summed |
| Clock-pin slew | 60 ps at TT | lane 41.7 ps, top 21.9 ps | lane 41.7 ps, top 21.9 ps | lane 41.7 ps, top 22.2 ps |
| Port-register skew | 58.8 ps at 850 MHz, 50.0 ps at 1 GHz | flat 25.8 ps off the mean at most | flat 25.7 ps | flat 25.6 ps |
| Spare reach | four islands within a quarter of the slack | passes at 850 MHz; **fails at 1 GHz**: 353 lane cells, 3 top cells | passes at 850 MHz; fails at 1 GHz (365 lane cells, 3 top cells) | passes at 850 MHz (free spares); fails at 1 GHz (455 lane cells, 3 top cells) |
| Power | none | block 102.1 mW at 850 MHz, 114.2 mW at 1 GHz, at TT on the workload | block 102.2 mW and 114.3 mW | block 102.2 mW and 114.3 mW |
| Gate-level simulation | every bench run on both netlists | passes at both levels and grades | passes at both levels and grades | passes at both levels and grades |

## Tools

The project needs the machine's `signoff` command (the sign-off tool, which
judges every check it names), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, and Python 3 with pytest.

## Use

The test command is `make ci` (run by `.ci/run`). It checks that the 1 GHz
design descriptions are what `designs/grades.py` writes, and runs the model
tests, the lane comparison, the top smoke test and the four-state reset simulation,
the ink mask's model tests, lane comparison and directed cases on its
patched copy, then `signoff run --only lock,design,bench,coverage,mutants`
at both levels,
the lane and the top through placement, the floorplan and scan checks with
their self-tests, the scan shift simulation of the placed lane, the
self-test of the sign-off step driver, the reset-reach check of the top's
RTL in all three revisions and of its synthesized netlist with its
self-test, and
`signoff run --early` at both levels with the configurations of both
grades. It took 17 minutes on 15 cores from a clean clone of `a526e67` with an empty HOME.

| Target | What it does |
|---|---|
| `make ci` | Everything above |
| `make bench` | The top-level bench on the RTL |
| `make lane-place`, `make top-place` | A level through placement |
| `make lane-final`, `make top-final` | A level through routing and GDS (`TOP_SPARE_MEND=0` builds the top with release 1.1's 30 islands) |
| `make signoff` | Both levels of all three revisions to GDS, built once at 1.000 ns, the full sign-off run of each of the twelve configurations (both grades, the lane before its top), and the project's own scripts on the final files at both periods: flat timing, targets, resolve loops, scan shift, the four-state reset simulation, the floorplan checks of the final databases, the reach check of the spare islands and the reset-reach check of each revision's final top netlist. Steps of the 1 GHz grade end in `-g1000` and write `build/own_g1000` and folders ending in `_g1000`, those of 850 MHz `build/own`. It goes on after a failed step, writes each step's result to `build/signoff_summary.txt` and fails at its end if any step failed. `STEP_JOBS` steps run side by side (default 3), each as soon as the steps it needs have passed, with its output in `build/signoff_steps/STEP.log`, and `STEP_JOBS=1` runs them one at a time in table order. `SIGNOFF_FLAGS=--release` makes every sign-off run a release run, and `SIGNOFF_JOBS` sets the parallel jobs of each sign-off run (default 8). Keep `STEP_JOBS` times `SIGNOFF_JOBS` near the core count, for example `make signoff STEP_JOBS=3 SIGNOFF_JOBS=5` on 15 cores (1.7 hours of step time for release 1.2 on a 15-core machine, one step at a time with one grade) |
| `make signoff-steps` | Checks the step tables of `make signoff` and lists its 77 steps without running them |
| `make reset-reach`, `make reset-reach-synth`, `make reset-reach-selftest` | What the asynchronous outputs of both reset synchronizers reach in the top (specification, section 7): each path must end at an output port or at the first flip-flop of a two-flop synchronizer. On the top's RTL of each revision, on the synthesized netlist, and the check's five bad inputs; `make reset-reach-netlist RESET_REACH_NETLIST=... RESET_REACH_LIB=...` on any top netlist with the lane view whose ports it reads |
| `make eco-tests` | The late change's model tests, lane comparison and directed cases on the patched copy |
| `make mask-tests`, `make mask-cases` | The ink mask's model tests and lane comparison, and its directed cases at the lane and the top in all three revisions |
| `make signoff-mask` | The ECO and ink-mask revisions on the base's builds: the ink mask's metal-only stages at both levels, their sign-off runs and own scripts at both grades |
| `make spare-reach-lane`, `make spare-reach-top` | The reach check of the spare islands on a level's final database |
| `make signoff-eco` | The ECO stage on the routed base lane, the top on the ECO lane's views, the sign-off runs of both at both grades and the own scripts on them, with its own summary |
| `make views` | The hand-off views of all three revisions from their routed databases: GDS, LEF, Liberty at SS, FF and TT, netlist and SPEF, which serve both grades, and the SDC of each mode at each grade (`LEVEL_850.MODE.sdc`, `LEVEL_1000.MODE.sdc`); `make views REVISIONS=base` for the base alone |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, arithmetic, pipeline, line buffer, tables, clocks, the late change, size, outline, budgets, power grid and clock tree |
| `doc/interface.rst` | Ports, registers, outcomes of every access, reset behaviour |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings, those of the late change included, and the test or run that covers each |
| `runs/runs.rst` | The runs table and their records |

## Open items and weaknesses

The following items are open or weak, and each is also in its run record.

- Release 2.0 is not released. At the working run of `3ed2b92` the reach
  check at 1 GHz fails in the lane (337 cells above the SRAM row and 16
  beside it in the base) and at the top (three cells) in every
  revision, since cells with under about 37 ps of slack have no four
  islands within reach at any spacing (specification, section 11.6). Each
  miss stands in `signoff/pending` with its figure. No island was added,
  so at 1 GHz the spare plan does not serve those paths. The clean release
  run has not been made on a release commit, and
  `runs/signoff.csv`'s rows come from the working run's `--record`
  sign-off runs.
- The top's flow reads the lanes' `m_tready` paths about 41 ps better
  than flat timing at 1 GHz (T35), and lanes 0 and 3 are clocked 14.7 to
  17.8 ps before lanes 1, 2 and 4 at SS (T41; 9.6 to 12.2 ps on T40). The
  far lane's `m_tready` path passes flat timing at 1 GHz only since the
  second slew repair at global routing (T39; +20.6 ps on T41). Spacing that net's repeaters along it made the path worse (T36,
  T37), and the lanes' clock arrivals were not balanced.
- The ink-mask stage of the top checks its one tie by simulation of the
  offset decode and not against the patched RTL. On IM9 it kept a tie that
  left writes of `0x37` to lanes 5 to 15 refused, which only sign-off's
  equivalence and gate-level runs showed. The register port's `STATUS`
  compare carries a keep attribute since then.
- The top's flow reads the lanes' contone and scan input paths
  34 to 42 ps better than flat timing of both netlists at 1 GHz (T29),
  and closing the top's inputs with more input delay did not help (T30).
  The lanes' input minimums remove the lane's delay cells from those
  paths instead.
- The timing stage after detailed routing only swaps Vt. A miss that
  SLVT cannot close after routing would need a routed repair stage, which
  the flow does not have.
- Sign-off refuses `--record` in a release run, so `runs/signoff.csv` is
  written by `signoff run --record` runs of the recorded checks. For
  release 1.2 those ran on working builds whose DEF and netlists equal the
  release run's, and again on the release run's own databases after it.
  The rows of release 1.1's documents commit (`0837e5a`) held the top's
  power without the lanes (0.78 mW), so a release run of that commit would
  fail `record` there (not run); release 1.1's own commit `c640d22` held
  101.83 mW.
- Release 1.1 fails its own reach check of the top (T21c): three length
  repeaters that the second electrical repair puts on lane 0's port nets
  in the west margin stand 19 to 36 um beyond the reach of their slack.
  Release 1.2 adds the islands that close it.
- The spare plan's quarter of slack bounds the wires to the islands only.
  The ink mask's gating takes 50.0 ps from the code-bit inputs on the
  flow's timing (IM3), of which the gating `AO22` is 28.4 ps by the
  ink-mask stage's report. That report compares the worst path after the
  change with the worst path before it, so a path that moves puts its
  difference into the wire cost. Its check on a spare arc that it cannot
  pair has not been seen to fail.
- Release 1.2's lane hold at FF of +3.5 ps was the `rst` input's
  register, not an SRAM pin as its documents said; its SRAM inputs had
  +9.4 ps. The 1 GHz base gives the SRAM inputs 15 ps more hold margin in
  the flow (+25.2 ps on L26). The thinnest hold in flat timing is
  `m_tready` into lane 4's output queue, +1.8 ps at FF (L27 with T41;
  +1.4 ps in the ink-mask revision), where the top's input buffer, wire
  and delay cell just cover the lane's 30 ps input minimum.
- The top has no hold repair after routing. Its repair at global routing
  keeps 20 ps since T41, because on T40, with 10 ps, a spare scan link on
  register-tree branches 47 ps apart read 12.7 ps better on that stage's
  estimate than routed and passed sign-off by 0.9 ps. T41's thinnest top
  hold is such a link, +16.9 ps at FF.
- A spare flip-flop that repair upsizes is set back to `SDFHx1`, so a spare
  on a long scan link can end over the slew limit (T22, 333 ps). The
  floorplan check holds those links below 90 um from placement on, and the
  top's stitch now keeps them within 45 um as planned (43.8 um on the
  placed top, T28). T28 was not routed.
- A metal-only change also remakes M1, where each new V1 via has its
  enclosure.
- At a release, sign-off counts the top bench alone for lane mutants. The
  top bench now kills every lane mutant of the default and `--seed 1`
  draws; mutant 6 of the `--seed 3` draw (C's previous-word register on the
  falling edge) is killed only by the lane comparison's clock-gate watch.
- The flow's own clock report of L27 reads up to 66.8 ps at TT at seven
  tree-buffer inputs (six `clk_regs` leaf buffers and one SRAM clock
  buffer), over the 60 ps that sign-off holds the register clock pins to
  (41.7 ps on L27). The tree buffers' inputs are not mended.
- The resolve loops keep over 100 ps at SS; unrelated changes move their
  worst slack by about 10 ps (L18 to L21 to L23). A placement region for
  each ink's loop cone was not tried.
- Rebuilds were compared on one machine only. On the second machine, L12's
  flow parted from L12 after placement; the tie that `optimize_mirroring`
  broke after the tree stage's repairs is the only variation found here,
  and that step is gone from the flow.
- The late change's stage retries a route that stops with DRT-1231 by
  stripping that net too; the retry has never run, since no route stopped
  so. The top of the ECO revision has no `[frozen]` table, since its
  database is the base's byte for byte (sign-off refuses a start equal to
  the final layout); `make top-eco` stops unless the ECO lane's LEF equals
  the base's.
- The top's Liberty view gives `core_clk`'s clock-tree path as the arrival
  at the lanes' clock pins, not at the registers; the integration notes
  say which insertion delay to use.
- The kit has one set of extraction rules, so the three SPEF files of a
  level are the same.
- The placement stage's loop report starts only from each ink's own
  resolve registers; `make lane-loops` covers the paths from the previous
  ink's result register.
- `tb/grapnel_edh_tb.sv`, sign-off's bench, still repeats the ports and
  instance that the three test benches under `tests/` now share.
