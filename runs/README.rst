Runs
====

Each run that decided something has a row here and a short record below. A run
is named by its letter and number, and its figures come from the reports in its
build folder, made from the commit given. Timing is at SS with 5% derates and
27 ps of uncertainty. Before the clock tree the clocks are ideal. A dash means
that the stage did not reach the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - S1
     - aa68dbf
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 49,799 cells, 12,897 um2 (``MAC_UNITS`` 28)
   * - P1
     - aa68dbf
     - detailed placement
     - -122.8
     - -14,586
     - -
     - 0
     - -
     - 56,568 cells, core 25,719 um2, 54.7%
   * - P2
     - 5175401 (``MAC_UNITS`` 28)
     - detailed placement
     - -80.8
     - -3,586
     - -
     - 0
     - -
     - 54,150 cells, core 25,859 um2, 53.9%
   * - S2
     - 5175401
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 49,032 cells (``MAC_UNITS`` 26), 49,855 (28)
   * - S3
     - c0c4479
     - synthesis
     - +83.9 (ideal, no wires)
     - 0
     - -
     - -
     - -
     - 50,112 cells (``MAC_UNITS`` 26), 12.9k um2
   * - P3
     - c0c4479
     - detailed placement
     - -32.9
     - -157
     - -
     - 0
     - -
     - 53,187 cells, core 25,824 um2, 53.5%
   * - C1
     - c0c4479
     - clock tree and repair
     - +0.7 (FF +203.9)
     - 0
     - +12.2 (FF +9.7)
     - -
     - -
     - 57,274 instances, cells 7,978 um2, 55.4%
   * - G1
     - c0c4479
     - global route and repair
     - +0.1 (FF +176.7)
     - 0
     - +19.1 (FF +6.6)
     - 0
     - -
     - 58,373 instances, cells 8,066 um2, 55.7%
   * - R1
     - c0c4479
     - detailed route, not finished in this session
     - -
     - -
     - -
     - -
     - 17,418 router markers after the first pass, 1,690 after the second, 1,000 after the third
     - wire 315,119 um, 564,228 vias after the first pass
   * - S4
     - c0c4479
     - synthesis on a new machine
     - -
     - -
     - -
     - -
     - -
     - 50,112 cells, 12,915.5 um2 with the SRAMs (as S3)
   * - P4
     - c0c4479
     - detailed placement, grid with M7 straps
     - -20.3
     - -47
     - -
     - 0
     - -
     - 53,044 cells, cells 7,481 um2, 53.4%, SLVT 8.2%
   * - C2
     - c0c4479
     - clock tree and repair, port-register moves without a guard
     - -18.8 (FF +217.0)
     - -301
     - +44.0 (FF +19.1)
     - -
     - -
     - worst clk port register +46.4 ps; 5,450 hold buffers
   * - C3
     - c0c4479
     - clock tree with split nets and guarded moves, repair
     - +0.3 (FF +217.2)
     - 0
     - +44.0 (FF +19.7)
     - -
     - -
     - 60,247 instances, cells 8,191 um2, 56.2%; worst clk port register +26.6 ps
   * - G2
     - c0c4479
     - global route and repair
     - -16.7 (FF +206.4)
     - -117
     - +20.0 (FF +20.0)
     - 0
     - -
     - 61,379 instances, cells 8,277 um2, 56.5%
   * - R2
     - c0c4479
     - detailed route
     - -
     - -
     - -
     - -
     - 0 router markers after seven passes
     - 307,531 um of wire, 551,839 vias
   * - F2
     - c0c4479
     - final report and extraction
     - -10.2 (FF +214.1)
     - -23
     - +7.8 (FF +6.2)
     - -
     - 0
     - 58,316 cells, cells 8,187 um2, 56.5%
   * - E2
     - c0c4479
     - ECO first step (repair, a port leaf moved, incremental route), stopped
     - -
     - -
     - -
     - -
     - 329 router markers after its first pass
     - 7 cells added or resized, 17 nets rerouted
   * - E2b
     - c0c4479
     - ECO second step alone: threshold swaps on F2
     - +7.0 (FF +214.1)
     - 0
     - +7.8 (FF +6.2)
     - -
     - 0
     - 25 logic cells and 3 clock buffers one flavour faster
   * - U1
     - e841cf1 (RTL c0c4479)
     - ``make synth-units``, hierarchy kept, ``MAC_UNITS`` 26
     - -
     - -
     - -
     - -
     - -
     - 55,475 cells over the units (MAC array 21,063), against 50,112 flat
   * - C4
     - c189f9e (RTL c0c4479)
     - clock tree on the P4 placement, gated branches balanced, tree held from repair
     - +0.3 (FF +217.2)
     - 0
     - +46.7 (FF +19.7)
     - -
     - -
     - 60,351 instances, cells 8,198 um2; 4,225 hold buffers; clk skew 51.7 ps by placement estimate (C3: 66.7)
   * - G3
     - c189f9e (RTL c0c4479)
     - global route and repair on C4
     - -0.2 (FF +217.5)
     - 0
     - +44.5 (FF +19.5)
     - 0
     - -
     - 61,524 instances, cells 8,286 um2, 56.6%
   * - E3
     - ECO scripts of c189f9e, on F2
     - ECO first step with held nets, then threshold swaps
     - +6.4 (FF +214.1)
     - 0
     - +6.7 (FF +6.2)
     - -
     - 0 router markers
     - 5 cells added, 2 resized, 17 nets rerouted in 4 min 47 s (4 threads), 27 cells swapped
   * - S5 to G4
     - c189f9e (RTL c0c4479)
     - clean rebuild from an empty build folder, synthesis to global route (``make signoff``, twelve threads)
     - -0.2 (FF +217.5)
     - 0
     - +44.5 (FF +19.5)
     - 0
     - -
     - the same figures as S4, P4, C4 and G3
   * - R3
     - c189f9e (RTL c0c4479)
     - detailed route
     - -
     - -
     - -
     - -
     - 0 router markers after seven passes (1 h 17 min, twelve threads)
     - 307,706 um of wire, 552,163 vias
   * - F3
     - c189f9e (RTL c0c4479)
     - final report and extraction
     - -4.5 (FF +223.9)
     - -8
     - +32.4 (FF +6.2)
     - -
     - 0
     - 138,807 instances with fill, cells 8,286 um2, 56.6%
   * - E4
     - c189f9e (RTL c0c4479)
     - ECO, both steps
     - +7.9 (FF +223.9)
     - 0
     - +32.4 (FF +6.2)
     - -
     - 0 router markers; sign-off found 1
     - 4 cells added, 19 nets rerouted (route 117 s), 26 cells swapped
   * - E5
     - 37da9af (RTL c0c4479), on R3 and F3
     - ECO again, nets near the rerouted ones left free
     - +4.2 (FF +225.5)
     - 0
     - +22.2 (FF +8.9)
     - -
     - 0 router markers, 0 at sign-off
     - 3 cells resized, 9 nets rerouted (route 746 s), 24 cells and 2 clock buffers swapped; SIGNOFF PASS (signoff-e5)
   * - S6 to F4
     - e786f0e (RTL c0c4479), fresh clone
     - synthesis to final report, ``make signoff NUM_CORES=12``
     - -4.5 (F4)
     - -
     - -
     - 0
     - 0 router markers
     - the same figures as S5 to F3 at every stage
   * - E6
     - e786f0e (RTL c0c4479), on F4
     - ECO, nets near the rerouted ones left free by bounding box
     - +7.9 (FF +226.1)
     - 0
     - +32.4 (FF +8.4)
     - -
     - 0 router markers; sign-off found 1
     - 4 cells added, 19 nets rerouted with 24,548 nets free (route 1,791 s), 26 cells swapped; SIGNOFF FAIL (signoff-e6, routing)
   * - E7
     - 390e4e3 (RTL c0c4479), on F4
     - ECO again, free areas per guide, router check before and after
     - +7.9 (FF +225.5)
     - 0
     - +32.4 (FF +8.9)
     - -
     - 0 router markers, no new checker marker, 0 at sign-off
     - 4 cells resized, 14 nets rerouted with 4,242 nets free (route 772 s), 2 clock buffers swapped; SIGNOFF PASS (signoff-e7)

