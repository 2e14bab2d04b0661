Metal-only change 1
===================

Change 1 makes release 1.1 from the routed database of release 1.0 (the
layout of 7810d8b, rebuilt by ``make``). A CTRL write with COMMIT or RESTART
set no longer writes ENABLE, and INFO reads REVISION 1 in bits 23 to 16. The
RTL change is ``eco/rtl.patch`` and the bench change ``eco/tb.patch``, both
applied to a copy in ``build/eco1/src``. ``make eco1`` runs
``eco/find_points.py`` on the released netlist and then ``eco/eco1.tcl`` on a
copy of the released database, in about 30 s.

Finding the logic
-----------------

``find_points.py`` evaluates the released netlist on 16,384 random vectors
with the cell functions of the Liberty file, with the write and read addresses
drawn close to CTRL and INFO. It finds by function:

* the ENABLE register (``u_regs.enable$_SDFFE_PP0P_``, the only register of
  that name), and in its load path the one input that carries ``wdata[0]``
  and feeds nothing else (``_62863_/A2``, an ``a22oi`` on net ``net3664``),
* the nets that carry ``wdata[1]`` (10) and ``wdata[2]`` (12), and the two
  that carry ENABLE,
* the register behind ``s_axi_rdata[16]`` through buffers, and its D net
  ``_31292_`` (the ZONE term, an ``and2``),
* one net that decodes the INFO address alone (``_30725_``), and 33 pairs of
  nets whose NOR2 would.

It also checks that the patched load path equals the old one where bits 1 and
2 are 0 and holds ENABLE otherwise. The proof is the sign-off's equivalence
check of the changed layout with the changed RTL synthesized again (6,922
registers).

Spares used
-----------

The load path of ENABLE takes ``wdata[0]`` where ``wdata[1]`` and
``wdata[2]`` are both 0 and the register's own value otherwise. Bit 16 of
the read data is its old D net or 1 for INFO. The script takes, for each
part, the spare group whose cells lie nearest in sum to the pins and nets they
join.

====================== ===================== ==================================================
Spare                  Group                 Connection
====================== ===================== ==================================================
``sg13g2_nor2_2``      ``spare_north_0``     ``net6816`` (``wdata[1]``), ``net6821``
                                             (``wdata[2]``) to ``eco1_enable_load_n``
``sg13g2_mux2_1``      ``spare_north_0``     S ``eco1_enable_load_n``, A1 ``net3664``, A0
                                             ``u_regs.enable``, to ``_62863_/A2``
``sg13g2_mux2_1``      ``spare_channel_0``   S ``_30725_`` (INFO), A1 the group's high tie, A0
                                             ``_31292_``, to the register's D
====================== ===================== ==================================================

The inputs that the change uses left their tie nets. The inverters, buffers
and NAND2 gates of both groups stay tied, and the other 55 groups are
untouched.

Nets and layers
---------------

The twelve nets whose pins changed were routed again with the clock trunk
held as special wires, and each was given the layer range Metal2 to Metal3
(the layout tool's per-net range, in ``tools/layout_hooks.tcl``). The router
moved one neighbour, ``net8935``, aside on Metal2 and Metal3. The change adds
1,848 um of wire (``reports/eco1_record.tsv``).

======================== ========= ============ ============================
Net                      Before    After        Layers lost or gained
======================== ========= ============ ============================
``u_regs.enable``        122 um    403 um       Metal1 to Metal3
``net3664``              150 um    395 um       lost Metal4 and Via3
``eco1_enable_data``     new       349 um       Metal1 to Metal3
``eco1_read_data_16``    new       326 um       Metal1 to Metal3
``_31292_``              9 um      310 um       Metal1 to Metal3
``_30725_``              2 um      255 um       Metal1 to Metal3
``net6816``              62 um     117 um       Metal1 to Metal3
``net6821``              37 um     75 um        Metal1 to Metal3
``spare_channel_0_hi``   16 um     33 um        Metal1 to Metal3
``spare_channel_0_lo``   42 um     41 um        Metal1 to Metal3
``spare_north_0_lo``     37 um     15 um        Metal1 to Metal3
``eco1_enable_load_n``   new       6 um         Metal1, Metal2
``net8935``              same pins              Metal2, Metal3
======================== ========= ============ ============================

New shapes lie on Metal1 to Metal3 with Via1 and Via2. ``net3664`` reached the
``a22oi`` input from a Metal4 line of the release, so Metal4 and Via3 lose its
old shapes, and nothing new is drawn there. Via4 and everything above it are
unchanged, which the sign-off's frozen check holds.

Two ways to keep Metal4 were tried and dropped (rows 35 and 36 below). With
the released wire of ``net3664`` kept through the global route, the router
still routed the net again because its old wire lay above the range. With
Metal2 to Metal4 allowed for that net, the router kept most of the old line
but drew about 175 um of new Metal4 towards ``spare_north_0``, and the stub to
the ``a22oi`` input still came down through a Via3 that had to go.

Timing
------

The flow's timing of the changed registers, from the same extraction before
and after (``reports/eco1_paths.rpt``), in ns:

================================= =========== ======= ======= ======= =======
Endpoint                          Scene       Setup   Setup   Hold    Hold
                                              before  after   before  after
================================= =========== ======= ======= ======= =======
``u_regs.enable`` D               slow        3.178   2.364   0.834   0.941
``u_regs.enable`` D               fast        5.468   5.146   0.309   0.355
``u_regs.enable`` D               shift_fast  28.660  28.338  0.309   0.376
``u_regs.s_axi_rdata[16]`` D      slow        4.023   3.220   0.712   1.385
``u_regs.s_axi_rdata[16]`` D      fast        5.830   5.519   0.261   0.523
``u_regs.s_axi_rdata[16]`` D      shift_fast  29.022  28.711  0.261   0.523
================================= =========== ======= ======= ======= =======

The new paths from ``s_axi_wdata[1]`` and ``s_axi_wdata[2]``, whose minimum
input delay is 0, pass the ports' hold delay cells before they reach the
spares, and keep 1.049 ns and 1.155 ns of hold slack at the fast corner (1.073
and 1.178 ns in shift). No hold repair was needed, so no spare buffer or route
detour was spent on it. The design's worst slacks are those of release 1.0.

Sign-off
--------

The whole sign-off of the change, ``signoff run signoff/dorado_bf_eco1.toml
-j 8 --record`` at 1ef4014, took 15.4 minutes::

    PASS  frozen       13 of 13 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  coverage     3 of 3 items passed, 729 s
    PASS  lvs          10 of 10 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dorado_bf_eco1: 31 passed; not applicable: levels, faults, record

Its figures equal release 1.0's (setup 0.686 ns, hold 0.084 ns, 36.5 mW, IR
drop 0.091%). Coverage is 662 of 662 lines and 270 of 272 branches, and
mutants 30 of 30 and 19 of 20. The survivor is ``mutant_92`` of release 1.0,
which ``signoff/pending`` keeps. No drawn mutant lies on the changed lines;
nine mutants of those lines made by hand in a scratch copy (each enable
condition and the strobe, REVISION 0 or 3, the restart under the new
condition) each failed the ctrl and axi runs.

