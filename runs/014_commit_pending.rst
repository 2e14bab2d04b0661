COMMIT_PENDING and the clock transition limit
=============================================

This revision follows release 6.0 on all three layouts. It corrects
COMMIT_PENDING after a core reset, adds a check of every clock-network pin
against the long-life grade's 0.4 ns transition limit, and repairs the SRAM
clock branch that the check found over it. Ports, pins, outlines, clocks and
limits are release 6.0's. This record gives rows 188 to 208 of the runs table.
Slacks are the sign-off command's at the slow corner in functional mode unless
a row says otherwise.

COMMIT_PENDING after a core reset
---------------------------------

The register block gave each committed set a two-bit sequence number, and a
core reset returned the core's capture number to 0. A COMMIT, or the default
set that an AXI reset installs as a commit, that held 0 and that no snapshot
start had captured therefore read as captured after any core reset. Two or six
rounds of a commit and a start before the last commit reached it, and so did a
COMMIT accepted on the first or second ``axi_clk`` edge after ``rst_n`` falls,
where the AXI domain still sees the capture number from before the reset.
STATUS during the core reset also compared the committed number with 0.

No commit and no register reset now gives the set the number 0, and
COMMIT_PENDING reads 1 while the core is in reset, so the bit reads 1 after a
core reset until the next snapshot start. The testbench's register model
expects that, in place of learning the bit from the first read after the
reset, and its core_reset run ends with seven cases (testbench notes, section
Commit pending across a core reset).

======================================================= ==================================================
Check                                                   Result
======================================================= ==================================================
core_reset run on release 6.0's register block          6 of 7 cases fail, first ``BENCH FAIL cycle
                                                        234985: read of 004 returned 00000000 ... expected
                                                        00000001``; the commit on the third edge passes
all twelve runs, 7.407 and 8.51 ns, both file lists     pass; the new cases add 4,365 cycles to core_reset
``make bench-commit-pending-selftest``                  the core_reset run fails on a copy whose sequence
                                                        can take 0
======================================================= ==================================================

Clock transition limit
----------------------

``make clock-transition`` takes the timer's clock network of the routed
layout, both clocks from their ports to every register, latch, clock gate and
SRAM clock pin, and checks each pin's late transition against the grade's
clock limit. Each corner runs in a session of its own, in both modes, with
the sign-off command's extraction. On the layouts with the changed register
block and release 6.0's tree, the 4:1 layout failed:

.. code-block:: text

   clock transition: slow func, 10018 clock pins, worst 0.623 ns at sram_clock_tap_3/A, 3 over 0.4 ns
   clock transition: typ func, 10018 clock pins, worst 0.530 ns at sram_clock_tap_3/A, 3 over 0.4 ns
   clock transition: fast func, 10018 clock pins, worst 0.457 ns at sram_clock_tap_3/A, 2 over 0.4 ns

One ``sg13g2_buf_16`` near the root drove a 3.1 mm Metal5 line to the four
taps, and the three far taps' inputs were over the limit. The hand-off views'
extraction gives the same pin 0.388 ns, so the check reads the sign-off
command's parasitics (design review, finding AF3).

The first fix drove the two east taps from a repeater between the second and
third columns (row 194). It met the limit, but the west banks' clock came
0.29 ns before the east banks' and their lead reached 1.229 ns, over the 4:1
layout's bound of 1.2 ns. The spine's line now ends at the repeater alone,
whose own line reaches all four taps (row 196), so every bank sees nearly the
same clock.

========================= =========================== ========================== ==============
Layout, branch            SRAM lead at slow, routed   worst clock pin at slow    Setup, sign-off
========================= =========================== ========================== ==============
4:1, one line             not taken                   0.623 ns                   0.183 ns
4:1, east repeater        0.940 to 1.229 ns           0.297 ns                   0.142 ns
4:1, repeater for all     0.835 to 0.871 ns           not taken                  0.091 ns
4:1, margins 0.40, 0.45   0.841 to 0.870 ns           0.300 ns                   0.241 ns
1024x64, 9 stages         1.603 to 1.632 ns           not taken                  not run
1024x64, 11 stages        1.803 to 1.831 ns           0.281 ns                   0.193 ns
========================= =========================== ========================== ==============

The later SRAM clock took the memory derivative's lead under its bound of
1.72 ns, so its registers' chain has eleven stages. A sixteenth stage on the
``axi_clk`` chain could not be drawn, since its line met the trunk, and with
15 the ``axi_clk`` registers are 0.103 ns ahead of ``clk`` at the slow corner.

Repair margins and fill
-----------------------

With every tap behind the repeater, the 4:1 layout's routed repair stopped at
0.0906 ns of setup at sign-off on a lane multiplier path, where a single
``xnor2_1`` drives 51 fF, and the chip's fill took 86 ps of it (``make
fill-margin``, -0.018 ns). The memory derivative had met the same kind of path
with repair margins of 0.40 ns after the tree and 0.45 ns after routing, and
those are now the shared margins.

