# Hungerford-TNR

Hungerford-TNR is the temporal raw-video denoiser of one camera ISP pipe. Raw
Bayer pixels arrive at one pixel per clock in stripes 512 pixels wide. Each 2x2
quad is filtered by a 3x3 kernel that a small INT8 network predicts from the
current quad and the motion-warped quad of the previous fused frame, and the
result is blended with that history under a ghost-state integrator. The block is
one flat ASAP7 macro (`tnr_top`) with nine 256x64 SRAMs, built for 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C. The chip carries two instances.

![Floorplan of the routed block](doc/images/tnr_floorplan.png)

The picture shows the routed block of run E7 from its database: the nine SRAMs
along the north edge (line buffer LB0 to LB2 at the west end, history band H0
to H5 at the east end), the central region framed in blue, the cell density as
a heat map, and the pins by edge and interface. It is drawn by
`flow/scripts/floorplan_png.py`, which `make eco` runs (doc/images/README.rst).

**RTL freeze** is declared at commit c0c4479 (doc/spec.rst, Floorplan): 50,112
synthesised cells with `MAC_UNITS` 26, 6,595 um2 of standard cells and
6,320 um2 of macros, a 318.816 x 81.000 um core (53.0%, 3.94 to 1) and a
323.136 x 85.320 um die. The outline is fixed from then on.

**Status: SIGNOFF PASS** from a clean rebuild: `make signoff NUM_CORES=12`, run
as one command in a fresh clone of commit 8cc2264 with `build/` linked to an
empty folder, built the design from RTL to GDS (runs S7 to F5), ran the ECO
(E10), `signoff run signoff/tnr.toml --record` (run signoff-e10, SIGNOFF PASS,
`signoff/pending` empty) and every project script on the same database (loop
slack, scan shift, four-state run and physical targets; K4), in 2 h 50 min 45 s.
**Release 1.0** is the earlier database E7, signed off by `signoff run
--release` with nothing pending (run release-1.0, SIGNOFF PASS, 29 checks); see
Release 1.0 below. E7 and E10 share the RTL and every stage up to the final
report; E10's ECO only swaps threshold flavours, where E7's also resized four
cells, so E10's setup margin at SS is +4.3 ps against E7's +7.9 ps.

## Targets and results

The figures come from run signoff-e10 and the project scripts that the same
`make signoff` ran on E10 (RTL of c0c4479, flow of 8cc2264).
[runs/README.rst](runs/README.rst) records every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps, slack at least 0 | +4.3 ps at SS, +167.4 ps at TT, +225.5 ps at FF (func) | signoff-e10 |
| hold in func, shift and capture, 8 ps uncertainty | slack at least 0 | +8.9 ps worst (FF); shift +22.2 ps at SS and +8.9 ps at FF | signoff-e10 |
| port registers | within 5% of the period (44.45 ps) of the mean arrival; the architecture asks 30 ps | sign-off port skew 24.7 ps; project script: 0 of 235 clk port registers beyond 30 ps, worst +23.8 ps at SS and +24.7 ps at FF | signoff-e10, physical targets on E10 (K4) |
| clock skew (derived in doc/spec.rst, Clock tree) | at most 60 ps at SS and FF | clk 58.7 ps at SS and 45.6 ps at FF, pclk 47.5 ps and 35.7 ps | physical targets on E10 (K4) |
| clock insertion and slew | sign-off bars | clk 389.5 ps mean at SS (361.3 to 420.0) and 232.1 ps at FF; pclk 442.3 ps and 259.5 ps; clock slew 43.7 ps | signoff-e10, physical targets on E10 (K4) |
| APB clock | 10 ns | met | signoff-e10 |
| throughput | at least 995 pixels per 1,000 clocks | 1000 | signoff-e10 (bench) |
| size | about 48,000 cells, `MAC_UNITS` 26 to 32 | 50,112 synthesised cells with `MAC_UNITS` 26 (55,475 over the units, U1); the plan's estimate was low, see doc/spec.rst, Size | S7 to F5, U1 |
| utilization | 53% at the start | 53.0% at floorplan, 56.6% routed | S7 to F5, signoff-e10 |
| outline | 4:1, die at most 27,570 um2 | 318.816 x 81.000 um core, 323.136 x 85.320 um die (27,570 um2) | signoff-e10 (goals) |
| SLVT share | at most 35% | 8.5% of 58,461 cells | physical targets on E10 (K4) |
| routing layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7; grid M1, M2, M5 to M9 | R3 |
| routing and DRC | the LEF's rules, the deck's rules | 0 router markers, no judged DRC marker; the ECO adds no wire | signoff-e10 |
| scan | eight chains, balanced | eight chains of 1,089 to 1,090 flip-flops; the shift simulation passes on all eight | scan shift on E10 (K4) |
| ghost loops | no exception, slack at least 0 at SS and FF | SS: integrator +40.0 ps, 13-step loop +28.4 ps, hold +68.7 ps; FF: +404.4, +402.6, hold +29.2 ps; no exception covers either loop | loop slack on E10 (K4) |
| static IR drop | at most 3% per rail | 2.16% (VSS), 1.39% (VDD) | signoff-e10 |
| power | (reported) | 40.5 mW | signoff-e10 |
| bench coverage | 90% of lines and branches | 100% and 100% | signoff-e10 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20; the survivors change nothing at the ports (runs/README.rst) | signoff-e10, M3 |

