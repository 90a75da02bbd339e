# Hungerford-TNR

Hungerford-TNR is the temporal raw-video denoiser of one camera ISP pipe. Raw
Bayer pixels arrive at one pixel per clock in stripes 512 pixels wide. Each 2x2
quad is filtered by a 3x3 kernel that a small INT8 network predicts from the
current quad and the motion-warped quad of the previous fused frame, and the
result is blended with that history under a ghost-state integrator. The block is
one flat ASAP7 macro (`tnr_top`) with nine 256x64 SRAMs, built for 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C. The chip carries two instances.

![Floorplan of the routed block](doc/images/tnr_floorplan.png)

The picture shows the routed block of run E4 from its database: the nine SRAMs
along the north edge (line buffer LB0 to LB2 at the west end, history band H0
to H5 at the east end), the central region framed in blue, the cell density as
a heat map, and the pins by edge and interface. It is drawn by
`flow/scripts/floorplan_png.py`, which `make eco` runs (doc/images/README.rst).

**RTL freeze** is declared at commit c0c4479 (doc/spec.rst, Floorplan): 50,112
synthesised cells with `MAC_UNITS` 26, 6,595 um2 of standard cells and
6,320 um2 of macros, a 318.816 x 81.000 um core (53.0%, 3.94 to 1) and a
323.136 x 85.320 um die. The outline is fixed from then on.

**Status: SIGNOFF PASS** (run signoff-e5, `signoff run signoff/tnr.toml --record`
on the E5 database, with `signoff/pending` empty), and every project script
passed on the same database: loop slack, scan shift, four-state run and
physical targets. The database comes from the clean rebuild of commit c189f9e
(`make signoff` from a fresh clone, runs S5 to E4), with the ECO and the checks
redone by `make signoff` at commit 37da9af in the same clone (run E5). Release
1.0 is not yet recorded.

## Targets and results

The figures come from the clean rebuild: `make signoff NUM_CORES=12` in a fresh
clone of commit c189f9e with an empty build folder (runs S5 to E4 and
signoff-e4, RTL of c0c4479), and from its ECO redone at 37da9af (E5, signed off
in run signoff-e5: setup +4.2 ps at SS, +167.4 ps at TT and +225.5 ps at FF,
hold +8.9 ps at FF, clock skew 71.0 ps and port skew 24.7 ps by sign-off's count).
[runs/README.rst](runs/README.rst) records every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps, slack at least 0 | +7.9 ps at SS, +176.4 ps at TT, +226.1 ps at FF (func) | signoff-e4 |
| hold in func, shift and capture, 8 ps uncertainty | slack at least 0 | +8.4 ps worst (FF); shift +24.0 ps at SS and +8.4 ps at FF | signoff-e4 |
| port registers | within 5% of the period (44.45 ps) of the mean arrival; the architecture asks 30 ps | sign-off port skew 23.7 ps; project script: 0 of 235 clk port registers beyond 30 ps, worst +23.7 ps at SS and +19.7 ps at FF | signoff-e4, physical targets on E4 |
| clock skew (derived in doc/spec.rst, Clock tree) | at most 60 ps at SS and FF | clk 58.7 ps at SS and 43.6 ps at FF, pclk 47.5 ps and 35.7 ps | physical targets on E4 |
| clock insertion and slew | sign-off bars | clk 389.7 ps mean at SS (361.3 to 420.0) and 232.2 ps at FF; pclk 442.3 ps and 259.6 ps; clock slew 43.7 ps | signoff-e4, physical targets on E4 |
| APB clock | 10 ns | met | signoff-e4 |
| throughput | at least 995 pixels per 1,000 clocks | 1000 | signoff-e4 (bench) |
| size | about 48,000 cells, `MAC_UNITS` 26 to 32 | 50,112 synthesised cells with `MAC_UNITS` 26 (55,475 over the units, U1); the plan's estimate was low, see doc/spec.rst, Size | S5, U1 |
| utilization | 53% at the start | 53.0% at floorplan, 56.6% routed | P5, signoff-e4 |
| outline | 4:1, die at most 27,570 um2 | 318.816 x 81.000 um core, 323.136 x 85.320 um die (27,570 um2) | signoff-e4 (goals) |
| SLVT share | at most 35% | 8.5% of 58,465 cells | physical targets on E4 |
| routing layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7; grid M1, M2, M5 to M9 | R3 |
| routing and DRC | the LEF's rules, the deck's rules | E4: 1 Corner_Spacing marker on M2 from the ECO's route; E5 (fixed ECO): 0, and no judged DRC marker | signoff-e4, signoff-e5 |
| scan | eight chains, balanced | eight chains of 1,089 to 1,090 flip-flops; the shift simulation passes on all eight | scan shift on E4 |
| ghost loops | no exception, slack at least 0 at SS and FF | SS: integrator +40.0 ps, 13-step loop +28.4 ps, hold +68.7 ps; FF: +404.4, +402.6, hold +29.2 ps; no exception covers either loop | loop slack on E4 |
| static IR drop | at most 3% per rail | 1.94% (VSS), 1.34% (VDD) | signoff-e4 |
| power | (reported) | 40.5 mW | signoff-e4 |
| bench coverage | 90% of lines and branches | 100% and 100% | signoff-e4 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20; the five survivors change nothing at the ports (runs/README.rst) | signoff-e4, M3 |

## What is closed and what is open

Closed:

* the clean rebuild runs as one command: `make signoff NUM_CORES=12` in a fresh
  clone with an empty build folder went from synthesis to GDS, the ECO, a full
  `signoff run --record` and the project's scripts in 3 h 6 min (runs S5 to
  signoff-e4), and gave the same figures as the stage-by-stage runs up to the
  global route. Its one failure, a routing marker that the ECO's route left,
  was fixed in commit 37da9af, and `make signoff` at that commit in the same
  clone redid the ECO and the project's scripts on the same routed design, and
  `signoff run --record` on it gave **SIGNOFF PASS** with `signoff/pending`
  empty (runs E5 and signoff-e5);