Bench and checks
----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - check
     - result
   * - B1
     - 96cfee7
     - ``signoff run --only lock,design,bench``
     - pass, 12 runs, ``bench_pixels_per_kcycle`` 1000
   * - M1
     - 96cfee7
     - ``signoff run --only mutants,coverage``
     - coverage 100% of lines (693) and branches (309); mutants 25 of 30 (26 needed), 19 of 20 in control logic
   * - B2
     - 15ea9f1
     - bench with flow-control checks
     - fails ``workload`` and ``heights`` before the fix, passes after it
   * - M2
     - 855f324
     - ``signoff run --only mutants``
     - 26 of 30, 20 of 20 in control logic
   * - F1
     - aa68dbf
     - ``scripts/fourstate_sim.sh``
     - fail, 1,713 unknown samples of ``fused_sof``; pass after the reset was added
   * - E1
     - aa68dbf
     - ``signoff run --early`` on the P1 database
     - partial, nothing failed (lock, placement, sdc, constrained, exceptions)
   * - L1
     - aa68dbf
     - ``scripts/loop_slack.tcl`` on the P1 database, slow corner, placement estimate
     - integrator +12.9 ps, 13-step loop -53.0 ps, hold +76.2 ps; with ``tests/cases/loop_multicycle.sdc`` it fails as it should
   * - L2
     - c0c4479
     - ``scripts/loop_slack.tcl`` on the P3 database, placement estimate
     - SS: integrator +26.2 ps, 13-step loop +19.2 ps, hold +77.5 ps; FF: +402.9, +401.1, hold +31.6 ps
   * - K1
     - 65f7ce0 (RTL c0c4479)
     - ``make loop-slack scan-shift-sim physical-targets`` and ``scripts/fourstate_sim.sh`` on the E2b database
     - loops at SS: integrator +40.3 ps, 13-step loop +20.8 ps, hold +56.5 ps; at FF: +404.0, +401.6, hold +25.2 ps. Scan shift: all eight chains (1,089 to 1,090 flip-flops) pass. Four-state: pass. Physical targets: SLVT 8.7%, utilization 56.5%, clk insertion 379.8 ps mean at SS (skew 85.4 ps) and 229.1 ps at FF (51.5 ps); port registers fail at SS, 2 of 235 beyond 30 ps, worst ``u_core_reset.stage1`` +32.4 ps, and pass at FF (+27.6 ps)
   * - K2
     - c189f9e (RTL c0c4479)
     - ``scripts/physical_targets`` with the skew limit, on the E2b database
     - fails as it should: clk skew 85.4 ps at SS against 60 ps (FF 51.5 ps passes); port registers as in K1
   * - M3
     - e841cf1 (RTL c0c4479)
     - ``signoff run --only mutants``
     - 26 of 30 and 19 of 20, the same verdicts as signoff-e2b; survivor 109 changes nothing at the ports (see below)
   * - B3
     - e841cf1 (RTL c0c4479)
     - ``signoff run --only bench,coverage``
     - 12 runs pass, 1,000 pixels per 1,000 clocks, coverage 100% of 723 lines and 324 branches
   * - K3
     - 390e4e3 (RTL c0c4479)
     - ``make signoff``'s scripts on the E7 database: loop slack, four-state run, scan shift, physical targets
     - all pass. Loops at SS: integrator +40.0 ps, 13-step loop +28.4 ps, hold +68.7 ps; at FF: +404.4, +402.6, hold +29.2 ps. Scan shift: all eight chains. Physical targets: SLVT 8.5%, clk 389.5 ps mean at SS (skew 58.7 ps) and 232.1 ps at FF (45.6 ps), pclk 442.3 ps (47.5 ps) and 259.5 ps (35.7 ps), no port register beyond 30 ps (worst +23.8 ps at SS, +24.7 ps at FF)
   * - X1
     - 390e4e3 (RTL c0c4479)
     - ``flow/scripts/eco_markers.py`` on the router checker's reports of 6_final and E6
     - fails as it should: 2 new markers between nets, one of them sign-off's Corner_Spacing marker of signoff-e6
   * - release-1.0
     - 6ab2911 (RTL c0c4479)
     - ``signoff run signoff/tnr.toml --release`` in the working tree on the E7 database
     - SIGNOFF PASS, 29 checks (lock and record among them), nothing pending; figures equal to signoff-e7
   * - H1
     - 6ab2911 (RTL c0c4479)
     - ``make -o eco handoff HANDOFF_RUN=signoff-e7`` and ``make handoff-selftest`` in the clone, on E7
     - every view built; view check 20 passed, 0 failed (SS setup worst +43.5 ps at ``hist_ready``, FF hold worst +25.1 ps); the selftest's moved pin and raised budget both fail as they should
   * - V1
     - fa842e0 (RTL c0c4479)
     - Liberty views of E5 against flat timing with signoff-e5's parasitics, every timed port, SS and FF, then ``scripts/check_handoff.tcl``
     - before the fix outputs read 39 ps worse in setup and up to 37 ps better in hold; after it every port within 8 ps without derates; view check 20 of 20 on both sets