The own checks on the change (``make eco1-signoff``) read:

============================== ==========================================
Check                          Result
============================== ==========================================
``eco1-check-clocks``          the release's insertion, skew and SRAM lead
``eco1-clock-trunk``           59 trunk nets, 582 wires, 0 off the rule
``eco1-scan-sim``              all 8 chains shift
``eco1-xcheck``                control outputs known after reset
``eco1-model-check``           48 figures within 1% of the period or 10 ps
``eco1-lef``                   the abstract equals release 1.0's
============================== ==========================================

``make eco1-lef-selftest`` moves one pin of the abstract by a track and sees
the comparison fail.

``make signoff`` from a clean checkout of a9a87cb (row 41) rebuilt release 1.0
and the change from synthesis in 42.5 minutes on 8 threads::

    SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: own checks 9 passed, 0 failed
    SIGNOFF PASS dorado_bf_eco1: 31 passed; not applicable: lock, levels, faults
    signoff: own checks of the change 6 passed, 0 failed

Both record checks passed (16 of 16 figures), and the DEF files of both
layouts are byte for byte those of the project's build.

The kit's extra DRC rules ran once on the GDS of the change (row 40, ``--only
drc`` with a copy of the configuration that sets ``extra_rules = true``): 862
rules, no marker, in 101 minutes, while other runs shared the machine::

    PASS  drc          3 of 3 items passed, 6088 s

The release run in the project's folder (row 42, ``signoff run
signoff/dorado_bf_eco1.toml -j 8 --release --out build/signoff/eco1_release``)
took 20.6 minutes and gave::

    SIGNOFF PASS dorado_bf_eco1: 32 passed; not applicable: levels, faults

Release 1.1 is the commit that records this verdict, tagged ``v1.1``. Its
hand-off views are those of ``make eco1-views``, with the abstract of release
1.0 and the timing models in ``views/release_1.1``.

The bench of release 1.1 on release 1.0
---------------------------------------

``make eco1-bench-on-1.0`` runs the patched bench on the unpatched RTL. It
failed 7 of 12 runs, as it must:

============== ============================================================
Run            First failure
============== ============================================================
``axi``        ``BENCH FAIL cycle 41: read of 008 returned 00000802 resp 00,
               expected 00010802``
``core_reset`` the same INFO read, at cycle 38195
``stalls``     ``read of 004 returned 00000004 ... expected 00000014``
``zones``      the same STATUS read (a write of 2 closes intake on 1.0)
``commit``     watchdog, with intake closed by the commit write
``axi_reset``  watchdog, as in ``commit``
``reset_min``  watchdog, as in ``commit``
============== ============================================================

``workload``, ``tags``, ``drain``, ``saturation`` and ``vectors`` pass on
release 1.0, because writing 2 and then 1 works under both rules.

Runs
----

Rows 29 to 42 of the runs table. Rows 29 to 31 let the router choose layers:
row 29 drew the new wires on Metal1 to Metal5, and ``set_routing_layers``
before (row 31) or after (row 30) the start of the incremental global route
changed nothing, since that route keeps the range it started with. Row 32
gave the changed nets their own range and kept new wire on Metal1 to Metal3.
Row 33 added the timing tables. Row 34, the first ``make eco1-views``, ran the
release's stages in the change's folder, because the nested make took that
folder as its flow; the change script then stopped on its own guard
(``_62863_/A2 is on eco1_enable_data, not net3664``), and the views are now
made with the change's files marked old. Row 37 read ``[frozen] layers`` as
the layers that may change and failed on Metal1 to Metal4; the list names the
layers that must not change. Row 38 passed every layout check and failed only
the goals, because the bench had not run. Rows 39 to 42 are the sign-off
runs of this record.

Not run
-------

Hold repair was not run, since no path needed it. The typical corner was
timed by the sign-off command only.
