Hungerford-TNR integration notes
================================

.. |release| replace:: signoff-e7
.. |eco| replace:: E7
.. |checks| replace:: K3

Hungerford-TNR is delivered as one flat ASAP7 hard macro, ``tnr_top``, with an
outline of 323.136 x 85.320 um. The chip carries two instances, one per ISP
pipe. The instances share nothing but the supplies, so each one needs separate
clocks, resets, APB port and scan ports.

Most figures on this page come from two runs on the database of run |eco|.
Run |release| is the complete sign-off run, and run |checks| ran the project
scripts (physical targets, scan shift, loop slack). Both are recorded in
``runs/README.rst``.

Views
-----

``make handoff`` writes the views into ``build/tnr/handoff/`` from the database
``7_eco`` of run |eco|, which run |release| signed off and run release-1.0
signed off again for release 1.0. The database was built from the RTL of commit
c0c4479 by ``make signoff`` in a fresh clone of commit e786f0e up to the final
report (runs S6 to F4), with the ECO stage of commit 390e4e3.
``MANIFEST.json`` in the folder records the commit, the run and a checksum of
every file. ``make handoff`` then reads the LEF and Liberty views into
OpenROAD with one instance in a wrapper and checks pins, arcs and port budgets
(20 checks, all passed on this database in run H1).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tnr_top.gds``
     - layout, with an empty cell in place of each SRAM
   * - ``tnr_top.lef``
     - abstract with pins and an obstruction on M1 to M9 over the whole outline
   * - ``tnr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of ``func`` at each corner
   * - ``tnr_top.v``
     - netlist without supply pins
   * - ``tnr_top_pg.v``
     - netlist with supply pins and every physical cell, for LVS
   * - ``tnr_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the sign-off run (the kit has one set of extraction rules,
       so the three are the same)
   * - ``tnr_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - flat constraints of each mode, written from ``constraints/mode_*.sdc``

Each Liberty view is written by ``write_timing_model`` for one corner at a
time, with the clocks propagated through the built tree. The constraints are
read without their port drivers and output loads, so that the arcs hold only
the block (``set_drive 0`` does not remove a driving cell in OpenSTA). The
views give the shortest and longest insertion delay of ``clk`` and ``pclk``
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the comment of each
library gives the mean register arrival from an undriven clock pin. The port
budgets count from the mean insertion given under Clocks. The views cover
``func`` only, so time ``shift`` and ``capture`` from the netlist, the SPEF and
the mode constraints. The Liberty and LEF views are derived after sign-off and
were not judged by it.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

The views of E5 were compared with flat timing of the same database and the
parasitics of run signoff-e5 (run V1), with the same constraints outside the
block: port delays of 0 ps from the clock edge at the pin, a
``BUFx2_ASAP7_75t_R`` driver on every input and 10 fF on every output. Without
derates every input agrees within 7 ps. Outputs read 6 to 8 ps better in setup,
because the ``clk`` pin is a lumped 3.3 fF in the view, which a driver charges
faster than the routed clock net. The views carry no on-chip variation, so
against the 5% derates of sign-off they read input slack 14 to 70 ps better,
the long APB paths at SS the most. Each output has one clock-to-output table,
taken from the latest arrival, which also serves hold and reads up to 18 ps
better at FF. Take the block's port margins from sign-off, and derate the
views at the top as you derate your own cells.

.. list-table:: View slack minus flat slack in ps, range over the ports of each
   group (positive: the view reads better), run V1
   :header-rows: 1

   * - ports
     - SS setup
     - SS setup, 5% OCV in flat timing
     - FF hold
     - FF hold, 5% OCV in flat timing
   * - raw, vector and history inputs
     - -0.8 to +5.7
     - +24.5 to +31.6
     - -0.8 to +0.6
     - +14.3 to +17.8
   * - ``raw_ready``, ``mv_ready``, ``hist_ready``
     - +6.6 to +6.8
     - +6.9 to +7.2
     - +8.0 to +11.0
     - +7.6 to +10.5
   * - fused outputs
     - +6.4 to +7.6
     - +6.7 to +8.0
     - +5.9 to +11.2
     - +5.6 to +10.7
   * - ``fused_ready``
     - +1.5
     - +40.0
     - 0.0
     - +16.5
   * - APB inputs
     - -1.2 to +6.4
     - +30.2 to +70.4
     - -1.3 to +1.0
     - +14.3 to +20.3
   * - APB outputs
     - +5.9 to +7.7
     - +6.2 to +8.1
     - +3.0 to +18.0
     - +2.9 to +17.1

