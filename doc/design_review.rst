Design review
=============

The plan was reviewed against the statement of work before design work began,
and a second time by reading the plan and the requirements for hazards. Each
finding below was shown with a concrete failing case, and the specification
(Dorado-BF specification) holds the fix. The last column names the bench run
(``+test=NAME`` of ``tb/dorado_tb.sv``), the assertion or the flow run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The elevation pass frees a buffer on its last read, so the azimuth pass could overwrite the buffer's configuration while the last beams of the snapshot are still being formed.
     - high
     - The elevation pass keeps a working copy of the configuration and the output shift travels with each result.
     - run ``zones``: a new configuration and zone in each back-to-back snapshot, every output checked against the model
   * - R2
     - All lanes finish a slot together and their beams go to one bank, so a single-port macro would lose half of the partial beams.
     - medium
     - Each lane's result waits in a write register and the writes issue on consecutive cycles.
     - run ``workload`` (every output of full snapshots); assertion of one access per bank per cycle in ``dorado_ct``
   * - R3
     - A zone that advances once per snapshot recurs every 2.2 ms and is never aligned with the ping.
     - medium
     - The zone advances every ZONE_LENGTH + 1 snapshots and restarts on ENABLE and RESTART.
     - run ``zones`` with ZONE_LENGTH above 0 and a RESTART mid-sequence
   * - R4
     - At LANES = 3 the beam schedule leaves slots idle, so the rate is not 65,536/3.
     - low
     - The rate is stated per pass with ceilings.
     - the ``snapshot_cycles`` figure of run ``workload`` at the chosen LANES
   * - R5
     - Freezing the whole pipeline on an empty ingest strands the last elements of a snapshot.
     - high
     - Stalls hold only the sequencers and generators; every later stage carries a valid bit.
     - run ``drain``: the channelizer stops after a whole snapshot, and ENABLE is cleared mid-snapshot; all 8,192 outputs expected each time
   * - R6
     - A reset of one domain alone returns its toggle to 0, and the other domain sees a phantom event.
     - medium
     - While either domain is in reset, and in the first cycle after, the receiver loads the toggle without an event.
     - run ``reset_min``: each reset alone at every cycle offset of a toggle transfer; runs ``core_reset`` and ``axi_reset``
   * - R7
     - Increments written over several registers can be copied half-old, half-new at a snapshot start.
     - medium
     - A staging set, a COMMIT that copies it at once, and COMMIT_PENDING in STATUS.
     - run ``commit``: writes and commits straddling snapshot starts
   * - R8
     - A 40 ns ``clk`` in shift gives an 80 ns ``axi_clk``, so chains that mix the domains shift corrupt data.
     - high
     - A clock multiplexer feeds the ``axi_clk`` tree from ``clk`` while ``scan_mode`` is 1.
     - the scan shift simulation through every chain and the shift mode's timing at sign-off
   * - R9
     - The SRAM hold times were understated, so a small clock lead leaves every SRAM input short of hold.
     - medium
     - The SRAM clock pins lead their registers by about 1.0 ns, and delay cells in the channel cover the rest.
     - hold into every SRAM pin at the slow and fast corners after routing, with the delay cells counted in the runs record
   * - R10
     - The block planned to take the whole 2% IR drop while the chip's grid adds its own.
     - medium
     - No change. The block is one level and 2% is its own target, measured from its TopMetal1 pins.
     - the sign-off ir check and the integration notes
   * - R11
     - The cell area assumed plain flops.
     - low
     - Area and core re-derived with scan flops; the outline is set from the measured netlist.
     - the first synthesis and floorplan records in the runs record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a detector stall the elevation pass takes the next buffer during the last row set of a snapshot; loading its configuration then steers the last beams with the next snapshot's coefficients.
     - high
     - The working copy is loaded when the lanes start the first row set of the new snapshot.
     - run ``zones``, with a detector stall late in a snapshot and a new zone in the next one
   * - S2
     - Nothing bounds the skew between the ``clk`` and ``axi_clk`` pins, so paths between the clocks can miss hold in silicon after a clean sign-off.
     - medium
     - The integration notes allow 0.2 ns of skew between the pins, early or late, and the constraints add it to the uncertainty of every path between the clocks.
     - the constraints of both modes, checked at sign-off
   * - S3
     - A snapshot accepted before an AXI reset but started after it runs with the default configuration.
     - medium
     - The committed set is captured when row 0 bin 0 is accepted, and that acceptance is the snapshot start.
     - runs ``axi_reset`` and ``commit``
   * - S4
     - An asynchronous AXI reset changes crossing registers while the core samples them, so a snapshot can take a mixture of old and cleared bits.
     - medium
     - Each reset request is synchronized into the other domain, which holds its view; crossing registers are cleared only after the hold is acknowledged.
     - run ``reset_min``; the crossings check at sign-off. A transfer accepted on the very edge where the reset asserts is not covered, and the interface states that it may be lost.
   * - S5
     - A lost last beat makes the next snapshot's row 0 bin 0 an error, and a whole valid snapshot is dropped.
     - medium
     - An unexpected beat tagged row 0 bin 0 sets the error and starts a new snapshot.
     - run ``tags``
   * - S6
     - The zone count is undefined for abandoned snapshots, so the zone can stay wrong for the rest of a ping.
     - medium
     - Every snapshot the channelizer sends is counted, detected by row 0 bin 0 or by the row tag falling.
     - run ``zones``, with an abandoned snapshot mid-sequence

Sign-off findings
-----------------

