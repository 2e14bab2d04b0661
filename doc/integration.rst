Dorado-BF integration notes
===========================

These notes give what the chip must provide to ``dorado_bf`` and what it can
rely on at the block's boundary. Ports and registers are in the interface
specification (Dorado-BF interface).

Clocks
------

Release 3.0 is signed off at two speed grades on one layout. ``clk`` runs at
up to 135 MHz (7.407 ns) on parts that pass that grade at test and at up to
117.5 MHz (8.51 ns) on the others. ``axi_clk`` must be divided from
``clk`` by two outside the block, with its rising edges on every second rising
edge of ``clk``. Every path between the two clocks is timed in one core
cycle, so the two pins must arrive within 0.2 ns of each other, early or
late. The block's constraints add that skew to the uncertainty of every path
between the clocks. There are no asynchronous clocks.

The chip's clock tree is balanced to the block's insertion delays, from the
pin to the registers. The table gives them on the release 3.0 layout (``make
model-check`` at commit 837dbb5), with the grade's derates left out as the
timing models give them. They do not depend on the speed grade. The SRAM branch is the earliest arrival of ``clk``,
and the model's early insertion of ``clk`` is that branch.

========= ============================= ============================= ====================
Corner    ``clk`` registers, mean       ``axi_clk`` registers, mean   SRAM branch
========= ============================= ============================= ====================
slow      1.790 ns (latest 1.937)       1.851 ns (1.477 to 1.900)     0.558 to 0.799 ns
typical   1.105 ns (latest 1.186)       1.152 ns (0.914 to 1.184)     0.348 to 0.535 ns
fast      0.709 ns (latest 0.753)       0.766 ns (0.610 to 0.785)     0.234 to 0.380 ns
========= ============================= ============================= ====================

Release 2.0 had ``clk`` at 1.803, 1.113 and 0.714 ns and ``axi_clk`` at 1.849,
1.151 and 0.766 ns, so both moved by 13 ps or less, and ``axi_clk`` stays
within 150 ps of ``clk`` at every corner (+61 ps at the slow corner).

``clk`` and ``axi_clk`` must reach the two pins within 0.2 ns of each other at
every corner, and with edges of 0.4 ns or sharper, since the grade's limit on
clock transitions holds up to the pins and the timing models leave it out.

In scan mode (``scan_mode`` = 1) the block clocks its AXI slave from ``clk``
through an internal multiplexer, so the chip may leave ``axi_clk`` at any
value or frequency while scan shifts.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released inside
the block through two-flop synchronizers. Each must be held low for at least
16 cycles of ``clk`` (8 cycles of ``axi_clk``) with both clocks running,
because each reset request is handed to the other domain and acknowledged
before the crossing registers are cleared. What a reset of one domain alone
does is given in the specification, section Resets. A write accepted on the
very edge where ``axi_rst_n`` falls may be lost.

Scan
----

Every flop of the design is a scan flop in one of 8 chains of 838 or 839
flops, all shifted on ``clk``. The 54 spare flops are on no chain and hold 0
(section Spare cells). ``scan_mode`` must be held at 1 for the whole of a scan test and at
0 in function. It opens every clock gate and bypasses the reset synchronizers.
``scan_en`` selects shift. ``scan_in`` and ``scan_out`` are ANDed with
``scan_en`` inside the block, so they are constant in function. Two lockup
latches (``scan_lockup_0_0``, ``scan_lockup_1_0``, ``sg13g2_dllrq_1``) sit
where a chain passes between the ``axi_clk`` and ``clk`` trees.

Pins and layers
---------------

The channelizer pins (``chan_*``) are on the north edge over the middle of the
block, the detector pins (``det_*``) on the south edge, and the AXI, clock,
reset and scan pins on the west edge, with ``clk`` at the height of the
channel between the macro rows and ``axi_clk`` two rows below it. The clock
pins are on Metal5, the north and south pins on Metal2 and the other west pins
on Metal3. The abstract ``views/dorado_bf.lef`` gives every pin as placed.
Signals use Metal1 to Metal5 and supplies Metal5 and TopMetal1. The abstract
blocks Metal1 to TopMetal1 over the whole block, and TopMetal2 is left to the
chip. Each input expects a
driver no weaker than ``sg13g2_buf_4`` and each output may see 15 fF.

Port timing budgets, counted from the mean arrival of the clock at the
block's registers:

============================= ============= ===============
Interface                     Clock         Budget
============================= ============= ===============
channelizer, in and out       ``clk``       3.4 ns
detector, in and out          ``clk``       3.8 ns
AXI4-Lite, in and out         ``axi_clk``   9.4 ns
scan, reset                   ``clk``       9.4 ns
============================= ============= ===============

