The memory derivative, release 5.0
==================================

Release 5.0 adds a third layout, level ``dorado_bf_1024x64``, whose corner turn
uses four single-port 1024x64 SRAMs, in a 4:1 outline of 3734.64 x 933.66 um at
135 MHz. Its RTL is release 3.0's with a corner turn and an SRAM wrapper of its
own, synthesized into a netlist of its own. The 4:1 and compact layouts are
built from the same scripts, and their DEF files equal release 4.0's byte for
byte (runs table rows 127 and 128). The specification's section Memory
derivative derives the map, the SRAM lead and the floorplan, and this record
gives the runs that led to them. Slacks are the sign-off command's at the slow
corner in functional mode unless a row says otherwise.

.. image:: layout_1024x64.png
   :width: 100%

RTL and verification
--------------------

The corner turn forms the alternating map from its unchanged ports, and the
assertion ``a_bank_rest`` holds the rest cycle in every run. The first
synthesis gives 37,425 cells and 6,271 flops, 440 fewer than release 3.0, and
51.85% starting utilization in the locked outline. The derivative's own checks
all passed:

=================================================== ==================================================
Check                                               Result
=================================================== ==================================================
testbench at 7.407 ns (sign-off, row 129)           16 of 16 runs, 32,768 cycles a snapshot
coverage                                            lines 100%, branches 99.3% (274 of 276)
mutants, whole draw and control draw                30 of 30, 18 of 20
``make 1024x64-lockstep`` against release 2.0       every output equal on every cycle, 3 seeds
``make unit-ct-1024x64``                            8,192 read words checked, enables by the map
``make unit-ct-1024x64-selftest``                   fails on ``a_bank_rest`` as it must
``make 1024x64-xcheck``                             control outputs known after reset
equivalence, gate simulation (sign-off)             passed on the synthesized and routed netlists
``make 1024x64-scan-sim``                           every one of 8 chains of 783 or 784 flops shifts
=================================================== ==================================================

The two surviving control mutants are mutant 91, the equivalent AXI handshake
case of finding F4, and mutant 109 (finding AC1), which ``make unit-az-reset``
catches and the locked testbench does not. No mutant of the corner turn
survived. The uncovered branch of the corner turn is the state with both
buffers full, which the block testbench never reaches and the unit test does.

Arrangements compared
---------------------

Both arrangements were placed from the same netlist and measured by ``make
placement-probe`` on their detailed placements (rows 112 and 113). The single
row facing the south band overflowed by 3 where the two end columns overflowed
by 60, and its worst slack without the SRAM reads was -0.371 ns against
-0.640 ns. The specification gives the whole comparison. The end columns ran
at 4 threads in a trial folder, and the row at 8.

Attempts
--------

The SRAM reads need about 0.94 ns more lead than the 4:1 layout's, and the
first tree took it from the registers' delay chain, one stage at a time.

==== ================================================= ============ ============ ==========
Row  Change                                            Lead, slow   Setup (ns)   Fill cost
                                                       (ns)                      (ps)
==== ================================================= ============ ============ ==========
118  6 chain stages, 13 on ``axi_clk``                 1.46 to 1.62 0.016 flow   -
119  8 and 14 stages                                   1.65 to 1.81 0.023        173
122  9 and 15 stages, delay cells off late paths       1.74 to 1.90 0.146        -
124  repair margins 0.40 and 0.45 ns                   1.75 to 1.91 0.160        124
==== ================================================= ============ ============ ==========

Row 119's worst path was the AXI read address into the read data register, with
two delay cells of 0.67 ns that hold repair at the tree stage had put on the
crossing from ``clk``, where the tree stage's estimate has ``axi_clk`` about 0.5 ns late. The
ECO now takes such cells off where the routed hold allows, five in row 122 and
four in row 124. Row 119 also showed the chip's fill taking 173 ps on the lane
multipliers, whose operands are rebuffered through small inverters. Row 124, with
higher repair margins, measured 124 ps, and the configuration's fill goal of
0.13 ns comes from that figure.

Against release 3.0
-------------------

