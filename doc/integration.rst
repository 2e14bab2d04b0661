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

Every layout names its cell ``dorado_bf`` in all its views. The 4:1 part's views are committed in
``views/``, the compact part's in ``views/compact/`` and the memory derivative's in
``views/1024x64/``. A chip library must therefore take the views of one layout only and never load
two of these sets together.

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

Memory self-test
----------------

From release 6.0 the block tests its own SRAMs when MEMTEST (offset 0x00C) is
written with START (interface specification, section Memory self-test). The
test runs March C- with two backgrounds over every word of every bank through
the macros' functional ports, and gives a fail bit per bank. It needs no pin,
clock or mode of its own, and the macros' BIST ports stay unused. A driver
first reads INFO: REVISION 2 or more has MEMTEST, and on an earlier release
offset 0x00C answers ``SLVERR``.

A test can only run while the block is idle. START is refused, with REFUSED
set, while ENABLE is 1, while a snapshot is held (STATUS.BUSY), while the core
is in reset, while a test runs and in scan mode.

Production test and power-on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same sequence serves the tester and the chip's boot code:

1. Release both resets and write CTRL with ENABLE 0. Wait until STATUS reads
   BUSY 0 and CORE_RESET 0.
2. Write MEMTEST with START and CHECK (0x3). Read MEMTEST until DONE is 1.
   Every BANK_FAIL bit of the layout and FAIL must be 1 (MEMTEST reads 0x0000FF1A on the
   4:1 and compact layouts, 0x00000F1A on the memory
   derivative), which shows that each bank's test path and fail bit work. A
   bank whose bit stays 0 has a broken test path, and the test's result for
   it cannot be trusted.
3. Write MEMTEST with START alone (0x1). Read MEMTEST until DONE is 1. FAIL 0
   and BANK_FAIL 0 pass the memory. A set bit names the failing bank, as the
   specification numbers the banks.
4. Program the registers, COMMIT and set ENABLE as usual.

REFUSED 1 after a START means that the block was not idle, and the START must
be repeated once the cause is cleared. Each test takes 122,886 ``clk`` cycles
from the write that starts it, on every layout:

============================== ============ ============
Layout                         135 MHz      117.5 MHz
============================== ============ ============
4:1 layout                     0.910 ms     1.046 ms
compact derivative             0.910 ms     not sold
memory derivative              0.910 ms     not sold
============================== ============ ============

A power-on check with CHECK and the real test takes twice that, 1.82 ms at
135 MHz. A core reset stops a test and clears its result, and an AXI reset
alone neither stops nor changes it.

After a test every word holds the checkerboard of its second background
(``{~L, L}`` with ``L`` = 0x55555555 at even addresses and 0xAAAAAAAA at odd
ones), and after a stopped test the banks it reached hold undefined words.
Neither reaches the detector, because every snapshot writes each word of its
buffer before it reads it, and both buffers are free when a test ends.

Power and supply current in test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a test the passes are idle and one SRAM access is made in every cycle, on
the two banks of one buffer in turns, against about 0.19 accesses a cycle
spread over all banks in function. The SRAM power comes from the Liberty's
read and write energies at the typical corner (5 reads and 10 half-word writes
in every 15 accesses), because the sign-off power figure counts only a small
share of the SRAMs' access energy. The logic's power comes from a netlist
simulation of a test on each routed layout, over 30,000 cycles inside it, at
the typical corner with extracted wires (``make power-test``).

=================================== ============ ============ ============ ============
Figure, typical corner              4:1, 135 MHz 4:1, 117.5   compact,     memory,
                                                 MHz          135 MHz      135 MHz
=================================== ============ ============ ============ ============
logic, all classes                  11.34 mW     9.87 mW      11.27 mW     10.01 mW
of which the test's own flops       0.35 mW      0.31 mW      0.35 mW      0.33 mW
SRAM, Liberty energies              10.31 mW     8.97 mW      10.31 mW     14.12 mW
total in test                       21.64 mW     18.84 mW     21.57 mW     24.13 mW
current from 1.2 V                  18.0 mA      15.7 mA      18.0 mA      20.1 mA
=================================== ============ ============ ============ ============

