The 135 MHz speed grade, release 3.0
====================================

Release 3.0 signs off one layout at 135 MHz (7.407 ns, ``axi_clk`` 14.814 ns)
and at 117.5 MHz (8.51 ns). The RTL, its latencies, the clock structure and
the SRAM lead are release 2.0's. Every slack below is the sign-off command's,
at the slow corner in functional mode unless the row says otherwise.

Baseline
--------

Release 2.0's routed layout (tag v2.0) was timed with the 135 MHz
configuration (``signoff run signoff/dorado_bf_135.toml --only timing``, runs
table row 55)::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.80075 ns (at least 0), s_axi_araddr[2] to
          u_regs.s_axi_rdata[2]$_DFF_PP0_/D; 221 of 15860 endpoints miss, by 41.62 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.80075 hold_slack_ns=0.068619

The same layout with the 117.5 MHz files gave release 2.0's recorded figures
again (setup 0.555 ns, hold 0.069 ns, reset bound 17.91 ns, row 56), which
shows that the constraints by grade kept every other figure.
``scripts/slack_classes.py`` sorted the failing endpoints. The specification's
Speed grades section gives the cause found in each class.

========================================== ========= ========== ==========
Class                                      Endpoints Worst (ns) TNS (ns)
========================================== ========= ========== ==========
AXI ports                                  3         -0.801     -1.338
channelizer and detector ports             24        -0.548     -7.865
lane datapaths                             101       -0.547     -17.898
azimuth results to the corner turn         53        -0.351     -9.494
accumulator loop                           13        -0.318     -2.310
configuration and control                  2         -0.267     -0.285
crossings between ``clk`` and ``axi_clk``  16        -0.227     -1.544
elevation to output                        9         -0.188     -0.886
SRAM reads, SRAM inputs, elevation loads   0         -          -
========================================== ========= ========== ==========

The worst channelizer path shows the hold cell that release 2.0's repair left
on the shared input net, ahead of the tag check::

    3.4000    5.3103 v input external delay
    0.6493    5.9817 v hold10307/X (sg13g2_dlygate4sd3_1)
    0.2089    6.1906 v input2/X (sg13g2_buf_1)
    ...
             -0.5480   slack (VIOLATED)   chan_bin[0] to u_cfg.zone_count[12]

Attempts
--------

Each attempt synthesized and laid out the release 2.0 RTL with the 135 MHz
constraints in a trial folder (``build/tryN``) and was timed routed with
``--only slack,electrical`` and measured with ``--only power``. The fill's cost
is ``make fill-margin`` on the routed database, the chip's fill at 0.42 um.

======================= ========== ========== ============ ============ ============
Setup margin            Setup (ns) Hold (ns)  Fill cost    135 MHz (mW) 117.5 MHz
                                              (ps, slow)                (mW)
======================= ========== ========== ============ ============ ============
0.05 (release 2.0's)    0.064      0.084      60           not run      not run
0.20                    0.122      0.076      63           41.991       36.555
0.30                    0.252      0.073      73           41.801       36.390
======================= ========== ========== ============ ============ ============

The first attempt placed release 2.0's netlist with the 135 MHz constraints at
-0.218 ns after the placement's repair, and the tree's repair and the routed
ECO closed it. With release 2.0's margin the fill takes it to -0.053 ns in the
flow's own timing, since a path repaired to the margin loses the fill's cost in
the chip (finding T1). The margin was raised twice, each judged after the tree
by the flow's slack (0.167 and 0.317 ns at the slow corner) and then routed.
The third keeps 0.252 ns at sign-off, 0.18 ns over the fill's cost, and
draws less than the second. It is the release layout, and its DEF equals the
trial's byte for byte when built in ``build/flow``.

After
-----

The release layout at commit 837dbb5, whole sign-off with ``--record`` at
both grades (rows 60 and 61), with the views that the next commit holds::

    SIGNOFF PASS dorado_bf_135: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dorado_bf: 30 passed; not applicable: frozen, levels, faults, record

========================================== ============ ============ ============
Class, worst setup slack (ns)              2.0 at 135   3.0 at 135   3.0 at 117.5
========================================== ============ ============ ============
AXI ports                                  -0.801       0.267        2.473
channelizer and detector ports             -0.548       0.306        1.409
lane datapaths                             -0.547       0.252        1.355
azimuth results to the corner turn         -0.351       0.684        1.787
accumulator loop                           -0.318       0.481        1.584
crossings between ``clk`` and ``axi_clk``  -0.227       0.700        1.803
elevation to output                        -0.188       0.692        1.795
SRAM reads                                 passed       0.449        1.552
========================================== ============ ============ ============

=================== ============ ================================================================
Check               Slack (ns)   Path
=================== ============ ================================================================
setup, 135 MHz      0.252        ``u_el.g_lane[1].u_lane.sine[1]`` to ``u_cmul.q_term[27]``
setup, 117.5 MHz    1.355        the same path
hold, fast, both    0.073        ``u_ct.g_bank[6].bank_data[28]`` to the SRAM's ``A_DIN[28]``
hold, slow, both    0.408        ``chan_q[9]`` to ``u_ingest.g_buffer[0].data_q[9]``
hold, shift, fast   0.073        the same SRAM input
=================== ============ ================================================================

Power in the running window, by class (``make power-report``):

================ ======== ================== ================== ==================
Class            Cells    2.0 at 117.5 (mW)  3.0 at 117.5 (mW)  3.0 at 135 (mW)
================ ======== ================== ================== ==================
registers        6,768    13.779             13.599             15.622
logic            41,229   14.555             14.843             17.050
physical cells   120,255  0.000              0.000              0.000
clock buffers    263      4.205              4.204              4.829
clock gates      1,342    3.612              3.609              4.146
SRAM macros      8        0.135              0.135              0.154
total                     36.285             36.390             41.801
================ ======== ================== ================== ==================

Release 2.0's row counts 40,190 logic cells. The goals are 44.67 mW at 135
MHz and 38.88 mW at 117.5 MHz. In energy a snapshot the 135 MHz grade keeps
12.25% of release 1.1's figure (41.801 / 135 against 41.473 / 117.5), against
release 2.0's 12.51%. The static IR drop is 0.085% on VDD and 0.078% on VSS at
135 MHz, and 0.074% and 0.068% at 117.5 MHz.

Release
-------

``make signoff`` from a clean checkout of commit 814161d, with an empty
``HOME``, rebuilt the release DEF byte for byte in 34 min 12 s (row 62)::

    SIGNOFF PASS dorado_bf_135: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: own checks 12 passed, 0 failed

The release runs on the project's build at commit 3cfa8e1 (rows 63 and 64)::

    SIGNOFF PASS dorado_bf_135: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules ran apart from the sign-off, on a copy of the
release GDS (``extra_rules = true`` in a copy of the 135 MHz configuration,
``--only drc``, row 65). They took 104 min beside the other runs::

    PASS  drc          3 of 3 items passed, 6238 s
    deck | ran 862 KLayout rules; markers in build/extra_drc3/run/drc
    Number of DRC errors for maximum rule set: 0

Not run
-------

The whole-run power figure was not measured at either grade, and the glitch
power is not counted. The first attempt's power was not measured, because its
slack was already below the fill's cost. The macro's own cycle margin at 7.407
ns is not checked, because its Liberty gives no minimum cycle time.