## Release 1.0

Release 1.0 is the routed `tnr_top` of database E7: the RTL of commit c0c4479
(RTL freeze), built by `make signoff NUM_CORES=12` in a fresh clone of commit
e786f0e up to the final report (runs S6 to F4), with the ECO stage of commit
390e4e3 (run E7). Run signoff-e7 recorded its figures, and run release-1.0
(`signoff run signoff/tnr.toml --release` in the working tree, on the same
database) signed it off with nothing pending. Main figures: setup +7.9 ps at
SS, hold +8.9 ps at FF, clk skew 58.7 ps at SS, no port register beyond 30 ps,
static drop 2.16% of 3%, 40.5 mW, 50,112 synthesised cells, 58,461 placed
cells, 56.6% utilization. `make handoff` builds the views from it
(doc/integration.rst, run H1). The release run compared its figures with
`runs/signoff.csv` as signoff-e7 had written it (commit 6ab2911); the file now
holds signoff-e10's figures from the clean rebuild, whose setup at SS is
+4.3 ps, so a release run on E7 against today's file was not made.

The release was built as a new user would build it: a fresh clone with
`build/` linked to an empty folder and only the installed tools. A search of
the committed files finds no absolute path outside the checkout other than
the installed tools (`/opt/orfs/flow` as the default `FLOW_HOME`, and the
sign-off tool's SDC helper `/opt/signoff/sdc.tcl`), and the README's example
of a build folder.

Not checked, and why:

* timing, power and layout through the SRAMs rest on the platform's abstract
  model (typical Liberty only, no layout inside the outline), so they are
  estimates, and a real memory needs a new build and sign-off;
* the Liberty and LEF views are derived after sign-off and are not judged by
  it; the project's view check reads them (run V1 compares them with flat
  timing);
* no ATPG pattern set or fault coverage: the scan chains are shown by a shift
  simulation of the netlist;
* antenna rules (the kit has none), dynamic drop and electromigration are not
  checked;
* the chip-level merge, DRC and LVS, and timing with the views at the top.

## What is closed and what is open

Closed:

* the clean rebuild: one `make signoff NUM_CORES=12` in a fresh clone of
  8cc2264 with an empty build folder ran synthesis to GDS, the ECO, a full
  `signoff run --record` and the project's scripts in 2 h 50 min 45 s, and gave
  SIGNOFF PASS (signoff-e10) with `signoff/pending` empty and every project
  script passing on the same database (K4); every stage up to the final
  report gave the same figures as the rebuilds of c189f9e and e786f0e;
* release 1.0: SIGNOFF PASS with `--release` on E7 (release-1.0);
* the ECO stage: its default step swaps threshold flavours on the routed
  database with no new wire (E10, and E9 on the same design); its routed step
  (new cells, nets away from the reroute set held as special nets, free areas
  per guide, the router's checker before and after) routes in minutes when it
  leaves the clock tree alone (E3: 17 nets in 287 s; E7: 14 nets in 772 s), and
  is off by default (see Open);
* port registers (DR-9): no clk port register beyond 30 ps of the mean at SS
  or FF;
* clock balance: a skew limit of 60 ps is derived in doc/spec.rst (Clock tree)
  and held by the physical-target script, which fails E2b's 85.4 ps (K2); the
  gated branches are built to the ungated registers' latency and repair keeps
  off the tree;
* the control-logic mutant that survives (a line-buffer read request) changes
  nothing at the ports, shown by hand-mutated bench runs and a proof (M3);
* size: the specification's size table gives the per-unit counts of
  `make synth-units` (U1) beside the plan, with the reasons for each unit over
  its plan;
* records: the excerpts of the clean rebuild's sign-off run and scripts and
  its worst paths (`runs/signoff-e10/`), and the worst paths, the loop report
  and the sign-off excerpts of the release database (`runs/signoff-e7/`);
* the floorplan picture above, drawn from the database;
* hand-off: `make handoff` writes GDS, abstract LEF with M8 and M9 supply pins,
  Liberty at SS, TT and FF, netlists with and without supplies, SPEF and flat
  SDC of each mode with a manifest, and a check reads them into OpenROAD and
  fails on a moved pin and on a raised budget; the views are written without
  the port drivers and loads, and the check derates them as sign-off does (V1).

Open:

* the ECO's routed step does not close on a clean rebuild: the router checks
  no corner spacing or end-of-line rule against the nets that it holds, so
  each route leaves new markers where freed nets meet held ones, and routing
  their nets again made new ones elsewhere (E8: 3 new markers, then 5, at 62
  and 47 minutes a route at four threads). It is off by default, so a repair
  that needs new cells has no clean route yet;
* release 1.0 is E7, not the rebuild's E10; `signoff run --release` has not
  been run on E10;
* the margins are thin: clk skew 58.7 ps against 60 ps at SS, setup +4.3 ps
  at SS on E10 (+7.9 ps on E7) and hold +8.9 ps;
* the views carry no on-chip variation and one clock-to-output table per
  output, so margins at the ports come from sign-off (V1);
* the ECO's retry on DRT-1231 with held nets has not been exercised;
* one control-logic mutant is decided differently from run to run (20 of 20 in
  signoff-e5, 19 of 20 in signoff-e7, same RTL and bench): sign-off called
  mutant 109, the read-request survivor that changes nothing at the ports
  (M3), equivalent in signoff-e5 and survived in every other run read;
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