The RTL is frozen, so these findings are answered in the bench and in the
open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The trunk definition exempts nets that mix tree cells and sinks, and the report allows pin-access jogs of up to 1 um without a stated reason. A mixed net routed on Metal2 passes the report.
     - high
     - A net that feeds any buffer, inverter or multiplexer is a trunk net, a mixed net is a fault, and only a via landing within the layer's minimum area may leave Metal4 and Metal5. The long-life grade section of the specification gives the reason.
     - ``make clock-trunk-selftest`` (one trunk wire moved to Metal3 and one narrowed, both reported), and the clean report on the release layout
   * - F2
     - The clock trees are the tree builder's own, not the planned channel trunk, and 1,371 trunk wires are off the rule.
     - high
     - The trees are built and drawn by script as the specification's floorplan section plans them, held through routing and released after it.
     - ``make clock-trunk`` (59 trunk nets, 0 wires off the rule) and ``make check-clocks`` on the release layout
   * - F3
     - The README picture shows the power grid and little else.
     - medium
     - ``make pictures`` draws the cells coloured by unit with the macros outlined and no supply straps, and the trunk's Metal4 and Metal5 routing.
     - ``runs/layout.png`` and ``runs/clock_trunk.png``, made by ``flow/pictures.py``
   * - F4
     - mutant_92 survives: ``s_axi_wvalid`` stuck at 1 in ``write_accept`` of ``dorado_regs`` fails no run of the bench.
     - low
     - Run ``axi_order``: AW ahead of W, W ahead of AW and both together, with ``bready`` and ``rready`` held low after every response, each value read back and each response code checked. The mutant still survives, because it is equivalent for every master that keeps the AXI handshake rules (see below), and it stays in ``signoff/pending``.
     - run ``axi_order``, and run ``axi``, which ends with the same accesses. The run also fails a slave that raises ``awready`` while a write response waits, which no earlier run caught.
   * - F5
     - The specification gives no planned cell count.
     - low
     - The specification states the measured 36,561 logic cells without buffers at LANES = 2 (commit e886b85) as the corrected estimate, beside the statement of work's 32,000.
     - the specification, section Rate

mutant_92 under the AXI handshake rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant replaces ``s_axi_wvalid`` with 1 in the write accept of
``rtl/dorado_regs.sv``:

.. code-block:: systemverilog

   assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;

``write_ready`` drives both ``s_axi_awready`` and ``s_axi_wready``, and it is
set by

.. code-block:: systemverilog

   write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~hold;

It is therefore 1 on one edge at a time, and only on the edge after one where
it was 0 and where ``s_axi_awvalid`` and ``s_axi_wvalid`` were both 1. On that
earlier edge ``s_axi_wready`` was 0, so no W transfer took place. AXI requires
a master that has raised ``wvalid`` to hold it until an edge where ``wready``
is 1, and the first such edge is the one where ``write_accept`` is formed.
``s_axi_wvalid`` is therefore 1 on every edge where ``write_ready`` is 1, and
the mutant gives the same ``write_accept``, the same strobes and the same
``bvalid`` as the design.

The reset leaves no gap. A low ``axi_rst_n`` clears ``write_ready`` at once,
because ``axi_core_rst_n`` asserts without waiting for a clock, and the
master's valids are low through the reset as AXI requires. After the release
``write_ready`` stays 0 until both valids are seen again. ``scan_mode`` is held
at 0 in function, and no access is made with it at 1.

Only a master that lowers ``wvalid`` before ``wready`` while keeping
``awvalid`` can show the difference, since the mutant would then take the
write with whatever the W channel holds. Such a master breaks the protocol, so
the bench does not use one. The mutant check cannot prove the equivalence
because it lets the inputs change freely. The same argument applies to
``s_axi_awvalid`` in the same expression.

Revision 1.1 findings
---------------------