* port registers (DR-9): no clk port register beyond 30 ps of the mean at SS
  or FF, so the physical-target row has left `signoff/pending`;
* clock balance: a skew limit of 60 ps is derived in doc/spec.rst (Clock tree)
  and held by the physical-target script, which fails E2b's 85.4 ps (K2); the
  gated branches are built to the ungated registers' latency and repair keeps
  off the tree;
* the ECO's incremental route: nets away from the reroute set are held as
  special nets, so its route takes minutes (E3: 4 min 47 s on four threads;
  E5: 12 min 26 s on twelve, with 4,379 neighbouring nets left free), and the
  step is on by default;
* the control-logic mutant that survives (a line-buffer read request) changes
  nothing at the ports, shown by hand-mutated bench runs and a proof (M3);
* size: the specification's size table now gives the per-unit counts of
  `make synth-units` (U1) beside the plan, with the reasons for each unit over
  its plan;
* records: the worst paths and the loop report of the signed-off E2b database
  (`runs/signoff-e2b/`), and the double-spacing clock rule stated as applied by
  `cts_post.tcl`;
* the floorplan picture above, drawn from the database;
* hand-off: `make handoff` writes GDS, abstract LEF with M8 and M9 supply pins,
  Liberty at SS, TT and FF, netlists with and without supplies, SPEF and flat
  SDC of each mode with a manifest, and a check reads them into OpenROAD (it
  passes on E2b's views, 20 checks, and fails on a moved pin and on a raised
  budget); doc/integration.rst covers their use.

Open:

* release 1.0 is not recorded: `make signoff` at 37da9af passed `--release`
  together with `--record`, which sign-off refuses (SIGNOFF ERROR), and no
  `--release` run of its own has been made on E5. `make handoff` on E5 built
  every view and its check passed (20 checks, `HANDOFF_RUN=signoff-e5`), but the
  integration notes still quote E2b;
* the clean rebuild of one commit end to end: the passing database comes from
  the clean rebuild of c189f9e with the ECO and the checks redone at 37da9af,
  not from one fresh clone of 37da9af;
* the Liberty view's port timing differs from flat sign-off by up to 37 ps of
  setup at the inputs (on E2b's views), so quote margins from sign-off;
* the margins are thin: clk skew close to its 60 ps at SS, setup and hold
  under 10 ps;
* the ECO's retry on DRT-1231 with held nets has not been exercised;
* size: 50,112 synthesised cells with `MAC_UNITS` 26, above the plan's 48,000
  at the bottom of the allowed range; nothing was padded or cut.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, loops, clocking, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, formats and behaviour, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip: views, placement, pins, clocks, resets, test, power |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/README.rst](runs/README.rst) | the run table and the records of runs that decided something |

## Using the repository

Required tools, as installed on the project's machines: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and `signoff`, the project's sign-off command. Only the
ASAP7 kit is used.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: model self-test, cases, bench and mutants, four-state run, flow through global placement, early sign-off, floorplan check |
| `signoff run signoff/tnr.toml --only lock,design,bench` | the bench's twelve runs against the model's streams |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make signoff` | the whole flow to GDS, the ECO, a full sign-off run and the project's scripts (loop slack, four-state run, scan shift simulation, physical targets) |
| `make handoff` | the hand-off views of the signed-off database in `build/tnr/handoff/`, then the check that reads them (`make handoff-selftest` shows it failing) |
| `make worst-paths` | the worst setup and hold paths of each mode from the final netlist and sign-off's parasitics |
| `make synth-units` | a synthesis that keeps the hierarchy, with the cells of each unit |
| `bash scripts/fourstate_sim.sh` | the four-state Icarus run |

The test command that CI runs is `bash .ci/run`. It ends with a line
`N passed, N failed`.

Make `build/` a link to a folder outside the checkout (for example
`ln -s /var/cache/tnr-build build`) before a long run. Nothing under `build/` is
committed.
