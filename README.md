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

**Release 1.2 is commit 266b0fc** (two repairs as a second functional ECO on
the release 1.1 database; see Release 1.2 below). One `make signoff
NUM_CORES=12` of 266b0fc, run in a clone made this session from main, built
and signed off the base (E13, signoff-e13), the ghost-status ECO on it (GS11,
signoff-gs11) and the reset-and-weight ECO on that (RW2, signoff-rw2), each
with SIGNOFF PASS, `signoff/pending` empty and every project script passing,
in 2 h 3 min 51 s. The clone's build folder held the base flow up to the final
report from its own earlier run of commit 9cd7217 (E13 and GS10, whose flow
inputs 266b0fc does not change), so make redid only the ECO stages and every
sign-off run; the base was not rebuilt from an empty folder at 266b0fc.
`signoff run signoff/tnr_reset_weight.toml --release` passed on RW2 with
30 checks (release-1.2). **Release 1.1** is commit 2c34df5 (GS9, release-1.1) and
**release 1.0** the database E7 (release-1.0); see their sections below.

## Targets and results

The figures of the base come from run signoff-e10 and the project scripts
that the same `make signoff` ran on E10 (RTL of c0c4479, flow of 8cc2264); the
clean rebuilds of 73bc616 (E11, signoff-e11) and of 2c34df5 (E12,
signoff-e12) gave the same figures, and E12's database has the same MD5 as
E11's. The ECO's figures, release
1.1's, are in Release 1.1 below.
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
| size | about 48,000 cells, `MAC_UNITS` 26 to 32; sign-off plans 48,000 and allows 1.5 times it (72,000) | 50,112 synthesised cells with `MAC_UNITS` 26 (55,475 over the units, U1); the plan's estimate was low, see doc/spec.rst, Size. Sign-off's count against the 72,000-cell bar: 50,103 (base), 50,142 (ghost-status ECO) and 50,678 (reset-and-weight ECO) | S7 to F5, U1; signoff-e13, signoff-gs11, signoff-rw2 |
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
(doc/integration.rst, run H1).

E7 is not what the current default flow builds. Its ECO took the routed step
(new cells and a route with nets held as special nets) at commit 390e4e3, and
that step has been off by default since 8cc2264, because on a clean rebuild at
four threads it did not converge (E8). The current default flow (`make
signoff` at 8cc2264 and later) builds E10 in E7's place: the same RTL and the
same stages up to the final report, then an ECO that only swaps threshold
flavours, with setup +4.3 ps at SS against E7's +7.9 ps. The release run compared its figures with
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

## Release 1.1

Release 1.1 adds STATUS bit 2, `GHOST_SATURATED` (doc/interface.rst, Ghost
saturation status): it is set when an update of the ghost-state integrator is
clamped at 65535 and stays set until a core reset. The change was made as a
functional ECO on the routed base database, as doc/spec.rst (ECO: ghost
saturation status) lays down:

* `rtl/` and `tb/` stay as released, so `make` still builds the base. The RTL
  and bench changes are `eco/ghost_status/rtl.patch` and `bench.patch`, which
  `make eco-source` applies to a copy in `build/eco/ghost_status/src`; the copy
  is synthesised with the base's settings (`make eco-synth`).
* `flow/scripts/eco_ghost_status.tcl` (`make eco-layout`) adds 8 cells to the
  routed base database in free sites with every base cell locked: the flag on a
  leaf of the integrator's gated clock, a two-stage synchroniser on the `pclk`
  leaf of the other STATUS synchronisers, inverters and the read term. It joins
  the three scan flip-flops to the chains within two registers of each other,
  and routes only the new and changed nets and the base nets whose wires cross
  the new cells, with every other routed net held as it is. The router's
  check and sign-off's routing check then judge the whole block; a marker that
  either finds is repaired in a route session of its own
  (`flow/scripts/eco_ghost_rounds.sh`, `eco_ghost_repair.tcl` at 2c34df5,
  now `eco_rounds.sh` and `eco_repair.tcl` for both ECOs), and the round that
  passes both is filled, written and extracted (`eco_ghost_finish.tcl`, now
  `eco_finish.tcl`).