Placing the instances
---------------------

Place each instance in R0 or MY. In R0 the raw and vector pins face north
towards the raw front end, and the history and fused pins face south towards
the demosaic stage and stripe DMA. MY keeps that arrangement and moves the APB,
clock, reset and scan pins to the east edge. MX and R180 would put the raw pins
on the south edge. Do not rotate the block by 90 degrees, because its pins and
wiring would then run against the preferred directions of the kit.

The block uses every metal layer of the kit. Signals are routed on M2 to M7
(clock nets on M5 to M7), and the power grid uses M1, M2 and M5 to M9. The
abstract LEF therefore blocks M1 to M9 over the outline, and no chip wire may
cross an instance. Route chip signals around the block and connect the chip
grid to the M9 straps (see Power).

Every shape of the block lies inside its outline. Its cells stay in the core,
which is inset 2.16 um on every side, but its signal wiring also runs in that
margin and comes up to the outline in places, not only at the pins. Keep chip
cells and wires outside the outline by at least the spacing rule of each layer,
and leave room beside each pin group for the chip wires that reach it. The
block sets no wider halo, and the merged layout must pass the chip DRC run.

Pins
----

Signal pins sit on the outline, packed at a 96 nm pitch in the groups below.
Positions are in um from the lower left corner of the outline in R0, taken
from the database of run |eco|.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - north
     - ``raw_*``, ``mv_*``
     - M5
     - x = 161.196 to 163.596
   * - south
     - ``hist_*``
     - M5
     - x = 180.396 to 185.196
   * - south
     - ``fused_*``
     - M5
     - x = 281.004 to 282.348
   * - west
     - ``apb_*`` (except ``apb_addr[1:0]``), ``clk``, ``pclk``, ``rst_n``,
       ``presetn``, ``scan_en``, ``scan_out[7:0]``
     - M4
     - y = 37.356 to 46.092
   * - west
     - ``scan_in[7:0]``, ``apb_addr[1:0]``
     - M4
     - y = 83.628 to 84.492

``apb_addr[1:0]`` are not decoded, so you can tie them low.

Clocks
------

``clk`` runs at 889 ps and ``pclk`` at 10 ns, with no phase relation between
them. ``clk`` must run with a period of at most 2 ns while ``pclk`` runs at
10 ns, and neither clock may stop in ``func``: the handshakes across the two
domains hold only while ``clk`` is clearly the faster clock. Both pins are on
the west edge. The ``clk`` pin feeds the root buffer of its tree at the centre
of the block, so registers at both ends see about the same insertion delay. The
``pclk`` tree is delayed at its root so that its mean arrival is no earlier
than that of ``clk``, because the test modes time both clocks together.

