Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. Each fault below
came with a failing case, and the plan in :doc:`plan` carries its fix. A
second reading of the plan added cases SR1 to SR6. The last column names the
bench run (``tb/README.rst``) or layout run (``runs/``) that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The texture unit had no lag-1 pixels, and squares cannot be rebuilt
       from absolute-difference sums ((0,0,64,64) and (32,32,32,32) both sum
       to 128).
     - high
     - The site serving lag 1 sends its four differences to the texture unit
       in channel C.
     - bench ``traffic`` (case ``stripes``)
   * - R2
     - Accumulator fields overflowed the 576-bit word: 18-bit lag fields left
       one slice for 96 bits of texture.
     - high
     - 16-bit lag fields (partials divided by four), full-width texture in two
       slices up to ``LAGS`` = 28.
     - bench ``traffic`` (case ``extremes``)
   * - R3
     - Tile 63 finishes in the next line or frame, after the lag rotation and
       the shadows have moved on.
     - high
     - Each tile's sums carry their own tag; the swap waits for the previous
       frame's end pass.
     - bench ``workload``, ``thresholds`` (case ``back_to_back``)
   * - R4
     - Regions touching a frame's last tile row never closed, or joined
       across frames.
     - medium
     - End pass against an empty row; no north neighbours in tile row 0.
     - bench ``regions`` (case ``bottom_edge``)
   * - R5
     - A registered ``rec_tready`` repeats or loses records.
     - medium
     - ``rec_tready`` is the output register's load enable.
     - bench ``traffic``, ``regions`` (random ``rec_tready``, hold check); sign-off slack on ``rec_tready``
   * - R6
     - With ``rec_tready`` low the closing pass ran into the next decision
       line and freed labels in use.
     - high
     - The pass waits for FIFO space only until line 30, then drops and
       counts.
     - bench ``fifo_full``
   * - R7
     - A toggle handshake broke when one domain was reset alone.
     - high
     - Four-phase request and acknowledge, each cleared by its own reset;
       data held in registers that the source's reset does not clear.
     - bench ``core_reset``, ``apb_reset``, ``reset_sweep``; sign-off crossings
   * - R8
     - The accumulator added onto stale words after power-up, a short frame,
       a core reset or scan.
     - high
     - Line 0 of a tile row is written without adding the word read.
     - bench ``frames`` (case ``partial_frame``), ``core_reset``
   * - R9
     - A threshold set written in several writes could be split by a frame
       start.
     - medium
     - Commit register; the core takes the copy at the next swap.
     - bench ``thresholds`` (case ``commit_straddle``), ``registers``
   * - R10
     - The corridor was asked to carry 390 bits, 1.9 times its supply.
     - high
     - Partial-sum and lag-1 buses cross the columns on Metal5.
     - column crossings in ``runs/first_route.rst``
   * - R11
     - Metal5 straps could not cross the SRAMs' Metal4 supply strips.
     - high
     - Macro-grid Metal5 straps laid on chosen supply strips.
     - sign-off grid and ir, ``runs/sram_pins.rst``
   * - R12
     - SRAM input hold failed at the slow corner by 0.46 ns on 888 pins.
     - medium
     - SRAM clock pins about 0.8 ns ahead of the registers around them.
     - clock check and sign-off hold, ``runs/sram_pins.rst``
   * - R13
     - A register at each channel crossing added 1,340 flops.
     - medium
     - Buses are registered only at source and destination.
     - unit counts in ``runs/synth_lags.rst``
   * - SR1
     - Least mean difference picks a false period: vertical stripes of
       period 8 and a single vertical edge gave the same period and contrast.
     - high
     - Each axis is searched on its own, and a minimum counts only after a
       rise of ``PERIOD_RISE``.
     - bench ``traffic`` (case ``period``)
   * - SR2
     - A new frame's parameter records overtook the previous frame's region
       records.
     - medium
     - The swap and its parameter records wait for the end pass.
     - bench ``workload``, ``regions``, ``thresholds``
   * - SR3
     - A commit during a copy mixed thresholds or was lost.
     - medium
     - A commit while a copy is active answers ``apb_pslverr`` and changes
       nothing; ``STATUS`` shows busy.
     - bench ``registers``
   * - SR4
     - After power-up the core loaded thresholds from holding registers that
       were never reset.
     - medium
     - Holding registers take the reset set while both resets are low.
     - bench ``frames`` (case ``power_up``), ``registers``, ``reset_sweep``
   * - SR5
     - A frame starting just after ``rst_n`` ran with reset thresholds.
     - medium
     - The first swap after a core reset waits for the copy.
     - bench ``core_reset``
   * - SR6
     - ``presetn`` during the commit copy could leave the holding registers
       with a mixed set.
     - medium
     - ``presetn`` reaches the register file and copy control through a
       synchronizer, so a started copy completes.
     - bench ``apb_reset``, ``reset_sweep``