* `signoff/tnr_ghost_status.toml` signs the result off with the same locked
  limits, equivalence against the patched synthesis, the base database frozen
  (ports, pin order, outline, placement, clock tree; the three new sinks
  excepted) and the ECO's own goals. `make signoff` signs off the base and then
  the ECO, and runs the project's scripts on both databases.

Figures beside release 1.0 and the base. GS9 is the ECO of the release build
(commit 2c34df5); GS8, the same stage on E11, gave the same DEF and netlist.

| figure | release 1.0 (E7, signoff-e7) | base (E12, signoff-e12) | release 1.1 (GS9, signoff-gs9, release-1.1) |
|---|---|---|---|
| verdict | SIGNOFF PASS, released | SIGNOFF PASS | SIGNOFF PASS, released (`--release`) |
| setup at SS | +7.9 ps | +4.3 ps | +4.3 ps |
| hold (worst, FF) | +8.9 ps | +8.9 ps | +8.0 ps |
| clk skew at SS (physical targets) | 58.7 ps | 58.7 ps | 58.9 ps |
| port registers beyond 30 ps | 0 | 0 | 0 (worst +23.8 ps SS, +24.7 ps FF) |
| integrator loop at SS, 13-step loop, loop hold | +40.0, +28.4, +68.7 ps | +40.0, +28.4, +68.7 ps | +41.3, +28.4, +68.7 ps |
| loops at FF | +404.4, +402.6, hold +29.2 ps | the same | +405.9, +403.7, hold +29.2 ps |
| placed cells | 58,461 | 58,461 | 58,469: 8 added, 0 removed, 0 moved |
| nets routed by the ECO | - | - | 34 (goal at most 83) |
| router and DRC markers | 0, 0 | 0, 0 | 0, 0 |
| scan chains | 1,089 to 1,090 | 1,089 to 1,090 | 1,089 to 1,091, shift passes on all eight |
| static drop, power | 2.16%, 40.5 mW | 2.16%, 40.5 mW | 2.16%, 40.5 mW |
| mutants | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |

The hand-off views of GS9 (`make eco-handoff`) are built and read by the view
check in run H2.

Not checked, and why:

* the base's ECO stage keeps its threshold step only: the ghost-status
  stage's route (new cells, every other net held, the router's check and
  sign-off's routing check closing each round, repairs in sessions of their
  own) has not been tried as the base's repair step; it would be turned on
  only for a signed-off base result as good as or better than E12's, and no
  run has made one;
* gate-level simulation of the patched netlist with the bench runs inside
  sign-off (gatesim passed in signoff-gs9); no other gate-level run was made;
* DRC reads a sample: sign-off's DRC checks 60 of the die's 297 windows.
  release-1.1's sample covered the read term and the synchroniser but neither
  the flag (208.7, 10.8 um) nor the place where round 2 routed `net6978`
  again (255.7, 37.6 um); six more samples drawn with `--seed` on GS9 (D1 to
  D6) passed and covered both, and the rest of the die is checked only as far
  as the seven samples reach;
* the checks on GS9 named under release 1.0 (SRAM model, views, ATPG,
  antennas, the chip-level runs) are left out for the same reasons.


## Release 1.2

Release 1.2 repairs two faults of release 1.1, both in the frozen RTL of the
laid-out block, so they are made together as a functional ECO on the release
1.1 database, as doc/spec.rst (ECO: APB reset and blend weight) lays down:

* A transfer that waits out an APB reset whose `presetn` is low across one
  rising `pclk` edge completed before the shadow bank was cleared, so a read
  returned the old value and a write was refused on the acknowledge of the
  commit that the reset withdrew. `respond` is now also masked by
  `shadow_reset`, and a waiting transfer completes on the sixth rising `pclk`
  edge after `presetn` rises, whatever the reset's length
  (doc/interface.rst, Resets).
