Power recovery, release 2.0
===========================

Release 2.0 is a base-layer revision that draws 12% less than release 1.1
while both passes run at the sustained rate, with change 1 folded into the RTL
and a spare flop in every spare group. Every figure below is the sign-off
command's power check (typical corner, functional mode, zero-delay activity of
the ``workload`` run) unless the row says otherwise.

Baseline
--------

The window of the ``workload`` run opens on the first output beat that the
detector accepts (cycle 33,097, 281,651.215 ns) and closes on the last input
beat that the block accepts (cycle 163,623, 1,392,427.475 ns).
``tests/power/window_probe.sv`` found both on the release 1.1 sources and
the locked bench (``verilator --binary`` with the kit's SRAM model, run
``+test=workload``)::

    WINDOW inputs 640 first_in_ns 2497.685 last_in_ns 1392427.475 last_in_cycle 163623
    WINDOW outputs 40960 first_out_ns 281651.215 first_out_cycle 33097 last_out_ns 1675870.045

Release 1.1 was rebuilt at 20be5ad (``make eco1-gds``) and measured with
``signoff run --only power``, once with the window and once over the whole
run. ``scripts/power_report.py`` split both by class.

================ ======= ============ ================
Class            Cells   Window (mW)  Whole run (mW)
================ ======= ============ ================
registers        6,924   15.727       13.620
logic            159,062 14.504       12.079
clock buffers    315     6.309        6.309
clock gates      1,747   4.799        4.421
SRAM macros      8       0.135        0.107
total                    41.473       36.537
================ ======= ============ ================

By unit, registers and clock gates together took 9.41 mW in ``u_el``, 7.82
in ``u_az``, 1.19 in ``u_out``, 1.00 in ``u_ct``, 0.45 in ``u_regs``, 0.42 in
``u_ingest`` and 0.36 in ``u_cfg`` (window). Logic cells carry generated
names and are not split by unit.

The open share of every clock gate, the share of cycles its clock passes, is
in ``009_power_gates_1_1.tsv``, for each of the 172 gates of the RTL with the
number of its clones. By unit:

============ ========= ====== ============ ===========
Unit         RTL gates Clones Open, window Open, whole
============ ========= ====== ============ ===========
``u_az``     16        229    0.829        0.682
``u_el``     28        427    0.517        0.426
``u_out``    10        171    0.061        0.050
``u_ct``     25        188    0.015        0.012
``u_ingest`` 2         156    0.002        0.002
``u_regs``   87        468    0.000        0.000
``u_cfg``    4         108    0.000        0.000
============ ========= ====== ============ ===========

Two findings decided the plan. The clones were split by halving each gate's
registers by position, which left 1,747 gates where 1,202 would hold 6
registers each, and most drove 1 to 3 registers. And 1,822 registers were
clocked on every cycle of the window at 7.9 uW each, among them copies of
the same samples and the same near-field state in every lane of a pass.

The SRAM estimate is 1.68 mW in both releases, against 0.135 mW in the
sign-off figure (specification, section Power).

Attempts
--------

Each attempt ran to GDS in a trial folder and was measured with ``signoff
run --only power,slack,electrical,clocks`` in the window. The clock edge is
the sign-off figure ``clock_slew_ps`` (typical corner, register clock pins,
limit 150 ps). The tree-stage figure is ``make clock-slew`` on ``7_cts.odb``,
which read 159.4 ps for release 1.1.

========================================= =========== ========= ======= ======= ======= =======
Run                                       Tree stage  Window    Clock   Edge    Setup   Hold
                                          edge (ps)   (mW)      (mW)    (ps)    (ns)    (ns)
========================================= =========== ========= ======= ======= ======= =======
release 1.1                               159.4       41.473    11.108  141.2   0.686   0.084
1: gates packed (6 within 75 um), gate-   154.9       39.112    8.761   141.5   0.534   0.075
only leaves of ``sg13g2_buf_4``
(release RTL)
1b: up to 8 registers by load, no span    163.4       38.648    8.284   146.0   0.608   0.077
cap, delay chain of one stage, spare
flops (release RTL)
2: 1b with the span cap and 0.1 fF/um,    181.9       36.681    8.222   139.6   0.572   0.058
shared pipelines and load-on-first
registers
2b: 2 with leaves packed within 400 um    156.4       36.679    8.163   139.8   0.568   0.082
3: 2b with ``sg13g2_buf_8`` spines and    156.4       36.271    7.826   142.5   0.638   0.073
no east column
========================================= =========== ========= ======= ======= ======= =======

Attempt 1b let a cluster take up to 8 registers where their estimated load
stayed within that of 6 over 75 um, with 2.94 fF a pin and 0.2 fF for each um
of width and height. Smaller clusters could then spread beyond 75 um, and the
tree-stage edge rose to 163.4 ps, above release 1.1's, which routed to 146 ps.
With the 75 um cap kept as well, tree runs on the same placement gave 159.7 ps
at 0.2 fF/um (1,168 clones), 159.4 ps at 0.15 (1,183) and 157.6 ps at 0.1
(1,212), so 0.1 was taken.

