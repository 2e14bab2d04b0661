The memory self-test, release 6.0
=================================

Release 6.0 is a base-layer revision of all three layouts that adds a March C-
test of the corner turn's SRAMs, started and read through MEMTEST (interface
specification, section Memory self-test; specification, section Memory
self-test). Ports, pins, outlines, clocks and limits are release 5.0's. This
record gives the runs of the revision, rows 142 to 187 of the runs table.
Slacks are the sign-off command's at the slow corner in functional mode
unless a row says otherwise, and "flow" marks the flow's own final report.

.. image:: layout.png
   :width: 100%

RTL and verification
--------------------

``dorado_memtest`` serves both corner turns with ``BANKS``, ``WORD_BITS`` and
``REST``. It was first written to test the 4:1 layout's banks one at a time.
The specification's review (design review, finding RV5) showed that this made
back-to-back accesses to one 512x64 macro that function never makes, so every
layout now takes a buffer's two banks in turns (``REST`` 1), with the same
122,880 access cycles. A second change made each bank's hits the functional
hits or the test's, instead of a select on ``test_active`` at every bank, with
the assertion ``a_idle_in_test`` holding that the passes are idle during a
test.

======================================================= ==================================================
Check                                                   Result
======================================================= ==================================================
block testbench, 12 runs at 7.407 ns                    all pass on both netlists' RTL, 37.9 s in all
                                                        (4:1), 33.7 s (memory derivative)
coverage, 4:1 and memory derivative                     lines 100%, branches 99.4% (343 of 345)
mutants, whole draw and control draw, both              30 of 30 and 19 of 20; the survivor is the AXI
                                                        handshake case of finding F4
``make bench-pending-selftest``                         the core_reset run fails without the reset of
                                                        ``result_pending`` (finding AD2)
``make unit-ct-memtest``, ``unit-ct-memtest-1024x64``   each fault on the first, a middle and the last bank
                                                        sets exactly its bank's bit; CHECK sets every bit
``make unit-ct-memtest-selftest``                       both runs without the fault model fail
``make lockstep``, ``make 1024x64-lockstep``            every output equal to release 2.0's on every cycle,
                                                        3 seeds, INFO's REVISION masked
``make xcheck``, ``make 1024x64-xcheck``                MEMTEST and every control output known after reset
``make model-test``                                     159 passed
======================================================= ==================================================

The block testbench was extended from the interface specification alone. It
folds a full test, a CHECK test, each refused START, START after each reset,
resets of either or both domains during a test and snapshots after tests into
its twelve runs, which take 37.9 s together on this machine against the
sign-off command's 40 s. The margin is small, and the run times are in the
testbench's notes.

Layouts
-------

The first netlist put the test's logic, guided with the corner turn, into the
4:1 layout's channel, and the global route overflowed by 689 against 145 on
release 5.0's layout (row 142). The congestion report named the centre read
register's and the bank outputs' nets in the channel's east half, and the
channel held about 800 more cells than before. Three changes followed, each
judged at global routing:

============================================================ ========= ================ ===========
Change (4:1 layout)                                          Overflow  Slack at global  Row
                                                                       route (ns, flow)
============================================================ ========= ================ ===========
test guided with the corner turn, in the channel             689       0.094            142, 144
test guided to the south band with the elevation pass        473       0.220            149
test's cells claiming their neighbours first                 386       0.020            150
test's cells after the passes' and before the corner turn's  182       0.054            151
centre read register held at the middle of the macro rows    153       0.215            158
============================================================ ========= ================ ===========

With the test's cells first, the bus multiplexers ahead of the bank registers
went south with them and pulled the azimuth pass's write buses across the
macro rows, so the order was set to the passes, then the test, then the
corner turn. The centre read register had settled at x 2480 um, east of the
macros' middle at 1962 um, so the bank outputs of the west columns ran most
of the channel's length to it. Held at the middle during global placement, each
side's two columns run half the channel. The same hold on the memory
derivative raised its overflow from 29 to 81 (row 161), because there the
register sits beside the elevation pass east of the middle, and it was not
kept.

The 4:1 layout ends at 153 against release 5.0's 145, after four attempts,
all of its overflow in the channel and none in a gap. Shifting every spare
group by one site moved the same layout's overflow by up to 18 in the spare
stage's trials, so the two figures are within the router's spread, but the
target is not met. The memory derivative's overflow is 25 to 29 against
release 5.0's 9, all in the south band under the macro row and none in a gap,
where the test's logic joins the elevation pass and the bank registers. The
compact layout's is 2 against 4. Both misses stand in ``signoff/pending`` with
their figures and causes.