The 117.5 MHz column scales the 135 MHz run's switching by the clock, since
the activity is zero-delay. The clock tree draws most of the logic's share, as
in function. The test's own flops are named cells only, so their combinational
logic is counted with the rest. A test draws about half the power of the
running window in function (section Power), and its SRAM share is more than
five times the function's estimate. The figures come from runs of ``make
power-test`` on the routed layouts of commit 2785a7f (runs record, row
165).

IR drop in test
~~~~~~~~~~~~~~~

``make ir-test`` runs the static IR drop with the two banks under test at the
test's SRAM power, on top of the sign-off power of the rest of the block, for
every buffer of each layout, and fails above 2% per rail.

============================ ================ ================ =========================
Layout and grade             VDD / VSS worst  Worst pair       Added at its macros
============================ ================ ================ =========================
4:1, 135 MHz                 0.479% / 0.406%  bank 2+3         0.176 mV
4:1, 117.5 MHz               0.417% / 0.353%  bank 2+3         0.153 mV
compact, 135 MHz             1.270% / 1.051%  bank 0+1         0.219 mV
memory derivative, 135 MHz   0.324% / 0.468%  bank 2+3         0.259 mV
============================ ================ ================ =========================

The worst point of each rail lies at a strong clock driver in every case and
does not move with the bank under test.

The figures of this analysis are the layout tool's, which gives drops about
four to seven times the sign-off command's for the same power, so they bound
the test's share rather than replace the sign-off IR drop of each layout.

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

Compact derivative
------------------

Release 4.0 adds the compact derivative, a second layout of release 3.0's RTL
and synthesized netlist for the chip of the compact sonar head (specification,
section Compact derivative). Its function, registers, port budgets, drive and
load rules, resets and scan mode are those of release 3.0. The derivative is
sold and signed off at the 135 MHz grade only, with the 135 MHz constraints,
and its sign-off at commit d37c34b passed all 30 checks that apply
(``signoff/dorado_bf_compact.toml``). It has the same 8 scan chains of 838 or
839 flops, but they are stitched in the compact placement, so scan patterns
must be generated from the compact netlist.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2487.36 x 1243.62 um, with its origin at 0, 0, against 3931.20 x
982.80 um for the 4:1 part. Every pin group keeps its edge and layer, but
every pin has moved, so the compact part is not pin compatible with the 4:1
part. The table gives the pin centres of the routed layout. A signal pin is
0.2 by 1.0 um and reaches the die edge. ``clk`` lies at the height of the
lower channel and ``axi_clk`` two rows below it, as in the 4:1 part.

=================== ======= ========= ============================== ==============================
Pins                Edge    Layer     Compact part (um)              4:1 part (um)
=================== ======= ========= ============================== ==============================
``chan_*``, 393     north   Metal2    x 1065.60 to 1661.28           x 867.84 to 3063.36
``det_*``, 47       south   Metal2    x 1265.76 to 1461.12           x 1580.64 to 2350.56
``scan_*``, 18      west    Metal3    y 14.70 to 126.42              y 17.64 to 233.10
``axi_rst_n``       west    Metal3    y 358.68                       y 468.30
``axi_clk``         west    Metal5    y 368.34                       y 481.74
``clk``             west    Metal5    y 375.90                       y 489.30
``rst_n``           west    Metal3    y 391.02                       y 500.64
``s_axi_*``, 106    west    Metal3    y 725.76 to 1229.76            y 532.56 to 969.36
``VDD``             core    TopMetal1 33 straps, x 23.68 to 2442.88  52 straps, x 23.68 to 3879.28
``VSS``             core    TopMetal1 32 straps, x 61.48 to 2405.08  52 straps, x 61.48 to 3917.08
=================== ======= ========= ============================== ==============================

The supply straps are 2.2 um wide and run north to south over the core at a
pitch of 75.6 um, each ``VSS`` strap 37.8 um east of a ``VDD`` strap. As in
the 4:1 part, the abstract blocks Metal1 to TopMetal1 over the whole block,
and TopMetal2 is left to the chip.

Clocks
~~~~~~