================================ ==================== ==================== ====================
Figure                           4:1, 135 MHz (3.0)   Compact (4.0)        Memory derivative
================================ ==================== ==================== ====================
die (um)                         3931.20 x 982.80     2487.36 x 1243.62    3734.64 x 933.66
SRAMs                            8 of 512x64          8 of 512x64          4 of 1024x64
cells, synthesis                 38,056               38,056               37,425
flops                            6,711                6,711                6,271
starting utilization             51.38%               64.04%               51.85%
routed cell area (um2)           863,128              863,749              814,152
setup slack (ns)                 0.252                0.183                0.160
hold slack (ns)                  0.073                0.131                0.094
fill cost at slow (ps)           73                   77                   124
fill goal (ns)                   0.08                 0.08                 0.13
SRAM lead, slow (ns)             1.04 to 1.16         0.76 to 0.85         1.75 to 1.91
clk insertion, slow (ns)         1.78                 1.61                 2.48
axi_clk against clk, slow        +0.109               -0.028               +0.067
register clock edge, typical     141.96 ps            141.76 ps            142.05 ps
power, running window            41.801 mW            41.610 mW            40.785 mW
IR drop VDD / VSS                0.085% / 0.078%      0.246% / 0.131%      0.076% / 0.081%
overflow before detailed route   145                  4                    9
wire length (m)                  3.27                 3.17                 2.72
================================ ==================== ==================== ====================

The derivative draws 1.016 mW less than release 3.0 at 135 MHz. The clock
buffers and gates take 0.45 mW less and the registers 0.49 mW less, since 440
bank flops and their gates are gone, and the wire is 17% shorter. The SRAM
macros' share in the sign-off figure rises from 0.154 to 0.233 mW.

Worst paths
-----------

Setup endpoints below 1.0 ns by class at sign-off (``scripts/slack_classes.py``
on row 129 and on row 130):

=================================== ========== ========== ===============================================
Class                               4:1 (ns)   1024x64    Worst path of the derivative
                                               (ns)
=================================== ========== ========== ===============================================
SRAM reads                          0.449      0.160      bank 2 ``A_DOUT[57]`` to its output register
lane datapaths                      0.252      0.216      ``u_el`` lane 0 multiplier
crossings between clk and axi_clk   0.700      0.314      ``u_regs.committed[654]`` to ``u_cfg``
channelizer and detector ports      0.306      0.373      ``chan_row[1]`` to ``u_ingest.chan_ready``
AXI ports                           0.267      0.426      ``s_axi_araddr[6]`` to ``u_regs.s_axi_rdata[15]``
configuration and control           0.544      0.491      bank 3 ``fresh`` to the centre read register
accumulator loop                    0.481      0.523      ``u_az`` lane 1 accumulator
azimuth results to the corner turn  0.684      0.599      ``u_az`` lane 0 result to its write register
elevation to output                 0.692      0.616      ``u_el.tag_head`` to ``u_out``
=================================== ========== ========== ===============================================

The worst hold path is 0.105 ns in shift mode at the fast corner
(``scan_in[4]`` into the output FIFO's scan input) and 0.110 ns in functional
mode (``chan_i[69]`` into the bin buffer). The sign-off's hold figure of
0.094 ns is the removal check of ``rst_n`` in shift mode.

Bank reads
----------

``make 1024x64-bank-reads`` times each bank's worst read and SRAM input path on
the sign-off's extraction (slow corner, with the grade's derates). Its figures
equal the sign-off's for banks 2 and 3.

==== ============== ================ ==============
Bank Lead, slow     Read slack (ns)  Input slack
     (ns)                            (ns)
==== ============== ================ ==============
0    1.907          0.516            1.149
1    1.795          0.240            3.282
2    1.748          0.160            3.922
3    1.757          0.209            2.691
==== ============== ================ ==============

The routed tree leaves one buffer in front of the SRAM inputs, against 502 on
the 4:1 layout.

Release runs
------------

The three layouts were rebuilt from committed files on a new machine (runs
table rows 135 to 137), each DEF equal to the one of the clean-checkout run of
row 134 byte for byte, and the four configurations then ran with ``signoff run
--release``, one at a time, each into a folder of its own (rows 138 to 141):

.. code-block:: text

   SIGNOFF PASS dorado_bf_1024x64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf_135: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dorado_bf_compact: 31 passed; not applicable: frozen, levels, faults

Their figures equal the recorded ones: setup 0.160, 0.252, 1.355 and 0.183 ns,
hold 0.094, 0.073, 0.073 and 0.131 ns, power 40.785, 41.801, 36.390 and
41.610 mW.

Not run or not met
------------------

The kit's extra DRC rules ran on a copy of the derivative's configuration
with ``extra_rules = true`` (``--only drc``, row 133): 862 rules and no marker
in 52 min. The configuration itself keeps ``extra_rules = false``, as the
others do. The SRAM
macro's own cycle at 7.407 ns is held by the rest cycle and the assertion, not
by a timing check, since its Liberty gives none. Glitch power is not counted,
and the SRAM access energy is an estimate from the Liberty. The spare groups
leave about 700 um to the east end of the south band (finding AC2). The
placement probe of the end columns ran at 4 threads.