The budgets are the same at both speed grades. At 135 MHz the chip must balance
its tree to the block's mean insertion delay: counted from the clock at the
block's pin instead, the detector outputs would miss their budget by 0.94 ns at
the slow corner (``make model-check``).

Power
-----

The supplies enter on TopMetal1 block pins, ``VDD`` and ``VSS``, 52 shapes
each, which the chip's grid must reach. The limit of 2% static IR drop per rail
covers the block and the chip's grid together, since their drops add. The
block's own share is measured from its TopMetal1 pins on the workload (whole
sign-off of release 3.0 at each grade, runs record rows 60 and 61):

====== ============ ================== ==================================
Rail   Grade        Block's drop       Left to the chip at the block's pins
====== ============ ================== ==================================
VDD    135 MHz      1.02 mV (0.085%)   1.915% (23.0 mV)
VSS    135 MHz      0.93 mV (0.078%)   1.922% (23.1 mV)
VDD    117.5 MHz    0.89 mV (0.074%)   1.926% (23.1 mV)
VSS    117.5 MHz    0.81 mV (0.068%)   1.932% (23.2 mV)
====== ============ ================== ==================================

The sign-off power figure is the typical corner (1.20 V, 25 C) in functional
mode, with extracted wires and the zero-delay activity of the testbench's
workload while both passes run at the sustained rate (specification, section
Power), at the grade's period. Glitches are therefore not counted, and the SRAM
accesses are mostly missed by the figure, so the SRAM estimate stands beside
it. It is 468.8 nJ a snapshot, so it scales with the clock. The corner
figures are estimates from the flow's power report with the same activity
(``make power-corners``): the fast corner scales the sign-off figure by the
flow's ratio of fast to typical, and the slow corner gives leakage only.

=================================== ============ ============ ============ ============
Figure                              1.1, 117.5   2.0, 117.5   3.0, 117.5   3.0, 135
                                    MHz          MHz          MHz          MHz
=================================== ============ ============ ============ ============
sign-off, running window            41.47 mW     36.29 mW     36.39 mW     41.80 mW
sign-off, whole workload run        36.54 mW     31.75 mW     not run      not run
SRAM accesses, estimate             1.68 mW      1.68 mW      1.68 mW      1.93 mW
fast corner (1.32 V, -40 C),        not made     44.2 mW      44.4 mW      51.0 mW
estimate, running window
slow corner (1.08 V, 125 C),        not made     0.069 mW     0.070 mW     0.070 mW
leakage, estimate
=================================== ============ ============ ============ ============

Release 2.0 (tag v2.0) stays the low-power part for 117.5 MHz products, such as
the battery-powered vehicles. Release 3.0 is not a drop-in power replacement
for it: a chip that moves from release 2.0 to 3.0 must take release 3.0's
figures, at the clock it runs. Release 3.0's power goal is 44.67 mW at 135 MHz,
and 38.88 mW for parts sold at 117.5 MHz, the same energy a snapshot.

A budget for the chip's supply takes the fast-corner estimate with the SRAM
estimate and a margin for glitches in the multipliers, which the zero-delay
figure leaves out. In the running window at the typical corner release 3.0
draws about 31.7 mA from 1.2 V at 117.5 MHz and 36.4 mA at 135 MHz, with the
SRAM estimate included.

Spare cells
-----------

The block holds 432 spare cells in 54 groups for changes made in metal alone
(specification, section Spare cells). Besides the tie cells they are
inverters, buffers, NAND2, NOR2 and MUX2 gates and one scan flop a group. The
flop holds its reset with its clock tied, so it draws leakage only and is on no
scan chain, and a change that uses one must clock it from a nearby gate or
leaf and state the scan coverage it loses. Releases 1.0 and 1.1 had 399 spare
gates in 57 groups and no flop.

Metal fill
----------

The block's GDS carries no fill and no no-fill shapes. The chip fills over the block from the merged
GDS with the kit's filler, on Activ, GatPoly and Metal1 to TopMetal2. There is no keep-out over the
clock trunk, so on Metal1 to Metal5 the fill may come to the filler's 0.42 um from any wire of the
block. Without fill the block alone is below the kit's minimum densities. The tables are measured on
the routed GDS by ``make density-table``.

.. include:: generated/density.rst

Fill adds capacitance to the trunk lines and the SRAM branch, so the insertion delays of the Clocks
section, which are those of the block without fill, grow once the chip is filled. With fill at 0.42 um
from every wire, they grew as follows on the release 3.0 layout (``make fill-margin``, on a copy of
the routed database, at either grade):