* The blend weight reached 64, which Q0.6 cannot hold. The weight requantiser,
  the interface's formula and the model now hold it to 0 to 63.

How it is built:

* `rtl/`, `tb/` and the ghost-status patches stay as they are. The changes
  are `eco/reset_weight/rtl.patch` and `bench.patch`, applied after the
  ghost-status patches by `make eco-source ECO_NAME=reset_weight`. The bench
  patch adds the tests `apb_reset_short` and `weight_limit` and reads its
  cases from `tests/cases/reset_weight`, which `model/gen_cases.py` writes
  with the weight held to 63 beside the base's unchanged set. Both tests fail
  without the RTL fix and pass with it (B4, B5).
* `flow/scripts/eco_reset_weight.tcl` adds 8 cells to the ghost-status
  database in free sites with every other cell locked: an AND2 that gates
  `apb_sel` with the inverted `shadow_reset`, six OR2 gates that fold the
  weight's bit 6 into bits 0 to 5, and a tie cell on the D of the weight's
  top flip-flop. No cell is removed or moved and no flip-flop is added, so the
  clock tree and the scan chains stay as they are. The 17 new and changed
  nets are routed with every other net held, and the route rounds of the
  ghost-status ECO (`eco_rounds.sh`, `eco_repair.tcl`, `eco_finish.tcl`) close
  it.
* `signoff/tnr_reset_weight.toml` signs the result off with the same locked
  limits, equivalence against the patched synthesis, the ghost-status
  database frozen (ports, pin order, outline, placement, clock tree) and the
  ECO's own goals (at most 8 cells added, none removed or moved, at most 17
  nets routed).

Figures beside release 1.1. RW2 is the ECO of the release build (commit
266b0fc); RW1, the same stage run earlier at three threads on GS10, gave the
same DEF and netlist (MD5), and GS11 the same DEF and netlist as GS10 and as
GS8 (netlist MD5 `77a81f55...`). E13's `7_eco.odb` is the same after make redid
the ECO threshold step.

| figure | release 1.1 (GS11, signoff-gs11) | release 1.2 (RW2, signoff-rw2) |
|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks; record and lock not applicable in the clone) |
| setup at SS, TT, FF (func) | +4.3, +167.3, +226.5 ps | +4.3, +167.3, +226.5 ps |
| hold (worst, FF) | +8.0 ps | +8.0 ps |
| clk skew at SS, FF (physical targets) | 58.9, 45.7 ps | 58.9, 45.7 ps |
| port registers beyond 30 ps | 0 (worst +23.8 ps SS, +24.7 ps FF) | 0 (the same) |
| integrator loop at SS, 13-step loop, loop hold | +41.3, +28.4, +68.7 ps | +41.3, +28.4, +69.4 ps |
| loops at FF | +405.9, +403.7, hold +29.2 ps | +405.9, +403.7, hold +29.7 ps |
| synthesised cells (sign-off's count, logic cells) | 50,142 (47,106) | 50,678 (47,584) of 72,000 allowed |
| placed cells | 58,469 | 58,477: 8 added, 0 removed, 0 moved |
| nets routed by the ECO | 34 | 17 (goal at most 17) |
| router and DRC markers | 0, 0 | 0, 0 (round 1 passed both checks) |
| scan chains | 1,089 to 1,091 | unchanged, shift passes on all eight |
| static drop, power | 2.16%, 40.5 mW | 2.16%, 40.5 mW |
| bench, coverage, mutants | 12 runs, 100%, 26 of 30 and 19 of 20 | 12 runs with the two new tests, 100% (728 lines, 327 branches), 26 of 30 and 19 of 20 |

Not checked, and why:

* the repair of the APB reset relies on the core dropping the acknowledge of a
  withdrawn commit within one `pclk` period; the margin is derived in
  doc/spec.rst (about 6 ns at the rated clocks, about 2 ns at the slowest
  allowed `clk` of 2 ns) and shown by the bench at the rated clocks only;
* the checks named under releases 1.0 and 1.1 (SRAM model, views, ATPG,
  antennas, the chip-level runs, DRC by sample) are left out on RW2 for the
  same reasons.

## What is closed and what is open

The figures below come from the release build of 266b0fc (E13, signoff-e13,
GS11, signoff-gs11, RW2, signoff-rw2, release-1.2), the runs B4, B5, RW1,
X4 and CI5 named with it, and, for release 1.1, the release build of
2c34df5 and its runs (runs/README.rst).

Closed:

* release 1.2: one `make signoff NUM_CORES=12` of 266b0fc built and signed
  off the base (signoff-e13), the ghost-status ECO (GS11, signoff-gs11) and
  the reset-and-weight ECO (RW2, signoff-rw2), every one SIGNOFF PASS with
  `signoff/pending` empty and every project script passing, in 2 h 3 min
  51 s, and `signoff run signoff/tnr_reset_weight.toml --release` passed on
  RW2 with 30 checks, nothing pending (release-1.2). The build folder carried the base flow of the same clone's earlier run
  (E13, GS10 at 9cd7217), which 266b0fc leaves unchanged; it was not an empty
  folder;
* the two repairs: `respond` masked by `shadow_reset` and the blend weight held
  to 63, with the interface's Resets text and formula, the model and a second
  case set; the new bench tests fail without the RTL fix and pass with it
  (B4, B5), and the ECO's bench, coverage (100%) and mutants (26 of 30, 19 of
  20) pass in sign-off and in CI (CI5);
