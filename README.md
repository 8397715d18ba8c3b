# Grapnel-EDH

Grapnel-EDH is a five-lane, four-ink correlated error-diffusion halftoner for
ASAP7 at 850 MHz. Each lane takes one contone pixel (K, C, M, Y, 8 bits each)
per cycle and returns a 2-bit drop code per ink, seven cycles later. The lane
is hardened once as the partition `edh_lane`, with one 256x64 SRAM per ink as
its error line buffer, and placed five times in the L-shaped top
`grapnel_edh`, whose north-east notch is left for the head-data formatter.

![Placed top level: five lanes in two rows around the channel, notch at north-east](runs/top_place.png)

The design is **not signed off**. Both levels are synthesized, placed and
checked before routing, and the function checks of sign-off pass at both
levels. The clock tree, routing and GDS stages exist for both levels but
have not yet produced a final database, so no full sign-off run has been
made. The late change is not built yet.

## Targets and results

The following table gives each target of the specification against the
figure measured so far, with the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV | worst setup slack after placement: lane +149.5 ps, top +199.5 ps | L3, T2 at `ae723e9` |
| Throughput | at least 4,250 Mpixel/s | 4,251.7 Mpixel/s | bench `test=workload` at `e790c79` |
| Latency | at most 8 cycles | 7 cycles, checked on every pixel | bench |
| Cells | about 48,000 | about 81,000 (16,023 per lane) | lane synthesis |
| Utilization | 54% over the L | 53.6% | T2 |
| SLVT share | at most 35% of instances | lane 20.8% at synthesis, 16.0% placed | L3 |
| Scan | full scan, 32 chains | 6 chains of at most 518 per lane, 2 at the top | floorplan check, scan shift |
| Static IR drop | 1.5% per level | not measured yet | |
| Hold at FF | no violation | not measured after the clock tree yet | |
| Gate-level simulation | every bench run on both netlists | passes on the synthesized netlists of both levels; final netlists not built | `signoff --only gatesim` at `af56b0c` |

## Tools

The project needs the machine's `signoff` command (the sign-off tool, which
judges every check it names), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, and Python 3 with pytest.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the model tests,
the lane comparison, the top smoke test and the four-state reset simulation,
then `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane and the top through placement, the floorplan and scan checks with
their self-tests, the scan shift simulation of the placed lane, and
`signoff run --early` at both levels. It takes about 16 minutes on 15 cores.

| Target | What it does |
|---|---|
| `make ci` | Everything above |
| `make bench` | The top-level bench on the RTL |
| `make lane-place`, `make top-place` | A level through placement |
| `make lane-final`, `make top-final` | A level through routing and GDS |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, arithmetic, pipeline, line buffer, tables, clocks, size, outline and budgets |
| `doc/interface.rst` | Ports, registers, outcomes of every access, reset behaviour |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `runs/runs.rst` | The runs table and their records |

## Status

The following table gives what is closed and what is open.

| Item | Status |
|---|---|
| Specification, interface, integration notes, review table | Closed |
| RTL at full size, frozen plain-loop lane, lane comparison | Closed |
| Bench, coverage (99.7% lines, 99.4% branches at the top), mutants | Closed: top 30 of 30 and 20 of 20; lane 28 of 30 and 20 of 20 |
| Both levels placed at 1.176 ns within 5% of the period | Closed (L3, T2) |
| Early sign-off of constraints and taps at both levels | Closed |
| Clock trees, routing, GDS, views | Open: stages written, lane detailed routing converging |
| Full sign-off runs, flat timing, IR drop | Open: scripts written and self-tested, no final files yet |
| RTL freeze and coverage bar from freeze | Open |
| Late change (ECO) | Open |

Two lane mutants survive: both change only the zero fill of a partial last
word, which no read ever uses because reads beyond the recorded length are
masked, so no port can show them. They are listed here as a weakness of
the bench rather than removed.
