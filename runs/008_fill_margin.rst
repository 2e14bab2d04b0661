Fill margin
===========

The GDS of release 1.0 carries no metal fill, so the chip fills over the block. Fill that lands beside
the Metal5 lines and Metal4 columns of the clock trunk, and beside the SRAM branch along the channel,
adds capacitance to them and moves the insertion delays that the chip balances to. This run measures
how far, with and without a keep-out around the trunk, and checks the block's density without fill.

Method
------

``make fill-margin`` (``flow/fill_margin.tcl``, ``flow/fill.mk``) copies ``final.odb`` of release 1.0
into ``build/fill`` and times it five times in one session of the layout tool: without fill, with
``density_fill`` over the die under the platform's fill rules, under the same rules with the kit
filler's 0.42 um from other metal in place of the platform's 1.0 um, and twice more with the close
fill removed within 2 um of every trunk wire. The first keep-out clears Metal4 and Metal5, the second
Metal3 to TopMetal1. ``density_fill`` has no keep-out of its own, so the shapes are deleted as a no-fill
marker over the trunk would keep the filler out. The trunk nets are the 59 nets under the trunk rule.

The extraction reads the fill. The capacitance of the trunk nets rose from 8.007 pF to 8.488 pF (6.0%)
with the close fill and that of the 2005 clock leaf nets by 2.9%, and it fell again with each
keep-out. The extraction does not say whether it takes fill as grounded or floating. The kit's fill is
floating, which adds less than grounded fill, so the figures are if anything high. Each case is
extracted with the kit's rules and timed, as at sign-off, with the capacitance 12% up at the slow
corner and 12% down at the fast corner. Like the flow's own reports and the insertion delays of the
integration notes, the timing leaves out the grade's derates. Without fill the run gives the clock
means of the integration notes (``clk`` 1.821 ns against 1.819 ns at the slow corner, 0.732 ns against
0.731 ns at the fast corner).

The run took 32 s on 4 threads::

    make -f Makefile -f flow/fill.mk fill-margin THREADS=4 -o build/flow/final.odb

It ran at commit 05103f2 with the two new files in the working tree, which were then committed
unchanged as 3363c2a. The ``-o`` keeps make from redoing the flow for ``final.odb``. From ``build/fill/fill_margin.log``::

    fill margin: platform fill comes within 1.00 um of a trunk wire on its layer
    fill margin: close fill comes within 0.42 um of a trunk wire on its layer
    fill margin: keep-out of 2.0 um on Metal4 Metal5 removed 11688 shapes
    fill margin: keep-out of 2.0 um on Metal3 Metal4 Metal5 TopMetal1 removed 6060 more shapes

The first pattern that derives the close rules expected a comma after each value, and the count test
behind it stopped the run before any timing, because the platform's file has none.

Results
-------

Changes are in ps against the block without fill. The SRAM figures are the earliest and latest of
the eight SRAM clock pins, the spread is the latest less the earliest register, and the slack is the
worst of the functional mode.

=================== ====== ========== ======== ======== =========== ============
Figure              Corner No fill    Platform Close    Close, keep Close, keep
                                      rules    fill     M4 and M5   M3 to TM1
=================== ====== ========== ======== ======== =========== ============
``clk`` mean        slow   1.821 ns   +38.3    +58.9    +18.5       +5.0
``clk`` spread      slow   0.398 ns   +10.6    +17.6    +10.8       +7.9
``axi_clk`` mean    slow   1.759 ns   +15.0    +23.5    +9.0        +2.8
``axi_clk`` spread  slow   0.343 ns   +2.0     +3.4     +3.2        +0.8
SRAM, earliest      slow   0.603 ns   +12.4    +21.0    +8.9        +0.6
SRAM, latest        slow   0.753 ns   +18.4    +29.7    +13.8       +1.2
setup slack         slow   0.596 ns   -40.4    -76.7    -71.7       -70.2
hold slack          slow   0.420 ns   -4.9     -7.0     -4.1        -3.1
``clk`` mean        fast   0.732 ns   +13.0    +19.8    +6.1        +1.5
``clk`` spread      fast   0.177 ns   +4.9     +6.4     +4.6        +2.3
``axi_clk`` mean    fast   0.736 ns   +4.6     +7.2     +2.7        +0.9
``axi_clk`` spread  fast   0.140 ns   +0.6     +1.0     +1.0        +0.3
SRAM, earliest      fast   0.253 ns   +4.7     +7.9     +3.4        +0.3
SRAM, latest        fast   0.358 ns   +9.0     +14.0    +6.7        +0.5
setup slack         fast   2.992 ns   -28.7    -42.3    -38.8       -36.1
hold slack          fast   0.136 ns   +3.2     +5.0     +5.5        +5.4
=================== ====== ========== ======== ======== =========== ============

The close fill moves the ``clk`` registers by 59 ps at the slow corner, the largest change of an
insertion delay, and ``axi_clk`` by 24 ps. The mean of ``axi_clk`` against ``clk`` goes from -63 ps
to -98 ps, within the allowed 150 ps. The SRAM clock gains up to 38 ps of lead. Setup slack
falls by 77 ps, most of it on data nets, since the keep-outs recover little of it. The worst hold
slack, at the fast corner, grows by 5 ps. The shift mode, timed on the unscaled extraction, changes
by less than 30 ps and keeps at least 0.140 ns of hold slack.

A keep-out of 2 um on Metal4 and Metal5 leaves 18.5 ps of the slow ``clk`` shift, and one on Metal3 to
TopMetal1 leaves 5.0 ps. Either needs no-fill shapes over the trunk in the block's GDS (``Metal4.nofill``
and the like, which the kit's filler reads), and release 1.0 has none. The integration notes therefore
leave fill free up to the kit's 0.42 um and give the chip a margin of 70 ps on the block's insertion
delays, which covers the 59 ps above.

Density
-------

The kit's density deck ran alone on the release GDS, in 504 s with KLayout 0.30.8::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/flow/final.gds \
      --topcell=dorado_bf --run_dir=build/fill/density/run --density_only --density_thr=4

It failed. Without fill the block is below the global minimum on Activ and on every metal layer, and
below the local minimum of 25% in 800 um windows on Metal1 to Metal5. No maximum is exceeded.

========== ======= ======= ====================================
Layer      Density Minimum Rules broken
========== ======= ======= ====================================
Activ      31.37%  35%     ``AFil.g``
GatPoly    23.08%  15%     none
Metal1     25.89%  35%     ``M1.j``, ``M1Fil.h`` in 2 windows
Metal2     15.28%  35%     ``M2.j``, ``M2Fil.h`` in 18 windows
Metal3     19.02%  35%     ``M3.j``, ``M3Fil.h`` in 9 windows
Metal4     17.58%  35%     ``M4.j``, ``M4Fil.h`` in 18 windows
Metal5     11.84%  35%     ``M5.j``, ``M5Fil.h`` in 18 windows
TopMetal1  5.69%   25%     ``TM1.c``
TopMetal2  0.00%   25%     ``TM2.c``
========== ======= ======= ====================================

Not run
-------

The kit's own filler was not run. The fill of this run is the layout tool's pattern of 2 by 5 um
shapes, which covers 50% of open Metal4 and Metal5 against 44% for the kit's 4 um squares on a 6 um
step. No
density check ran on a filled layout, and the fill of this run was never written to a GDS. Activ and
GatPoly fill are not in the platform's rules and were left out. The typical corner, the grade's
derates and the chip's fill beyond the die edge were not timed, and sign-off did not run on a filled
layout.