The insertion delays below were measured by ``scripts/physical_targets`` in
run |checks|, from the clock pin to the register clock pins, with a
``BUFx2_ASAP7_75t_R`` driving the pin as in sign-off. The Liberty views count
from an undriven pin and give about 17 ps less at SS (their comment gives the
mean, run V1). Your own clock driver takes the place of the BUFx2.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - mean insertion at SS (range)
     - mean insertion at FF (range)
   * - ``clk``
     - 889 ps
     - 389.5 ps (361.3 to 420.0)
     - 232.1 ps (211.3 to 256.9)
   * - ``pclk``
     - 10 ns
     - 442.3 ps (416.7 to 464.2)
     - 259.5 ps (238.4 to 274.1)

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers inside the
block, not from the clock pin. An input with a budget of 310 ps must be stable
at its pin no later than 310 ps after the clock edge reaches that mean, and it
must not change before the edge (the minimum is 0). An output budget is the
time left outside the block, from the pin to a capture register whose clock is
also taken at the mean arrival. The spread of the port registers around the
mean is already inside the timing of the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block in ``func``
   * - raw pixels and motion vectors
     - ``raw_*``, ``mv_*``
     - ``clk``
     - 310 ps
   * - history
     - ``hist_*``
     - ``clk``
     - 490 ps
   * - fused output
     - ``fused_*``
     - ``clk``
     - 360 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 5 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, and ``pclk`` for ``scan_in[1:0]`` and ``scan_out[0]``
     - 300 ps

Each budget applies to both directions of an interface, because the ready
signal returns to the same neighbour over the same distance. In ``shift`` and
``capture`` every port has 5 ns, half the test clock. Drive every input from a
cell at least as strong as ``BUFx2_ASAP7_75t_R`` and load each output with at
most 10 fF, as the block was signed off with these.

Balance the chip clock tree so that the neighbour registers of each interface
are clocked at the same time as the mean register inside the block. The
``clk`` pin of an instance must therefore be reached earlier than those
neighbours by the mean insertion delay in the table. A neighbour clocked d
later than the mean takes d from every input budget and from the hold margin
of every output. A neighbour clocked d earlier takes d from every output
budget and from the hold margin of every input.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the APB registers
(``pclk`` domain). Both are active low and asynchronous at the pin. Each enters
a two-flop synchroniser (``u_core_reset`` and ``u_apb_reset``) built from plain
flip-flops, and the reset beyond it is synchronous. No flip-flop in the block
has an asynchronous reset.

A reset's clock must run while it is asserted and for three clocks after the
release. A reset pulse that spans no rising edge of its clock is lost, and one
that spans one rising edge or more resets its domain fully. The edges at which
each port follows a reset are given once, in the interface description, section
Resets. Before a reset reaches the ports their outputs are unknown, so ignore
``raw_ready``, ``mv_ready``, ``hist_ready``, ``fused_valid`` and ``fused_sof``
until ``rst_n`` has been low for four ``clk`` cycles, and ``apb_ready`` and
``apb_slverr`` until ``presetn`` has been low for four ``pclk`` cycles.

Bring up each instance in this order:

#. Start ``clk`` and ``pclk`` with ``rst_n`` and ``presetn`` low, and hold
   both resets low for at least four cycles of each clock.
#. Release both resets.
#. Program the shadow bank over APB, write 1 to COMMIT and poll COMMIT until it
   reads 0.
#. Start the raw, vector and history streams, each with its start marker on
   its first transfer.

**Core reset alone.** The pipeline, the buffer pointers, the vector buffer, the
ghost state and the output FIFO are cleared, and the active bank returns to its
defaults until the next commit. ``raw_ready``, ``mv_ready``, ``hist_ready`` and
``fused_valid`` are held low through the reset. The APB registers keep their
values, and a pending commit is taken as soon as the reset ends. Each input port
then discards transfers until one that carries its start marker, so all three
sources must abandon their streams and restart at the first transfer of a
frame. A source that does not restart leaves the ports a frame apart.

**APB reset alone.** A pending commit is withdrawn first, and the shadow bank
returns to its defaults two ``pclk`` cycles later. ``apb_ready`` is held low
through the reset, and a transfer started meanwhile waits and completes after
the shadow bank has been cleared. The core goes on with its active bank, which
holds either the old settings or the whole shadow bank from before the reset,
never a mix. Commit again after an APB reset if software cannot tell whether
the commit was made.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 889 ps
     - 10 ns, asynchronous
   * - ``shift``
     - 1
     - 10 ns test clock
     - the same test clock
   * - ``capture``
     - 0
     - 10 ns
     - 10 ns