* the ECO's layout: 8 cells added, none removed or moved, 17 nets routed, 0
  router markers, routing, DRC and LVS pass in round 1, equivalence with the
  patched synthesis and the frozen ghost-status database pass, timing,
  loops, skew and port registers as in release 1.1 (signoff-rw2, RW1);
* the size bar: sign-off plans the requirements' 48,000 cells and allows
  72,000; the base's 50,103 and the ECO's 50,678 synthesised cells (sign-off's
  count) are within it;
* release 1.1 (its own records): one `make signoff NUM_CORES=12` in a fresh clone of 2c34df5
  with an empty build folder built and signed off the base (E12, signoff-e12)
  and the ECO (GS9, signoff-gs9), both SIGNOFF PASS with `signoff/pending`
  empty and every project script passing, in 3 h 33 min 46 s; `signoff run
  signoff/tnr_ghost_status.toml --release` passed on GS9 (release-1.1); the
  records are in the commit that follows 2c34df5, which changes nothing else;
* the ECO's route: every other net is held, the base nets that cross a new
  cell are routed again, and each marker that the router's check or sign-off's
  routing check finds is repaired in a route session of its own. On the one
  corner-spacing marker that round 1 leaves (M2, between the rerouted core
  reset `net6978` and a held base wire), round 2 routes `net6978` alone and
  both checks pass: 0 router markers, routing and DRC pass. The stage takes
  about half an hour at twelve threads with two sign-off routing checks
  (GS8), and a fresh clone gives the same DEF and netlist (GS8, GS9); bad
  inputs to the rounds fail (X3);
* the function side of release 1.1: STATUS bit 2 in the patched RTL, the
  interface text (lag, resets, the clamped update that meets a core reset),
  the model's bit and the bench's saturation checks inside the existing twelve
  runs; bench, coverage (100% of lines and branches), mutants (26 of 30, 19
  of 20), gate-level runs, equivalence with the patched synthesis, crossings
  and frozen all pass on GS9 (signoff-gs9), and CI runs the ECO's bench,
  coverage and mutants (CI1 to CI3);
* the ECO's placement, netlist and timing: 8 cells added in free sites, none
  removed or moved, the three flip-flops on the clocks that the patched
  synthesis gives them, chains of 1,089 to 1,091 with the shift simulation
  passing on all eight, setup +4.3 ps at SS, hold +8.0 ps at FF, clk skew
  58.9 ps at SS, no port register beyond 30 ps, both loops met at SS and FF
  with no exception (integrator +41.3 ps against +40.0 ps before, 13-step loop
  +28.4 ps both) (signoff-gs9);