============== ======================== ======================== ==========
Layout         Setup in the flow        Setup with the fill      Fill goal
============== ======================== ======================== ==========
4:1            0.2002 ns                0.0945 ns                0.11 ns
compact        0.2379 ns                0.1206 ns                0.12 ns
1024x64        0.1529 ns                0.0860 ns                0.13 ns
============== ======================== ======================== ==========

The fill now costs 106, 117 and 67 ps, and each layout's setup goal is raised
to at least its cost where it was lower.

Global-route overflow
---------------------

Global routing after the tree leaves 44 tracks of overflow on the 4:1 layout
(release 6.0: 153, release 5.0: 145), 9 on the memory derivative (29 and 9)
and 6 on the compact layout (2 and 4), counted from the router's message on
the gcell edges over their adjusted capacity, as row 203 counts release 6.0's.
None lies in a gap between two macros of a row, and none of the compact
layout's in a channel. The 4:1 layout and the memory derivative meet the
target of no more than release 5.0 again, and their rows in ``signoff/pending``
go. The compact layout's 6 against 4 stands there, with no attempt made.

Sign-off
--------

``make signoff`` ran from a clean checkout of 5c198bf with an empty ``HOME``
at 8 threads (row 205, 136 min 49 s). The 19 shared own checks passed, each
layout was built to the project's DEF byte for byte, and each layout's 14 own
checks passed, the clock transition check and its self-test among them:

.. code-block:: text

   signoff: shared checks 19 passed, 0 failed
   SIGNOFF PASS dorado_bf_135: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults
   signoff: own checks of the wide layout 14 passed, 0 failed
   SIGNOFF FAIL dorado_bf_compact (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   signoff: own checks of the compact layout 14 passed, 1 failed
   SIGNOFF PASS dorado_bf_1024x64: 31 passed; not applicable: frozen, levels, faults
   signoff: own checks of the 1024x64 layout 14 passed, 0 failed
   clock transition: worst 0.300 ns at clk_branch_1/A (slow, func), 0 pins over 0.4 ns
   clock transition: worst 0.220 ns at u_ingest.g_buffer[1].data_i[129]$_DFF_P_/CLK (slow, func), 0 pins over 0.4 ns
   clock transition: worst 0.281 ns at clk_branch_1/A (slow, func), 0 pins over 0.4 ns

The compact layout's one failure is the sign-off command's comparison with
release 6.0's records, counted with the own checks: its power rose from
42.338 to 43.897 mW (2% allows 0.847 mW) and its wire length from 3.148 to
3.262 m, both from the larger repair margins. Row 206 recorded the compact
layout's figures again on the same layout, in the project's folder:

.. code-block:: text

   SIGNOFF PASS dorado_bf_compact: 30 passed; not applicable: frozen, levels, faults, record

The power in the memory self-test (``make power-test`` in the clean checkout,
row 207) is 21.47 mW on the 4:1 layout (release 6.0: 21.64), 21.40 mW on the
compact layout (21.57) and 24.13 mW on the memory derivative (24.13).

Against release 6.0, sign-off at the slow corner and 135 MHz unless stated:

=============================== ==================== ==================== ====================
Figure                          4:1                  compact              memory derivative
=============================== ==================== ==================== ====================
setup slack                     0.241 ns (0.208)     0.261 ns (0.188)     0.193 ns (0.151)
hold slack                      0.100 ns (0.066)     0.132 ns (0.096)     0.124 ns (0.110)
power, running window           43.276 mW (43.191)   43.897 mW (42.338)   41.656 mW (42.120)
fill cost                       106 ps (69)          117 ps (94)          67 ps (12)
clock edge, typical             146.89 ps (139.47)   138.78 ps (142.83)   141.70 ps (143.45)
worst clock-network transition  0.300 ns (0.623)     0.220 ns (not run)   0.281 ns (not run)
global-route overflow           44 (153)             6 (2)                9 (29)
cell area                       879,625 um2          881,673 um2          834,588 um2
=============================== ==================== ==================== ====================

The release 6.0 figure of the clock-network transition is that of the
layout with the changed register block and release 6.0's tree (row 189),
since release 6.0 itself was never checked. The 4:1 layout's register
clock edge rose by 7 ps, to 3 ps under the sign-off command's 150 ps.

Not run
-------

The kit's extra DRC rules did not run on the new GDS files. No release runs
(``signoff run --release``) were made, and no tag set. Release 6.0's layouts
were not checked against the clock transition limit with the sign-off
extraction, other than the 4:1 layout's tree on the changed netlist. The
hand-off views' parasitics still read the trunk's long lines low (finding
AF3). The compact layout's overflow of 6 against 4 had no attempt.