B2: raw_ready at stream start
-----------------------------

The bench's first runs measured throughput only over whole frames after the
first, so a single lost clock at the start went unseen. A check that
``raw_ready`` stays high on every clock of a full-rate stream failed in
``workload`` and ``heights``::

    raw_ready low at cycle 1729 with raw_valid high (pixel 9)

Starting the streams at each of eight later clocks showed that one start phase
in four lost one clock. A packed word of four pixels could wait up to three
clocks for the line buffer's write phase, and with a one-word write buffer the
next word then had nowhere to go. The write buffer now holds two words. All
twelve runs pass, and eight full-rate runs now cover the four start phases.

M1 and M2: mutants
------------------

M1 caught 25 of 30 mutants, one short of the bar. The survivors changed flow
control only (when ``raw_ready`` falls), one vector-buffer reset entry, and the
sampling of the wait bits. The bench gained the flow-control checks of the
interface (ready on every clock at full rate, at least 450 clocks of slack
under a sink stall and late data, quiet ports during a core reset), distinct
vectors four entries apart in every block row, and STATUS and FRAME_COUNT at
the end of every run. M2 caught 26 of 30 and 20 of 20. The four that survive
change nothing at the ports that the interface fixes:

* ``capture_valid`` updated in slot phases 1 to 3, whose value is only used in
  phase 1, where it is the same;
* ``slot_next`` stuck at 1 in the wait-bit condition, which differs only when
  missing data arrive in the one to three clocks before an issue slot;
* one vector-buffer entry not cleared by a core reset, which is always written
  before it is read;
* the raw port's fill count over-counted by four, which moves the fall of
  ``raw_ready`` under a stall by two clocks, inside the interface's bound.

P1 and P2: placed timing
------------------------

P1 missed by 122.8 ps in the MAC multiplies::

    u_pipeline.u_mac_array.unit[18].operand[2] -> unit[26].product[12]
    fanout 41 through three buffers, 923.4 arrival, 800.6 required, -122.8

Flat synthesis had merged the equal operand registers of many units into one,
so one flip-flop drove 41 multipliers through 150 ps of buffers, and the 8x8
multiply itself took about 650 ps. Each unit now keeps its own operand register,
the product is made as two 8x4 products that the accumulate step adds, the
window's corner taps are pre-added on entry, and the ghost gain multiply is split
by nibble. P2 then missed by 80.8 ps, now at the history SRAM address pins and
the accumulate step::

    u_history.bank[5].u_sram.u_ram/addr_in[6]   812.00  892.80  -80.80
    u_pipeline.u_mac_array.unit[22].sum[14]      822.28  884.94  -62.65

The address and enable of the six history SRAMs travel up to 140 um from the
bank control. For P3 the history write gate is registered a clock early, so the
macro pins see only a few gates from flip-flops, the line buffer's data-ready
and last-row tests are registered a clock ahead, each window row has its own
copy of the head register, each MAC unit its own clear register, and each
reciprocal partial multiplier its own reciprocal copy. P3 misses by 32.9 ps,
inside the 45 ps allowed before the clock tree. Its worst path is ``scan_en``
into a history SRAM's write enable, which exists only in the flow's
constraints, where ``scan_en`` is left free so that shift paths get hold
repair; sign-off holds ``scan_en`` at 0 in ``func``. The next worst are MAC
unit sums at -8.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
     - P3
   * - WNS (ps)
     - -122.8
     - -80.8
     - -32.9
   * - TNS (ps)
     - -14,586
     - -3,586
     - -157
   * - worst MAC product (ps)
     - -122.8
     - -13.0
     - -8.1
   * - MAC unit sum (ps)
     - -18.5
     - -62.7
     - -8.4
   * - history SRAM address (ps)
     - -18.3
     - -80.8
     - +180.3
   * - window entry (ps)
     - -110.0
     - -44.1
     - +23.7

C1, G1 and R1: clock tree and routing
-------------------------------------

The clock tree stage takes the SRAM clock pins off the net, builds the tree for
the registers and clock gates, rereads the SDC so that the port budgets count
from the built tree, and hangs each SRAM clock pin on its own buffer about
50 ps ahead of its registers. Repair then runs at both corners. C1 met setup
and hold at SS and FF::

    setup slow WNS 0.7 ps TNS 0.0 ps
    hold slow WNS 12.2 ps TNS 0.0 ps
    setup fast WNS 203.9 ps TNS 0.0 ps
    hold fast WNS 9.7 ps TNS 0.0 ps
    clk  slow, late  mean arrival  454.4 ps,  235 port registers, worst  +30.5 ps
    clk  fast, early mean arrival  237.2 ps,  235 port registers, worst  +18.2 ps

The clk insertion delay at SS runs from 347 ps (history SRAM pins, which are
early on purpose) to 486 ps. The worst port register lies 30.5 ps late at SS,
0.5 ps beyond the 30 ps that the architecture allows (the register is
``u_line_buffer.bank[2].u_sram.read_data[42]``); sign-off judges this on the
routed design. Global route G1 had no
overflow and met setup and hold at both corners, so it passed the gate in front
of detailed routing.

Detailed routing R1 did not finish in this session. Its first pass left 17,418
markers, most of them on M2 (end-of-line keep-outs, shorts and rechecks at
pin access). The next passes took about 30 and 17 minutes on eight threads and
left 1,690 and 1,000 markers, so the route was converging when the session
ended.
The wiring sits almost entirely on M2 to M4 (M5 8,558 um, M6 19,211 um, M7
39 um), so the next run will give the global router more room on M5 to M7 and
less on M2 before routing again. No routed database, GDS or complete sign-off
run exists yet.

First complete sign-off run
---------------------------