Attempt 2 missed the goal by 0.185 mW. Its tree-stage edge of 181.9 ps came
from one leaf, which halving by position had given registers 1 mm apart
(``u_el.term[0]`` with the valid flops of both lanes). Packing the leaves
within 150, 250 and 400 um gave 209, 168 and 159 leaf buffers and 156.4,
158.7 and 156.4 ps, so 400 um was taken (attempt 2b). The power did not move.

The trunk still had a column past the east end of the macro rows whose one
spine served a single leaf, and every spine was an ``sg13g2_buf_16`` driving
at most 8 leaf inputs of 3.7 fF. Attempt 3 dropped the column, so the east
end's leaves hang on the column through the east gap, and sized the spines
down. It met the goal with 0.225 mW to spare. Its DEF is byte for byte the
one that ``make gds`` builds from the commit of the flow (e485bda).

Release 2.0
-----------

The layout of attempt 3 with the leaf drops bounded (row 50) is the release
layout, and ``make gds`` rebuilds it byte for byte. The whole sign-off with
``--record`` on it gave::

    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=36.285 period_ns=8.51 setup_slack_ns=0.55497 hold_slack_ns=0.068619 ...
    SIGNOFF PASS dorado_bf: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` from a clean checkout of 9e8b585 rebuilt the same DEF byte
for byte and gave ``SIGNOFF PASS dorado_bf: 30 passed; not applicable: lock,
frozen, levels, faults`` (the record check among them, 16 of 16 figures) and
``signoff: own checks 10 passed, 0 failed``. The lock check is not applicable
there, because the clone has no locked files beside it.

The release run, ``signoff run signoff/dorado_bf.toml --release`` at
a186196, gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dorado_bf: 31 passed; not applicable: frozen, levels, faults

The whole-run figure came from the same layout with ``signoff run --only
power`` and no window.

================ ======= ======= ============== ============== ============= =============
Class            Cells   Cells   Window, 1.1    Window, 2.0    Whole, 1.1    Whole, 2.0
                 1.1     2.0     (mW)           (mW)           (mW)          (mW)
================ ======= ======= ============== ============== ============= =============
registers        6,924   6,767   15.727         13.779         13.620        11.988
logic            159,062 160,210 14.504         14.555         12.079        12.121
clock buffers    315     262     6.309          4.205          6.309         4.205
clock gates      1,747   1,340   4.799          3.612          4.421         3.328
SRAM macros      8       8       0.135          0.135          0.107         0.107
total                            41.473         36.285         36.537        31.749
================ ======= ======= ============== ============== ============= =============

The window figure is 87.5% of release 1.1's (goal 88%), and the whole-run
figure 86.9%. The registers of release 2.0 include the 54 spare flops, which
draw leakage only.

Registers and clock gates by unit, in mW:

============ =========== =========== =========== ===========
Unit         Window, 1.1 Window, 2.0 Whole, 1.1  Whole, 2.0
============ =========== =========== =========== ===========
``u_el``     9.409       7.905       8.012       6.713
``u_az``     7.818       6.499       6.601       5.481
``u_out``    1.185       1.080       1.042       0.940
``u_ct``     1.002       0.969       0.926       0.894
``u_ingest`` 0.418       0.377       0.738       0.697
``u_regs``   0.453       0.356       0.454       0.357
``u_cfg``    0.359       0.325       0.358       0.324
============ =========== =========== =========== ===========

The open shares of the release 2.0 gates are in ``009_power_gates_2_0.tsv``.
Packing left the shares of each unit close to release 1.1's, since clones of
one gate share its enable.

Other figures of the release layout: clock edge at the register pins 140.5 ps
(typical), clock skew 0.592 ns, static IR drop 1.40 mV on VDD (0.117%) and
0.80 mV on VSS, and the SRAM lead 1.05 to 1.19 ns at slow and 0.38 to 0.51 ns
at fast (flow report). The worst setup path runs from ``chan_bin[0]`` to
``u_cfg.zone_count[12]`` with 0.555 ns (functional mode, slow corner), and the
worst hold path from ``u_ct.g_bank[2].bank_data[3]`` to the SRAM's data input
with 0.069 ns (both modes, fast corner), the same kind of path as in release
1.1.

The estimates of ``make power-corners`` on that layout::

    sign-off, typical corner          36.285 mW
    flow, typical corner              32.531 mW, leakage 0.0140 mW
    flow, fast corner                 39.669 mW, leakage 0.0314 mW
    flow, slow corner                 26.928 mW, leakage 0.0692 mW
    estimate, fast corner             44.247 mW (sign-off figure times 1.219)
    estimate, slow corner leakage     0.0692 mW

The flow's typical figure is 10% under the sign-off figure, mostly in the
registers' internal power, so only its ratio between corners is used.

What was not run
----------------

The fill margin was run again on the release layout (``make fill-margin``,
whose figures the integration notes give), but the density table of the
integration notes is still release 1.0's. The kit's extra DRC rules run
apart from the sign-off (``extra_rules = true`` in a copy of the
configuration, ``--only drc``). On the release GDS they checked 862 rules
and found no marker, in 46.7 minutes (row 54)::

    PASS  drc          3 of 3 items passed, 2803 s

No gate-level simulation with delays was run, so glitch power stays unknown. The power corner estimates rest on the flow's
power report, not on the sign-off command.