The memory derivative's congestion report names two columns of gcells, at x
1606 and 2059 um in the upper 100 um of the south band, each about two tracks
over. The nets there are short ones (two to nine pins within about 100 um) of
unnamed logic beside the elevation lanes, together with the address, enable
and read registers of banks 2 and 3, which the placer had pulled west to x
1450 to 1660 um, next to the address sources that all banks share, so that
their wires run along the macro row. Four attempts, each judged at global
routing on trial folders with the committed netlist (rows 161 and 171 to 176),
none kept:

================================================================ ========= ================
Change (memory derivative)                                       Overflow  Slack at global
                                                                           route (ns, flow)
================================================================ ========= ================
as built (row 160)                                               29        0.002
centre read register held at the middle of the macro row         81        0.018
each macro's input registers held in front of their pins         39        0.043
global placement with its routability mode, no port movement     250       -0.003
placement density 0.50 in place of 0.60                          30        0.008
================================================================ ========= ================

Holding the 184 input registers at their pins took the far banks' wires off
the row, but the logic that feeds them stayed west, and the hot columns moved
east to x 2131 um (the first such run stopped in placement, since bank 3's
registers ran past the core's east edge, and the packing now pulls them back
from it). The placer takes no routability or timing aim while the ports are
left out of its model (``-skip_io``), so asking for routability there changed
nothing (row 173); the flow's placement has carried ``-timing_driven`` with
``-skip_io`` since release 1.0, and so has never been timing driven, its timing
coming from the repair stages that follow. With the ports in the model and
both aims on, the placer's own buffering put a cell on a tied-low scan output,
and scan stitching stopped (row 174). With the routability aim alone, it
swelled only the cells outside the units' guides, which hold nearly every
cell, and pushed those to the east edge. A lower density spread the same logic and moved the hot spots to
x 1872 and 2434 um. The overflow therefore follows the local wiring of the
elevation lanes' logic next to the macro pins, not one bus, and stays within
a few tracks of 29 under these changes.

The first sign-off timing of the 4:1 layout (row 154) failed one transition at
the slow corner in shift mode, 1.009 ns on a bank output's load buffer, where
the flow's estimate had it under 1 ns with its 10% margin. The routed repair
now keeps 20% (``eco_slew_margin``), and no transition fails since.

Fill cost
---------

``make fill-margin`` timed each routed layout with the chip's fill (row 162),
and ``make fill-paths`` traced the 20 worst paths with and without it, net by
net, in a copy of each database.

========================== =========== =========== =========== ===========
Layout                     Without     With fill   Cost        Release 5.0
                           fill (ns)   (ns)        (ps)        (ps)
========================== =========== =========== =========== ===========
4:1, 135 MHz               0.1761      0.1075      69          73
compact                    0.1407      0.0470      94          77
memory derivative          0.0854      0.0739      12          124
========================== =========== =========== =========== ===========

These slacks are the flow's timing with the fill, whose figures sit below the
sign-off command's. On every layout the cost sits on weak drivers of long
wires: single-strength gates, rebuffer inverters and register outputs driving
100 to 450 um. On the 4:1 layout the worst filled path is the AXI read
multiplexer (``s_axi_araddr[5]`` to ``u_regs.s_axi_rdata[11]``), where an
inverter of drive 1 on 288 um and four-input gates on 100 to 130 um add 12 to
50 ps each. On the compact layout it is lane 1 of the elevation pass, whose
operand register drives 232 um and whose partial products run through an XNOR
of drive 1 on 195 um, and 23 ps of it is a difference between the launch and
capture clock leaves. On the memory derivative the worst filled paths run from
the register slave's committed set into the configuration copies, whose
capture clocks slow more under the fill than the launch clock, so only 12 ps
show there although the data path slows by 50 to 100 ps as elsewhere.

One fix at the cause was tried on the 4:1 layout (row 163): the routed repair
raised the drivers of every net of 100 um or more on the paths within 0.1 ns
of the worst to drive 4, 13 cells. It raised the slack without fill from
0.1761 to 0.1875 ns but the slack with fill only to 0.1094 ns, a cost of
78 ps, because the worst filled path moved to a path of many short nets, so it
was not kept. Every layout keeps more setup slack at sign-off than its fill
cost, and the compact configuration's goal rose from 0.08 to 0.10 ns for its
94 ps. The fix at the cause stays open (design review, finding AD1).

Spare groups
------------