In ``shift`` every clock gate is open through its test enable, and the SRAM
chip and write enables are held low, so the memories keep their contents. Drive
``clk`` and ``pclk`` of an instance from the same test clock in ``shift``,
because the block is timed there with both pins switching together (run
|release|: hold +22.2 ps at SS and +8.9 ps at FF). No mode times a change of
``scan_en``, so switch it while the clocks are stopped or several test clocks
before the first shift or capture edge.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. The lengths
come from the stitch step of the flow that built the database of run |eco|, and
the shift simulation of run |checks| passed on all eight.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - clock domains, in shift order
     - at ``scan_out``
   * - 0
     - 1,090
     - ``pclk``
     - same polarity
   * - 1
     - 1,090
     - 61 ``pclk``, lockup latch ``scan_lockup_1``, 1,029 ``clk``
     - same polarity
   * - 2, 3
     - 1,090
     - ``clk``
     - same polarity
   * - 4 to 7
     - 1,089
     - ``clk``
     - inverted

The ASAP7 scan flip-flop (SDFH) has only the inverting output QN, and the
stitch connects the QN of each flip-flop to the SI of the next. Every flip-flop
therefore inverts the bit it passes on, while the lockup latch and the buffers
along the chain do not. The bit that reaches the n-th flip-flop of a chain has
been inverted n - 1 times, and at ``scan_out`` it has been inverted once per
flip-flop of the chain. Chains 0 to 3 hold an even number of flip-flops and
return each bit unchanged, and chains 4 to 7 hold an odd number and return it
inverted. A bit applied at ``scan_in`` before rising edge k appears at
``scan_out`` after edge k + L - 1, where L is the chain length.

The lockup latch in chain 1 shares the clock of the last ``pclk`` flip-flop
before it and is transparent while that clock is low. It takes the new bit half
a test period after the launching edge and holds it through the next edge, so
the hop into the ``clk`` domain tolerates skew well under half the test
period. No
scan DEF or test protocol file is delivered, so take the chain order from the
netlist.

Power
-----