* the clean rebuild of the base, release 1.0 (release-1.0), port registers
  (DR-9), clock balance (60 ps limit, K2), the control-logic survivor (M3),
  size by unit (U1), the floorplan picture and the release 1.0 hand-off (H1,
  V1) as before.

Open:

* the base's ECO stage keeps its threshold step; the ghost-status method has
  not been tried as the base's repair step;
* the margins are thin: clk skew 58.7 ps (ECOs 58.9 ps) against 60 ps at SS,
  setup +4.3 ps at SS and hold +8.9 ps (ECOs +8.0 ps);
* the views carry no on-chip variation and one clock-to-output table per
  output, so margins at the ports come from sign-off (V1);
* the DRT-1231 retry of the base's ECO stage has not been exercised;
* one control-logic mutant is decided differently from run to run (20 of 20 in
  signoff-e5 and in CI1's base run, 19 of 20 in signoff-e7, signoff-e11,
  signoff-e12, signoff-gs9, signoff-e13, signoff-gs11 and signoff-rw2, same
  RTL and bench): mutant 109, the
  read-request survivor that changes nothing at the ports (M3);
* CI took 30 min 53 s at three threads beside a twelve-thread detailed route
  (CI5, with the second ECO's bench, coverage and mutants), and 18 to 26 min
  before (CI1 to CI4), against an aim of 20 minutes; its longest track is the
  flow to global placement with the early sign-off and floorplan checks
  (1,853 s in CI5), and the function track beside it took 860 s;
* the release build of 1.2 reused the base flow of its own clone's earlier run
  instead of starting from an empty build folder, to fit the time; every
  sign-off run and both ECO stages ran again in it;
* hand-off views of RW2 (`make eco-handoff ECO_NAME=reset_weight`) were not
  built; H2's views of GS9 describe a layout whose ports and timing RW2 keeps,
  but they were not regenerated or checked on RW2;
* DRC on RW2 is sign-off's sample only, which reaches the select gate at most
  at a window's edge and misses the clamps and the tie (207.6 to 211.1,
  6.2 to 8.1 um); a second sample with `--seed 1` (D7) was stopped unfinished;
* the repair of the APB reset rests on a margin of about 6 ns at the rated
  clocks and about 2 ns at the slowest allowed `clk` (a period of at most 2 ns
  while `pclk` runs at 10 ns, doc/interface.rst, Ports; doc/spec.rst, ECO: APB
  reset and blend weight), shown by the bench at the rated clocks only;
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
| `make signoff` | the whole flow to GDS, the base's ECO, a full sign-off run and the project's scripts (loop slack, four-state run, scan shift simulation, physical targets), then the same for the ghost-status ECO and for the reset-and-weight ECO built on it |
| `make eco-source eco-synth eco-layout` | the patched copy of the RTL and bench, its synthesis, and the ghost-status ECO on the base database; with `ECO_NAME=reset_weight`, the same for the reset-and-weight ECO on the ghost-status database (`ECO_BASE` names the results folder it starts from) |
| `make signoff-eco` | sign-off of the ghost-status ECO (`signoff/tnr_ghost_status.toml`, or `signoff/tnr_reset_weight.toml` with `ECO_NAME=reset_weight`) and the project's scripts on its database |
| `make eco-handoff` | the hand-off views of the ECO database (`ECO_NAME` as above) and the view check |
| `make handoff` | the hand-off views of the signed-off database in `build/tnr/handoff/`, then the check that reads them (`make handoff-selftest` shows it failing) |
| `make worst-paths` | the worst setup and hold paths of each mode from the final netlist and sign-off's parasitics |
| `make synth-units` | a synthesis that keeps the hierarchy, with the cells of each unit |
| `bash scripts/fourstate_sim.sh` | the four-state Icarus run |

The test command that CI runs is `bash .ci/run`. It ends with a line
`N passed, N failed`.

Make `build/` a link to a folder outside the checkout (for example
`ln -s /var/cache/tnr-build build`) before a long run. Nothing under `build/` is
committed.
