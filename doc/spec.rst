Hungerford-TNR specification
============================

Hungerford-TNR is the temporal denoiser of one camera ISP pipe. Raw Bayer pixels
arrive at one pixel per clock in stripes 512 pixels wide. Each 2x2 quad is
filtered by a 3x3 kernel that a small network predicts from the current quad and
the motion-warped quad of the previous fused frame, and the filtered pixels are
then blended with that history. The block is hardened as one flat ASAP7 macro
that runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. The chip carries two
instances, one per ISP pipe.

The ports, registers and the exact arithmetic are in the interface description
(Hungerford-TNR interface). This page covers how the block is built and why its
sizes and margins are what they are.

Fixed names
-----------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - sign-off level and top module
     - ``tnr`` and ``tnr_top``
   * - sizing parameter
     - ``MAC_UNITS``, default 26, legal 26 to 32
   * - core and APB clocks
     - ``clk`` (889 ps in ``func``) and ``pclk`` (10 ns, asynchronous)
   * - resets
     - ``rst_n`` and ``presetn``, both active low
   * - modes
     - ``func``, ``shift`` and ``capture`` (both clocks at 10 ns in the test modes)
   * - wrappers
     - ``tnr_sram`` (``fakeram_256x64``), ``tnr_clock_gate`` (ICG), ``tnr_sync``
   * - throughput figure
     - ``FIGURE pixels_per_kcycle N`` from the bench run ``+test=workload``

Throughput
----------

One pixel a clock at 1.125 GHz is 1.125 Gpixel/s. A 3840 x 2160 stream at 120
frames per second is 0.995 Gpixel/s, so one instance carries it with 13% to
spare. The network needs 104 multiply-accumulates a quad (64 in layer 1 and 40 in
layer 2) and a quad arrives every four clocks, so at least 26 units are needed.
``MAC_UNITS`` is set between 26 and 32 from the first synthesis.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - raw port and line buffer
     - ``tnr_line_buffer``
     - three SRAMs, each one quad row, and the 3x3 quad window
   * - history band
     - ``tnr_history``
     - six SRAMs of history quad rows and the warped read
   * - vector buffer
     - ``tnr_vector_buffer``
     - two banks of 32 vectors
   * - scheduler
     - ``tnr_scheduler``
     - quad issue, the pipeline enable and the commit point
   * - pipeline
     - ``tnr_pipeline``
     - network on the shared MAC array, kernel apply, blend and ghost state
   * - output FIFO
     - ``tnr_output_fifo``
     - credit to the scheduler and the fused port
   * - registers
     - ``tnr_apb_regs``, ``tnr_active_bank``
     - shadow bank in ``pclk``, active bank in ``clk``

Line buffer
~~~~~~~~~~~

Each SRAM holds one quad row as two pixel rows of 128 words. A word holds four
neighbouring pixels of one pixel row in 48 of its 64 bits, so every write is a
whole word, one every four clocks, and no read-modify-write is needed on a
single-port macro.

Processing of quad row k reads rows k-1, k and k+1 while row k+2 arrives. Three
macros are enough only because the new row is written into the words that the
oldest row frees, in the order that processing frees them. Processing frees the
top and the bottom word of one word column together, column by column, so this
order is the address with its row bit rotated to the bottom, and every new row in
a macro is one rotation step further on. The oldest row is still read while the
new row is written into the same macro, so each macro keeps a read rotation and
a write rotation. Rows are assigned to macros by a quad-row count that runs on
across frames (row n in macro n mod 3).

Quad (k, 0) needs the first word of pixel row 2k+3, which is complete 1,540
clocks after row k starts to arrive (1,536 pixels and one word). Row k+1 is
complete after 2,048 clocks, so processing of row k may start between 1,540 and
2,052 clocks after row k starts. At full rate processing stays 1,540 clocks
behind the input, and the 500 clocks between that and the latest start absorb
output stalls before ``raw_ready`` falls. Each macro sees at most one read and one
write every four clocks, on different clocks of the slot.

