Design review
=============

The plan was reviewed against the requirements before design work started, and
again later by reading the plan alone. Each row gives the failing case that was
shown, its severity, the fix that the specification now carries, and the bench
run (``+test=NAME``) or flow run that covers it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one block row a frame (8 quad rows), the next frame's history row 0 lands in macro 0 while row 7 still reads row 6 there. Any height that is not a multiple of three does the same.
     - serious
     - Line-buffer and history rows are counted across frames, a history macro is written only after its last reader, and the history port takes up to one quad a clock.
     - ``heights`` (one, two and three block rows back to back, checked against the model and for throughput)
   * - DR-2
     - No flip-flop has an asynchronous reset, so a register behind a closed clock gate ignores its reset.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``core_reset`` and ``apb_reset`` (each reset in mid-traffic with the gates closed, then an access in the first clock after it)
   * - DR-3
     - A core reset after 10 of a block row's 32 vectors puts every later frame 10 vectors off.
     - serious
     - ``mv_sof`` marks a frame's first vector, and every input port discards transfers after a core reset until its own marker.
     - ``core_reset``, ``reset_frame_end``
   * - DR-4
     - A core reset reloads a half-rewritten shadow bank without a commit, and an APB write can land during the copy.
     - serious
     - A core reset returns the active bank to its defaults, and only a commit loads it.
     - ``core_reset`` (partial shadow writes, core reset, output before and after the commit)
   * - DR-5
     - FRAME_HEIGHT lowered in mid-frame means the last row never comes, and a history enable seen in different clocks hangs the pipeline.
     - serious
     - Every setting that the core reads is in the shadow bank and changes only at the copy between frames.
     - ``commit`` (FRAME_HEIGHT and HIST_ENABLE rewritten in mid-frame), crossings at sign-off
   * - DR-6
     - The first four quads of a frame sample the ghost state 13, 9, 5 and 1 clocks before its clear, and after a gap see updates made on empty slots.
     - serious
     - The integrator updates only on valid pixels, and quads that sample before the frame's first pixel has reached it take a ghost term of zero.
     - ``workload``, ``commit``, ``stalls`` (bit-exact against the model)
   * - DR-7
     - For 500 to 1,012 clocks of every row a macro is read for the oldest row and written for the new one, at different rotations.
     - moderate
     - Each line-buffer macro keeps a read rotation and a write rotation.
     - ``workload``, ``heights``
   * - DR-8
     - A vector source that needs a block row's raw pixels first deadlocks if its vectors come later than 1,540 clocks.
     - moderate
     - The vector buffer takes block row b+1 once block row b is in use, and the interface states the deadline.
     - ``vectors`` (late vectors, throughput loss printed)
   * - DR-9
     - A clock trunk from the west pin puts port registers at the ends of the block about 90 ps from the mean, against 44 ps allowed.
     - serious
     - The clock pin reaches a root at the centre by an unloaded route, and a balanced tree drives the local trees.
     - clock tree runs C3 and E2b, the sign-off port skew at every corner and the physical target script (runs/README.rst)
   * - DR-10
     - Sign-off adds 1.5 mW to each SRAM, so nine ungated SRAMs count about 42 mW and drop about 8% over the macro row.
     - serious
     - Each SRAM clock is gated by its access, and the straps over the macros are sized for 3 mW each.
     - sign-off power and drop checks on the workload (next stage of the flow)
   * - DR-11
     - The rows under a 136 um history band would carry the MAC array, requantisation, bank multiplexer and blend at 80% to 90%.
     - serious
     - The macros form two groups with a full-height central region for the MAC array, the active bank, requantisation and kernel apply.
     - placement run, its density map and the floorplan check's utilization figure
   * - DR-12
     - With SDFH flip-flops a path has about 690 ps, and a one-cycle 8x8 multiply-accumulate missed 800 ps with stock synthesis.
     - moderate
     - Multiply and accumulate take separate clocks, and synthesis maps for delay.
     - placed timing run at SS within 5% of the period
   * - DR-13
     - Choosing ``MAC_UNITS`` to reach 48,000 cells may add units beyond the 26 that a quad needs.
     - moderate
     - None needed. The range 26 to 32 is the requirement, the schedule keeps every unit busy, and the outline follows the choice.
     - first synthesis's cell count per unit, in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A quad with dy = +1 issues once its own history quad has arrived, while history row k+1 is still being written into the macro that the read uses, so with history paced at one quad per four clocks a read and a write meet.
     - serious
     - Quad row k is issued only when history row k+1 (or the frame's last row) is complete.
     - ``history_paced`` (all four phases)
   * - SR-2
     - A core reset during a frame's last block row, after the vector port has taken the next frame's marker, leaves the raw and vector streams a frame apart for good.
     - serious
     - The interface requires all three sources to abandon their streams at a core reset and restart at the first transfer of the same frame.
     - ``reset_frame_end``
   * - SR-3
     - Settings committed before the first frame would wait for a frame end, so the first frame would run at the default height.
     - serious
     - A pending commit is also taken whenever the scheduler is between frames with the pipeline empty, after a core reset among others.
     - ``first_commit`` (first frame at FRAME_HEIGHT 2); in the ECO's bench the same check opens ``saturation``
   * - SR-4
     - The plan left open whether a frame with history disabled consumes history, so stale rows could be used later or the DMA could hang.
     - moderate
     - Every frame consumes one complete history frame, and disabling history only ignores the data.
     - ``history`` (enabled and disabled between back-to-back frames)
   * - SR-5
     - An APB reset during a commit clears the request and the shadow bank on one edge, so the core can copy a mix and end up with FRAME_HEIGHT 0.
     - serious
     - The APB reset clears the request first and the shadow bank two ``pclk`` cycles later, with ``apb_ready`` low until then.
     - ``apb_reset``

Ghost-status ECO
----------------

The request for STATUS bit 2 (``GHOST_SATURATED``) was read against the
requirements, the interface text and the RTL before the change was made. Each
fix below is carried by the interface text or the ECO section of the
specification. The bench runs are those of the ECO's patched bench
(``eco/ghost_status/design.json``), and the layout rows are checked on the ECO
database by sign-off with ``signoff/tnr_ghost_status.toml`` and by the project's
scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The nearest leaf of a domain can be a gated branch (a shadow word's gate in ``pclk``, a pipeline phase gate in ``clk``), so the synchroniser would clock only on register writes, or the flag would miss a clamp on pixel 1 that pixel 2 undoes.
     - serious
     - The flag sits on a leaf of the integrator's own gated clock, which ticks on every update, and the synchroniser on the ``pclk`` leaf of the other STATUS synchronisers.
     - sign-off's equivalence with the patched synthesis and its crossings check; ``saturation``
   * - ECO-2
     - An update lands some clocks after its pixel leaves on ``fused``, and a stall after pixel 3 of a quad holds it off, so a lag counted from the pixel's transfer fails under stalls.
     - serious
     - The lag is counted from the transfer of pixel p + 2, or of the frame's last pixel for the last two pixels of a frame.
     - ``saturation`` (a sink stall right after the clamped pixel, and a clamp among the last two pixels of a frame)
   * - ECO-3
     - With ``rst_n`` low for 5 clocks, the ``pclk`` synchroniser still holds 1 when the reset ends, so the first read can return 1 or 0 depending on the reset's length.
     - moderate
     - The interface gives the read's outcome by ``pclk`` edge after the reset acts, and the shortest reset (three ``clk`` plus two ``pclk`` periods) after which the first read returns 0.
     - ``saturation`` (long core reset) and ``reset_frame_end`` (short core reset)
   * - ECO-4
     - The records of a clean rebuild can land only after the rebuilt commit, so a release that records itself is never the commit it names.
     - moderate
     - The release is the rebuilt commit, and the commit after it holds only its records.
     - README, section Release 1.1
   * - ECO-5
     - Three new flip-flops on one chain would leave lengths 3 apart.
     - moderate
     - The synchroniser pair joins a ``pclk`` chain, one register of that chain moves to another chain, and the flag joins a third, so the lengths stay within two.
     - the floorplan check's chain balance and the scan shift simulation on the ECO database

Reset-and-weight ECO
--------------------

Two faults of release 1.1 were shown by simulation at the rated clocks and
repaired as a second functional ECO (specification, section ECO: APB reset and
blend weight). The bench runs are those of that ECO's patched bench
(``eco/reset_weight/design.json``), where each new test shares a run with an
older one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - RW-1
     - With ``presetn`` low across one rising ``pclk`` edge, the response mask ends one cycle before the shadow bank is cleared, so a waiting read of SHIFTS returns the old value, and a waiting write is refused with ``apb_slverr`` on the acknowledge of the commit that the reset withdrew.
     - serious
     - ``respond`` is also masked by ``shadow_reset``, so a waiting transfer completes on the sixth rising ``pclk`` edge after ``presetn`` rises, whatever the length of the reset.
     - ``apb_reset_short`` (one-edge and two-edge resets, reads from each start edge, a write after a taken commit, the completion edge) in the run ``apb_reset,apb_reset_short``
   * - RW-2
     - The blend weight reaches 64, which Q0.6 cannot hold: with zero coefficients and ``rshr(B2[4], BLEND_SHIFT)`` = 64 the fused pixel equals the history pixel.
     - serious
     - The weight requantiser, the interface's formula and the model hold the weight to 0 to 63, and the ECO's cases are generated with that limit.
     - ``weight_limit`` (raw 1000, history 2000, every fused pixel 1984) in the run ``saturation,weight_limit``
   * - RW-3
     - The repair relies on the core dropping the acknowledge of a withdrawn commit within one ``pclk`` period.
     - moderate
     - The interface allows ``clk`` a period of at most 2 ns while ``pclk`` runs at 10 ns, and the specification derives the margin (four ``clk`` periods, 3.6 ns at 889 ps and 8 ns at 2 ns, against 10 ns).
     - ``apb_reset_short`` (case of a taken commit) and sign-off's crossings check