=============================== ================ ================
Figure                          Slow corner      Fast corner
=============================== ================ ================
``clk`` registers, mean         +60 ps           +20 ps
``axi_clk`` registers, mean     +31 ps           +10 ps
SRAM branch                     +24 to +31 ps    +9 to +14 ps
``clk`` registers, spread       -1 ps            +6 ps
=============================== ================ ================

The chip must therefore allow 70 ps on the block's insertion delays at every corner, both where it
balances its tree to them and as clock uncertainty on the paths to and from the block's ports. The
timing models do not include it. Inside the block the fill takes 73 ps of setup slack and 24 ps of
hold slack at the slow corner, and 15 ps of setup slack at the fast corner, where hold gains 2 ps.
The signed-off setup slack of 0.252 ns at 135 MHz (1.355 ns at 117.5 MHz) and hold slack of 0.073 ns
cover it, as ``make fill-margin`` checks at both grades, and the means of the two trees stay within
the 150 ps that the block allows between them. Release 2.0 lost up to 101 ps of setup slack to the
fill, and release 1.0's insertion grew by 59 ps (run record Fill margin).

Views
-----

``make views`` writes the views of the routed block into ``build/views``. The abstract and the
six timing models are committed in ``views/``, and the sign-off compares them with each new
build.

=================================== ==========================================================
File                                Contents
=================================== ==========================================================
``dorado_bf.gds``                   the merged GDS that the sign-off reads
``dorado_bf.v``                     netlist without fill cells
``dorado_bf.lvs.v``                 netlist with fill cells and supply connections, for LVS
``dorado_bf.lef``                   abstract
``dorado_bf_slow.lib`` (and typ,    timing model of the functional mode at each corner, for
fast)                               both speed grades
``dorado_bf_shift_slow.lib`` (and   timing model of the shift mode at each corner, with the
typ, fast)                          ``scan_in`` and ``scan_out`` arcs and the clock through the
                                    block's clock mux
``dorado_bf.slow.spef`` (and typ,   parasitics at each corner
fast)
``dorado_bf_func_135.sdc``,         functional constraints of each speed grade and the shift
``dorado_bf_func_117_5.sdc``,       constraints, written whole by the timer
``dorado_bf_shift.sdc``
=================================== ==========================================================

The abstract's outline is the die, with its origin at 0, 0. Every signal pin lies on the edge and
the layer where it is placed, with its antenna figures. ``VDD`` and ``VSS`` are the TopMetal1
straps. Metal1 to Metal5 and TopMetal1 are blocked over the whole block apart from the pins, and
TopMetal2 is free.

Each timing model was written with the grade's derates of its corner in force. Its setup and hold
checks carry them, but its clock-to-output and clock tree arcs do not. The chip must therefore
apply its own late and early cell derates to the block instance as to any other cell, and no
derate on checks. The clock tree arcs give the earliest and latest arrival at the registers. The
earliest is the SRAM clock branch, which leads the registers by design.

The port budgets count from the mean clock arrival at the block's registers. Through the model the
chip sees only the clock pins, so a budget counted from the clock at the block's pin is the
block's budget plus the mean arrival at that corner, which ``make model-check`` prints.

``rst_n`` and ``axi_rst_n`` are bounded from the pin to the synchronizer clears without clock
latency. A Liberty model cannot carry such a bound: its check arc holds the latency of the
synchronizer's clock and shows that much more slack. The path inside the block is signed off flat,
so the chip only has to meet the pin budget of 9.4 ns.

The grade's limit of 0.4 ns on clock transitions is not in the models, whose clock pins carry the
data limit of 1.0 ns. The chip must drive ``clk`` and ``axi_clk`` within 0.4 ns.

The SDC files are written with the slow corner's derates (late 1.092 on cells). At the typical
and fast corners the late derate on data cells is 1.05, and 1.092 stays on clock cells. The port
delays refer to register clock pins inside the block, so the SDC is read with the block's netlist.

Release 1.1
-----------

Release 1.1 is release 1.0 with metal-only change 1 (interface specification,
section Revisions): a CTRL write with COMMIT or RESTART set no longer writes
ENABLE, and INFO reads REVISION 1 in bits 23 to 16. The base layers, the pins,
the outline and the clock trees are those of release 1.0. The change uses
three spare gates and routes 13 nets again on Metal1 to Metal3. Metal4 and
Via3 lose the release wire of one of those nets, and Via4 and every layer above
it are unchanged.

The chip replaces the GDS, the two netlists, the SPEF files and the three
timing models (``views/release_1.1``). The abstract ``views/dorado_bf.lef``
is byte for byte that of release 1.0, and ``make eco1-lef`` at tag v1.1 checks it. The
functional SDC is unchanged, and the shift SDC names another reference
register for the same port delays.