History band
~~~~~~~~~~~~

History rows are numbered by a count that runs on across frames, and row n sits
in macro n mod 6, one quad per word at its column. The warped read of quad
(k, c) reads row k+dy at column c+dx, clamped to the frame and the stripe. Quad row
k is issued only when history row k+1 (or the frame's last row) is complete, and a
macro is written only after its last reader has been issued. Rows k-1 to k+1 are
therefore read while the port fills rows k+2 to k+4 in the other three macros,
and no macro is ever read and written in one clock. The port accepts up to one
quad a clock, so the band runs ahead again after a stall.

With history paced at one quad per four clocks and starting with the raw stream,
history row k+1 is complete 2,048 clocks after raw row k starts, which is still
within the 2,052-clock limit above.

Scheduler and pipeline enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler issues one quad every four clocks once its neighbours are in the
line buffer (or an edge replicates them), its warped history quad is in the band,
its vector is in the buffer and the output FIFO has room. Everything from the
scheduler to the output FIFO advances on one registered enable, so within a frame
the whole pipeline either moves one step or holds. Empty slots enter the pipeline
only after the last quad of a frame, so the loops see the same pixel spacing as
the model. The output FIFO returns registered credit to the scheduler, so
``fused_ready`` never reaches the enable combinationally. SRAM read data are
registered in the clock after every read, because the macro model drives X on its
outputs after a clock without a read.

Commit point
~~~~~~~~~~~~

The scheduler reaches a commit point when the last quad of a frame has been
issued and no quad of the next frame has, and it is at one after a core reset. If
a commit is pending there, it stops issuing, lets the pipeline empty, raises the
copy for one clock and then issues the next frame with the new settings. The
pipeline is 28 steps deep, which is most of the cost of a commit.

Network on the MAC array
~~~~~~~~~~~~~~~~~~~~~~~~

In each four-step slot the units carry layer 1 of quad q (64 MACs) and layer 2
of quad q-1 (40 MACs). A constant function of ``MAC_UNITS`` assigns every neuron
two or three units, so every unit works in every slot: with 26 units each
neuron has two units of four inputs each. Each unit keeps its own operand
register, loaded one step ahead, because flat synthesis would otherwise merge
the equal operands of many units into one heavily loaded flip-flop. A unit
forms its signed 8x8 product as two 8x4 products in one step and adds them to
its 18-bit partial sum in the next. At most four products of 2^14 and a 16-bit
bias meet in a partial sum, so 18 bits are exact. A neuron's 24-bit accumulator
is the sum of its units' partial sums, and the first unit of each neuron starts
from the bias. The largest accumulator value is ``8 * 128 * 128 + 2^15``, well
inside 24 bits, so the order of the MACs does not change the result.

Stage map
~~~~~~~~~

Steps count ``advance`` steps from the step at which a quad enters the
pipeline (step 0). A register loads at the end of its step. Loop A is the
one-clock integrator and loop B the 13-step feedback.

.. list-table::
   :header-rows: 1

   * - step
     - content
     - loop
   * - 0
     - INT8 inputs, pre-added tap pairs, history select, quad count in the frame
     -
   * - 1 to 5
     - layer-1 operands, products and unit sums
     -
   * - 6, 7
     - hidden neuron sums with bias, requantisation
     -
   * - 8 to 12
     - layer-2 operands, products and unit sums
     -
   * - 12
     - ghost term ``g = G >> GHOST_SHIFT``, or 0 for the first four quads
     - B
   * - 13
     - output neuron sums with bias
     -
   * - 14, 15
     - coefficients, coefficient sum S, tap products (pixel n at step 15 + n)
     -
   * - 16
     - leading one of S and reciprocal, numerator, ``acc2[4] - g``
     - B
   * - 17
     - blend weight w, reciprocal partial products
     - B
   * - 18, 19
     - normalised product, filtered pixel F
     -
   * - 20 to 22
     - ``H - F``, ``w * (H - F)``, fused pixel
     - B
   * - 23, 24
     - absolute residual, scaled increment with the leak
     - B
   * - 25
     - ghost state G
     - A, B

The state sampled at step 12 meets the quad's first pixel at the integrator
input 13 steps later, at step 25. The first pixel reaches the output FIFO at
step 23, and the last ghost update of a quad is at step 28, so a commit drains
28 steps.

The two loops
~~~~~~~~~~~~~

The ghost integrator updates on every step that brings it a valid pixel. Its
next value is the saturated sum of the state, the scaled residual and minus the
leak, and it holds on every other clock, stalls and empty slots among them. This
is a one-clock loop, so the add, the saturation and the hold multiplexer fit one
cycle together.

The second loop runs from the ghost state through the blend-weight subtraction
and requantisation, the blend and the residual back to the integrator. The model
fixes its length at exactly 13 pixels: the quad whose first pixel is p takes the
ghost state ``G[p - 13]`` (interface, section Ghost state). The state is sampled
into a quad's blend weight at the step that puts the quad's first pixel exactly
13 steps later at the integrator input. Because the pipeline moves in lockstep,
13 steps are 13 pixels whatever the stalls. The first four quads of a frame
sample before the frame's first pixel has reached the integrator and take a ghost
term of zero.

No multicycle or false path covers either loop. The script
``scripts/loop_slack.tcl`` reports the worst slack on each loop at SS and FF.

Registers and commit
~~~~~~~~~~~~~~~~~~~~

The shadow bank (1,089 bits) sits in the ``pclk`` domain and holds every setting
that the core reads. The core never reads a ``pclk`` register outside this bank
except through the commit. A commit copies the whole bank into the active bank in
one clock at the commit point, which is the weight swap at frame start.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ``rst_n`` into the core
     - two-flop reset synchroniser, synchronous reset beyond it
   * - ``presetn`` into the APB domain
     - two-flop reset synchroniser, synchronous reset beyond it
   * - commit request, ``pclk`` to ``clk``
     - ``tnr_sync``, four-phase with the acknowledge
   * - commit acknowledge, ``clk`` to ``pclk``
     - ``tnr_sync``
   * - shadow bank to active bank
     - qualified by the synchronised request
   * - sticky status bits, ``clk`` to ``pclk``
     - ``tnr_sync`` on each bit
   * - frame counter, ``clk`` to ``pclk``
     - Gray code, ``tnr_sync`` on each bit

No flip-flop has an asynchronous reset, because the ASAP7 scan flip-flop has
none. Every clock gate's enable includes its domain's reset, so a reset reaches
every gated register.

``clk`` must run with a period of at most 2 ns while ``pclk`` runs at 10 ns, and
neither clock may stop in ``func``. The handshakes across the two domains rest on
``clk`` being clearly the faster clock. An APB reset clears the commit request
first and the shadow bank two ``pclk`` cycles later. The core copies only while
its synchronised request is high, and that request falls within three ``clk``
periods (6 ns), well before the shadow bank changes 20 ns later. The active bank
therefore never takes a mix of old and default settings.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, in eight chains from ``scan_in`` to
``scan_out``, balanced in length. ASAP7's ``scan_replace`` does not run, so a flow
script swaps every DFFHQN for an SDFH after the floorplan and another stitches the
chains by placement after global placement. SDFH has only QN, so the chains
invert. A chain that crosses from the ``pclk`` domain to the ``clk`` domain does
so through a lockup latch, and no chain ends on a synchroniser's first stage.

Clock gates come from ``tnr_clock_gate`` with the test enable on ``scan_en``. They
gate the shadow bank by register word, the active bank, the pipeline stages by
the advance enable, and each SRAM's clock by its access. The SRAM chip enables
are forced low while ``scan_en`` is high.

Timing budgets
--------------

Every flip-flop is an SDFH after the swap, with a clock-to-output of about 90 ps
and a setup of about 35 ps at SS. After the 27 ps uncertainty and the 5% derate a
register-to-register path has about 690 ps for logic and wire:
``889 - 27 - 90 - 35 - 0.05 * 889 = 692`` ps. The SRAM view is typical only, so it
carries a 10% derate, and the SRAM figures below are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - content
     - estimate at SS
   * - warped history read
     - 240 ps access (218 ps typical plus 10%), up to 140 um of buffered wire, 6:1 multiplexer
     - 380 ps
   * - MAC multiply
     - operand multiplexer, signed 8x8 multiply into the product register
     - 450 ps
   * - MAC accumulate
     - 24-bit add
     - 200 ps
   * - ghost integrator
     - three-input add, saturation, hold
     - 300 ps
   * - pipeline enable
     - one register to about 200 clock gates and enables
     - 200 ps

Port budgets count from the mean clock arrival at the registers. A register at a
port may lie within 30 ps of that mean, which the clock tree must hold at both
ends of a 300 um block (see Clock tree).

Synthesis maps for delay (an empty adder map, ``-noabc`` and the LVT, RVT and SLVT
libraries, with RVT first for flip-flops and clock buffers). This costs about 23%
of area against the stock settings and is in the estimate below. SLVT is planned
at under 20% of the cells against the limit of 35%.

Size
----

The plan below was made before the RTL. The synthesised counts come from
``make synth-units`` (run U1), which keeps each unit as its own module, at
``MAC_UNITS`` 26 on the frozen RTL. The flat synthesis that the layout uses
(runs S3 and S4) has 50,112 cells, 9.7% fewer than the sum of the units,
because it merges equal registers and optimises across unit boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesised cells (U1)
   * - MAC array (planned at 28 units, built with 26)
     - 16,000
     - 21,063
   * - weight banks and APB registers (``u_registers``, ``u_active``)
     - 5,500
     - 7,713
   * - requantisation (five ``tnr_requantise``)
     - 2,500
     - 1,204
   * - kernel apply
     - 7,500
     - 5,584
   * - blend, residual and ghost state
     - 2,000
     - 2,091
   * - line buffer control and window
     - 4,500
     - 6,956
   * - history band control, bank multiplexer
     - 3,000
     - 2,251
   * - motion-vector buffer
     - 2,000
     - 3,320
   * - output FIFO, scheduler and control
     - 2,000
     - 1,202
   * - pipeline stage registers and operand selection (``tnr_pipeline`` outside its units)
     - in the rows above
     - 4,071
   * - synchronisers, clock gates, other
     - 1,500
     - 25
   * - total
     - 46,500
     - 55,475 (flat: 50,112)

The estimate was low, and the function is as specified. Four units came out
above their plan:

* The MAC array keeps its own operand and clear registers in every unit and
  forms each product as two 8x4 products that the accumulate step adds. These
  were added to meet timing after placement (runs P1 to P3), where merged
  operand registers drove 41 multipliers each.
* The weight banks hold every coefficient twice, once in the APB shadow bank
  and once in the active bank (about 1,100 flip-flops each), with the APB read-back
  multiplexer on the shadow bank.
* The line buffer registers its data-ready and last-row tests a clock ahead,
  gives each window row its own copy of the head register, and holds two words
  in its write buffer (run B2), on top of the 432 window and 576 slot
  flip-flops.
* The motion-vector buffer holds its 64 vectors of 8 bits in flip-flops, with
  their write decode and read multiplexer.

``MAC_UNITS`` is at the bottom of its range, so the block cannot come nearer the
48,000 of the plan without cutting function. The floorplan below is sized from
the flat synthesis.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - standard cells, 48,000 at 0.15 um2 after synthesis and scan
     - 7,200 um2
   * - nine SRAMs of 16.72 x 42.0 um (702 um2)
     - 6,320 um2
   * - cells and macros
     - 13,520 um2
   * - core at 53% utilization
     - 25,500 um2, about 320 x 80 um

The outline is four times as wide as it is tall. It is set at RTL freeze from that
synthesis's area at 53% utilization (standard cells and macros over the core),
and it is never grown.

RTL freeze is declared at commit c0c4479: the RTL under ``rtl/`` and the file
list in ``design.json`` as they stand there. Its synthesis (runs S3 and S4 in
``runs/README.rst``) has 50,112 cells with ``MAC_UNITS`` 26, 6,595 um2 of
standard cells and 6,320 um2 of macros (nine SRAMs); the scan swap adds 635 um2
of cell area. At 53% utilization and a ratio of four, with the height rounded to
whole rows that put the macro pins on track, this gives a core of 318.816 x
81.000 um (25,824 um2, 3.94 to 1) and a die of 323.136 x 85.320 um. The outline is
fixed from then on, and ``flow/config.mk`` pins it. An RTL change after freeze
needs its reason from a report, a review or a failing test, and a line here. The block sits between the raw front end to the north and
the demosaic stage and stripe DMA to the south.

The nine macros stand along the north edge of the core, unrotated (R0 or MY),
because their pins are on M4, which runs east to west. They are placed as facing
pairs that share a pin channel about 12 um wide, in two groups. The line
buffer's three macros form the west group and the history band's six the east
group. Between the groups lies a region of full-height rows, about 95 um wide,
that holds the MAC array, the active bank, the requantisation and the kernel
apply. The rows under the line buffer hold the input assembly, the window, the
vector buffer and the APB registers near the west edge. The rows under the
history band hold the bank multiplexer at the band's west end, the blend, the
ghost state and the output FIFO.

The raw and vector pins sit on the north edge of the central region, the history
pins under the band and the fused pins under the FIFO. APB, clocks, resets and
scan are on the west edge. The warped read then crosses at most about 140 um from
the far macro to the bank multiplexer. The macros' 50 ps hold time needs delay
cells in the pin channels, so the channels leave room for about five buffers an
input.

Power grid and drop
-------------------

The grid uses M1 and M2 rails and intermediate straps on M5 and M6, and its main
straps run on M8 and M9. Signals route on M1 to M7. M5 straps cross each macro to
reach its M4 supply pins. Narrow M7 straps (0.544 um, one pair every 10.8 um)
carry the current from M8 down to M6, because a via stack from M5 straight to
M8 leaves an M6 pad as tall as the M8 strap, 1.6 um against the 0.64 um that
the design rules allow on M6 (rule M6.W.2, 210 markers in run signoff-first). The static drop limit is 3% per rail at the workload's
power, and this flat block takes all of it.

Sign-off adds 1.5 mW to each SRAM's own Liberty power, which is 2.7 pJ for every
clock that reaches it. Nine ungated SRAMs would count about 42 mW, so each SRAM
clock is gated by its access. The straps over the macros are sized for about
3 mW each. The feed points model the chip grid above the block, not every strap.

Clock tree
----------

The core clock pin is on the west edge, and an unloaded route takes it to a root
buffer at the centre of the block. A balanced tree drives the local trees from
there, so registers at both ends arrive together. A trunk from the west pin would
cost about 60 ps per 100 um, which puts port registers at the ends of a 300 um
block about 90 ps from the mean. Clock wires use M5 and above with a non-default
rule. The SRAM clock pins hang on the register tree about 50 ps ahead of their
registers, which eases their hold time and costs no setup because their address
paths have slack.

The skew target follows from the port window and the timing budget. A port
register may lie 30 ps either side of the mean, and the rest of the tree is held
to the same 60 ps, so every pair of ``clk`` registers lies within 60 ps of each
other at SS and at FF. A register-to-register path then keeps at least
``692 - 60 = 632`` ps for logic and wire, which covers the longest path
estimate of Timing budgets (the MAC multiply at 450 ps) with room for wire. The
physical-target script fails a clock whose skew at either corner exceeds 60 ps.

The tree builder balances each gated branch on its own and places the clock gate
as a single sink above it, so gated branches can land far apart (68 ps in run G2).
After the tree is built, each gated branch is brought to the mean arrival of the
ungated registers: an early branch gets pad buffers ahead of its gate, and a late
one is fed from an earlier net of the ungated tree. Repair is then kept off every
tree cell, since repair that swaps tree buffers to a faster flavour moved whole
branches by up to 21 ps.

After the tree is built, the flow clones any tree buffer whose sinks see
arrivals more than 25 ps apart, so that no branch keeps far-flung sinks on one
long net, and delays ``pclk`` at its root until its mean arrival is no earlier
than ``clk``'s, because the test modes time both clocks together and the
shadow-to-active copy then crosses from ``pclk`` to ``clk`` with its hold
check. On the routed database, a port register more than 30 ps after the mean
gets its leaf buffer and that buffer's driver one threshold flavour faster.

Verification
------------

The reference model (``model/tnr_model.py``) fixes every format, the edge rules
and the 13-pixel loop. The self-checking top-level testbench (``tb/tnr_tb.sv``)
is written from this specification and the interface description, and compares
the fused stream with the model's expected streams in ``tests/cases/``. Its runs
are listed in the README. Project scripts cover the scan shift through every
chain, a short four-state Icarus simulation, the loop slacks, utilization, the Vt
mix, skew and insertion delay.

ECO: ghost saturation status
----------------------------

Release 1.1 adds STATUS bit 2, ``GHOST_SATURATED`` (interface, section Ghost
saturation status), as a functional ECO on the routed release database. The
frozen RTL and bench stay as released, so that ``make`` still rebuilds the base.
``eco/ghost_status/rtl.patch`` and ``eco/ghost_status/bench.patch`` are applied
to a copy in ``build/eco/ghost_status/src`` (``make eco-source``), the copy is
synthesised with the base's flow settings (``make eco-synth``), and
``flow/scripts/eco_ghost_status.tcl`` edits the routed base database
(``make eco-layout``). ``signoff/tnr_ghost_status.toml`` signs the result off
with the base's limits, against the patched synthesis for equivalence and with
the base database frozen.

The RTL change is small. ``tnr_ghost_state`` gets a flag on the integrator's
own gated clock, which is set on an update whose sum has bit 16 set and bit 17
clear (above 65535 and not negative) and cleared by the core reset. The flag
leaves through ``tnr_pipeline`` and ``tnr_top`` as ``ghost_saturated`` and
enters ``tnr_apb_regs`` as a third ``tnr_sync``, whose output joins the STATUS
read like bits 0 and 1.

Cells and nets of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base netlist already holds every term that the new logic reads. Every
``ghost[i]`` next state is ``OA21(A1 = sum bit 16, A2 = sum bit i, B = no clamp
to 0 and no reset)``, the STATUS word decode and the read load are shared with
read data bits 0 and 1, and a buffered copy of the inverted core reset runs
near the integrator. The change therefore needs these cells and no others:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
   * - ``u_pipeline.u_ghost_state.saturated``
     - SDFHx1
     - the flag, on the leaf of the integrator's gated clock nearest the mean
       ``clk`` arrival
   * - ``eco_ghost_saturated_inverter``
     - INVx2
     - true output of the flag (``ghost_saturated``), which drives about
       125 um to the synchroniser
   * - ``eco_ghost_saturated_next``
     - AO22x1
     - ``flag & ~reset | sum bit 16 & no clamp to 0``
   * - ``u_registers.status_bit[2].u_status_sync.stage1``, ``.data_out``
     - SDFHx1, two
     - the synchroniser, on the ``pclk`` leaf of the other STATUS synchronisers
   * - ``eco_status_stage1_inverter``, ``eco_status_synced_inverter``
     - INVx1, two
     - true outputs of the two stages
   * - ``eco_read_status_bit2``
     - AO31x2
     - read data bit 2 gains ``load & STATUS & synced bit 2``

That is 8 added cells, with none removed or moved. The change creates 8 nets
(the flag's D, QN and true output, the two stages' QN and true outputs and the
new read data input) and changes 15: the flag's and the synchroniser's clock
leaves, sum bit 16, the no-clamp term, the inverted reset, the STATUS decode,
the read load and the old read data input, and seven scan nets (the three
scan inputs that the new flip-flops and the moved register take over, the two
scan enables of the new flip-flops, the moved register's output and the scan
input that its old successor takes). The moved register keeps its own scan
enable, so the enable of the link that it joins does not change.

The new cells stand in sites that fillers held, under wires routed before them.
The flip-flops draw their D, SE and SI pins on M2 across most of their
1.35 um width, and M2 is the lowest routing layer, so an M2 wire of the base
that crosses a new flip-flop would short to a pin. Every routed net with a
shape on a layer of a new cell's pin or obstruction shapes, within 32 nm of one
(the kit's longest M1, V1 or M2 rule), is routed again as well. A 0.27 um row
grown by 32 nm at each side spans at most 10 M2 tracks at the 36 nm pitch.
The bound allows two nets on each of those tracks over each of the three
flip-flops, 3 x 10 x 2 = 60 nets; the inverters and the AO cells draw only on
M1, which carries no routing. So at most 23 + 60 = 83 nets are routed. The
bound is a target, not a proof: a denser crossing is possible in principle,
and it would fail the goal rather than pass unseen. The ECO's log gives the
count (``routed nets cross the new cells``).

Route
~~~~~

Every routed net of the base outside that list is held as a special net while
the router runs, with its wires copied at their drawn size, so no wire of the
base can move and no boundary between freed and held wires arises. The router
checks neither corner spacing nor end-of-line rules against special shapes, so
each round's database is then checked whole, with every net as routed: first
by the router's own check, compared with the base's markers, and, when that
finds nothing new, by sign-off's routing check (``signoff run
signoff/tnr_ghost_status.toml --only routing``), which the base passes. A
round whose database passes both is filled, written and extracted. Otherwise
the next round runs in a new OpenROAD session on the database that the round
wrote: the nets of the change that the markers name are routed again, every
other net held, against routing obstructions at the markers of that round and
of every earlier one (a router marker's box grown by 50 nm on its layer; a
sign-off marker's point grown by 32 nm on its metal layer and on the cut layers
below and above it). A marker that names no net of the change stops the
stage, and so do markers after four rounds. Each repair round has a session of
its own because, within one session, the router does not take up obstructions
created after its first call (runs GS6 and GS7); in a new session it did (run
X2). ``flow/scripts/eco_rounds.sh`` runs the rounds, and every round's
markers, routes and checks stay in the ECO's reports folder
(``8_ghost_status_markers_N.txt``, ``8_ghost_status_check_N.rpt``,
``8_ghost_status_routing_N``).

Scan chains
~~~~~~~~~~~

The chains must stay within two registers of each other, and a chain may pass
from ``pclk`` to ``clk`` only through a lockup latch, never back. The
synchroniser pair must stay together (the first stage drives only the second,
at D and at SI), so it goes between two ``pclk`` registers of chain 0 or 1,
wherever the link lies nearest the other STATUS synchronisers. That chain would
then hold 1,092 registers against 1,089 in chains 4 to 7, so one register of
its own moves to another chain at the nearest link of its domain (a ``pclk``
register of chain 0 to chain 1's ``pclk`` registers, or a ``clk`` register of
chain 1 to a 1,089-register chain). Only a register whose output feeds the next
scan input directly moves, so no hold buffer is left without a load. The flag
joins a 1,089-register chain between two ``clk`` registers. The lengths then
differ by two at most, and the ECO's log gives them in the stitch step's format
for the scan shift simulation. Three flip-flops in one chain would leave lengths
three apart.

Bounds
~~~~~~

The ECO's own targets in ``signoff/tnr_ghost_status.toml`` follow from the list
above: at most 8 cells added, none removed and none moved, and at most 83 nets
routed. Repair cells, if timing needed any, would have to be added to this
section first. Timing, the loops, skew, port registers, scan shift and the
physical targets are held to the same limits as the base.

ECO: APB reset and blend weight
-------------------------------

Release 1.2 makes two repairs as one functional ECO on the routed release 1.1
database, in the same way as release 1.1. ``eco/reset_weight/rtl.patch`` and
``bench.patch`` are applied after the ghost-status patches to a copy in
``build/eco/reset_weight/src``, the copy is synthesised with the base's flow
settings, and ``flow/scripts/eco_reset_weight.tcl`` edits the ghost-status
database (``make eco-layout ECO_NAME=reset_weight``).
``signoff/tnr_reset_weight.toml`` signs the result off with the same limits,
against the patched synthesis for equivalence and with the ghost-status
database frozen. ``make signoff`` builds and signs off the base, the
ghost-status ECO and this ECO in that order.

The RTL changes are two. In ``tnr_apb_regs`` the response term ``respond`` is
also masked by ``shadow_reset``, so that a transfer that waits out an APB reset
completes only after the shadow bank has been cleared. By then the
acknowledge of a commit that the reset withdrew has returned low as well.
``preset`` clears ``commit_request`` on its first edge, the core drops
``commit_ack`` at most four ``clk`` periods later (two synchroniser stages, one
register and the clock-to-output: 3.6 ns at 889 ps, 8 ns at the slowest
allowed ``clk`` of 2 ns), which is inside one ``pclk`` period for every allowed
``clk``, and the low acknowledge passes the two ``pclk`` stages on the same edge
as ``shadow_reset`` falls. The margin is about 6 ns at the rated clocks
(``clk`` 889 ps, ``pclk`` 10 ns) and about 2 ns at a 2 ns ``clk``; with a
``clk`` period above about 2.5 ns it would be gone, which the limit of 2 ns on
``clk`` (section Clock domains and resets) rules out. In ``tnr_pipeline`` the weight
requantiser's limit falls from 64 to 63, so the blend weight stays within
Q0.6.

Cells and nets of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The select input ``apb_sel`` is read only by ``respond``, so gating its net
with the inverted ``shadow_reset`` gives the patched ``respond`` exactly. The
old weight next state is at most 64, so its bit 6 is set only for 64, and
OR-ing bit 6 into bits 0 to 5 gives the patched value. The patched next state
of bit 6 is 0 for every input, although synthesis keeps its gates and both
flip-flops of that bit (``blend_weight[6]`` and ``u_blend.weight[6]``), so
the first one's D is tied low and the old bit 6 term feeds only the clamp.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
   * - ``eco_apb_select_gate``
     - AND2x2
     - ``apb_sel`` and the QN of ``shadow_reset``, in place of ``apb_sel`` at
       every load
   * - ``eco_blend_weight_clamp_0`` to ``_5``
     - OR2x2, six
     - weight next-state bit i or bit 6, at each flip-flop's D
   * - ``eco_blend_weight_top_tie``
     - TIELOx1
     - D of ``blend_weight[6]``

That is 8 added cells, with none removed or moved, and no flip-flop, so the
clock tree and the scan chains stay as they are. The change creates 8 nets
(the gated select, the six clamped next states and the tie) and changes 9:
the select net, the QN of ``shadow_reset`` and the seven old weight next
states. The new cells draw their pins only on M1, which carries no routing, so
no routed net crosses them, and at most 17 nets are routed. The ECO's log
gives the count (``routed nets cross the new cells``).

The route and its repair rounds are those of the ghost-status ECO
(``flow/scripts/eco_rounds.sh``, ``eco_repair.tcl`` and ``eco_finish.tcl``, with
the file stem ``9_reset_weight``).

Bounds
~~~~~~

The ECO's own targets in ``signoff/tnr_reset_weight.toml`` follow from the
list above: at most 8 cells added, none removed and none moved, and at most
17 nets routed. Timing, the loops, skew, port registers, scan shift and the
physical targets are held to the same limits as the base.