Narrowed revision
-----------------

A second review read the requirements, the plan's narrowed revision
(``doc/plan.rst``, Narrowed revision) and the base's floorplan, pin, grid and
scan scripts, and recomputed the narrowed outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - fault
     - severity
     - fix
     - covering check or run
   * - N1
     - Chains stitched by location in every build would give the narrowed
       revision other chains than the base, so it would not keep the frozen
       netlist.
     - high
     - The narrowed build stitches from the chain order that the base build
       wrote (``SCAN_CHAIN_ORDER``, ``flow/scan_stitch.tcl``), flop for flop,
       and checks each flop, its clock and the chain ends.
     - sign-off ``frozen`` (logic, ports, pin order) of
       ``signoff/segmenter_narrow.toml`` against the routed base; scan shift
       on the narrowed netlist (``make REVISION=narrow checks``)
   * - N2
     - Sign-off's pin check compares every pin's shape, and the east pins
       move with the edge; excepting them would hide them from the logic,
       port and pin-order checks.
     - medium
     - ``[frozen]`` keeps logic, ports and pin order with no exception; the
       layout check compares the west and south pins with the base's routed
       DEF exactly, and the east pins' order, heights and layer.
     - ``scripts/check_layout.py --reference-def`` on the narrowed layout; its
       self-test fails on a south pin moved by one track
   * - N3
     - Channel C keeps its cells in 88% of its width: its free area falls by
       about 14%, so cells spill out of it.
     - medium
     - Channel C's cell area measured on the base (0.527 mm2 placed, local
       density 0.554); placement density chosen from global-route trials.
     - ``runs/narrow_trials.rst`` (cell area by region and overflow of each
       trial); ``runs/routing_model.rst`` (prediction against the narrowed
       global and detailed route)
   * - N4
     - The project's own checks were tied to the base (utilization 52%, no
       reference DEF, the base's parasitics).
     - medium
     - ``REVISION`` sets the utilization target, reference DEF,
       configuration, build folder and the parasitics that the clock check
       reads.
     - every own check run with ``REVISION=narrow`` on its own inputs
       (``runs/narrow_signoff.rst``)

Column revision
---------------