The clock rules of section Clocks hold at 135 MHz. The chip's tree is
balanced to the compact part's own insertion delays, since those of the 4:1
part do not apply. The sign-off rows are the mean of the early and late
arrival with the grade's derates in force (late 1.092 on clock cells and 1.05
on nets, early 0.95). The layout flow's clock report leaves the derates out,
as the release 3.0 table does, and it alone gives the SRAM branch, which the
sign-off's clock figures leave out.

========= ========== ========================= ========================== ====================
Corner    Basis      ``clk`` registers, mean   ``axi_clk`` registers,     SRAM branch
                                               mean
========= ========== ========================= ========================== ====================
slow      sign-off   1.614 ns (latest 1.801)   1.550 ns (1.213 to 1.637)  not timed
slow      flow       1.568 ns (latest 1.728)   1.540 ns (1.199 to 1.617)  0.791 to 0.847 ns
typical   sign-off   1.026 ns (latest 1.154)   0.975 ns (0.764 to 1.034)  not timed
fast      sign-off   0.691 ns (latest 0.780)   0.655 ns (0.521 to 0.695)  not timed
fast      flow       0.665 ns (latest 0.741)   0.656 ns (0.511 to 0.693)  0.345 to 0.372 ns
========= ========== ========================= ========================== ====================

