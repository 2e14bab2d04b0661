The compact derivative, release 4.0
===================================

Release 4.0 lays out release 3.0's synthesized netlist a second time, in the
compact sonar head's slot of 2487.36 x 1243.62 um at 135 MHz (level
``dorado_bf_compact``). The RTL, registers, latencies and netlist are release
3.0's. The 4:1 layout is built from the same scripts and its DEF is byte for
byte release 3.0's (runs table rows 71 and 84). The specification's section
Compact derivative derives the floorplan, and this record gives the runs that
led to it. Slacks are the sign-off command's at the slow corner in functional
mode unless a row says otherwise.

.. image:: layout_compact.png
   :width: 100%

Floorplan
---------

The slot's core is 2467.20 x 1220.94 um. Release 3.0's netlist, flops counted
as scan flops, fills 64.04% of it at the start (the 4:1 layout 51.38%). The 4:1
arrangement needs 3301 um of width, so the eight macros stand in two columns
of four, each pair of rows facing a channel of 99.72 um, with bands of 128.52
and 122.40 um south and north. Those bands cannot hold a pass, so the passes
sit in the logic region between the columns and spill into the bands. Both
channels hold two banks of each buffer, so both passes use both channels at
once.

Arrangements compared
---------------------

Each arrangement was placed from the same netlist and measured by ``make
placement-probe`` on its detailed placement: a global route with the flow's
layer derating, the worst slack with placement parasitics, and the
half-perimeter of the nets on the SRAM pins and the ports (for a port, the
first segment to its port buffer).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 15 15

   * - Arrangement
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - ``A_ADDR`` mean / max (um)
     - AXI port mean / max (um)
   * - east: both columns at the east edge, 81 um apart, logic west of them (row 69)
     - 2,694
     - -0.228
     - -110.153
     - 76 / 395
     - 43 / 283
   * - split: one column at each core edge, corner turn guided to the channels beyond the mouths (row 70)
     - 150
     - -0.222
     - -108.273
     - 49 / 97
     - 201 / 599
   * - split, channel guides across the logic region (row 93)
     - 20
     - -0.219
     - -108.562
     - 61 / 217
     - 170 / 474
   * - strip: split with a 230 um registers' strip along the west edge (row 95)
     - 2
     - -0.223
     - -108.190
     - 53 / 98
     - 35 / 238

East overflowed in the lower channel at the east column's west end
(1700 to 1730 um), where the read data of the west column's banks met the
corner turn's read path: the guides kept it in the channels, which pulled it
to the middle of the core. Split with the guides beyond the mouths piled the
read path at the mouths instead, and after the tree it still overflowed 292 at
the mouths (row 81). Running the channel guides on across the logic region
spread the centre read register along the channels and left 28 after the tree
(row 82), but the west column then filled the west edge, so the AXI pins could
only sit beside the north band, about 800 um from the AXI slave (review
findings W1 and X1). The strip arrangement moves the west column in by the
registers' strip, which lies along the west pins, and it is the release
layout.

Attempts on the way
-------------------

* The scan clock multiplexer's row must be flipped (MX), and the lower
  channel's middle put the ``clk`` pin on an odd row (rows 74 to 76). The
  compact floorplan puts the ``clk`` row on an even index.
* A spine on a row of the logic region dropped its leaves across a macro row
  (row 77). Spines run where their band has rows across the whole core.
* A channel spare group settled above its channel in the logic region
  (rows 79 and 80). In the logic region a channel's groups may sit up to 40 um
  beyond its rows.
* The ``axi_clk`` chain was set from the routed layout in every arrangement:
  eight stages were 0.367 ns late with the column 870 um from the pins, two
  0.201 ns early and four 0.013 ns early (rows 82 to 85). With the strip, eight
  were 0.260 ns late and five are 0.028 ns early (rows 92 and 94).
* The first whole sign-off failed DRC rule NW.b1 at 520 places (row 86): the
  two middle macro rows stood 1.44 um apart, under the kit's 1.8 um of PWell
  between wells. They now stand 5.22 um apart, and the next sign-off passed
  (rows 87 and 88).

::

    FAIL  drc  3 of 4 items passed, 928 s
          fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width between NWell regions
          (different net) is 1.8 um' at (1860.74, 622.98) in dorado_bf, ...

Every routed attempt had zero detailed-routing violations and zero antenna
violations. Global routing after the tree overflowed 4 tracks on the release
layout before repair and 1 after, against release 3.0's 145, none of them in a
channel.

Release layout against release 3.0
----------------------------------

Figures of the whole sign-off with ``--record`` (row 96, commit d37c34b) and of
release 3.0's at 135 MHz (runs table row 60).