Faults C1 to C5 were found in the first draft of the column revision
(``doc/plan.rst``, Column revision, release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - fault
     - severity
     - fix
     - covering check or run
   * - C1
     - Nothing crosses a macro from south to north. Eight line buffers side by
       side leave four channels of 53.80 um, whose Metal4 reaches about 1.0 to
       1.2 of supply; three tiers of upright macros leave no logic band, and
       the draft had wide buses cross the tiers.
     - high
     - Tier rule: the line buffers stand two high in four columns and the
       accumulators side by side in a north tier, each wide bus runs east to
       west inside its tier; each horizontal cut's tracks are set against the
       nets crossing it, at most 0.8 on Metal4.
     - Cut table of the routed column (``doc/plan.rst``; at most 0.56 routed
       on Metal4); routing model and global-route overflow of each candidate
       (``runs/column_trials.rst``)
   * - C2
     - The spare script built its clusters from the base's regions, which
       are empty in the column; clusters rebuilt for new regions change the
       frozen logic.
     - medium
     - The 62 clusters keep the base's names and contents on a grid of the
       column's regions; the spare script and spare check take the regions
       as a parameter.
     - Sign-off ``frozen`` (logic, ports) against the routed base;
       ``scripts/check_spares.py --regions column`` on the routed column, its
       self-test failing on a moved spare and an emptied region
   * - C3
     - The routing model knew only the base's six macro columns and stopped
       on any other arrangement.
     - medium
     - The model derives strips, channels, bands and the Metal5 over each
       macro from any stack or tiers of macros, with the base's factors.
     - Prediction against the global route of each candidate
       (``runs/column_trials.rst``, ``runs/routing_model.rst``)
   * - C4
     - The draft's power bound left too little over the base, and the
       column's clock wire is longer.
     - medium
     - The bound is 68.39 mW; power is predicted at the tree from the base's
       breakdown by cell class, and a prediction over it changes the plan
       before a route.
     - ``scripts/power_predict.py`` for each candidate (68.84 mW over the
       bound changed the placement plan); sign-off ``power_mw`` 66.72 mW
   * - C5
     - The height follows the die-area limit, not 52%: 633 rows exceed it.
     - low
     - 632 rows, and the utilization that follows (52.1% at freeze).
     - ``scripts/check_layout.py --revision column`` at 52% +- 2 (52.3%);
       sign-off ``die_area_um2`` and the die-width goal

CR2: tile window
----------------

Faults W1 to W5 were found in the first draft of CR2 (``doc/plan.rst``,
Change requests, CR2), read against the specification's classifier,
labeler, record and register sections and the RTL of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - fault
     - severity
     - fix
     - covering check or run
   * - W1
     - The draft's window was a rectangle of tile columns and rows. Where the
       rim crosses a frame at an angle, which is most frames on the rim, a
       rectangle keeps wedges of bevel, which join along the rim as logic
       regions, or drops wafer tiles. A disc would need a centre beyond 16
       bits of tile coordinates.
     - high
     - A half-plane A*c + B*r >= D, A and B signed 8-bit, D signed 16-bit
       (0x018, 0x01C); the reset values put every tile inside.
     - Bench: windows along the rows, along the columns and at an angle,
       checked tile by tile against the model; a tile on the line; extreme A
       and B at tile column 63 and the last tile row of a 4,095-line frame
       (``tb/README.rst``)
   * - W2
     - A frame's swap waits for the previous frame's end pass, up to line 30
       of its first tile row, so a commit made after the frame has started
       can still reach it. With a window per frame this is the common case,
       and no register told software when the swap had happened.
     - high
     - ``STATUS`` bit 5 (waiting), set by a commit and cleared once the swap
       has made that set active; software commits the next frame's set after
       it falls. Parameter records carry the frame number.
     - Bench: commits before, during and after a late swap with the FIFO
       held full, checking bit 5 and each frame's window record; the
       interface's requests-that-meet table (``doc/interface.rst``)
   * - W3
     - Flops copied from the synthesized netlist into a routed database are
       plain flops on no chain, and their clock and reset pins land on nets
       built to 8 loads; the reset tree is held from repair.
     - high
     - The ECO makes each new flop a scan flop on a chain of its own clock,
       writes the chain order again, and hangs new flops and clock gates
       from new leaf buffers of the clock, reset and scan-enable trees, at
       most 8 loads each.
     - Scan shift through every chain of each ECO'd routed netlist; sign-off
       electrical and clocks; reset recovery at the slow corner
       (``runs/eco_cr2.rst``)
   * - W4
     - A sweep of every cell without a load after the cone copy also deletes
       the spare, tie, antenna and decoupling cells, none of which drives a
       load, and the reserve for later metal changes is lost.
     - medium
     - The sweep starts only from the nets that the changed endpoints left
       and removes only gates and buffers left without a load; spare, tie,
       antenna, decoupling and filler cells are never swept.
     - Spare check on each ECO'd layout; the frozen check's removed cells,
       which the configuration names one by one
       (``signoff/NAME_cr2.frozen.toml``)
   * - W5
     - The draft gave excluded tiles label 0, which is the first label
       allocated after reset and often a live region, so a receiver that
       looks the label up before the class joins the tile to that region.
     - medium
     - Excluded tiles carry label field 0x80 (bit 46 set), which no label
       uses.
     - Bench: an excluded tile while label 0 is live; the interface's tile
       record table

Second spin: register removals
------------------------------

A reviewer who had no part in them read the six RTL changes of the second
spin's first draft (``doc/plan.rst``, Second spin) against the interface, the
plan and release 1.6's RTL, and ran the bench and a case of its own with
frames cut early under record back-pressure. Rows R2-1 to R2-11 are its
findings. The change that R2-2 names was dropped, and R2-1's fault, found
in release 1.6 too, is fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - fault
     - severity
     - fix
     - covering check or run
   * - R2-1
     - The plan promised that a closing pass ends before the next decision
       line. With ``rec_tready`` held low, a stalled normal pass and the end
       passes of frames cut by early starts wait until line 30 of the next
       frame and run 180 or 374 cycles into line 31's tile slots, which take
       PAR and REC from them. Region records and the free list go wrong.
       Release 1.6 does the same.
     - medium
     - An end pass with no label allocated since the last end pass ends in
       the next cycle (``labels_live``); the queue then ends at least 10
       cycles before the first slot.
     - ``tests/overlap`` (``make overlap-test``): six cases against the
       model, every record checked and no cycle with a pass and a slot; its
       self-test fails on release 1.6's labeler
   * - R2-2
     - The draft wrote REC from the labeler's read registers in the store
       step, on the premise that no pass runs during a slot, which R2-1
       breaks; the bench cannot tell it from release 1.6.
     - medium
     - Dropped: ``store_region`` stays (47 flops, about 3,000 um2).
     - None needed
   * - R2-3
     - The same draft put the merge logic before REC's data inputs, leaving
       about 0.47 ns at the top of the SRAM lead window.
     - medium
     - Dropped with R2-2.
     - Sign-off setup at the REC inputs
   * - R2-4
     - The classifier's in-place reading needs the next ``lag_ready`` at
       least 8 cycles after the last. Checked: it is an accepted beat with
       index bits 2:0 at 7, behind four registers without enable, so it
       holds through gaps, line ends, early starts, the smallest frame and
       resets.
     - low (holds)
     - Kept; the rule is named in the plan's classifier section.
     - Bench: every decision line runs at the 8-cycle minimum, and a copy
       that reads one lag a step late fails 12 runs
   * - R2-5
     - The search logic now follows the accumulator's totals on every line,
       not only the decision line, which costs power.
     - low
     - None unless power misses.
     - Sign-off workload power against the goals (base 65.5 mW against
       66.031 mW in the first full layout)
   * - R2-6
     - The plan did not name the two changes of cycle timing.
     - low
     - Named in the plan's classifier, closing-pass and second-spin
       sections.
     - Document review
   * - R2-7
     - The in-place reading is built and simulated at ``LAGS`` = 16 only.
     - low
     - Open: the plan states that it was checked at ``LAGS`` = 16 only.
     - None run
   * - R2-8
     - The mutant "``current_row_code`` never reset" survives sign-off's
       draw: after a core reset from a random state, a tile whose west
       neighbour on the first decision line is excluded could read a stale
       entry. Release 1.6 had the same exposure through its valid bits.
     - low
     - None in the RTL; the reset is there.
     - Open: the locked bench has no case with an excluded west tile on
       the first decision line after a reset from a random state
   * - R2-9
     - Class 3 must never enter a label row, or it reads as empty. Checked:
       rows are written only for tiles that are not excluded, and class 3
       is exactly the excluded class.
     - low (holds)
     - Kept.
     - Whole-block proof against release 1.6 from reset; bench window cases
   * - R2-10
     - The accumulator's spare slices, bit 1 of the squares and
       ``record_region_kind`` were checked constant or equal to another
       register in release 1.6.
     - low (holds)
     - Kept.
     - Unit proofs from reset (``make unit-equivalence`` for the texture
       unit)
   * - R2-11
     - The search registers now read the accumulator's slice registers
       across the floorplan in steps 0 to 4, single-cycle paths.
     - low
     - No timing exception on them.
     - Sign-off setup and the exceptions check