The spare stage places groups by load and by reach (specification, section
Spare cells). Every register now stands within 300 um of a spare flop, in x
plus y between centres:

==================== ============= ============ ========= ===================
Layout               Groups, load  Farthest     Area      Release 5.0's
                     and reach     register     (um2)     farthest
                                   (um)
==================== ============= ============ ========= ===================
4:1                  57 + 5        281.7        8,661.95  319.3 um, 54 groups
compact              56 + 5        279.9        8,522.24  330.8 um, 55 groups
memory derivative    53 + 5        269.1        8,103.11  793.0 um, 51 groups
==================== ============= ============ ========= ===================

The first spare stage on the new netlist stopped on the 4:1 layout (row 148),
because a group at the west end of the channel, beyond the macros, settled out
of the channel's rows after legalization. As on the compact layout, a channel
spare may now settle up to 40 um beyond its channel where no macro edge bounds
it.

Power and IR drop in test
-------------------------

``make power-test`` simulated a whole test on each routed netlist (463 to
550 s) and took the power of 30,000 cycles inside it at the typical corner,
with the SRAMs' power from their Liberty energies (row 165):

============================ ============ ============ ============ ============
Figure (mW)                  4:1, 135 MHz 4:1, 117.5   compact      memory
                                          MHz          135 MHz      135 MHz
============================ ============ ============ ============ ============
sequential                   1.951        1.699        1.994        1.586
combinational                1.687        1.469        1.298        1.484
clock                        7.697        6.699        7.976        6.940
the test's named cells       0.353        0.307        0.349        0.326
SRAM, Liberty energies       10.305       8.970        10.305       14.118
total in test                21.640       18.837       21.573       24.129
============================ ============ ============ ============ ============

The power analysis itself gives the SRAMs 4.5 mW (8.2 mW on the memory
derivative), less than half of the Liberty figure, which is why the test's
SRAM power is taken from the energies.

Sign-off
--------

``make signoff`` from a clean checkout of 2785a7f with an empty ``HOME``
(row 166) passed the 18 shared own checks, rebuilt the 4:1 layout to the DEF
of row 156 byte for byte, and gave ``SIGNOFF FAIL dorado_bf_135: 29 passed;
failed: record``. Every check passed but the comparison with the recorded
figures, which still held release 5.0's (cell area 880,810 against 863,128
um2, power 43.191 against 41.801 mW, 38,906 against 38,056 cells). The run was
stopped there, and each configuration's figures were recorded with ``signoff
run --record`` on the same layouts, one run at a time (rows 167 to 170):

.. code-block:: text

   SIGNOFF PASS dorado_bf_135: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS dorado_bf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS dorado_bf_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS dorado_bf_1024x64: 30 passed; not applicable: frozen, levels, faults, record

The own checks of every layout passed on those layouts: floorplan and scan
targets, scan shift through every chain, the clock and lead windows, the clock
trunk report and its self-test, spares, the timing models against the routed
block, the fill margin, the abstract's pins against release 5.0's and its
self-test, and the IR drop in test and its self-test.

``make signoff`` then ran again from a clean checkout of d17ae19 with an empty
``HOME`` (row 177, 122 min 30 s at 8 threads). It passed the 18 shared own
checks, built the three layouts to the same DEF files byte for byte, passed
the 12 own checks of each layout, and gave:

.. code-block:: text

   SIGNOFF PASS dorado_bf_135: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dorado_bf_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dorado_bf_1024x64: 30 passed; not applicable: lock, frozen, levels, faults

Its figures equal the recorded ones (setup 0.208, 1.357, 0.188 and 0.151 ns,
hold 0.066, 0.066, 0.096 and 0.110 ns, power 43.191, 37.600, 42.338 and
42.120 mW). A clean checkout has no locked files beside it, so the lock check
is not applicable there; inside the project's folder ``signoff lock`` passes.

Worst setup paths by class at 135 MHz, slow corner (``scripts/slack_classes.py``
on the sign-off timing):

======================================== ============ ============ ============
Class, worst slack (ns)                  4:1          compact      memory
======================================== ============ ============ ============
channelizer and detector ports           0.337        0.188        0.356
AXI ports                                0.208        0.690        0.268
crossings between clk and axi_clk        0.254        0.596        0.151
SRAM reads                               0.397        0.322        0.190
accumulator loop                         0.390        0.513        0.759
lane datapaths                           0.278        0.246        0.239
azimuth results to the corner turn       0.547        0.480        0.717
elevation to output                      0.379        0.552        0.766
configuration and control                0.511        0.570        0.682
======================================== ============ ============ ============