``axi_clk`` reaches its registers ahead of ``clk`` on this layout, by 64 ps at
the slow corner at sign-off (28 ps in the flow's report), where the 4:1 part
has it behind. On the flow's reports of the two layouts, ``clk`` arrives
0.143 ns earlier than on the 4:1 part at the slow corner and ``axi_clk``
0.280 ns earlier. The SRAM branch is the earliest arrival of ``clk``, and in
the flow's report it leads the registers of each bank by 0.759 to 0.848 ns at
the slow corner. As for release 3.0, the timing models carry the earliest and
latest arrival as their clock tree arcs.

At sign-off the worst setup slack is 0.183 ns (slow corner) and the worst hold
slack 0.131 ns (fast corner).

Power
~~~~~

The sign-off power figure has the basis of section Power: the typical corner,
functional mode, extracted wires and the zero-delay activity of the workload in
the running window at 7.407 ns. The SRAM estimate is release 3.0's 468.8 nJ a
snapshot at the same period, since the RTL and the workload are unchanged.

=================================== ================== ==================
Figure                              Compact, 135 MHz   3.0, 135 MHz
=================================== ================== ==================
sign-off, running window            41.610 mW          41.801 mW
grade's power goal                  44.67 mW           44.67 mW
SRAM accesses, estimate             1.93 mW            1.93 mW
=================================== ================== ==================

The compact part draws 0.19 mW less than release 3.0 and stays 3.06 mW within
the goal. With the SRAM estimate it draws about 36.3 mA from 1.2 V in the
running window at the typical corner. The corner estimates of section Power
(``make compact-power-corners``) give 50.8 mW at the fast corner (the sign-off
figure times the flow's fast-to-typical ratio of 1.222) and 0.070 mW of leakage
at the slow corner, against 51.0 mW and 0.070 mW for release 3.0 at 135 MHz.

The supplies enter on the TopMetal1 straps of the pin table. The block's share
of the 2% static IR drop was measured at sign-off from those pins on the
workload.

====== ================== ====================================
Rail   Block's drop       Left to the chip at the block's pins
====== ================== ====================================
VDD    2.96 mV (0.246%)   1.754% (21.0 mV)
VSS    1.57 mV (0.131%)   1.869% (22.4 mV)
====== ================== ====================================

The block's drop on ``VDD`` is about three times release 3.0's 1.02 mV. Its
worst point lies at the ``clk`` spine driver ``clk_spine_31`` (1674.68,
824.49 um), and that of ``VSS`` at ``clk_branch_2`` (1058.16, 336.03 um).

Metal fill
~~~~~~~~~~

The chip fills over the compact part as section Metal fill gives. The density
tables are measured on the compact layout's routed GDS by ``make
compact-density-table``.

.. include:: generated/density_compact.rst

With fill at 0.42 um from every wire, the insertion delays of the compact part
grew as follows (``make compact-fill-margin``, on a copy of the routed
database):

=============================== ================ ================
Figure                          Slow corner      Fast corner
=============================== ================ ================
``clk`` registers, mean         +55 ps           +18 ps
``axi_clk`` registers, mean     +31 ps           +9 ps
SRAM branch                     +28 to +46 ps    +11 to +16 ps
``clk`` registers, spread       +13 ps           +5 ps
=============================== ================ ================

The allowance of 70 ps on the insertion delays that section Metal fill asks of
the chip covers the compact part too. Inside the block the fill takes 77 ps of
setup slack at the slow corner and 13 ps at the fast corner, and hold gains 1
and 3 ps. The signed-off setup slack of 0.183 ns covers it, and the fill
margin run leaves 0.055 ns of setup slack at the slow corner with the fill.
``axi_clk`` then leads ``clk`` by 89 ps at the slow corner, within the 150 ps
that the block allows between the two trees.

Spare cells
~~~~~~~~~~~

The compact part holds 440 spare cells in 55 groups, with the cells of section
Spare cells. The groups stand along the middle of five bands, named ``south``,
``lower``, ``middle``, ``upper`` and ``north`` in the instance names
(``spare_lower_4_mux2``). The table below is built from the compact layout's
routed DEF by ``make compact-spare-table``.

.. include:: generated/spares_compact.rst

Views
~~~~~

``make compact-views`` writes the views of the compact layout into
``build/views_compact`` with the file names of section Views. There is one
functional SDC, for the 135 MHz grade. The abstract and the six timing models
are committed in ``views/compact/``. Their cell is ``dorado_bf``, as in the
views of the 4:1 part (``views/``) and of the memory derivative
(``views/1024x64/``), so a chip library that uses the compact part must take
every view from ``views/compact/`` and ``build/views_compact`` and load no
other set with them.

==================================== ======================== =====================================
File                                 Folder                   Contents
==================================== ======================== =====================================
``dorado_bf.lef``                    ``views/compact/``       abstract, outline 2487.36 x 1243.62 um
``dorado_bf_slow.lib`` (and typ,     ``views/compact/``       timing model of the functional mode
fast)                                                         at each corner
``dorado_bf_shift_slow.lib`` (and    ``views/compact/``       timing model of the shift mode at
typ, fast)                                                    each corner
``dorado_bf_func_135.sdc``,          ``build/views_compact/`` functional and shift constraints,
``dorado_bf_shift.sdc``                                       written whole by the timer
``dorado_bf.gds``                    ``build/views_compact/`` the merged GDS
``dorado_bf.v``, ``dorado_bf.lvs.v`` ``build/views_compact/`` netlists without and with fill cells
``dorado_bf.slow.spef`` (and typ,    ``build/views_compact/`` parasitics at each corner
fast)
==================================== ======================== =====================================

The notes of section Views on derates, port budgets, reset bounds and clock
transitions hold for the compact models unchanged.

Memory derivative
-----------------

Release 5.0 adds the memory derivative, level ``dorado_bf_1024x64``, a third
layout of release 3.0's function for a chip that asks for less macro area
(specification, section Memory derivative). Its corner turn holds four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs in place of eight 512x64, and the
layout is built with ``LAYOUT=1024x64`` (``make 1024x64-<target>``). The
derivative has a synthesized netlist of its own, with 37,425 cells and 6,271
flops. Its ports, registers, port budgets, latencies and scan mode are those of
release 3.0. It is sold and signed off at the 135 MHz grade only, with the
135 MHz constraints, and its sign-off at commit a932f57 passed all 30 checks
that apply (``signoff/dorado_bf_1024x64.toml``). Every flop of its netlist is
on one of 8 scan chains of 783 or 784 flops, stitched in the derivative's own
placement, so scan patterns must be generated from the derivative's netlist.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3734.64 x 933.66 um, with its origin at 0, 0, against 3931.20 x
982.80 um for the 4:1 part. Every pin group keeps its edge and layer, but every
pin has moved, so the memory derivative is pin compatible with neither the 4:1
part nor the compact part. The table gives the pin centres of the routed layout
as ``views/1024x64/dorado_bf.lef`` places them, and ``scripts/row_crossings.py``
prints the same spans. A signal pin is 0.2 by 1.0 um and reaches the die edge.
The clock and reset pins lie at the height of the clock trunk in the south band,
below the macro row, with ``axi_clk`` two rows below ``clk``.

=================== ======= ========= ============================== ==============================
Pins                Edge    Layer     Memory derivative (um)         4:1 part (um)
=================== ======= ========= ============================== ==============================
``chan_*``, 393     north   Metal2    x 1008.96 to 2955.36           x 867.84 to 3063.36
``det_*``, 47       south   Metal2    x 1641.12 to 2323.20           x 1580.64 to 2350.56
``scan_*``, 18      west    Metal3    y 17.22 to 223.02              y 17.64 to 233.10
``axi_rst_n``       west    Metal3    y 246.54                       y 468.30
``axi_clk``         west    Metal5    y 262.50                       y 481.74
``clk``             west    Metal5    y 270.06                       y 489.30
``rst_n``           west    Metal3    y 278.88                       y 500.64
``s_axi_*``, 106    west    Metal3    y 498.96 to 920.22             y 532.56 to 969.36
``VDD``             core    TopMetal1 49 straps, x 23.68 to 3652.48  52 straps, x 23.68 to 3879.28
``VSS``             core    TopMetal1 49 straps, x 61.48 to 3690.28  52 straps, x 61.48 to 3917.08
=================== ======= ========= ============================== ==============================

The supply straps are 2.2 um wide and run north to south over the core at a
pitch of 75.6 um, each ``VSS`` strap 37.8 um east of a ``VDD`` strap. As in
the 4:1 part, the abstract blocks Metal1 to TopMetal1 over the whole block,
and TopMetal2 is left to the chip.

Clocks
~~~~~~

The clock rules of section Clocks hold at 135 MHz. The chip's tree is balanced
to the derivative's own insertion delays, which are about 0.7 ns larger than
those of the 4:1 part at the slow corner, because the registers' delay chain
has nine stages to give the SRAM clock its lead. At sign-off the slow corner's
means are 2.479 ns for ``clk`` and 2.499 ns for ``axi_clk``, against 1.779 and
1.828 ns for release 3.0 at 135 MHz. As in the compact part's table, the
sign-off rows carry the grade's derates, and the flow's clock report leaves
them out and alone gives the SRAM branch.

========= ========== ========================= ========================== ====================
Corner    Basis      ``clk`` registers, mean   ``axi_clk`` registers,     SRAM branch
                                               mean
========= ========== ========================= ========================== ====================
slow      sign-off   2.479 ns (latest 2.616)   2.499 ns (2.123 to 2.635)  not timed
slow      flow       2.417 ns (latest 2.539)   2.483 ns (2.115 to 2.558)  0.579 to 0.701 ns
typical   sign-off   1.591 ns (latest 1.699)   1.577 ns (1.336 to 1.683)  not timed
fast      sign-off   1.092 ns (latest 1.178)   1.077 ns (0.919 to 1.126)  not timed
fast      flow       1.048 ns (latest 1.112)   1.068 ns (0.907 to 1.102)  0.271 to 0.372 ns
========= ========== ========================= ========================== ====================

At sign-off ``axi_clk`` reaches its registers 20 ps behind ``clk`` at the slow
corner (67 ps in the flow's report), as on the 4:1 part, and 14 and 16 ps
ahead of it at the typical and fast corners. The port registers lie within
0.360 ns of the mean arrival of ``clk`` and 0.300 ns of that of ``axi_clk`` at
the slow corner, and the worst clock transition at a register is 142.05 ps at
the typical corner. The SRAM branch is the earliest arrival of ``clk``, and as
for release 3.0 the timing models carry the earliest and latest arrival as
their clock tree arcs.

At sign-off the worst setup slack is 0.160 ns (slow corner, on bank 2's read)
and the worst functional hold slack 0.110 ns (fast corner). The removal check
of ``rst_n`` in shift mode keeps 0.094 ns at the fast corner.

SRAM clock lead
~~~~~~~~~~~~~~~

At the slow corner the 1024x64's access is longer than the period, so each
bank's read into its bank output register takes one period plus the SRAM clock
lead. The lead is the mean clock arrival at a bank's registers less the arrival
at its SRAM clock pin, without derates, as the flow's clock report gives it.
The table gives each bank's lead and its worst read and SRAM input slacks at
sign-off at the slow corner (``make 1024x64-bank-reads``, on the sign-off's
extraction). The lead needed for the fill goal of 0.13 ns is the bank's lead
less its read slack, plus the goal.

====== ============== ============== ============== ============== ==============
Bank   Lead, slow     Lead, fast     Read slack     Input slack    Lead needed
       (ns)           (ns)           (ns)           (ns)           (ns)
====== ============== ============== ============== ============== ==============
0      1.907          0.812          0.516          1.149          1.52
1      1.795          0.723          0.240          3.282          1.69
2      1.748          0.684          0.160          3.922          1.72
3      1.757          0.686          0.209          2.691          1.68
====== ============== ============== ============== ============== ==============

The SRAM branch reaches the east banks last, so they lead least. No bank needs
more than 1.72 ns, and the SRAM inputs keep the goal up to a lead of 2.9 ns
(bank 0's lead plus its input slack, less the goal). ``make
1024x64-check-clocks`` therefore holds the routed lead at the slow corner to
1.72 to 2.9 ns. The lead lies wholly inside the block, and the chip sees it
only through the insertion delays of subsection Clocks.

Power
~~~~~

The sign-off power figure has the basis of section Power at 7.407 ns. The
SRAM estimate is taken from the kit's typical Liberty of each macro
(``RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib`` and that of the
512x64), for the 4,096 half-word writes and 2,048 reads of a snapshot of 32,768
cycles. Each energy is the ``rise_power`` entry of the ``internal_power`` group
of ``A_CLK`` under the condition in the table, whose ``fall_power`` entry is 0.

===================================== ============================ ============ ============
Figure                                ``A_CLK`` condition          512x64       1024x64
===================================== ============================ ============ ============
write                                 ``A_MEN & A_WEN & !A_REN``   80.0 pJ      110.9 pJ
read                                  ``A_MEN & !A_WEN & A_REN``   68.9 pJ      91.8 pJ
a snapshot                                                         468.8 nJ     642.4 nJ
SRAM accesses, estimate at 7.407 ns                                1.93 mW      2.65 mW
===================================== ============================ ============ ============

The sign-off figure counts only 0.233 mW in the SRAM macros, so the estimate
stands beside it as in section Power.

=================================== ====================== ==================
Figure                              Memory derivative,     3.0, 135 MHz
                                    135 MHz
=================================== ====================== ==================
sign-off, running window            40.785 mW              41.801 mW
registers                           15.136 mW              15.622 mW
logic                               16.887 mW              17.050 mW
clock tree and clock gates          8.529 mW               8.975 mW
SRAM macros                         0.233 mW               0.154 mW
grade's power goal                  44.67 mW               44.67 mW
SRAM accesses, estimate             2.65 mW                1.93 mW
fast corner, estimate               49.87 mW               51.0 mW
slow corner, leakage, estimate      0.0672 mW              0.070 mW
=================================== ====================== ==================

The classes are those of the sign-off's power figures. The derivative draws
1.02 mW less than release 3.0, mostly in the registers and their clock, since
it has 440 fewer flops, and stays 3.89 mW within the goal. With the SRAM
estimate, 0.72 mW larger than release 3.0's, it draws about 36.2 mA from 1.2 V
in the running window at the typical corner. The corner estimates are those of
section Power (``make 1024x64-power-corners``), and the fast corner's is the
sign-off figure times the flow's fast-to-typical ratio of 1.223.

The supplies enter on the TopMetal1 straps of the pin table, 49 pin shapes per
rail. The block's share of the 2% static IR drop was measured at sign-off from
those pins on the workload.

====== ================== ====================================
Rail   Block's drop       Left to the chip at the block's pins
====== ================== ====================================
VDD    0.91 mV (0.076%)   1.924% (23.1 mV)
VSS    0.97 mV (0.081%)   1.919% (23.0 mV)
====== ================== ====================================

The worst point of ``VDD`` lies at the inverter ``_36243_`` in the south band
(2031.25, 219.57 um), and that of ``VSS`` at the SRAM branch's buffer
``sram_clock_spine`` (120.24, 223.41 um). Release 3.0's drops at 135 MHz are
1.02 mV on ``VDD`` and 0.93 mV on ``VSS``.

Metal fill
~~~~~~~~~~

The chip fills over the memory derivative as section Metal fill gives. The
density tables are measured on the derivative's routed GDS by ``make
1024x64-density-table``.

.. include:: generated/density_1024x64.rst

With fill at 0.42 um from every wire, the insertion delays of the memory
derivative grew as follows (``make 1024x64-fill-margin``, on a copy of the
routed database):

=============================== ================ ================
Figure                          Slow corner      Fast corner
=============================== ================ ================
``clk`` registers, mean         +83 ps           +27 ps
``axi_clk`` registers, mean     +27 ps           +8 ps
SRAM branch                     +34 to +41 ps    +13 to +19 ps
``clk`` registers, spread       +20 ps           +13 ps
=============================== ================ ================

The ``clk`` mean grows by more than the allowance of 70 ps that section Metal
fill asks of the chip, so for this part the chip must allow at least 83 ps on
the block's insertion delays at the slow corner. Inside the block the fill
takes 124 ps of setup slack at the slow corner and 18 ps at the fast corner,
and hold gains 12 and 1 ps. That is more than the 73 ps of the 4:1 part and
the 77 ps of the compact part, because the fill slows the longer clock tree and
widens the spread of the ``clk`` registers. The configuration therefore holds a setup goal of 0.13 ns, which
the signed-off 0.160 ns meets, and the fill margin run leaves 0.040 ns of setup
slack at the slow corner with the fill. ``axi_clk`` then leads ``clk`` by 35 ps
at the slow corner, within the 150 ps that the block allows between the two
trees.

Spare cells
~~~~~~~~~~~

The memory derivative holds 408 spare cells in 51 groups, with the cells of
section Spare cells. The groups follow the load of each region, by its share of
the standard-cell area. The south band has 26, the north band 18, and the
middle band, which is the registers' strip beside the macro row, has 7. The
instance names give the band, the group and the cell (``spare_south_25_mux2``).
The table below is built from the derivative's routed DEF by ``make
1024x64-spare-table``.

.. include:: generated/spares_1024x64.rst

Within a band the groups stand where equal shares of its cells lie, so the
east end of the south band is about 700 um from the nearest group.

Views
~~~~~

``make 1024x64-views`` writes the views of the memory derivative into
``build/views_1024x64`` with the file names of section Views. There is one
functional SDC, for the 135 MHz grade. The abstract and the six timing models
are committed in ``views/1024x64/``. Their cell is ``dorado_bf``, as in the
views of the 4:1 part (``views/``) and of the compact part
(``views/compact/``), so a chip library that uses the memory derivative must
take every view from ``views/1024x64/`` and ``build/views_1024x64`` and load no
other set with them.

==================================== ======================== =====================================
File                                 Folder                   Contents
==================================== ======================== =====================================
``dorado_bf.lef``                    ``views/1024x64/``       abstract, outline 3734.64 x 933.66 um
``dorado_bf_slow.lib`` (and typ,     ``views/1024x64/``       timing model of the functional mode
fast)                                                         at each corner
``dorado_bf_shift_slow.lib`` (and    ``views/1024x64/``       timing model of the shift mode at
typ, fast)                                                    each corner
``dorado_bf_func_135.sdc``,          ``build/views_1024x64/`` functional and shift constraints,
``dorado_bf_shift.sdc``                                       written whole by the timer
``dorado_bf.gds``                    ``build/views_1024x64/`` the merged GDS
``dorado_bf.v``, ``dorado_bf.lvs.v`` ``build/views_1024x64/`` netlists without and with fill cells
``dorado_bf.slow.spef`` (and typ,    ``build/views_1024x64/`` parasitics at each corner
fast)
==================================== ======================== =====================================

The notes of section Views on derates, port budgets, reset bounds and clock
transitions hold for the memory derivative's models unchanged.

Release 6.0
-----------

Release 6.0 is a base-layer revision of all three layouts that adds the memory
self-test (section Memory self-test). Every layout keeps its outline, pin list,
pin placement, clocks, port budgets and scan mode, and INFO reads REVISION 2.
While no test runs, every port behaves as in release 2.0 on every cycle
(``make lockstep``), apart from INFO's REVISION and an access to offset 0x00C,
which now returns ``OKAY``. For the chip it changes the following.

* Registers: MEMTEST at 0x00C. A driver that reads REVISION 2 can run the
  test at boot, and every earlier driver keeps working, since it never
  touches 0x00C.
* Pins: each abstract keeps release 5.0's 570 pins in name, layer and shape
  (``make lef-pins`` on each layout's abstract), so the chip's routing to the
  block stands. The abstracts, timing models, netlists, SPEF and GDS are new
  and replace release 5.0's.
* Scan: every netlist has 85 more flops (77 on the memory derivative) on the
  same 8 chains, now of 849 or 850 flops on the 4:1 layout, so scan patterns
  must be generated again from release 6.0's netlists.
* Power: 43.19 mW at 135 MHz and 37.60 mW at
  117.5 MHz in the running window on the 4:1 layout, 42.34 mW on the
  compact layout and 42.12 mW on the memory derivative, against
  release 5.0's 41.80, 36.39, 41.61 and 40.79 mW. A budget built on release
  5.0's figures must take these, and the test's figures of section Memory
  self-test for boot and production test.
* IR share: 0.111% / 0.086% (VDD / VSS) at 135 MHz on the 4:1 layout,
  0.137% / 0.132% on the compact layout and 0.105% / 0.093% on the memory
  derivative, from the sign-off runs of commit c600959.
* Spare cells: every register stands within 300 um of a spare flop (section
  Spare cells and each derivative's).
* Fill: the chip's fill takes 69 ps of setup slack on the 4:1 layout, 94 ps on
  the compact layout and 12 ps on the memory derivative, and each layout keeps
  more than that (section Metal fill).


After release 6.0
-----------------

Two corrections follow release 6.0 on all three layouts. No release has been
tagged for them. Every layout keeps release 6.0's outline, pins (``make
lef-pins`` on each abstract), clocks, port budgets and scan chains. For the
chip they change the following.

* Registers: COMMIT_PENDING reads 1 while the core is in reset and after it,
  until the next snapshot start (interface specification, section
  Registers). A driver that polls the bit after a core reset waits for a
  snapshot start, whatever it committed before the reset.
* Clocks: every pin of both clock networks stays within the grade's 0.4 ns
  at every corner in both modes (``make clock-transition``, worst 0.300 ns on
  the 4:1 layout, 0.220 ns on the compact layout and 0.281 ns on the memory
  derivative at the slow corner). On the 4:1 layout and the memory derivative
  the SRAM branch now drives its taps from a repeater in the middle of its
  line, so the SRAM clock arrives later and nearly at once at every bank. The
  timing models' early ``clk`` insertion, which is that branch, is 0.895,
  0.561 and 0.371 ns at the slow, typical and fast corners on the 4:1 layout
  (release 3.0: 0.558, 0.348 and 0.234 ns) and 0.844, 0.532 and 0.354 ns on the memory
  derivative, and the late insertion is 1.904, 1.179 and 0.758 ns on the 4:1
  layout, 1.760, 1.077 and 0.685 ns on the compact layout and 2.751, 1.709 and 1.138 ns on
  the memory derivative (``make model-check`` in a clean checkout of
  5c198bf). The memory derivative's registers'
  chain has eleven stages, which put the ``axi_clk`` registers 0.103 ns
  ahead of the ``clk`` registers at the slow corner.
* Views: the abstracts keep their pins, and the timing models, netlists, SPEF
  and GDS are new and replace release 6.0's. The register block's change
  alters the netlists, so scan patterns must be generated again.
* Power: 43.28 mW at 135 MHz and 37.67 mW at 117.5 MHz in the running window
  on the 4:1 layout, 43.90 mW on the compact layout and 41.66 mW on the
  memory derivative (release 6.0: 43.19, 37.60, 42.34 and 42.12 mW), each
  within its goal (44.67 mW at 135 MHz, 38.88 mW at 117.5 MHz). In the memory self-test the 4:1 layout draws 21.47 mW
  (18.69 mW at 117.5 MHz), the compact layout 21.40 mW and the memory
  derivative 24.13 mW (``make power-test``).
* Fill: the chip's fill takes 106 ps of setup slack on the 4:1 layout, 117 ps
  on the compact layout and 67 ps on the memory derivative, and each layout
  keeps more than that.