Release 1.1 is made in metal alone, so these findings are answered in the
documents, and G1 also in the next base-layer revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The spare groups hold inverters, buffers, NAND2, NOR2 and MUX2 gates but no flop, so a change that needs state, such as a new sticky bit or a pipeline stage, cannot be made in metal. A request for a sticky status bit cannot be met.
     - medium
     - The limit is stated now in the specification and in the integration notes, and scan flops with tied inputs join the spare mix at the next base-layer revision.
     - the specification, section Spare cells
   * - G2
     - The README's AXI clock row says "met" without a figure, so the margin of the ``axi_clk`` domain cannot be read from it.
     - low
     - The row gives the worst ``axi_clk`` setup and hold slack of the sign-off runs of both releases. The shift mode has no ``axi_clk``, because the scan clock mux drives the AXI registers from ``clk``, and the row says so.
     - the README, and the sign-off reports of the runs it names
   * - G3
     - The GDS carries no fill, and the integration notes said nothing of it. The chip's fill beside the Metal5 trunk lines and the SRAM branch moves the insertion delays that the chip balances to.
     - low
     - The integration notes give the fill policy (the chip fills every layer with the kit's filler, no keep-out over the trunk) and a margin of 70 ps on the insertion delays, over the 59 ps measured with fill at 0.42 um from every wire. The block alone is below the kit's minimum densities, which the notes list.
     - the integration notes, section Metal fill, and the run record Fill margin

Revision 2.0 findings
---------------------

Release 2.0 changes the base layers to recover power, so the plan's clock
structure and enables were reviewed again against the requirements and the
specification alone. H1 and H2 come from the review of release 1.1, P1 to P5
from the review of the revision's plan, and P6 to P13 from the review of the
specification's Power, Clock trees and Spare cells sections.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1 had no spare flop, so a change that needed state waited for a base-layer revision.
     - medium
     - Each spare group holds a scan flop with its clock and data tied high and its reset, scan enable and scan data tied low.
     - the specification, section Spare cells; ``make check-spares``, which requires one flop in every group
   * - H1
     - The README and the integration notes gave 36.5 mW with no basis, so a chip budget would take a typical-corner, zero-delay figure over a partly idle run as the block's worst case.
     - medium
     - The integration notes give the basis, the running window, the SRAM access estimate and estimates at the fast corner and of the slow corner's leakage.
     - the integration notes, section Power; ``make power-corners``
   * - H2
     - The specification had no power section, so the cost of the clock structure, a fifth of the block's power, was never weighed.
     - low
     - The specification's Power section gives each change with its cause, saving and cost.
     - the power record
   * - P1
     - A clock change judged only against 0.4 ns passes at the tree and fails the 150 ps bar at the register clock pins after routing, as the 100 um clusters did at 157 ps.
     - high
     - Every clock change is judged at the tree stage against release 1.1's estimate there (159.4 ps), which routed to 141.2 ps.
     - ``make clock-slew`` at ``7_cts.odb``; the sign-off figure ``clock_slew_ps`` in the power record
   * - P2
     - A goal over the whole run rewards gating a pass while it idles at fill and drain, with no saving at the sustained rate.
     - high
     - The goal is taken over the running window, from the first output beat to the last accepted input beat, and the whole-run figure is recorded beside it.
     - ``signoff/dorado_bf.toml`` section ``[power]``; ``tests/power/window_probe.sv``
   * - P3
     - The sign-off counts 0.13 mW for eight SRAMs in the window, about 8% of their access energy.
     - medium
     - The specification and the integration notes give an access estimate of 1.68 mW from the Liberty energies and the workload's access counts.
     - the specification, section Power
   * - P4
     - The fold breaks three reference model tests that pin revision 0.
     - medium
     - The model's default is revision 1 and the tests assert it, with revision 0 kept as a parameter.
     - ``make model-test`` (134 tests)
   * - P5
     - Under the new lock, rebuilding tag v1.0 or v1.1 inside the project's folder fails the lock check.
     - medium
     - The README says to rebuild a tag in a clone of its own, where the lock check is not applicable.
     - the README, section Releases
   * - P6
     - The plan's savings table priced every removed register at 8.5 uW, of which the clock pin is only about 3 uW by Liberty, so its 5.3 mW left a margin of 0.3 mW that the routed figure might not keep.
     - high
     - The table gives the routed figures of each attempt, and two changes were added when the first routed attempt missed the goal by 0.19 mW: spine drivers of ``sg13g2_buf_8`` and no column at the east end.
     - the power record, attempts 1 to 3
   * - P7
     - With scan enable and scan data tied high, a used spare flop would load 1 on every clock, since it selects SCD.
     - high
     - Scan enable and scan data are tied low and the MUX2 data inputs move to the high tie, 8 pins on the low tie and 6 on the high.
     - ``flow/spares.tcl``; ``make check-spares``
   * - P8
     - Slot fields loaded on the first term could be read after the next beam has started, if a later stage took them on that beam's issue.
     - medium
     - Only the azimuth issue registers moved, and they are read at the slot's last element, before the next slot's first element loads them. The result registers still load at the slot's last element.
     - ``make lockstep`` (every output on every cycle against release 1.1, seeds 1 to 3); runs ``zones`` and ``commit``
   * - P9
     - A spare flop joined to a gate 100 um away gives about 213 ps at the typical corner.
     - medium
     - A spare flop joins a gated net only where the cluster, the spare included, meets the cluster rule, and otherwise an ``sg13g2_buf_8`` leaf with fewer than 8 sinks. The net is checked again against both limits.
     - the specification, section Spare cells
   * - P10
     - The spare flops are flops outside the scan chains, against the rule that every flop is on a chain.
     - medium
     - The specification states the exception, and a change that uses one states the lost coverage.
     - the specification, sections Modes and Spare cells
   * - P11
     - A spare flop used as a register that another domain samples must not be cleared by the asynchronous reset of the unit.
     - low
     - Its reset joins the reset of its own domain, or is tied high where the register is cleared through the acknowledged hold.
     - the specification, section Spare cells
   * - P12
     - The spare group count and the table of nearest groups were derived from older layouts.
     - low
     - The group count is derived again at each clock tree checkpoint by ``flow/spares.tcl``, and the specification's table names the layout it was taken from.
     - ``make check-spares``; the spare report of the release layout
   * - P13
     - Arithmetic: 0.88 x 41.47 is 36.49 mW, not 36.50, and the SRAM estimate is 468.8 nJ a snapshot.
     - low
     - The goal is 36.496 mW and the figures are corrected.
     - ``signoff/dorado_bf.toml``; the specification, section Power

Revision 3.0 findings
---------------------

Release 3.0 adds the 135 MHz speed grade on one layout with 117.5 MHz. It
changes no pipeline depth, port latency, clock structure or SRAM lead, so the
revision needed no architecture review. S1 to S4 come from the review of
release 2.0, and T1 to T3 from the review of this release's plan. The
identifiers are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The chip top times its 25 MHz scan shift through the block against functional arcs, where the ``scan_in`` and ``scan_out`` arcs and the ``axi_clk`` tree fed from ``clk`` do not appear, so a shift hold miss at the block's pins goes unseen.
     - medium
     - ``make views`` writes a shift-mode timing model at each corner, one corner a session, and the model check holds them as it holds the functional ones.
     - ``make model-check`` (144 shift figures); the shift models under ``[[rebuilt]]`` in both sign-off configurations
   * - S2
     - The integration notes' density table without fill was release 1.0's, while release 2.0 changed every base layer, and the chip's fill plan reads it.
     - low
     - ``make density-table`` builds the table from the release GDS.
     - the integration notes, section Metal fill
   * - S3
     - The specification's table of nearest spare groups was release 1.0's, at the old pitch, while the groups moved in release 2.0.
     - low
     - ``make spare-table`` builds the table from the release DEF and names the layout.
     - the specification, section Spare cells
   * - S4
     - The power record's logic class counted about 120,000 fill and antenna cells, so its cell count misstated the logic.
     - low
     - Physical cells are a class of their own in ``scripts/power_report.py``.
     - the power record of release 3.0
   * - T1
     - At 135 MHz a path repaired to +0.05 ns after routing falls to about -0.05 ns once the chip fills over the block, so the grade would be signed off and fail in the chip.
     - high
     - Setup is repaired to 0.30 ns, and the 135 MHz configuration holds setup slack to at least the fill's measured cost (73 ps, goal 0.08 ns).
     - ``signoff/dorado_bf_135.toml`` goal on ``setup_slack_ns``; ``make fill-margin`` in ``make signoff`` at both grades
   * - T2
     - Raising the 117.5 MHz power goal from 36.496 to 38.88 mW reads as release 2.0's target given away, and a chip that budgeted from release 2.0's notes would be about 2.2 mW short with a release 3.0 part.
     - medium
     - Release 2.0 stays the low-power 117.5 MHz part under its tag and goal. Release 3.0's 117.5 MHz goal is its 135 MHz energy budget, for parts binned down, and both releases' power is given with the product each serves.
     - the speed grade record; the integration notes, section Power; the README's releases table
   * - T3
     - A CI of ``lock,design,bench`` and ``--early`` alone would land a new pipeline stage whose valid-bit mutant survives.
     - low
     - CI keeps coverage and mutants once per landing, on the 135 MHz configuration, beside the bench at both periods.
     - ``make signoff-function``; the step times in the tools notes

Revision 4.0 findings
---------------------

Release 4.0 adds a compact derivative of the same RTL and netlist (level
``dorado_bf_compact``), laid out at 135 MHz in a 2487.36 x 1243.62 um outline
beside the 4:1 layout, which stays as released. U1 comes from the review of
release 3.0, and V1 to V6 from the review of the derivative's plan. W1 to W5
and X1 to X5 come from the review of the specification's section Compact
derivative, written for its first arrangement, by reviewers who had the
statement of work, the plan and the specification alone. W1 and X1 changed the
arrangement before sign-off. The identifiers are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The README's ``git checkout v1.1`` fails in a checkout of main that has no tags. The releases table gave a commit for release 1.0 alone, and gave 7810d8b where the release commit is 495ccb8.
     - medium
     - The releases table gives each release's commit beside its tag, and the rebuild instructions check out the commit.
     - the README, section Releases
   * - V1
     - The first plan's slot of 2380.80 x 1190.70 um at 70% starting utilization left bands of about 102 um, below the flow's least band of 150 um, and about 1.35 mm2 of rows. Release 3.0's cells would fill those rows to 64% at sign-off, against 37% in the 4:1 layout and a placement density of 0.60.
     - high
     - The slot is 2487.36 x 1243.62 um, at 64.04% starting utilization. It leaves 1.663 mm2 of rows outside the macro halos, which release 3.0's sign-off cell area fills to 51.9%. The specification derives the load of each region against its rows, and most of each pass is placed in the logic region beside the macro columns.
     - the specification, section Compact derivative, and the arrangements compared at global placement in the compact derivative's run record
   * - V2
     - Holding the clock edge to 150 ps at the tree stage would reject release 3.0's own tree (157.7 ps at the tree, 141.96 ps routed) and undo the clock-gate packing that saved 2.4 mW in release 2.0.
     - high
     - The 150 ps limit applies to the routed layout, where sign-off takes the figure. The tree stage is judged against release 3.0's 157.7 ps.
     - the clock slew figure at sign-off and ``make clock-slew``
   * - V3
     - A first plan let the corner-turn buses cross the macro rows on Metal5, which runs east to west. In a stack of four rows, 64 to 128 read bits, 42 write bits, 9 address bits and the enables cross at least two rows. An 80 um gap has about 199 vertical tracks, and those buses would take 58 to 90% of them before the clock columns and scan are routed.
     - medium
     - Vertical crossings use Metal2 and Metal4 alone, in the gaps or past the ends of the columns. The crossings are counted bit by bit and the gaps are sized from the count.
     - the congestion map at global placement and the check of the routed layout
   * - V4
     - A rule to route only without overflow cannot pass, because global routing left 145 overflows in release 3.0 and 78 in release 2.0, and detailed routing cleared them.
     - medium
     - Detailed routing starts when the overflow is no worse than release 3.0's and none lies in a macro gap or channel. The target is zero detailed-routing violations.
     - the overflow and DRC columns of the runs record
   * - V5
     - An SRAM clock lead of 0.41 to 0.59 ns at the slow corner brings the 135 MHz reads only to zero slack, below the fill goal, and repair cannot improve a path from a macro pin into the register beside it.
     - low
     - The lead is derived for the fill goal's slack with the wires of the new channels.
     - the SRAM read slacks at sign-off in the compact derivative's run record
   * - V6
     - A check that the two 135 MHz configurations differ only in layout files, fill goal and views would fail on a correct pair, because each one includes its own limits file.
     - low
     - The include line is an allowed difference.
     - ``make config-pair`` and ``make config-pair-selftest``
   * - W1
     - In the first arrangement the west macro column filled the west edge, so the 106 AXI4-Lite pins could only sit beside the north band, about 800 um from the AXI slave in the registers' strip. That breaks the rule that every input and output is registered next to its pins, and the port figures in the first draft could not show it.
     - high
     - The registers' strip moves to the core's west edge, between the edge and the west column, and the AXI pins, clocks, resets and scan sit beside it. The first segment of an AXI port net fell from 170 to 35 um on average at placement.
     - the arrangements compared at placement and the AXI port slack at sign-off in the compact derivative's run record
   * - W2
     - The arrangements were compared at different stages, the chosen one after the clock tree and the others at placement, so the comparison did not show that the choice was sound.
     - medium
     - Every arrangement is measured by ``make placement-probe`` on its detailed placement, with the same global route, bus lengths and worst slack.
     - the arrangements table of the compact derivative's run record
   * - W3
     - The registers' strip, 200 um wide inside the logic region, carried 62% of its rows at global placement, above the placement density of 0.60, and held the channel rows at both west mouths, where the overflow after the tree lay.
     - medium
     - The strip is 230 um wide, which puts its cells at 54% at the start, and it lies along the core edge, so the channel guides reach every mouth.
     - the region loads in the specification, section Compact derivative, and the overflow at each stage in the runs record
   * - W4
     - The floorplan check held a layout to the frozen 4:1 outline and 52.5% starting utilization, so it could not judge the compact layout.
     - medium
     - ``check_floorplan.py --layout compact`` holds the slot exactly, the bank orientations and arrangement, the keep-outs, pins, layers and chains, and reports the starting utilization. CI runs it and ``--early`` on the compact placement.
     - ``make compact-check-floorplan``, its self-test and ``make compact-ci-early`` in CI
   * - W5
     - The spare groups are spread at one pitch by band width, so the logic region, which holds about two thirds of the cells, gets 25 of 57 groups, and the strip gets none beside its macro-height rows.
     - low
     - Open. Groups by region load at the clock-tree checkpoint would follow the cells. The nearest-group table shows how far a change in the strip must reach.
     - the nearest spare groups in the integration notes, section Compact derivative
   * - X1
     - The same case as W1, seen from the port budget: an AXI port path has 4.91 ns at 135 MHz, and AXI was the worst class when release 2.0 was timed at that grade.
     - high
     - As for W1.
     - as for W1
   * - X2
     - The tree-stage SRAM clock lead of 0.63 to 0.66 ns could leave a bank's read below the fill goal, because the compact SRAM branch has a stage more than the 4:1 one and its own long lines.
     - high
     - The lead is judged on the routed layout, where each bank's read slack at sign-off must reach the fill goal, and ``make compact-check-clocks`` holds the lead to the window derived from those slacks.
     - the SRAM read slacks by bank at sign-off in the compact derivative's run record, and ``make compact-check-clocks``
   * - X3
     - The chip's metal fill was not measured on the compact layout, whose rows are fuller than the 4:1 layout's, so the setup goal could not cover it.
     - medium
     - ``make compact-fill-margin`` times the fill on the compact routed database at setup and hold, and the compact configuration's goal of 0.08 ns comes from its 77 ps.
     - ``make compact-fill-margin``, an own check of ``make signoff`` for the compact layout
   * - X4
     - The ``axi_clk`` chain was set from the tree-stage estimate, which leaves out the trunk's Metal5 delay, so the routed balance could leave the 150 ps allowed.
     - medium
     - The chain is set from the routed layout. Eight stages left ``axi_clk`` 0.260 ns late, and five leave it 0.028 ns early at the slow corner.
     - ``make compact-check-clocks`` and the sign-off clock figures
   * - X5
     - The first draft took the compact layout's power from the 4:1 layout and gave the SRAM access estimate at 8.51 ns, so the chip's supply budget would start from the wrong figure.
     - low
     - The compact layout's own running-window power is measured at sign-off, and the integration notes give the SRAM estimate at 7.407 ns (1.93 mW) beside it.
     - the power figure of the compact sign-off and the integration notes, section Compact derivative

Revision 5.0 findings
---------------------

Release 5.0 adds the memory derivative (level ``dorado_bf_1024x64``), whose
corner turn uses four 1024x64 SRAMs in an outline of its own, beside the 4:1
and compact layouts, which stay as released. Z1 comes from the review of
release 4.0, and Y1 to Y4 from the review of the derivative's plan. AA1 to AA6
and AB1 to AB8 come from two reviews of the specification's section Memory
derivative, written for its first clock tree, by reviewers who had the
statement of work, the plan and the specification alone. AC1 and AC2 were found
in the derivative's verification and layout. AA1, AB1 and AA2 changed the
clock tree before sign-off. The identifiers are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The 4:1 views and the compact views both name their cell ``dorado_bf``, so a chip library that loads both abstracts holds two cells of one name.
     - low
     - The integration notes give each layout's cell name and views folder and say that a chip takes the views of one layout. The three layouts keep the name ``dorado_bf``, so that one netlist and one set of constraints serve them all.
     - the integration notes, section Views
   * - Y1
     - The 1024x64's access at the slow corner, 7.82 to 8.28 ns with the grade's derate, is longer than the 7.407 ns period. With bank ``r/4`` the two lane writes of a slot hit one bank on consecutive cycles, and the Liberty gives no minimum cycle, so no timing check sees it.
     - high
     - Row ``r`` of beam ``a`` goes to bank ``(a + r/2) mod 2`` of its buffer at address ``a*32 + k*2 + r/4``, formed inside the corner turn, and the assertion ``a_bank_rest`` fails when a bank is enabled on the cycle after an access.
     - the assertion in every testbench run and in ``make lockstep`` on the derivative, ``make unit-ct-1024x64``, and ``make unit-ct-1024x64-selftest``, whose run with two writes to one bank fails on the assertion
   * - Y2
     - The larger SRAM clock lead makes the SRAM clock earlier, so it covers hold at the SRAM inputs and costs setup there. The first plan had it the other way and offered bank registers on the SRAM's branch, which would have needed the full hold of 184 nets in delay cells.
     - medium
     - The lead comes from the registers' delay chain. The setup from the bank registers to the SRAM inputs and the delay cells left in front of the SRAM inputs are measured on the routed layout.
     - the bank reads table and the hold cells in the derivative's run record
   * - Y3
     - Putting the four-bank option inside ``rtl/dorado_sram.sv`` or ``rtl/dorado_ct.sv`` changes the synthesis stamp over the released files, so release 4.0's netlist and both released layouts are rebuilt, and the clock check expects 8 bank leads.
     - medium
     - The differing units are files of the derivative's own in ``rtl/mem1024``, listed in ``design_1024x64.json`` and synthesized into ``build/synth_1024x64``. The clock, floorplan and spare checks take the bank count from the layout.
     - the recorded run in which the 4:1 and compact layouts are rebuilt to release 4.0's DEF files byte for byte
   * - Y4
     - A 3734.64 um die with 10.08 um margins leaves a 3714.48 um core, 7738.5 sites, so the rows end 0.24 um short and a margin check with one unit of tolerance fails.
     - low
     - The core is 7738 sites, with 10.08 um west and 10.32 um east.
     - ``make 1024x64-check-floorplan`` and its self-test
   * - AA1
     - The first tree's five chain stages gave a lead of 1.11 to 1.12 ns at the tree stage, and the routed tree adds about 0.35 ns, which is under the 1.44 to 1.62 ns the reads need. The extra lead also sits under the 5% early derate of the registers' clock, so the need grows with it.
     - high
     - The chain length is set from the routed layout and sign-off. Six stages left bank 2 with 1.46 ns of lead and 16 ps of read slack in the flow's timing, eight stages 59 ps at sign-off, and nine stages leave 1.75 to 1.91 ns and at least 0.160 ns at sign-off. The lead window of the clock check comes from each bank's read slack.
     - the sign-off setup slack, the bank reads table in the derivative's run record and ``make 1024x64-check-clocks``
   * - AA2
     - The lead is bought by clocking every register later, so each output launches later and each input is captured later, and the abstract's clock-to-output grows.
     - high
     - The port budgets take the mean register arrival of their clock as reference (section Timing budgets), so the larger insertion moves the budget with the register. The routed insertion is given to the chip in the integration notes, whose tree is balanced to it. A later clock for the bank output registers alone was not taken, because it adds a clock branch, gates and lockup latches of its own.
     - the sign-off port slacks and the insertion delays in the integration notes, section Memory derivative
   * - AA3
     - The rest argument covers steady traffic only. A held fetch step would issue a second read, and at a buffer's hand-off the last write (bank 0, address 1023) and the first read of the next pass can meet one bank.
     - medium
     - The elevation pass's fetch steps 1 to 4 advance on every cycle once started, and a stall holds only the fetch start. A buffer is marked full one edge after its last write loads the bank registers, so its first read reaches the SRAM three edges after the last write does. In shift mode the macros are clocked at 40 ns.
     - ``a_bank_rest`` in the testbench runs with stalls, resets and abandoned snapshots, and the unit test's first snapshot after reset and abandoned snapshots
   * - AA4
     - The kit's SRAM model accepts an access on every cycle, and mutants are drawn without assertions, so a map that ignores the beam would still give correct beams in the block testbench and in netlist runs.
     - medium
     - The unit test checks each bank enable against its own map on every cycle, each macro's contents word by word, and the rest cycle with a check of its own, which does not rely on the assertion. An SRAM model that goes unknown after each access was not written.
     - ``make unit-ct-1024x64``, which catches a dropped beam bit, a swapped address bit and swapped halves
   * - AA5
     - The statement of work names eight single-port 512x64 SRAMs, and the derivative's specification did not record the departure, its power with the 1024x64's energies, its IR drop or its fill cost.
     - medium
     - The specification's section Memory derivative states the departure and why. The derivative's power, IR drop and fill cost are measured at sign-off and recorded, and the integration notes give the SRAM access energy from its Liberty.
     - the derivative's sign-off and run record, and the integration notes, section Memory derivative
   * - AA6
     - Floorplan text was carried over from the column layouts: the read select's two columns, gap tracks before the router's derates, and spare bands by pitch.
     - low
     - The crossings are counted on the routed layout by place and class against the derated tracks, the spare groups are given by band with their rule, and the read select is described as the RTL has it.
     - ``scripts/row_crossings.py`` and ``make 1024x64-spare-table``
   * - AB1
     - As AA1, seen from the lead window, which the compact layout's 0.55 to 1.2 ns would reject.
     - high
     - As for AA1. ``make 1024x64-check-clocks`` has a window of its own.
     - as for AA1
   * - AB2
     - As AA2, seen from the output budgets and the crossings between ``clk`` and ``axi_clk``, which carry derates on about 1 ns more of unshared insertion.
     - high
     - As for AA2. The ``axi_clk`` chain is set from the routed tree, which leaves it 0.067 ns behind ``clk`` at the slow corner.
     - as for AA2, and ``make 1024x64-check-clocks``
   * - AB3
     - The placement probe gave -0.371 ns with the SRAM reads left out, at the edge of 5% of the period, and the reads were not modelled before the tree.
     - medium
     - The SRAM reads are judged at the tree stage and on the routed layout, where the lead exists. The rest is judged at placement.
     - the placement probe and the tree-stage figures in the derivative's run record
   * - AB4
     - The SRAM access energy was given for the 512x64 at 8.51 ns, so the chip's supply budget could start from the wrong figure, and no IR drop was given.
     - medium
     - The integration notes give the 1024x64's access energy from its Liberty at 7.407 ns and the derivative's measured IR drop per rail.
     - the integration notes, section Memory derivative
   * - AB5
     - Pin spans were given as shares of an edge, which leaves the chip's neighbours without positions.
     - low
     - The specification gives the routed pin spans and pitches in um.
     - the pins table from ``scripts/row_crossings.py``
   * - AB6
     - The gaps were sized on raw tracks and on the write bus alone.
     - low
     - The routed crossings are counted per gap by class against the derated tracks. The busiest gap uses 50% of them.
     - the crossings table in the specification, section Memory derivative
   * - AB7
     - The spare rule by load gave no count per region, no names and no line on which a region's groups stand.
     - low
     - The specification gives the groups by band, their rule and names, and the spare table gives the nearest groups by unit.
     - ``make 1024x64-check-spares`` and ``make 1024x64-spare-table``
   * - AB8
     - Figures were unlabelled or repeated, such as the cell area without and with scan flops.
     - low
     - The areas are labelled and each rule is stated once.
     - the specification, section Memory derivative
   * - AC1
     - Mutant 109 of the derivative's draw, ``result_pending`` left out of the azimuth pass's core reset, survives the locked testbench. A core reset in the five cycles between a slot's last element and its lane results leaves ``STATUS.BUSY`` at 1 until the next snapshot is taken.
     - low
     - Open in the locked testbench, which is not changed. The unit test resets the pass at every cycle of a snapshot's first three slots and checks ``busy`` after each reset.
     - ``make unit-az-reset`` and ``make unit-az-selftest``, and the row ``mutant_109`` in ``signoff/pending``
   * - AC2
     - The spare groups stand where equal shares of each band's cells lie, which leaves the east end of the south band with none. Bank 3's output registers lie about 700 um from the nearest group, against 216 um in the 4:1 layout.
     - low
     - Open. A least spacing of the groups along each band would bound the reach at some area.
     - the spare table of the derivative

Revision 6.0 findings
---------------------

Release 6.0 adds the memory self-test to every layout. AD1 to AD3 come from the
review of release 5.0, and AE1 to AE5 from the review of the self-test's plan.
RV rows come from a review of the specification's section Memory self-test and
the interface specification's MEMTEST register, by a reviewer who had the
statement of work, the plan and the specification alone. The identifiers are
this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AD1
     - The memory derivative's chip fill costs 124 ps of setup slack at the slow corner, against 73 and 77 ps on the other layouts, which leaves 36 ps of its 0.160 ns. The cause was named (lane multiplier operands rebuffered through small inverters), but the fix was a higher repair margin.
     - low
     - Open in part. ``make fill-paths`` traces the worst paths with and without the fill and ranks the nets that carry its cost: single-strength gates, rebuffer inverters and register outputs driving 100 to 450 um of wire, in the AXI read multiplexer, the lane multipliers and, on the memory derivative, the register slave's committed set. The fill costs 69 ps on the 4:1 layout (release 5.0: 73), 94 ps on the compact layout (77) and 12 ps on the memory derivative (124), and every layout keeps at least its fill cost of setup slack. Raising the drivers of such nets of 100 um or more to drive 4 in the routed repair was tried on the 4:1 layout and gave 78 ps, so it was not kept. With the 0.40 and 0.45 ns repair margins that followed release 6.0 the fill costs 106 ps on the 4:1 layout, 117 ps on the compact layout and 67 ps on the memory derivative, and each layout's setup goal is at least its cost.
     - each layout's ``make fill-margin`` run and the revision's run record
   * - AD2
     - Mutant 109 (``result_pending`` left out of the azimuth pass's core reset) survives the block testbench, which was locked, and only a unit test catches it.
     - low
     - The testbench is no longer locked for this revision. It gains a core reset while lane results are pending, followed by the idle check and a snapshot.
     - the mutant draw of every configuration, and the removal of the row ``mutant_109`` from ``signoff/pending``
   * - AD3
     - Spare groups by load leave the memory derivative's east end about 700 um from a spare flop, and the compact layout's groups follow band width.
     - low
     - The spare stage places groups by load, in proportion to each band's registers, and adds groups until every register stands within 300 um of a spare flop, measured in x plus y between centres. The stage stops if the legalized flops leave a register beyond the reach, and the spare check fails then.
     - each layout's ``make check-spares`` and spare table
   * - AE1
     - With ``A_DIN`` = ``{data, data}`` and one value in both halves, a mask bit stuck at 1 or two swapped halves leave every word correct, so the test passes, while in function the odd row overwrites a bit of the even row.
     - high
     - The high half is the inverse of the low half, and descending elements write the high half first (specification, section Memory self-test). Both faults are among those injected.
     - ``make unit-ct-memtest`` and ``make unit-ct-1024x64-memtest`` with the fault-taking SRAM model
   * - AE2
     - Bank hits are formed from the buffer registers, which are both 0 after reset, so a test through the functional requests reaches banks 0 to 3 only. After an abandoned snapshot in buffer 1 it would write one macro and read another, and the corner turn's protocol assertions fire on the first test access.
     - high
     - The test selects each bank from its own bank counter, ahead of the bank registers, and the protocol assertions stay on the functional requests.
     - the unit tests on every bank of both buffers, and the block testbench's snapshots after tests and after stopped tests
   * - AE3
     - The test makes one access a cycle in one macro, against 0.19 a cycle spread over all macros in function, about 10.3 mW at 135 MHz in a 512x64 and 14.1 mW in a 1024x64, and the sign-off power figure counts only a small share of the access energy.
     - medium
     - The test's SRAM power is taken from the Liberty energies, and the static IR drop is run with the macro under test at that power at the worst bank's position. The integration notes give the test's current.
     - ``make ir-test`` on each layout, and the integration notes, section Memory self-test
   * - AE4
     - The sign-off testbench allows twelve runs that drive only the ports, within 40 s in all, while four full tests with injected faults take 491,520 cycles and need forces inside the design.
     - high
     - Faults are injected in unit tests with the project's own fault-taking SRAM model, in CI. The block testbench folds one full test, one CHECK test, the refused STARTs and the resets during a test into its runs. CHECK lets the testbench and the chip see each bank's fail path.
     - the unit tests, the testbench's run times and the mutant draw
   * - AE5
     - ``STATUS.BUSY`` reads 0 during a test, so a second START would restart it. In the memory derivative the restart's first access meets the bank accessed on the cycle before, and reads still in the pipeline are compared against the new test.
     - medium
     - A START while ``MEMTEST.BUSY`` is 1 sets REFUSED, and each read carries its expected word and bank index to the comparison.
     - the testbench's refused START, and ``a_bank_rest``
   * - RV1
     - The specification listed what the test selects ahead of the bank registers but not what drives the read's return. A return select taken from the elevation pass's buffer register would bring back a stale word from the other buffer and fail a good bank.
     - medium
     - The specification states that the bank registers' enables follow the selected hits and that the return (bank output load, column select, centre load) follows the bank registers' read hits, as in function.
     - the unit tests, which check every access of a test on every bank of both buffers and the comparison of every read
   * - RV2
     - Two rows of the requests table said that a START after a core reset and as the first write after an AXI reset is taken, while the acceptance rule refuses it when ENABLE is 1 or a test still runs.
     - medium
     - Both rows give the full rule.
     - the testbench's START after each reset
   * - RV3
     - ``rst_n`` reaches the AXI domain through a synchronizer, so a START in the first two ``axi_clk`` edges after ``rst_n`` falls is decided on values from before the reset and can be taken with no test following.
     - medium
     - The interface specification gives the window and its outcome: REFUSED cleared, no test, MEMTEST reads 0.
     - the interface specification, section Memory self-test
   * - RV4
     - Two cells of one word keep a fixed relation under both backgrounds, so coupling between them is never sensitised, while the fault table claimed coupling in general.
     - medium
     - The table claims coupling only between cells of different words and lists coupling inside a word as not detected.
     - the specification, section Memory self-test
   * - RV5
     - A test of one 512x64 bank at a time makes back-to-back reads and read-write pairs that function never makes, with under 0.1 ns between the derated access and the period and no minimum cycle in the Liberty.
     - low
     - Every layout takes the two banks of a buffer in turns (``REST`` 1), so each bank rests for a cycle after every access and the length stays 122,880 access cycles.
     - the unit tests and ``a_bank_rest`` in the memory derivative
   * - RV6
     - The revisions text said that every port behaves as in release 2.0 while no START is taken, but an access to 0x00C answers ``OKAY`` where 2.0 answers ``SLVERR``.
     - low
     - The text names both differences, and the comparison against release 2.0 masks INFO's REVISION and makes no access to 0x00C.
     - ``make lockstep`` and ``make 1024x64-lockstep``
   * - RV7
     - Swapped halves of ``A_DIN`` cannot be detected, since both halves carry one word.
     - low
     - The fault table names swapped mask halves and swapped read data halves, and the text says that an ``A_DIN`` swap has no effect.
     - the unit tests' fault list
   * - RV8
     - CHECK proves the selection, the return and bit 0 of the comparison for each bank, not the comparison of every bit.
     - low
     - The specification says what CHECK shows and that the unit tests' faults in both halves cover the rest of the comparison.
     - the unit tests
   * - RV9
     - The bank registers' setup slack that takes the selection's multiplexer was cited to a section that does not give it.
     - low
     - The revision's run record gives the routed slack at the bank registers of every layout, against the fill goal.
     - the revision's run record
   * - RV10
     - Resets in the first and last cycles of a test each need a full test, which the testbench's 40 s cannot hold many times over.
     - low
     - The testbench times each run, and the interface specification gives one outcome for a core reset in any cycle of a test, so the unit and block tests need not place every cycle.
     - the testbench's run table and the unit tests
   * - RV11
     - The end of the test was not tied to an edge, so the START on the edge where a test ends could be read as taken or refused.
     - low
     - The specification gives every edge from the accepting edge to DONE.
     - the testbench's length check
   * - RV12
     - Whether the core takes CHECK at the start or follows the AXI domain's level was open, and an AXI reset during a test would change the second.
     - low
     - The core captures CHECK with the start event, and MEMTEST.CHECK reads its copy.
     - the testbench's AXI reset during a test
   * - RV13
     - ``test_active`` was defined as MEMTEST.BUSY, which would put an AXI-side term on the selection at every bank.
     - low
     - ``test_active`` is a core register, and MEMTEST.BUSY adds the toggle's difference only in the AXI domain.
     - the specification, section Memory self-test
   * - RV14
     - Whether BANK_FAIL shows a fail during the test or only at its end was open.
     - low
     - A bit is set on the edge after its bank's failing read is compared, while the test runs.
     - the interface specification, section Memory self-test
   * - RV15
     - STATUS.BUSY while an abandoned snapshot is let go was open, and a START in that time would meet the pass's writes.
     - low
     - STATUS.BUSY stays 1 until every unit has let the snapshot go, and the requests table has the row.
     - the definition of STATUS.BUSY; no testbench run places a START in an abandon, which stays a weakness
   * - RV16
     - The START rule leans on two latencies that were not stated, from an ENABLE write to the last beat and from a first beat to STATUS.BUSY.
     - low
     - The interface specification states both and shows that a START after a CTRL write that clears ENABLE sees the snapshot.
     - the interface specification, section Memory self-test

Findings after release 6.0
--------------------------

These findings come from reviews of release 6.0 against the interface
specification and the statement of work's long-life grade. The identifiers are
this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AF1
     - COMMIT_PENDING read 0 after a core reset for a set that no snapshot start had captured, after two or six rounds of a commit and a start, or with a COMMIT accepted on the first or second ``axi_clk`` edge after ``rst_n`` falls. The committed set's sequence number could take 0, the core's capture after a core reset.
     - high
     - No commit and no register reset's default set takes that number, and COMMIT_PENDING reads 1 while the core is in reset. The interface specification states the bit during and after a core reset in terms of what the driver has done.
     - the testbench's core_reset run (seven cases) and ``make bench-commit-pending-selftest``, which must see that run fail on a register block whose sequence can take 0
   * - AF2
     - The grade's 0.4 ns limit on clock transitions was checked by no step. The SRAM branch's last tap on the 4:1 layout had 0.623 ns at the slow corner with the sign-off extraction.
     - high
     - ``make clock-transition`` holds every clock-network pin to the limit at each corner in both modes, and the SRAM branch drives its taps from a repeater in the middle of the channel on the 4:1 layout and the memory derivative.
     - each layout's ``make clock-transition`` and its self-test in ``make signoff``
   * - AF3
     - The hand-off views' parasitics give the long Metal5 lines of the clock trunk less resistance than the sign-off extraction does (0.388 against 0.623 ns on the same pin), so a chip that times the block from the views' SPEF sees sharper clock edges than sign-off.
     - medium
     - Open. The clock transition check reads the sign-off command's extraction, and the views are unchanged.
     - the revision's run record