Only the setup checks of three data inputs moved by more than 10 ps in the
models, because their paths now pass the spare gates and about 350 um of new
wire. The largest change of every other arc is 8.7 ps (``s_axi_wstrb[0]``
hold) at the slow corner, and the clock insertion delays moved by at most
1.4 ps.

==================== ============ ============ ============
Setup check          Slow         Typical      Fast
==================== ============ ============ ============
``s_axi_wdata[0]``   +0.88 ns     +0.49 ns     +0.28 ns
``s_axi_wdata[1]``   +0.35 ns     +0.20 ns     +0.11 ns
``s_axi_wdata[2]``   +1.05 ns     +0.60 ns     +0.37 ns
==================== ============ ============ ============

The figures are the largest change of any table entry of the arc
(``make eco1-model-diff`` at tag v1.1). The inputs keep their port budget, and the model
check passes on all 48 figures.

Release 2.0
-----------

Release 2.0 is a base-layer revision for power (specification, section
Power). Its function, registers, pins, outline and clock structure are those
of release 1.1, and INFO reads REVISION 1 (interface specification, section
Revisions). For the chip it changes the following.

* Power: 36.29 mW in the running window, against 41.47 mW, and 31.75 mW over
  the whole workload run, against 36.54 mW (section Power).
* IR share: the block's worst drop is 1.40 mV on VDD (0.117%) and 0.80 mV on
  VSS (0.067%), against 1.09 and 0.97 mV, so the chip keeps 1.883% of the 2%.
* Insertion delays (section Clocks): ``clk`` arrives 14 to 17 ps earlier
  and ``axi_clk`` 30 to 90 ps later than in release 1.1, which the chip's
  tree must follow.
* Timing models: every arc was written again from the new layout. The arcs
  that moved by 10 ps or more are listed in ``views/changes_from_1.1``
  (``eco/model_diff.py`` against the models of tag v1.1): 1,955 of 2,150
  tables at the slow corner, 1,825 at typical and 1,714 at fast. The largest
  are the ``axi_clk`` minimum period (1.90 ns at slow), the setup of
  ``s_axi_wdata[0]`` (1.42 ns) and the clock-to-output of ``det_beam[2]``
  (0.87 ns). Every port keeps its budget, and the model check passes.
* Abstract: ``views/dorado_bf.lef`` keeps every pin shape, layer and blockage
  of release 1.1. Only the pins' antenna figures changed.
* Spare cells: 54 groups with a flop each, in place of 57 groups without.

The chip replaces the GDS, both netlists, the SPEF files, the abstract, the
three timing models and the SDC files as ``make views`` writes them.

Release 3.0
-----------

Release 3.0 is a base-layer revision that adds the 135 MHz speed grade
(specification, section Speed grades). Its RTL, function, registers, pins,
outline and clock structure are those of release 2.0, and INFO reads REVISION
1. The same layout is signed off at 135 MHz and 117.5 MHz. For the chip it
changes the following.

* Clocks: ``clk`` may run at 135 MHz with ``axi_clk`` at 67.5 MHz on parts
  that pass that grade at test. The insertion delays moved by 13 ps or less
  (section Clocks).
* Power: 41.80 mW at 135 MHz and 36.39 mW at 117.5 MHz in the running
  window, against release 2.0's 36.29 mW (section Power). A chip that
  budgeted from release 2.0's notes must take release 3.0's figures.
* IR share: 0.085% on VDD and 0.078% on VSS at 135 MHz (section Power).
* Timing models: every arc was written again from the new layout, since every
  path was sized again for 7.407 ns. The arcs that moved by 10 ps or more are
  listed in ``views/changes_from_2.0`` (``eco/model_diff.py`` against the
  models of tag v2.0): 1,903 of 2,150 tables at the slow corner, 1,739 at
  typical and 1,538 at fast. The largest are the setup of ``s_axi_wdata[9]``,
  which fell by 1.79 ns at the slow corner, and the minimum period of
  ``clk``, which fell from 8.08 to 7.20 ns. The latest ``clk`` insertion
  grew by 36 ps. Every port keeps its budget at both grades, and the model
  check passes.
* Shift-mode timing models are new, with the ``scan_in`` and ``scan_out``
  arcs, and the functional SDC is given for each grade (section Views).
* Fill: the chip's fill takes 73 ps of setup slack inside the block, which
  the block keeps at both grades (section Metal fill).

The chip replaces the GDS, both netlists, the SPEF files, the abstract, the
timing models and the SDC files as ``make views`` writes them, and times the
scan shift with the shift models.