The block has one supply pair, VDD and VSS. Its pins are 15 M9 straps per net,
1.6 um wide, from y = 2.151 to 83.169 um. In R0 the VSS straps are centred at
x = 7.16 + 21.6k um and the VDD straps at x = 17.96 + 21.6k um, for k = 0 to 14.
The LEF also gives the M8 straps beneath them as pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a pair (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, and seven pairs across each SRAM to its M4 supply pins
     - 0.12
     - 5.4 (2.16 over an SRAM)
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps that carry the current from M8 down to M6
     - 0.544
     - 10.8
   * - M8
     - main straps
     - 1.6
     - 10.8
   * - M9
     - main straps and pins
     - 1.6
     - 21.6

Run |release| found a static drop of 2.16% (15.1 mV) on VSS and 1.39% (9.7 mV)
on VDD at 0.70 V, against a bar of 3% per rail, with 40.5 mW of workload power
at TT. The analysis fed each net at 16 ideal points on its M9 straps, on every
other strap at y = 20 and 60 um, which stand for your grid. The 3% is the whole
budget of a rail, so your grid may add at most 0.84% (5.9 mV) on VSS and 1.61%
(11.3 mV) on VDD between the supply and these points. It must also reach the
M9 straps at least as densely, or the drop inside the block will rise.

SRAM model
----------

The nine SRAMs are ``fakeram_256x64`` macros from the ORFS ASAP7 platform. The
macro is an abstract view only. It has a LEF with pins and blockages, one
typical Liberty view (0.7 V, 25 C) that serves every corner, and a behavioural
model (``tb/models/fakeram_256x64.v``) for simulation. Every figure that rests
on it is therefore an estimate:

* timing through the SRAMs at SS and FF, where the typical arcs carry a 10%
  derate each way;
* the SRAM power (18.8 mW of the 40.5 mW in run |release|), to which sign-off
  adds 1.5 mW a macro over the Liberty figure, and the drop that this current
  causes;
* the layout, which has an empty cell for each SRAM, so DRC and LVS stop at
  the macro outline.

A real memory must replace the model before tape-out, and the block must then
be built and signed off again.

Release 1.1: ghost saturation status
------------------------------------

Release 1.1 adds STATUS bit 2, ``GHOST_SATURATED`` (interface, section Ghost
saturation status), as an ECO on the routed base database (specification,
section ECO: ghost saturation status). It is database GS9, built by ``make
signoff`` from a fresh clone of commit 2c34df5 and signed off with
``--release`` (runs signoff-gs9 and release-1.1). The rest of this page
describes release 1.0 (database E7); for release 1.1 the differences below
apply:

* The pins, their order and positions, the outline, the supplies and the grid
  do not change, and no base cell moves. The ECO adds 8 cells in free sites
  and routes 34 nets (runs GS8 and GS9).
* Software sees a new read-only bit. Bits 0 and 1 of STATUS keep their meaning,
  and a release 1.0 block reads bit 2 as 0.
* The scan chains change length, and with it the polarity at ``scan_out``
  (run GS9, scan shift passed on all eight):

  .. list-table::
     :header-rows: 1

     * - chain
       - flip-flops
       - clock domains, in shift order
       - at ``scan_out``
     * - 0
       - 1,091
       - ``pclk``
       - inverted
     * - 1
       - 1,091
       - 62 ``pclk``, lockup latch ``scan_lockup_1``, 1,029 ``clk``
       - inverted
     * - 2, 3
       - 1,090
       - ``clk``
       - same polarity
     * - 4 to 6
       - 1,089
       - ``clk``
       - inverted
     * - 7
       - 1,090
       - ``clk``
       - same polarity

* Timing moves little (signoff-gs9 against signoff-e12): setup at SS stays
  +4.3 ps, hold at FF falls from +8.9 to +8.0 ps, clk skew at SS rises from
  58.7 to 58.9 ps, and no port register moves beyond 30 ps of the mean.
* Every view (GDS, LEF, Liberty, netlists, SPEF, SDC) is rebuilt from the ECO
  database by ``make eco-handoff``, with the parasitics of signoff-gs9 (run
  H2); the view check passed 20 of 20 on them. Port budgets at the worst
  group: SS setup +43.5 ps at ``hist_ready``, FF hold +26.1 ps at
  ``raw_data[5]``.

Release 1.2: APB reset and blend weight
---------------------------------------

Release 1.2 repairs two faults as a second ECO on the release 1.1 database
(specification, section ECO: APB reset and blend weight). It is database RW2,
built by ``make signoff`` of commit 266b0fc (run signoff-rw2). Against release
1.1:

* The pins, the outline, the supplies, the grid, the clock tree and the scan
  chains do not change, and no cell moves. The ECO adds 8 cells in free sites
  and routes 17 nets.
* A transfer that waits out an APB reset now completes on the sixth rising
  ``pclk`` edge after ``presetn`` rises, with the shadow bank at its defaults
  and no error from a withdrawn commit (interface, Resets).
* The blend weight is held to 0 to 63, so a setting that asked for 64 now
  gives 63.
* Timing is that of release 1.1 (setup +4.3 ps at SS, hold +8.0 ps at FF, clk
  skew 58.9 ps at SS). The hand-off views have not been rebuilt from RW2;
  ``make eco-handoff ECO_NAME=reset_weight`` builds them.

Known limits
------------

* The margins are thin. Run |release| has setup +7.9 ps at SS and hold
  +8.9 ps at FF, and the ``clk`` tree spreads 58.7 ps at SS against the 60 ps
  that the specification derives (run |checks|).
* The Liberty views carry no on-chip variation, and each output has one
  clock-to-output table for setup and hold (see Port timing of the views).
* The SRAMs are the platform's abstract model (see SRAM model).
* No ATPG pattern set is delivered. The chains are proven by a shift
  simulation of the netlist, not by a fault simulation.
* Sign-off judged DRC and LVS on the block alone, with each SRAM as its
  outline. The merged chip layout must pass the chip's own runs.