The bank registers' inputs, which now pass the test's selection, fall in the
class of azimuth results to the corner turn and keep at least 0.48 ns. The
worst hold paths are at the fast corner: on the 4:1 layout 0.066 ns from ``u_ct.g_bank[6].bank_write$_DFF_PP0_/Q`` to ``u_ct.g_bank[6].u_sram.u_macro/A_WEN``, on the compact layout 0.099 ns from ``chan_q[122]`` to ``u_ingest.g_buffer[0].data_q[122]$_DFF_P_/D`` and on the memory derivative 0.111 ns from ``chan_q[47]`` to ``u_ingest.g_buffer[0].data_q[47]$_DFF_P_/D``.

Bank read and SRAM input slacks at slow (``make bank-reads`` on the sign-off
extraction), and the lead that the clock tree gives:

============= ======================= ======================= =================
Layout        Read slacks (ns)        SRAM input slacks (ns)  Lead at slow (ns)
============= ======================= ======================= =================
4:1           0.398 to 0.766          2.719 to 4.380          1.021 to 1.159
compact       0.322 to 0.459          2.127 to 4.428          0.740 to 0.843
memory        0.190 to 0.434          2.136 to 3.842          1.753 to 1.880
============= ======================= ======================= =================

Release runs
------------

The four release runs (``signoff run --release``, each with its own ``--out``,
one at a time, rows 182 to 185) ran in the project's folder on the working
tree of f740364, on the layouts and views that equal the clean checkout's:

.. code-block:: text

   SIGNOFF PASS dorado_bf_135: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf_1024x64: 31 passed; not applicable: frozen, levels, faults

The release run of ``dorado_bf_135`` (row 182), less its notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  crossings    5 of 5 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        42 of 42 items passed, 189 s
   PASS  corners      12 of 12 items passed, 193 s
   PASS  macros       7 of 7 items passed, 226 s
   PASS  placement    3 of 3 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 531 s
   PASS  constrained  19 of 19 items passed, 531 s
   PASS  clocks       13 of 13 items passed, 532 s
   PASS  bench        16 of 16 items passed, 552 s
   PASS  sdc          23 of 23 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 573 s
   PASS  routing      6 of 6 items passed, 588 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  rtl          7 of 7 items passed, 764 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  lvs          10 of 10 items passed, 1265 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_snapshot_cycles=32768 synth_cells=38906 die_area_um2=3.8636e+06 core_area_um2=3.7551e+06 cell_area_um2=8.8081e+05 wire_length_um=3.3182e+06 power_mw=43.191 period_ns=7.407 setup_slack_ns=0.2076 hold_slack_ns=0.066465 timed_endpoints=34190 exceptions=6 excepted_endpoints=16 max_delays_ns=16.807
   SIGNOFF PASS dorado_bf_135: 31 passed; not applicable: frozen, levels, faults

Against release 5.0
-------------------

================================ ===================== ===================== =====================
Figure                           4:1, 135 MHz          compact               memory derivative
================================ ===================== ===================== =====================
cells, synthesis                 38,906 (38,056)       38,906 (38,056)       37,933 (37,425)
starting utilization             51.74% (51.38%)       64.50% (64.04%)       52.11% (51.85%)
routed cell area (um2)           880,810 (863,128)     874,348 (863,749)     833,350 (814,152)
setup slack (ns)                 0.208 (0.252)         0.188 (0.183)         0.151 (0.160)
hold slack (ns)                  0.066 (0.073)         0.096 (0.131)         0.110 (0.094)
fill cost at slow (ps)           69 (73)               94 (77)               12 (124)
power, running window (mW)       43.191 (41.801)       42.338 (41.610)       42.120 (40.785)
power in test (mW)               21.640                21.573                24.129
overflow before detailed route   153 (145)             2 (4)                 29 (9)
wire length (m)                  3.32                  3.15                  2.77
================================ ===================== ===================== =====================

Release 5.0's figures are in parentheses.

The self-test's named flops draw about 0.48 mW in function on the 4:1 layout,
because they run on the ungated clock, and the rest of the rise in power
comes with the larger netlist and its wires.

Not run
-------

The kit's extra DRC rules ran once on each layout's GDS (rows 178, 180 and
181): 862 rules and no marker on each. The whole-run power and glitch power
were not measured. The fix of the chip fill's cost at its
cause was tried once and not kept. The testbench does not place a START in an
abandon, and its other misses are in its notes.