After this page's R1 record was written, the detailed route finished with 0
router markers after seven passes (1 h 42 min on eight threads), once the
clock rule was changed from double width to double spacing at normal width
on M5 to M7. That routed database was patched to the new rule by a one-off
script. From commit 699802a on, ``cts_post.tcl`` applies the rule itself
(``create_ndr`` with double spacing on M5 to M7, ``assign_ndr -all_clocks``).
Extracted timing of the final database: setup +14.0 ps at SS and +185.2 ps at
FF, hold +2.6 ps at SS and -11.5 ps at FF. A complete ``signoff run`` (run
signoff-first, 26 minutes) gave SIGNOFF FAIL. Power was 40.5 mW and the static
drop 2.05%. The failing items, with figures and causes, are the rows of
``signoff/pending``, and ``runs/signoff-first/excerpts.txt`` keeps the report
lines: FF hold -3.0 ps at one scan input, shift-mode hold of -87 to -91 ps on
pclk to clk paths (the pclk tree arrives 106 ps early), capture-mode setup at
the scan ports timed against the wrong clock, clk port skew 48.1 ps against
44.45 ps, four slew and two capacitance pins, and 210 DRC markers of M6.W.2 at
the grid's M5 to M8 via stacks. On that layout the loop slacks were +42.9 ps
(integrator) and +42.3 ps (13-step loop) at SS with hold +12.6 ps at FF, the
scan shift simulation passed on all eight chains, and the physical target
script failed on the same port-register spread. The ECO stage did not finish.

S1 and S2: size
---------------

The architecture sets ``MAC_UNITS`` between 26 and 32 to come nearest 48,000
synthesised cells. S2 gave 49,032 cells with 26 units and 49,855 with 28, so
``MAC_UNITS`` is 26. Even the lower end of the range is over the plan (S3:
50,112 cells after the timing changes), and nothing else was changed to reach it. S1's hierarchical count gives
the units (``MAC_UNITS`` 28): pipeline 34,578 (MAC array 21,442, kernel apply
5,548, ghost state 1,124, blend 846, requantisers 1,204), line buffer 6,437,
APB registers 4,314, active bank 3,399, vector buffer 3,320, history 2,245,
output FIFO 897 and scheduler 295. The MAC array is larger than the plan's
16,000 and the kernel apply smaller than its 7,500.

Second pass: grid, clock tree and routing (S4 to G2)
----------------------------------------------------

The runs from S4 on start from an empty build folder on a new machine, with the
RTL of c0c4479 and the flow of commit 699802a. S4 gives the same netlist as S3
(50,112 cells).

**Grid.** Run signoff-first failed ``M6.W.2`` (maximum vertical width of M6,
0.64 um) at 210 places: pdngen's stack from the M5 straps straight up to the
1.6 um M8 straps leaves an M6 pad 1.57 um tall. Two remedies were drawn on the
floorplan database and measured by counting the supply shapes. Limiting the
stack to six rows of cuts (``-max_rows 6``) gave 281 M6 pads only 54 nm wide,
under the layer's minimum width. M7 straps (0.544 um, a pair every 10.8 um)
joined to M6 and M8 by plain two-layer vias leave no M6 shape but the straps
themselves (0.288 um): 29 M7 straps a net, 435 V6 arrays of 3 x 2 cuts at
the 80 nm pitch, and 203 V7 arrays of 21 x 7 cuts. The flow now draws these.

**Clock tree.** C2 built the tree on P4 and then moved port registers between
leaf nets on a wire estimate alone. The moves made the worst port register worse
(+26.5 ps before, +36.4 ps after) and the tree had a worse fault: after repair,
setup missed by 18.8 ps at SS::

    u_active.active_ghost_gain[1] -> u_pipeline.u_ghost_state.increment_low[10]
    launch clock 554.5 ps, capture clock 408.2 ps, slack -51.7 ps (before repair)

The active bank's gated branch had one BUFx12 at (105.5, 2.2) driving 16 leaf
buffers as far as x = 181.7 um; their outputs came 125 to 155 ps after its own,
and 79 registers lay 50 to 81 ps after the mean arrival. The tree stage now
clones any tree buffer whose sinks see arrivals more than 25 ps apart: the clone
takes the half of the sinks on one side of the net's longer extent and sits at
their centroid. On C2's database before repair this took the latest register
from +79.1 ps to +32.9 ps and the setup TNS from -3,928 ps to -2,494 ps. Moves of
port registers and whole leaf buffers are now timed again after each round and
undone, the whole round too, where the worst port register moves further out;
in C3 no move passed that test, so the tree's own balance and the split stand.

C3: setup +0.3 ps at SS, hold +44.0 ps at SS and +19.7 ps at FF (with 20 ps of
hold margin, 4,139 hold buffers), worst clk port register +26.6 ps at SS and
+20.5 ps at FF (``u_core_reset.stage1``, the first flop of chain 4). pclk took
eight root buffers and arrives 8.2 ps after clk's mean. A shift-mode timing of
C3 in a session of its own (estimated wires, not committed) gave worst hold
+50.1 ps at SS and +20.1 ps at FF, where signoff-first had -91 ps.

**Global route.** G2 had no overflow (M2 35%, M3 20%, M4 24%, M5 3.5%, M6 11%,
M7 almost none) and passed the gate at -16.7 ps of setup at SS. Its worst paths
end in the kernel apply's products, where the capture branch arrives 68 ps
before the launch branch::

    u_pipeline.coefficient[24] -> u_pipeline.u_kernel_apply.product_corner[20]
    launch clock 450.8 ps, capture clock 382.5 ps, slack -16.7 ps

**Detailed route.** R2 routed G2 to 0 markers in seven passes (17,149, 1,722,
1,091, 20, 6, 6, 0) in 1 h 42 min on eight threads: 307,531 um of wire
(M2 91,887, M3 91,958, M4 93,538, M5 7,722, M6 22,372, M7 54 um) and 551,839
vias.

F2 and signoff-f2: the routed design before the ECO
---------------------------------------------------

The final stage's extraction of R2 (F2) gave setup -10.2 ps at SS (TNS
-23.1 ps), hold +7.8 ps at SS and +6.2 ps at FF, and put
``u_core_reset.stage1`` (the first flop of chain 4, alone on a small leaf at
the west edge) 45.8 ps after the mean clk arrival at SS. A complete
``signoff run`` on that database (``-D final=6_final``, run signoff-f2, 27
minutes on six threads) confirmed what the grid, clock and margin changes
cleared: no M6.W.2 marker and no judged DRC rule broken, no slew or
capacitance pin over its limit, hold met in every mode and corner (worst +6.9 ps
at FF; shift +7.8 ps at SS where signoff-first had -91 ps), capture-mode port
timing met (+433 ps), routing, macros, LVS, bench, coverage and mutants passed.
It failed on:

* setup in ``func`` at SS, -10.2 ps on three endpoints::

      u_line_buffer.window_row[0].next_head -> u_pipeline.quad_entry[112]

* clk port skew, 45.3 ps against 44.45 ps, one register of 245
  (``u_core_reset.stage1``);
* the eight pclk root-delay nets, which the tree stage had named like their
  buffers: Yosys refused the netlist (``Cannot add cell `\pclk_root_delay_0'
  because a signal with the same name was already created``), which stopped
  rtl, structure, crossings, equiv, power, ir and gatesim, and the SPEF reader
  took the nets' nodes for cell pins, so ``parasitics`` found 8 of 58,142 nets
  without parasitics.

The ECO stage now renames any net that shares a cell's name, moves the leaf of
a port register more than 30 ps late one level up its tree, and repairs every
failing endpoint (``TNS_END_PERCENT`` 100) with 5 ps of hold margin; the tree
stage names its root-delay nets apart from their buffers.

E2 and E2b: the ECO on the routed database
------------------------------------------

E2 ran the ECO's first step (``eco.tcl``) on F2: it moved the leaf buffer of
``u_core_reset.stage1`` from its level-4 net to the level-3 net above it,
resized 2 cells for setup (only one of the three failing endpoints was taken,
because the stage still inherited ``TNS_END_PERCENT`` 10), added 3 buffers
for two slew pins and 2 hold buffers, and destroyed the wires of 17 nets. Its
detailed route went through every routing window as a full pass would: the
first pass took 35 minutes and left 329 markers, and the second was a third
done after another 10 minutes, when it was stopped, since the session could
not have held it and a sign-off run. The step now repairs every failing
endpoint, and ``TNR_ECO_REROUTE`` (default 0) decides whether it runs.

E2b ran the second step (``eco_vt.tcl``) alone on F2. A cell of another
threshold flavour has the same outline and pins, so the swaps need no new
placement or wires and the parasitics stay valid. The two port registers more
than 30 ps after the mean (by the stage's own count) had their leaf buffer and
its driver made one flavour faster (``clkbuf_leaf_118_clk_regs``,
``clkbuf_leaf_116_clk_regs``, ``clkbuf_4_0__f_clk_regs``)::

    eco_vt: u_output.frame_count[4]$_SDFFE_PN0P_/CLK +34.4 ps from the mean, now +21.4 ps
    eco_vt: u_core_reset.stage1$_DFF_P_/CLK +39.4 ps from the mean, now +31.8 ps

One round of swaps on the worst setup paths at SS then took 25 logic cells one
flavour faster::

    eco_vt: round 0, setup -10.2 ps at SS, hold 6.2 ps
    eco_vt: round 1, setup 7.0 ps at SS, hold 6.2 ps

The step also renamed the eight nets ``pclk_root_delay_N`` to
``pclk_root_delay_N_net``, and wrote the database, netlist, SPEF and GDS back
as 7_eco.

signoff-e2b: the complete sign-off run
--------------------------------------

``signoff run signoff/tnr.toml -j 12 --record`` on the E2b database (7_eco),
20 minutes on twelve threads, gave **SIGNOFF PASS**: 28 checks passed, in the
modes func, shift and capture at SS, TT and FF, and the figures went to
``runs/signoff.csv``. ``runs/signoff-e2b/excerpts.txt`` keeps the figures and
the check lines. Flat timing, worst per mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +7.0
     - +157.2
     - +218.2
     - +7.8
     - +15.5
     - +7.3
   * - shift
     - +826.4
     - +848.4
     - +857.7
     - +7.8
     - +15.5
     - +7.3
   * - capture
     - +433.1
     - +580.7
     - +656.7
     - +7.8
     - +15.5
     - +7.3

Clock skew 85.4 ps,
worst port register 32.4 ps from the mean (bar 44.45 ps), clock slew 44.4 ps,
utilization 56.5%, 58,316 placed cells, 307,531 um of wire, no router or judged
DRC marker, power 40.5 mW, static drop 2.16% (bar 3%). The first attempt at
this run started with the old pending list and the chain-0 crossing entry, and
was stopped once it reported rows under which nothing failed any more; the
list and the entry were corrected and the run started again.

U1: size by unit
----------------

``make synth-units`` keeps each unit as its own module and counts its cells at
``MAC_UNITS`` 26 on the frozen RTL. The units add up to 55,475 cells, 9.7% more
than the flat synthesis (50,112), which merges equal registers and optimises
across unit boundaries. The MAC array has 21,063 cells against the plan's 16,000,
the weight banks and APB registers 7,713 against 5,500, the line buffer 6,956
against 4,500 and the vector buffer 3,320 against 2,000. The kernel apply
(5,584 against 7,500), the requantisers and the history band came out below
their plan. The specification's Size section gives the table and the reasons.

C4 and G3: gated branches built to one latency
----------------------------------------------

Sign-off measured 85.4 ps of clk skew at SS on the E2b database. Grouped by the
clock gate that they hang from, the registers' mean arrivals ran from 352.5 ps
(active bank, 1,089 registers) to 427.7 ps (history bank 5), with the 1,143
ungated registers at 397.7 ps. The tree builder balances each gated branch on
its own and treats the gate as one sink above it. On top of that, repair at
global route swapped four tree buffers to SLVT, the root among them, and moved
the active bank's branch from 21 ps to 42 ps ahead of the ungated registers
(placement estimate on the C3 and G2 databases). A placement estimate with the
tree's M5 wire values follows the extraction of the final tree within 6 ps
(rms over the 23 gated branches).

The post-tree script now brings every gated branch of clk to the mean arrival
of the ungated registers before pclk is delayed and the SRAM gates are hung.
An early branch gets pad buffers ahead of its gate (about 30 ps each), a late
one a feed buffer on an earlier net of the ungated tree, and a feed that lands
later is undone. Every tree cell is then marked dont-touch, so repair at every
later stage leaves the tree alone, and the ECO's clock swaps lift the mark for
the one cell they change::

    gate_balance: 23 gated branches of clk, ungated mean 456.1 ps, worst +39.4 ps, 11 to move
    gate_balance: 23 gated branches of clk, ungated mean 456.3 ps, worst +18.3 ps, 0 to move
    cts: 1290 clock tree cells held from repair

.. list-table::
   :header-rows: 1

   * - figure
     - C3 and G2
     - C4 and G3
   * - clk skew at SS, placement estimate after the tree
     - 66.7 ps
     - 51.7 ps
   * - clk skew at SS, placement estimate after global route
     - 79.8 ps
     - 51.7 ps
   * - setup at SS after the tree, after global route
     - +0.3 ps, -16.7 ps
     - +0.3 ps, -0.2 ps
   * - hold at SS and FF after global route
     - +20.0 ps, +20.0 ps
     - +44.5 ps, +19.5 ps
   * - hold buffers of the tree stage
     - 4,139
     - 4,225
   * - global route overflow
     - 0
     - 0

Both columns start from the same placement (P4). The extracted skew of the
balanced tree comes from the clean rebuild below, which also uses this script.

E3: the ECO's route kept to the rerouted nets
---------------------------------------------

E2's log shows that neither the global route nor the guides made its route
slow. The incremental global route touched only the changed nets, and the
router read the guides from the database. The detailed router itself redid the
work: every net that still has wires counts as routed, which puts the router in
its incremental mode, but its first passes still open every routing window of
the die and check every wire in it, and pin access ran on every pin. E2's first
pass therefore cost as much as the first pass of the full route (27 min 3 s
against 27 min 58 s on eight threads).

``eco.tcl`` now holds every routed net outside the reroute set as a special net
while ``detailed_route`` runs. Its wire is copied into special boxes of shape
COREWIRE (which the router takes at their drawn size) and detached, and its
guides are set aside, because the router stops on a held net's guides
(DRT-0218). Access points of the full route are dropped before the route,
because the router's write-back crashed on them. After the route each held net
gets its wire and guides back. E3 ran the ECO on a copy of F2 with signoff-e2b's
parasitics, four threads::

    eco: 7 cells added or resized (5 added)
    eco: 17 nets to reroute
    eco: 58130 routed nets held as special nets
    [INFO DRT-0199]   Number of violations = 314.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers
    eco: detailed route took 287 s

The whole ECO target took 15.7 minutes. The first step left setup at -8.1 ps,
because repair timed the new nets on estimates, and the threshold swaps then
took it to +6.4 ps (E2b: +7.0 ps) with hold +6.7 ps at SS and +6.2 ps at FF. A
``signoff run`` on E3 (four threads, 46 minutes, without ``--record``) gave
SIGNOFF PASS with 29 checks, worst setup +6.4 ps and hold +6.7 ps. Of F2's
58,142 wires, 58,132 came back from the held nets with the same length and
shape count, and the other ten belong to rerouted nets. The ECO's first step is
on by default from commit c189f9e. The retry on DRT-1231 with held nets was not
exercised, since no pin lacked access in E3.

M3 and B3: the read-request survivor
------------------------------------

M3 caught 26 of 30 mutants and 19 of 20 in control logic, with the same
verdicts as signoff-e2b for all 50. The fifth survivor, number 109, is in
control logic. In the mutated netlist it inverts the next value of
``read_request[1]`` in the line buffer wherever the core reset does not act.
After the phase-0 clock the register holds the inverse of the request and then
toggles on every clock, so it equals the real register XOR ``phase[0]``: wrong
in phases 1 and 3, right in phases 2 and 0. Macro 1 is read only in phase 2,
through ``read_request[1] & (phase == 2)``, and the register has no other load.
Every SRAM pin and every port is therefore the same on every clock, so no bench
check can catch it, and the bench is unchanged.

The mutation was applied by hand to scratch copies of the RTL and the unchanged
bench run on each. The mutant passes all twelve runs, as does a reading of it as
a reset value of 1. The same change on bit 0 or bit 2, whose macros are read in
phases 1 and 3, fails all twelve (``workload``: frame 0 pixel 0 expected 115,
got 277). A k-induction proof of the line buffer alone (SymbiYosys with Yices,
depth 8, macros and clock gates abstracted), with the mutated register kept
beside the real one, proved that the two differ exactly by ``phase[0]`` and
give the same read enable, and the same proof written for bit 0 failed at step
2. The proof and the scratch copies were run outside the repository and are not
kept. B3 passed all twelve bench runs with 1,000 pixels per 1,000 clocks and
100% of lines (723) and branches (324).

Clean rebuild: S5 to signoff-e4
-------------------------------

``make signoff NUM_CORES=12`` ran as one command in a fresh clone of commit
c189f9e, with ``build/`` a link to an empty folder and ``signoff/pending``
empty. It took 3 h 6 min:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 4 min 5 s
   * - floorplan and grid
     - 2 min 5 s
   * - placement, scan swap and stitch
     - 12 min 27 s
   * - clock tree and repair
     - 15 min 30 s
   * - global route, repair and gate
     - 21 min 26 s
   * - detailed route
     - 1 h 23 min 47 s
   * - fill, final report, GDS and pictures
     - 7 min 0 s
   * - ECO, both steps, GDS and pictures
     - 12 min 7 s
   * - ``signoff run --record``, then loop slack, four-state run, scan shift and physical targets
     - 27 min 17 s (the longest check, mutants, ended at 1,154 s)

Synthesis, placement, the tree and the global route gave the same figures as
S4, P4, C4 and G3, so the results do not depend on the thread count up to the
detailed route. The detailed route ended with no marker after seven passes, 23%
faster than R2 on twelve threads instead of eight. F3 missed setup at SS by
4.5 ps (F2: 10.2 ps). In the ECO the first step moved the leaf of
``u_core_reset.stage1`` (+35.4 ps from the mean by its count) one level up its
tree, added four cells and rerouted 19 nets in 117 s, and the threshold swaps
then took setup from -3.3 ps to +7.9 ps.

Sign-off (run signoff-e4) gave SIGNOFF FAIL on one item of ``routing``, and
every other check passed::

    FAIL  routing      5 of 6 items passed, 1108 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _25330_ and net8189 at 122.153 51.129 um
    SIGNOFF FAIL tnr (not signed off): 26 passed; failed: routing

``net8189`` is one of the nets that the ECO rerouted, and ``_25330_`` one that it
held as a special net, which the router reported no marker against. The ECO now
leaves every net whose guides come within 2 um of a rerouted net's guides free,
so the router checks the new wires against its neighbours (commit 37da9af). The
project's scripts all passed on E4:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-e2b and K1 (E2b)
     - signoff-e4 and the scripts (E4)
   * - setup at SS, TT, FF (func)
     - +7.0, +157.2, +218.2 ps
     - +7.9, +176.4, +226.1 ps
   * - hold at SS, TT, FF (func)
     - +7.8, +15.5, +7.3 ps
     - +32.4, +17.3, +8.4 ps
   * - hold in shift at SS and FF
     - +7.8, +7.3 ps
     - +24.0, +8.4 ps
   * - clk skew at SS and FF (physical targets)
     - 85.4 ps (fails 60 ps), 51.5 ps
     - 58.7 ps, 43.6 ps
   * - clk insertion, mean at SS and FF
     - 379.8 ps, 229.1 ps
     - 389.7 ps, 232.2 ps
   * - pclk insertion, mean at SS and FF; skew at SS
     - 437.3 ps, 255.9 ps; 36.6 ps
     - 442.3 ps, 259.6 ps; 47.5 ps
   * - clk port registers beyond 30 ps at SS, worst
     - 2 of 235, +32.4 ps (fails)
     - 0 of 235, +23.7 ps
   * - sign-off clock skew and port skew
     - 85.4 ps, 32.4 ps
     - 71.0 ps, 23.7 ps
   * - hold buffers after the tree
     - 4,139
     - 4,225
   * - loops at SS: integrator, 13-step loop, hold
     - +40.3, +20.8, +56.5 ps
     - +40.0, +28.4, +68.7 ps
   * - loop hold at FF
     - +25.2 ps
     - +29.2 ps
   * - static drop, power
     - 2.16%, 40.5 mW
     - 1.94%, 40.5 mW
   * - placed cells, SLVT share
     - 58,316, 8.7%
     - 58,465, 8.5%
   * - router markers at sign-off
     - 0
     - 1 (from the ECO's route)

The scan shift passed on all eight chains (1,089 to 1,090 flip-flops) and the
four-state run passed. The clock skew at SS, 58.7 ps against the 60 ps limit,
is the thinnest of these margins.

E5 and signoff-e5: the ECO with free neighbours
-----------------------------------------------

With commit 37da9af pulled into the same clone, ``make signoff NUM_CORES=12``
found every stage up to the final report up to date and redid the ECO and the
checks. The ECO now read signoff-e4's parasitics, by which no port register
was more than 30 ps late, so its first step only resized three cells for setup
and rerouted 9 nets. 4,379 routed nets within 2 um of them stayed free, which
made the route slower than E4's but still minutes::

    eco: 4379 routed nets near the rerouted ones left free
    eco: 53896 routed nets held as special nets
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers
    eco: detailed route took 746 s

The threshold swaps then moved ``u_core_reset.stage1`` from +35.4 ps to
+21.5 ps after the mean by their own count (its leaf buffer and that buffer's
driver one flavour faster) and took setup at SS from -1.4 ps to +4.2 ps. The
``signoff run`` of this ``make signoff`` stopped at once, because it was given
``--release`` together with ``--record``, which sign-off refuses (SIGNOFF
ERROR: a release compares its figures with the record, so the record is written
in a run of its own). The project's scripts passed on E5: clk skew 58.7 ps at
SS and 45.6 ps at FF, no port register beyond 30 ps (worst +23.8 ps at SS and
+24.7 ps at FF), loops as on E4, scan shift on all eight chains, four-state.
``signoff run --record`` was then started by hand on the E5 database (run
signoff-e5).

It took 16 min 43 s on thirteen threads and gave **SIGNOFF PASS**, 27 checks,
with ``signoff/pending`` empty, and its figures went to ``runs/signoff.csv``
(``runs/signoff-e5/excerpts.txt`` keeps them)::

    PASS  routing      6 of 6 items passed, 663 s
    SIGNOFF PASS tnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack in func: setup +4.2 ps at SS, +167.4 ps at TT and +225.5 ps at FF,
hold +8.9 ps at FF; shift hold +22.2 ps at SS. Sign-off's clock skew is
71.0 ps and its port skew 24.7 ps, the static drop 2.16% on VSS and 1.39% on
VDD, power 40.5 mW. The ``lock`` check reads N/A in the clone, which has no
locked copy beside it, and passes in the working tree. No
``--release`` run has been made on E5 yet.

V1: port timing of the Liberty views
------------------------------------

The Liberty views that ``make handoff`` wrote from E5 were compared port by
port with flat timing of E5 (``7_eco.v`` and signoff-e5's parasitics, one
corner a session), each inside the same constraints: port delays of 0 ps from
the clock edge at the pin, a ``BUFx2_ASAP7_75t_R`` driver on every input and
10 fF on every output. All 173 timed ports were compared, with and without the
5% derates.

``views.tcl`` removed the port drivers with ``set_drive 0 [all_inputs]``,
which leaves a driving cell in place in OpenSTA, and ``write_timing_model``
kept it in every arc, the clock pin's included (16.6 ps on the SS clock tree
path). The 10 fF load read with the constraints was also kept in every
clock-to-output table (28.2 ps at SS), and ``set_load 0`` did not remove it
either. The script now reads the constraints with ``set_driving_cell`` and
``set_load`` turned off (commit fa842e0).

.. list-table:: View slack minus flat slack in ps without derates, range over
   the ports of each group (positive: the view reads better)
   :header-rows: 1

   * - ports
     - SS setup, before
     - SS setup, after
     - FF hold, before
     - FF hold, after
   * - inputs
     - -12.3 to +9.6
     - -1.2 to +6.4
     - -4.4 to +4.8
     - -1.3 to +1.0
   * - outputs
     - -39.5 to -27.9
     - +5.9 to +7.7
     - +20.6 to +37.0
     - +3.0 to +18.0

What remains comes from the model itself. The ``clk`` pin is a lumped 3.3 fF,
which puts outputs 6 to 8 ps ahead in setup. The views carry no derates, so
against flat timing with 5% OCV the inputs read 14 to 70 ps better, which
accounts for the 37 ps noted on E2b's views. Each output has one
clock-to-output table from the latest arrival, which also serves hold. The
mean register arrival in the libraries' comment drops with the driver (clk at
SS 389.5 to 372.3 ps, at FF 232.1 to 224.6 ps). The view check passed 20 of
20 on both sets, with SS setup worst +46.2 ps before and +75.9 ps after, and
FF hold +28.8 and +25.3 ps. The check then applied no derate to the block's arcs,
so its margins were optimistic by the amounts above. Since commit ef54494 it
derates them with the func derates, and the rewritten views pass 20 of 20 with
SS setup worst +43.5 ps (``hist_ready``) and FF hold worst +25.1 ps. TT was
regenerated and checked but not compared with flat timing.


Clean rebuild at e786f0e: S6 to signoff-e6
------------------------------------------

``make signoff NUM_CORES=12`` ran as one command in a fresh clone of commit
e786f0e, with ``build/`` a link to an empty folder and ``signoff/pending``
empty. It took 3 h 24 min 46 s. The stage times come from the flow's elapsed
table and the log times:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 3 min 44 s
   * - floorplan and grid
     - 1 min 50 s
   * - placement, scan swap and stitch
     - 12 min 11 s
   * - clock tree and repair
     - 14 min 3 s
   * - global route, repair and gate
     - 21 min 15 s
   * - detailed route
     - 1 h 17 min 44 s
   * - fill, final report, GDS and pictures
     - 6 min 47 s
   * - ECO, both steps, GDS and pictures
     - 38 min 40 s
   * - ``signoff run --record``, then loop slack, four-state run, scan shift and physical targets
     - 27 min 10 s

Every stage up to the final report gave the same figures as the rebuild of
c189f9e (S5 to F3), so the flow repeats exactly at twelve threads. The ECO
found no signoff parasitics in the fresh folder and read its own, so its first
step did what E4's did: it moved the leaf of ``u_core_reset.stage1`` one level
up its tree, added four cells and rerouted 19 nets, one of them the clock net
``clknet_3_0_0_clk_regs``. Nets were left free when the bounding box of their
guides came within 2 um of a rerouted net's, and the clock net's box freed
24,548 nets, so the route took 1,791 s. The threshold swaps then took setup at
SS from -3.3 ps to +7.9 ps.

Sign-off (run signoff-e6) failed on one routing item::

    FAIL  routing      5 of 6 items passed, 976 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _43002_ and net8641 at 86.404 13.095 um
    SIGNOFF FAIL tnr (not signed off): 26 passed; failed: routing

Every other check passed with E4's figures (setup +7.9 ps at SS, hold +8.4 ps
at FF, clock skew 71.0 ps, port skew 23.7 ps, drop 1.94%), and every project
script passed (clk skew 58.7 ps at SS and 43.6 ps at FF, port registers worst
+23.7 ps and +19.7 ps, loops at SS +40.0, +28.4 and hold +68.7 ps, FF hold
+29.2 ps, scan shift on all eight chains, four-state run).

The router's own checker (``check_drc``) on the E6 database names the same
marker, which the router's route had not reported. One of the two nets was held
as a special net, and the router checks no corner spacing against held shapes,
however wide the free area around the rerouted nets. The checker also reports
about 200 markers on the whole block that sign-off does not count, most of
them within one net. They stand on the routed design before the ECO too
(6_final: 198 markers, 31 of them between nets), so only the markers that the
ECO's route adds mean anything. ``flow/scripts/eco_markers.py`` compares the
two reports and names them. On 6_final against E6 it fails as it should::

    eco_markers: 31 markers between nets before the route, 33 after, 2 new
    eco_markers:   Corner Spacing srcs: net:net8641 net:_43002_ bbox = (86.3960, 13.0860) - (86.4130, 13.1040) on Layer M2
    eco_markers:   Lef58EolKeepOut srcs: net:net8158 net:_46226_ bbox = (160.6140, 73.8040) - (160.6320, 73.8050) on Layer M3

Since commit 390e4e3 the ECO checks the block before and after its route, each
check in a session of its own, and routes the nets of every new marker between
nets again, for at most three rounds, then fails. Free areas are now taken per
guide on a 10 um grid, so a rerouted clock net frees only its neighbours.

E7 and signoff-e7: the ECO with the router check
------------------------------------------------

With commit 390e4e3 pulled into the same clone, ``make signoff NUM_CORES=12``
found every stage up to the final report up to date (it merged the GDS again,
17 s) and redid the ECO, sign-off and the scripts. The ECO read signoff-e6's
parasitics, by which no port register was beyond 30 ps, so its first step only
resized four cells for setup at SS (-7.8 ps before) and rerouted 14 nets. The
free areas per guide left 4,242 nets free instead of 24,548::

    eco_check: 6_final.odb checked in 113 s
    eco: 4242 routed nets near the rerouted ones left free
    eco: 54028 routed nets held as special nets
    eco: 0 router markers
    eco: detailed route took 772 s
    eco_check: 7_eco.odb checked in 95 s
    eco_markers: 31 markers between nets before the route, 31 after, 0 new

The threshold step swapped the leaf buffer of ``u_core_reset.stage1`` and its
driver one flavour faster (+35.4 ps to +21.5 ps after the mean by its count)
and found setup at +7.9 ps, so it swapped no logic cell. The whole ECO target,
with both checks, the GDS and the pictures, took 26 min 20 s. ``signoff run
--record`` (run signoff-e7, 17 min 40 s) gave **SIGNOFF PASS**, 27 checks,
``signoff/pending`` empty::

    PASS  routing      6 of 6 items passed, 701 s
    SIGNOFF PASS tnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack in func: setup +7.9 ps at SS, +167.4 ps at TT and +225.5 ps at
FF, hold +8.9 ps at FF; shift hold +22.2 ps at SS. Clock skew 71.0 ps, port
skew 24.7 ps, drop 2.16% on VSS, power 40.5 mW. Mutants: 26 of 30 and 19 of 20
in control logic (signoff-e5 read 20 of 20 on the same RTL, so one control
mutant is decided differently from run to run, both above the bar of 14).
``runs/signoff-e7/`` keeps the excerpts, the worst paths and the loop report.
The worst-path script (``make worst-paths`` with signoff-e7's parasitics)
agrees with sign-off on setup at SS (+7.9 ps) but reads hold at FF 1.3 ps
lower (+7.6 ps against +8.9 ps), where on E2b the two agreed within 0.1 ps.
The difference was not analysed, so quote hold from sign-off.

release-1.0: the release run
----------------------------

Sign-off refuses ``--release`` together with ``--record``, so the release is a
run of its own. It ran in the working tree at commit 6ab2911, whose
``runs/signoff.csv`` holds signoff-e7's figures and whose locked files sit
beside the lock, on the E7 database of the clone (``-D results=...``), with
eight threads beside the hand-off run. It took 24 min 43 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-e7's (setup +7.9 ps at SS, hold +8.9 ps at FF, clock
skew 71.0 ps, port skew 24.7 ps, drop 2.16%, 40.5 mW, mutants 26 of 30 and 19
of 20). ``runs/release-1.0/excerpts.txt`` keeps every check line and the notes
in which sign-off states what it estimated or left out. The checks that read
N/A have nothing to judge here: no frozen netlist, no committed view to
rebuild, no antenna rules in the kit, no hardened sub-block and no planted
fault.