=================================== ================ ================
Figure                              4:1, release 3.0 Compact
=================================== ================ ================
die (um)                            3931.20 x 982.80 2487.36 x 1243.62
starting utilization                51.38%           64.04%
cell area (um2)                     863,128          863,749
wire length (m)                     3.265            3.173
setup slack, slow (ns)              0.252            0.183
hold slack (ns)                     0.073            0.131
fill cost, slow (ps)                73               77
fill goal (ns)                      0.08             0.08
power, window, typical (mW)         41.801           41.610
clock edge, typical (ps)            141.96           141.76
``axi_clk`` against ``clk``, slow   +0.061 ns        -0.028 ns (flow)
SRAM lead, slow (ns)                1.04 to 1.16     0.76 to 0.85
IR drop VDD / VSS                   0.085% / 0.078%  0.246% / 0.131%
trunk nets, off the rule            53, 0            59, 0
scan chains                         8 of 838 or 839  8 of 838 or 839
global-route overflow after tree    145              4
=================================== ================ ================

The worst setup path is the channelizer's tag check, ``chan_bin[0]`` to
``u_ingest.chan_ready`` at 0.183 ns, the same class as release 3.0's. The
worst hold path is a scan path in the elevation pass's row register,
``u_el.g_pair[6].pair[22]`` to ``u_el.g_pair[4].pair[44]/SCD`` at 0.131 ns
(fast corner, functional and shift mode alike).

=========================================== ========== =================
Class (``scripts/slack_classes.py``)        Endpoints  Worst setup (ns)
=========================================== ========== =================
channelizer and detector ports              1,015      0.183
lane datapaths                              2,501      0.199
SRAM reads                                  512        0.309
accumulator loop                            395        0.479
configuration and control                   5,919      0.574
elevation to output                         206        0.664
azimuth results to the corner turn          430        0.678
crossings between ``clk`` and ``axi_clk``   211        0.693
AXI ports                                   1,047      0.809
SRAM inputs                                 1,120      2.627
elevation loads from the corner turn        528        3.563
=========================================== ========== =================

Every bank's read keeps at least 0.309 ns, above the fill goal of 0.08 ns with
the fill's 77 ps on top (finding V5). The specification's Clock trees
subsection of Compact derivative gives the lead and read slack by bank.

Power
-----

The running window at the typical corner reads 41.610 mW, 0.191 mW under
release 3.0's 41.801 mW at 135 MHz and within the grade's 44.67 mW.

================ ================== ==================
Class            3.0 at 135 (mW)    Compact (mW)
================ ================== ==================
registers        15.622             15.444
logic            17.050             16.790
clock buffers    4.829              5.027
clock gates      4.146              4.195
SRAM macros      0.154              0.154
total            41.801             41.610
================ ================== ==================

The signal wire is 2.8% shorter, because the passes sit in one region between
the columns, and registers and logic draw 0.438 mW less. The tree has 273
cells against 263 and longer SRAM and trunk lines, which cost 0.198 mW in the
clock buffers. The SRAM access estimate at 7.407 ns stays 1.93 mW (integration
notes, section Power), against the 0.154 mW that the sign-off figure counts.

Release
-------

``make signoff`` from a clean checkout of f23f956 with an empty ``HOME`` took
49 min 42 s, rebuilt both layouts to the DEF files above and ended (row 99)::

    SIGNOFF PASS dorado_bf_135: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: own checks of the wide layout 8 passed, 0 failed
    SIGNOFF PASS dorado_bf_compact: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: own checks of the compact layout 8 passed, 0 failed

after ``signoff: shared checks 5 passed, 0 failed``. The release runs (rows 100
to 102) gave ``SIGNOFF PASS dorado_bf_135: 31 passed``, ``SIGNOFF PASS
dorado_bf: 31 passed`` and ``SIGNOFF PASS dorado_bf_compact: 31 passed``.

What was not run
----------------

* The kit's extra DRC rules ran on the release GDS: 862 rules, no marker, in
  24 min (row 98). The runs on the two earlier GDS files were stopped when
  those layouts were replaced.
* The IR drop is 0.246% at VDD against the specification's area-scaled
  estimate of 0.119%: the compact block has 33 TopMetal1 supply pins against
  52, and the worst point lies at the east column's west edge beside the upper
  channel. Both are far under 2%, and no grid change was tried.
* Spare groups follow band width, not load (finding W5, open).
* Glitch power, the SRAM macro's cycle margin at 7.407 ns and the corner power
  figures stay as in release 3.0: not counted, not checked and estimated.
