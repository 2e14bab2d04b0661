Clock trunk on the grade's rule
===============================

The previous layout (758dfa4) passed the sign-off command, but the grade's
trunk report, once it followed the rule as written, listed on it::

    clock trunk: 510 trunk nets, 9408 wires checked (4853 landings), 1456 off the rule, 20 mixed nets, 0 unrouted

Most faults were the router's own: it tapered the trunk rule to minimum width
at pins and jogged on Metal2 and Metal3 to reach them. The tree itself was the
tree builder's, and 20 of its nets drove buffers and clock gates together.

Fix
---

The trees are now built and drawn by script (specification, section Clock
trees). Clock gates are cloned to small clusters, each band's sinks are
clustered under leaf buffers, and the trunk above them is placed on fixed sites,
with every trunk net a straight line and drops onto via stacks. The wires are
held as special wires through routing and released after it. A new ECO stage
extracts the routed block, repairs limits, setup and hold, and routes the
touched nets again with the trunk held.

The runs that decided it (rows 6 to 24 of the runs table):

* The first three trials stopped in the script itself: a lockup latch is
  ``dont_touch`` and refused its clock pin's move (it is now let go for the
  move), a placement status had the wrong name, and the ``clk`` pin lay 0.84 um
  from a rail's supply vias, so that no Metal5 line could leave it. The clock
  pins now sit on row middles, with the scan clock mux's row between them.
* Later trials stopped on placement conflicts, each mended in the script: a branch input drop over the supply vias at a TM1 strap, a
  cluster centre inside a macro, the ``axi_clk`` chain's line in the row of the
  first trunk line, the chain line ahead of the centre driver, and a branch
  with 9 spines (from then on five columns and moves between them).
* With clusters of up to 8 registers a clone gate drove edges of up to 0.80 ns
  at the slow corner (603 pins over 0.4 ns), so clusters were bounded by count
  and size. A bound of 30 um gave 3,421 clones, 100 um gave 1,352 and left 12
  pins at 157 ps at the typical corner against the sign-off's 150 ps, and 75 um
  gives 1,575 clones with none over.
* Row 18 was stopped by hand to put the spare-cell stage ahead of global
  routing. Row 21 stopped when the wider spacing of the held wires met the
  supply vias beside the ``clk`` pin line, so trunk shapes now keep 0.64 um from
  the supply grid and 0.86 um from the shapes of other trunk nets.
* The first routing left 4,781 router faults on the held wires, nearly all off
  the 5 nm grid, and 4 antenna nets behind a 545 um drop. Stacks now sit on the
  grid and spine drivers stay within 100 um of their leaves.
* The next left 6 via shorts where two pins of one line shared a drop, and the
  trunk report found 52 signal wires closer than 0.42 um to trunk wires. Pins of
  a line now keep 0.82 um apart, and the held wires are 0.21 um wider on each
  side, which keeps the router at the rule's spacing.
* The trunk's Metal5 lines added about 0.6 ns to ``clk`` at the slow corner over
  the estimate, which left ``axi_clk`` 0.479 ns early and the SRAM lead at 1.20
  to 1.35 ns. The delay chains were set from the routed report.

Result
------

Whole sign-off on this layout (``signoff run --record``, commit 806b451)::

    SIGNOFF PASS dorado_bf: 30 passed; not applicable: frozen, levels, faults, record

The trunk report on the routed database ends::

    clock trunk: 59 trunk nets, 582 wires checked (13 landings), 0 off the rule, 0 mixed nets, 0 unrouted

==================================== ====================== ======================
Figure                               Before (758dfa4)       After (806b451)
==================================== ====================== ======================
trunk nets                           529 (510 by the rule)  59
trunk wires off the rule             1,371 (1,456)          0
levels from ``clk`` to a register    builder's              root, 2 delays, centre,
                                                            branch, spine, leaf,
                                                            gate
clock gates                          172                    1,747 (1,575 clones)
``clk`` insertion, slow (mean)       2.249 ns               1.745 ns
skew at the registers, slow          0.442 ns               0.381 ns
``axi_clk`` against ``clk``, slow    -35 ps                 -10 ps
``axi_clk`` against ``clk``, fast    -16 ps                 -20 ps
SRAM clock lead, slow                0.84 to 1.06 ns        1.04 to 1.17 ns
SRAM clock lead, fast                not recorded           0.39 to 0.50 ns
worst clock transition               under 0.4 ns (not      0.339 ns, input of
                                     recorded)              ``sram_clock_tap_3``
setup slack (sign-off)               0.306 ns               0.686 ns
hold slack (sign-off)                0.047 ns               0.084 ns
power at the workload                30.7 mW                36.5 mW
standard-cell area                   847,771 um2            888,100 um2
==================================== ====================== ======================

The clock figures come from the flow's final report
(``reports/10_final_clocks.rpt``) and ``make check-clocks``. The worst clock
transition is the largest slew on any clock pin over both corners of the flow's
own extraction of the final database. It lies at the far end of the SRAM
branch's 3.2 mm Metal5 line. The power rose by
a fifth, most of it in the clock gate clones and the longer trunk lines.

Worst paths in the sign-off report:

* setup, func, slow: ``u_el.g_lane[0].u_lane.u_cmul.common[0]`` to
  ``u_el.g_lane[0].u_lane.u_cmul.y_i[28]``, 0.686 ns, the product adder of the
  elevation multiplier::

      1.9458 ^ u_el.g_lane[0].u_lane.u_cmul.common[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      2.4291 ^ u_el.g_lane[0].u_lane.u_cmul.common[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      3.0832 ^ _40612_/Y (sg13g2_xnor2_1)
      8.9278   data arrival time
      0.6865   slack (MET)

* hold, func and shift, fast: ``u_ct.g_bank[2].bank_data[7]`` to the SRAM's
  ``A_DIN[7]``, 0.084 ns, where the SRAM clock leads the bank register::

      0.7414 ^ u_ct.g_bank[2].bank_data[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.9762 ^ u_ct.g_bank[2].u_sram.u_macro/A_DIN[7]
      0.4925 ^ u_ct.g_bank[2].u_sram.u_macro/A_CLK
      0.3583   library hold time
      0.0844   slack (MET)

* setup, shift, slow: ``scan_lockup_1_0`` to
  ``u_cfg.pending_el_steer[28]``, 17.438 ns.

If slack were short, the next steps would be: hold margin at the SRAM inputs
from a shorter SRAM tap wire (``sram_clock_tap_2`` takes 0.36 ns at the fast
corner to its two pins), a lower ECO hold margin where setup binds, and for
setup the elevation multiplier's adder, which could take a faster map at
synthesis.

The kit's extra DRC rules are a run of their own (row 26, in the release
record).
