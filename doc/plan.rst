Dorado-BF specification
=======================

Dorado-BF is the beamformer of a volumetric imaging sonar. It forms 512 beams
(32 azimuth by 16 elevation) in each of 16 frequency bins from a planar array
of 16 elements in azimuth by 8 rows. The beamformer is separable. An azimuth
pass steers each row into 32 partial beams per bin, a corner-turn memory
regroups the partial beams by beam and bin, and an elevation pass combines the
8 rows into 16 elevation beams. Both passes apply a near-field correction that
follows the range zone.

The block is one level, ``dorado_bf``, implemented flat on IHP SG13G2 at the
long-life grade. The core clock ``clk`` runs at 117.5 MHz (8.51 ns) and the
register clock ``axi_clk`` at half that rate. Ports and registers are specified
in the interface specification (Dorado-BF interface). This document gives the
function, the arithmetic, the floorplan, the clocking and the budgets.

Units
-----

=============== ============== ==========================================================
Unit            Instance       Function
=============== ============== ==========================================================
ingest          ``u_ingest``   channelizer port, tag check, two bin buffers
azimuth pass    ``u_az``       sequencer, element select, LANES lanes
corner turn     ``u_ct``       buffer state, write path, bank registers, read path, 8 SRAMs
memory test     ``u_memtest``  March C- test of the SRAMs, in the corner turn (``u_ct.u_memtest``)
elevation pass  ``u_el``       sequencer, double row register, LANES lanes
output          ``u_out``      rounding, saturation, FIFO, detector port
registers       ``u_regs``     AXI4-Lite slave, staging and committed sets (``axi_clk``)
configuration   ``u_cfg``      snapshot configuration copies, range zone, status (``clk``)
=============== ============== ==========================================================

The parameter ``LANES`` in package ``dorado_pkg`` sets the number of lanes in
each pass. A lane is a coefficient generator, a quarter-wave sine and cosine
table, a pipelined complex multiplier and an accumulator that closes in one
cycle. SRAMs, clock gates, the scan clock multiplexer and the synchronizers are
instantiated through wrappers (``dorado_sram``, ``dorado_cg``,
``dorado_clk_mux``, ``dorado_rst_sync``, ``dorado_sync2``).

Rate
----

Each lane retires one complex multiply-accumulate per cycle. Lane ``l`` of the
azimuth pass takes beams ``l``, ``l+LANES`` and so on, 16 cycles per beam, and
lane ``l`` of the elevation pass takes elevation beams ``l``, ``l+LANES`` and so
on, 8 cycles per beam. A beam slot is one beam on every lane. Slots with no beam
left for a lane leave that lane idle.

========================== ============================== ===========
Quantity                   Formula                        LANES = 2
========================== ============================== ===========
azimuth cycles per bin     16 x ceil(32 / LANES)          256
azimuth cycles, snapshot   128 x 16 x ceil(32 / LANES)    32,768
elevation cycles per set   8 x ceil(16 / LANES)           64
elevation cycles, snapshot 512 x 8 x ceil(16 / LANES)     32,768
snapshot period            larger of the two              32,768
snapshots per second       117.5 MHz / period             3,586
snapshots per second       135 MHz / period               4,120
========================== ============================== ===========

At LANES = 1 the period is 65,536 cycles, and at LANES = 3 the elevation pass
sets it at 24,576. The two passes run concurrently on different snapshots, and
neither pass has a bubble in steady state, so with ``chan_valid`` and
``det_ready`` held high the last outputs of consecutive snapshots are exactly
one period apart. The bench reports this figure as ``snapshot_cycles``, and its
limit is 32,768.

LANES was set from the cell counts of the first synthesis at 1, 2 and 3 lanes.
The counts and the choice are recorded in the runs record (First synthesis).
The statement of work plans about 32,000 cells. The measured size at
LANES = 2, 36,561 logic cells without buffers (commit e886b85), is the
corrected estimate.

The RTL is frozen at commit dbd7316, after the first whole sign-off called
for no change to it.

Arithmetic
----------

All arithmetic is two's complement. ``mod 2^n`` keeps the low ``n`` bits, and
``>>`` is an arithmetic shift that rounds toward minus infinity.

Phase
~~~~~

A phase is 16 bits, and the full circle is 2^16. For azimuth beam ``b``
(0 to 31), bin ``k`` (0 to 15) and element ``e`` (0 to 15) of a snapshot in
range zone ``z``, the azimuth coefficient phase is::

    s(b,k)   = (AZ_STEER_BASE + b*AZ_STEER_BEAM + k*AZ_STEER_BIN + b*k*AZ_STEER_CROSS) mod 2^16
    n(z,k)   = (AZ_NEAR_BASE[z] + k*AZ_NEAR_BIN[z]) mod 2^16
    q(e)     = (2e - 15)^2
    t(e)     = (n(z,k) * q(e)) mod 2^18
    phi(e)   = (e*s(b,k) + (t(e) >> 2)) mod 2^16

``t(e) >> 2`` is the near-field term ``n * (e - 7.5)^2`` with two fraction bits
dropped. ``q(e)`` runs 225, 169, 121 and so on down to 1 and back to 225.
The steering registers give the same phase whether they are read as signed or
unsigned. The near-field value ``n`` is not: it is reduced modulo 2^16 and then
zero-extended into the 18-bit product. Read as signed, a value with its top bit
set would turn the phase by a quarter wave, because ``q`` is always 1 modulo 4.

The elevation phase for elevation beam ``b`` (0 to 15), bin ``k`` and row ``r``
(0 to 7) uses the elevation registers and centre 3.5::

    s(b,k)   = (EL_STEER_BASE + b*EL_STEER_BEAM + k*EL_STEER_BIN + b*k*EL_STEER_CROSS) mod 2^16
    n(z,k)   = (EL_NEAR_BASE[z] + k*EL_NEAR_BIN[z]) mod 2^16
    q(r)     = (2r - 7)^2
    t(r)     = (n(z,k) * q(r)) mod 2^18
    phi(r)   = (r*s(b,k) + (t(r) >> 2)) mod 2^16

The coefficient generator forms these values with adders only. Along the
elements ``e*s`` grows by ``s``, and ``t`` follows its second difference: for
azimuth ``t(0) = 225n``, ``t(1) - t(0) = -56n``, and each first difference grows
by ``8n``. For elevation ``t(0) = 49n`` and ``t(1) - t(0) = -24n``, with the
same second difference. All of it wraps modulo 2^18.

Sine and cosine
~~~~~~~~~~~~~~~

The top 10 bits of the phase, ``p = phi[15:6]``, index the table. ``p[9:8]``
is the quadrant and ``i = p[7:0]`` the index into a quarter-wave table of 256
entries::

    T[i] = floor(8191 * sin(2*pi*(i + 0.5) / 1024) + 0.5)     i = 0 .. 255

The half-step offset makes the table symmetric, so the other quadrants are
mirrors and negations of it.

======== ============= =============
quadrant sine          cosine
======== ============= =============
0        ``T[i]``      ``T[255-i]``
1        ``T[255-i]``  ``-T[i]``
2        ``-T[i]``     ``-T[255-i]``
3        ``-T[255-i]`` ``T[i]``
======== ============= =============

Sine and cosine are 14-bit signed values between -8191 and 8191. The table is
generated by ``rtl/gen_trig_table.py`` into ``rtl/dorado_trig_rom.sv``.

Complex multiply and accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane multiplies its input ``x = xi + j*xq`` by ``c - j*s``, where ``c`` and
``s`` are the cosine and sine of the coefficient phase::

    yi = xi*c + xq*s
    yq = xq*c - xi*s

========================== ================== ==================
quantity                   azimuth            elevation
========================== ================== ==================
input                      12-bit sample      16-bit partial beam
product ``yi``, ``yq``     26 bits            30 bits
accumulator                30 bits            33 bits
terms per beam             16 elements        8 rows
========================== ================== ==================

The widths hold every input without overflow, since ``|yi|`` is at most
``2048 * 8191 * sqrt(2)`` in azimuth and ``32768 * 8191 * sqrt(2)`` in
elevation. The accumulator starts each beam from the first product.

Rounding
~~~~~~~~

A partial beam and an output are rounded half up after a programmable right
shift and then saturated to 16 bits::

    round(v, sh) = (v + (sh > 0 ? 2^(sh-1) : 0)) >> sh
    sat(v)       = min(max(v, -32768), 32767)

The azimuth pass applies ``AZ_SHIFT`` (0 to 15) to each accumulator before
writing the partial beam. The output stage applies ``OUT_SHIFT`` (0 to 31) to
each elevation accumulator. I and Q are rounded and saturated separately.

Data flow
---------

Ingest
~~~~~~

The channelizer delivers a snapshot as rows 0 to 7, each with bins 0 to 15, one
bin per beat with all 16 elements. The ingest accepts a beat into a free bin
buffer and checks its tags against the expected row and bin. The expected tag
is the one after the last kept beat, in that order. After a reset, after a
dropped beat and after row 7 bin 15 it is row 0 bin 0.

* A beat with the expected tag is kept.
* A beat with another tag sets ``TAG_ERROR`` and abandons the snapshot in
  progress. If it is tagged row 0 bin 0 it is kept as the first beat of a new
  snapshot. Otherwise it is dropped and the ingest expects row 0 bin 0.

Abandoning a snapshot drops its beats that the azimuth pass has not started.
If the azimuth pass has already started the snapshot, it stops after the bin it
is computing, and the memory buffer it was filling returns to free. An
abandoned snapshot produces no output.

``chan_ready`` is high when a bin buffer is free and intake is open. Intake is
open while ``ENABLE`` is 1, and also while a snapshot is in progress at the
ingest, which is from the acceptance of its row 0 bin 0 to the acceptance of its
row 7 bin 15. Clearing ``ENABLE`` therefore stops intake at the next snapshot
boundary. The two bin buffers are filled and read in turn, so beats keep their
order.

Azimuth pass
~~~~~~~~~~~~

The azimuth pass takes the oldest full bin buffer. At row 0 bin 0 it first takes
a free memory buffer, and it holds until one is free. For each bin it forms the
32 partial beams with the configuration of its snapshot, lane ``l`` taking beams
``l``, ``l+LANES`` and so on. Every lane takes the same element in the same
cycle. The pass releases the bin buffer after the last element of its last beam
slot has been read, and starts the next bin in the next cycle if one is buffered.

Each partial beam is written to the corner turn. All lanes finish a slot in the
same cycle and their beams go to the same bank, so each lane's result waits in
a write register and the writes are issued on consecutive cycles, lane 0 first.
After the last write of row 7 bin 15 has been performed in the bank, the memory
buffer is full.

A stall holds only the sequencer and the coefficient generators. Every stage
behind them carries a valid bit, so the multipliers, accumulators and write
path always finish what was issued.

Corner turn
~~~~~~~~~~~

The memory is eight single-port 512x64 SRAMs. Buffer 0 is banks 0 to 3 and
buffer 1 is banks 4 to 7. Row ``r`` of azimuth beam ``a`` and bin ``k`` is in
bank ``r/2`` of its buffer, at address ``a*16 + k``, in half ``r mod 2``.

====== ========== ==============
half   bits       contents
====== ========== ==============
0      15:0       I of even row
0      31:16      Q of even row
1      47:32      I of odd row
1      63:48      Q of odd row
====== ========== ==============

A write updates one half through the bit mask. Each buffer is free, filling,
full or draining. The azimuth pass takes a free buffer, lowest index first, and
marks it full after its last write. The elevation pass takes the full buffer
that was filled first, and marks it free when its last read has been performed
in the bank. A bank is never written and read in the same cycle, because the
two passes always hold different buffers.

A read is registered five times between its address and the row register.
Counting from the clock edge that loads the read address, the bank registers
load at edge 1, the SRAM samples the address at edge 2, the bank output
register loads ``A_DOUT`` at edge 3, the centre read register loads at edge 4,
and the row register loads at edge 5.

Elevation pass
~~~~~~~~~~~~~~

The elevation pass takes row sets in address order, azimuth beam ``a`` from 0 to
31 and within it bin ``k`` from 0 to 15. For each row set it reads one word from
each of the four banks of its buffer, bank 0 first, in four consecutive cycles,
into one half of a double row register. Lane ``l`` then forms elevation beams
``l``, ``l+LANES`` and so on, 8 cycles per beam, while the next row set is
fetched into the other half.

The pass takes the next full buffer when it fetches the first row set of a new
snapshot, which can be during the last row set of the previous one. It loads
its working configuration from that buffer's copy when its lanes start that
first row set, so every beam of a snapshot uses that snapshot's configuration.

Each result carries its beam index ``a*16 + b``, its bin ``k`` and the output
shift of its snapshot. The sequencer starts a beam slot only when the output
FIFO has room for every result already issued and the new ones.

Output
~~~~~~

The output stage rounds and saturates each result and queues it in a FIFO of 8
entries. Results of one slot enter in lane order, so within a row set the
elevation beams leave in increasing order. The detector port sends the head of
the FIFO with ``det_valid``. Outputs of a snapshot therefore leave in the order
``a`` from 0 to 31, ``k`` from 0 to 15, ``b`` from 0 to 15, and snapshots leave in
the order they were accepted.

A snapshot whose row 7 bin 15 has been accepted always completes, even if the
channelizer then stops, ``ENABLE`` is cleared or the AXI domain is reset.

Configuration
-------------

Registers are written on ``axi_clk`` into a staging set. Writing ``COMMIT``
copies the whole staging set into the committed set in one cycle, with a
sequence number that differs from the core's last capture. The core domain
captures the committed set, with the near-field coefficients of the snapshot's
range zone, when it accepts row 0 bin 0 of a snapshot. That capture is the
snapshot start. The captured copy is attached to the memory buffer when the
azimuth pass takes one for the snapshot, and the elevation pass loads its own
copy from there. One snapshot therefore never mixes two configurations, and
``STATUS.COMMIT_PENDING`` is 1 from a commit until a snapshot start has
captured it. A core reset captures nothing, and no committed set carries the
number that a core reset leaves in the core, so ``COMMIT_PENDING`` reads 1 after
a core reset until the next snapshot start.

A commit accepted on the same ``clk`` edge as row 0 bin 0 applies to the next
snapshot. A commit accepted on any earlier edge applies to this one.

Range zone
~~~~~~~~~~

The zone follows range within a ping. The core counts every snapshot that the
channelizer sends, whether it completes, is abandoned or is dropped. A beat
starts a counted snapshot when it is tagged row 0 bin 0, or when its row is
lower than the row of the previous accepted beat. The first beat after a core
reset counts only if it is tagged row 0 bin 0. At each counted start:

* if a restart is armed, the zone becomes 0 and the restart is disarmed;
* otherwise, if the current zone has had ``ZONE_LENGTH + 1`` snapshots, the zone
  advances by one, and wraps to 0 after ``ZONE_LAST``;
* otherwise the zone stays.

The snapshot that starts there is processed in the resulting zone. A restart is
armed by a core reset, by ``ENABLE`` rising, and by writing ``RESTART``. A
restart accepted on the same ``clk`` edge as a counted start takes effect at the
following counted start. ``ZONE_LENGTH`` and ``ZONE_LAST`` are read from the
committed set at each counted start. A zone whose count has already reached the
new ``ZONE_LENGTH + 1`` moves on at the next counted start, and a zone at or
above the new ``ZONE_LAST`` moves on to zone 0.

A beat accepted while intake is open follows the tag rules whatever ``ENABLE``
is. A row 0 bin 0 kept there opens a snapshot, which holds intake open until
its row 7 bin 15.

Clocks, resets and modes
------------------------

``clk`` clocks everything but the AXI slave. ``axi_clk`` is divided from
``clk`` outside the block and has its rising edges on every second rising edge
of ``clk``. Every path between the two is timed in one core cycle. A signal that
crosses is a level held for at least one AXI cycle, and an event crosses as a
toggle. There are no data synchronizers. The ``axi_clk`` tree is fed through a
clock multiplexer that selects ``clk`` while ``scan_mode`` is 1.

The integration requirement on the two clock pins is a skew of at most 0.2 ns
between ``clk`` and ``axi_clk``, early or late. The constraints add it to the
setup and hold uncertainty of every path between the two clocks.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. The registers that the other domain samples are not cleared
asynchronously. Each raw reset also passes a two-flop synchronizer into the
other domain, which then holds its view of the crossing signals. The registers
that it sampled are cleared only after that hold has been acknowledged back
through a second two-flop synchronizer. So no register of one domain ever
samples a signal that the other domain's reset changes asynchronously.

A toggle event is not produced while either domain is in reset, or in the first
cycle after. The receiver then loads the sender's toggle without an event.

========================== ============================================================
Reset                      Effect
========================== ============================================================
``rst_n`` alone            Core pipelines, buffers and the FIFO are cleared and any
                           snapshot in the core is lost. ``chan_ready`` and
                           ``det_valid`` are 0 while it is low. Registers keep their
                           values. STATUS reads its reset value from the third
                           ``axi_clk`` edge after the assertion until the core is
                           out of reset.
``axi_rst_n`` alone        Registers return to their defaults and no AXI channel
                           accepts a transfer while it is low. STATUS keeps the
                           core's TAG_ERROR, BUSY and ZONE. The core treats
                           ``ENABLE`` as 0, so a snapshot in progress completes with
                           its captured configuration, and intake then stops.
both                       Both of the above.
========================== ============================================================

Each reset must be held low for at least 16 cycles of ``clk`` (8 cycles of
``axi_clk``) with both clocks running. That covers the synchronizer into the
other domain (3 cycles of the receiving clock), its acknowledgment back (3
cycles of the sending clock) and the clear itself, with margin.

Modes
~~~~~

====== =========== ============= ==================================================
Mode   ``scan_en`` ``scan_mode`` Clocks
====== =========== ============= ==================================================
func   0           0             ``clk`` 8.51 ns, ``axi_clk`` 17.02 ns
shift  1           1             ``clk`` 40 ns (25 MHz), which also clocks the AXI slave
====== =========== ============= ==================================================

Every flop is a scan flop in one of 8 chains, stitched by location after the
first global placement. The spare flops (section Spare cells) are the only
exception, as they are added after the chains and hold their reset. All flops shift on ``clk``. A chain that passes from the
``axi_clk`` tree to the ``clk`` tree goes through a lockup latch. Chain lengths
are within 10% of each other. ``scan_in`` and ``scan_out`` are ANDed with
``scan_en``. ``scan_mode`` opens every clock gate and bypasses the reset
synchronizers. Clock gates cover every register group with an enable, at least
90% of the flops.

Floorplan
---------

The die is a rectangle four times as wide as it is high, with the channelizer
above and the detector below. The core area is set for a starting utilization
of 52%: the standard cells of the synthesized netlist with scan flops, before
placement buffering, clock trees and repair, plus the macros, over the core.
The outline is derived from the measured netlist, and the floorplan script
prints it. The synthesized netlist of commit 3984431 gives the sizes below.

============================== ==========================================
Quantity                       Value
============================== ==========================================
standard cells, flops as scan  743,476 um2 (6,922 flops at 63.5 um2)
macros                         1,200,819 um2 (8 x 784.48 x 191.34 um)
core at 52%                    3911.04 x 960.12 um (3.755 mm2, 51.78%)
die                            3931.20 x 982.80 um
bands, south to north          238.14, 191.34, 99.72, 191.34, 239.58 um
macro columns                  span 3301.12 um, gaps 41.12, 80.96, 41.12 um
============================== ==========================================

The core height is rounded up to whole rows, which is why the utilization
falls just under 52%.

The outline was frozen with the netlist of release 1.0, and later base-layer
revisions keep it, since the die area is part of the block's contract with the
chip. Release 2.0 removes 211 flops for power, so its synthesized netlist
(724,945 um2 of standard cells with scan flops) fills 51.29% of the same core.
Release 3.0's netlist, synthesized for 135 MHz, fills 51.38%. The floorplan
check holds a revision to the frozen outline and to at most 52.5%.

================ ============= ==============================================
Band, south up   Height        Contents
================ ============= ==============================================
south band       about 220 um  elevation pass, output stage, detector pins
bottom macro row 191.34 um     banks 4 to 7, mirrored (MX), pins facing north
channel          about 100 um  corner-turn registers and read path
top macro row    191.34 um     banks 0 to 3, unrotated (R0), pins facing south
north band       about 220 um  ingest and azimuth pass, channelizer pins
================ ============= ==============================================

Bank ``n`` sits above bank ``n+4``. The four columns span about 3.3 mm with a
gap of at least 80 um at the centre and at least 40 um elsewhere. Buses cross
the macro rows only through the gaps, because Metal4 is blocked over a macro
and Metal5 runs east to west. The AXI slave and the configuration copies sit at
the west end next to their pins.

Power comes in on TopMetal1, with Metal5 straps east to west and Metal1 rails.
Metal5 straps cross the macros' Metal4 supply pins. Signals use Metal1 to
Metal5, and TopMetal2 is left to the chip. Static IR drop is within 2% on each
rail, measured from the block's TopMetal1 pins.

Clock trees
~~~~~~~~~~~

``clk`` enters on Metal5 on the west edge at the channel's height, and
``axi_clk`` two rows below it, with the scan clock multiplexer in the row
between them. Both pins sit on the middle of a row, clear of the supply vias at
the rails. The ``clk`` tree has these levels:

=================== ============== ================================================
Level               Cell           Placement and wiring
=================== ============== ================================================
root                sg13g2_buf_16  at the ``clk`` pin
delay chain         sg13g2_buf_8   1 stage in the channel beside the root
centre driver       sg13g2_buf_16  in the channel west of the middle gap, fed by a
                                   Metal5 line along the channel
branch buffers      sg13g2_buf_16  4 in the channel on a second Metal5 line, each
                                   driving a Metal4 column through one of the three
                                   macro gaps or past the west end of the macro rows
spine drivers       sg13g2_buf_8   on the columns in the north band, the channel and
                                   the south band, at most 8 to a column, each with
                                   a Metal5 line along its own row
leaf buffers        sg13g2_buf_8   at the centre of at most 8 sinks of one band
                    sg13g2_buf_4   within 400 um and within 100 um of its spine's
                                   line, the smaller buffer where every sink is a
                                   clock gate
clock gates         sg13g2_slgcp_1 cloned so that each drives the load of at most 6
                                   registers over 75 um, packed from the outside in
=================== ============== ================================================

Each gate's registers are packed into as few clusters as the limits allow. A
cluster starts at the register farthest from the middle of those left and
takes the register that widens it least, until nothing more fits. It stays
within 75 um of width plus height, and its load, 2.94 fF for each register
clock pin plus 0.1 fF for each um of width plus height, stays within that of 6
registers over 75 um, so a compact cluster can take up to 8 registers. Leaf
buffers are packed in the same way, 8 sinks within 400 um. Release 1.1 split
both by halving their sinks by position, which gave 1,747 gates for 6,674
gated registers and, in one case, a leaf with registers 1 mm apart.

A spine driver takes the leaf buffers of its band nearest its column, up to 8.
Where a column would need more than 8 spines, its outermost leaf buffers go to
the next column. The ``axi_clk`` tree passes the multiplexer, a chain of 8
buffers and a root on a column of its own at the west end, with spines and
leaves as for ``clk``. The SRAM clock pins hang on their own branch from the
root: a driver near the root with a Metal5 line along the channel to a repeater
between the second and third columns, whose own line reaches one tap under each
column of two banks. A single line from the driver to every tap gave the last
tap 0.62 ns of transition at the slow corner, above the grade's 0.4 ns, and
the repeater gives every bank nearly the same clock. The chain behind the
``clk`` root gives the SRAM clock its lead of about 0.85 ns at the slow corner
(about 0.35 ns at the fast corner), and the chain behind the multiplexer
balances ``axi_clk`` to ``clk`` within 150 ps.
Both chains were set from the routed block, because the trunk's Metal5 lines add
about 0.6 ns at the slow corner that the estimate before routing leaves out.
Single clock gates of the kit's one size gave edges of 157 ps at the typical
corner when they drove 6 registers over 100 um, so their clusters are kept
within 75 um.

Every net from a root to the last buffer level is a trunk net. Each is a
straight Metal5 line along a row or a Metal4 line up a column, with a straight
Metal4 drop and a via stack onto each pin (``Via1_XY_s``, ``Via2_s``,
``Via3_s``), 0.4 um wide and 0.42 um from every other wire. No trunk net drives
a sink, and no leaf net drives a buffer. The trunk nets are drawn by script
before any other signal is routed. This puts every wire where the rule wants it,
and the router, which tapered its own clock wires at pins and jogged on Metal2
and Metal3 to reach them, never touches them. The script tries each cell on
fixed sites and moves it a site or a row at a time until all its shapes clear
the supply grid, the macros, the pins and the trunk already drawn. Through
global and detailed routing the trunk wires are held as special wires, 0.21 um
wider on each side so that the router keeps the rule's spacing, and they are
then written back as the nets' own routing under the rule, so extraction, the
trunk report and sign-off read them like any other net.

Spare cells
~~~~~~~~~~~

Spare cells are added after the clock tree so that a late logic fix can be
made in metal and vias alone. They stand in groups of eight cells along the
middle line of each band between the macro rows: the south band, the channel
and the north band. The groups follow load and reach. The number of groups by
load is chosen so that the spare gates and ties take 0.5% of the standard-cell
area ``A`` of the clock tree checkpoint. Those six gates and two ties take
76.2 um2 a group, so ``0.005 A / 76.2`` groups, rounded, are shared between the
bands in proportion to their registers, and within a band each group stands
where an equal share of the band's registers lies along it. Groups are then
added, each at the register that brings the most of those still out of reach
within it, until every register stands within 300 um of a spare flop, measured
in x plus y between centres, since a change routes its wires along the axes.
The groups are planned 25 um inside that reach, because legalization moves a
spare by up to about 50 um, and the stage stops if the legalized flops leave a
register beyond it. The flop comes on top of the gates' share. On release
6.0's 4:1 layout the checkpoint holds 865,922 um2 of standard cells besides
the spares, which gives 57 groups by load (24 south, 14 channel, 19 north) and
5 more for reach. Release 5.0 had 18 groups a band at an even pitch, which left
a register 319 um from a spare flop.

==================== ========== ========== ==========
Cell                 per group  in block   area (um2)
==================== ========== ========== ==========
``sg13g2_inv_2``     1          62         449.97
``sg13g2_buf_4``     1          62         899.94
``sg13g2_nand2_2``   1          62         674.96
``sg13g2_nor2_2``    1          62         674.96
``sg13g2_mux2_1``    1          62         1124.93
``sg13g2_tielo``     1          62         449.97
``sg13g2_tiehi``     1          62         449.97
``sg13g2_sdfrbpq_1`` 1          62         3937.25
total                8          496        8661.95
==================== ========== ========== ==========

The farthest register of release 6.0's 4:1 layout stands 281.7 um from a spare
flop (``make check-spares``, which fails above 300 um). The gates and ties take 0.546% of the other standard cells and the flops
0.455% more. In the sign-off power run of release 2.0 the 54 flops of that
release drew 0.04 uW together and all 432 spares 0.11 uW, leakage alone.

Every spare input is tied through the tie cells of its own group. The NAND2
inputs and the MUX2 data inputs are tied high, and the other gate inputs low.
The flop is the kit's scan flop. Its reset, scan enable and scan data are tied
low and its clock and data high, so it holds 0, draws leakage only and is on
no scan chain. The low tie then drives eight pins and the high tie six, within
the fanout limit of 8. Outputs are left unconnected, so the scan chains and
clock trees are unchanged.

A tied clock was chosen over a clocked one. A flop whose clock runs while its
data stands still draws about 5 uW at the typical corner (measured on the phase
step registers of release 1.1), 0.28 mW for the block, and a clocked spare
would have to join a leaf net and a scan chain, which fixes its clock and
chain before any change needs it.

A change that uses a spare flop leaves its scan enable tied low, so that the
flop takes D. Its clock pin joins the gated clock net of the registers it
works with where that cluster, the spare included, still meets the cluster
rule of section Clock trees. Otherwise it joins a leaf net of
``sg13g2_buf_8`` with fewer than 8 sinks, never a gate-only leaf. Its reset
pin joins the reset net of its own clock domain, or is tied high where the
register is cleared through the acknowledged hold of section Resets. The
clock net it joins is timed again at every corner and checked against the
150 ps and 0.4 ns transition limits. The flop stays off the scan chains, and
the change record states the lost coverage.

A spare is named ``spare_<band>_<group>_<kind>`` (``spare_channel_4_mux2``),
with groups counted from the west. The spares and their tie nets are
``dont_touch``, and they are legalized with every other cell locked, so no cell
of the clock tree checkpoint moves.

Utilization figures leave the spares out. Utilization is the standard-cell area
less the spare area, plus the macro area, over the core area. At the clock tree
checkpoint of release 3.0 that is 54.47%, against 54.67% with the spares
(release 2.0: 54.20% and 54.40%).

A change in metal only uses the groups nearest to the logic it edits. The
table below is built from the routed layout by
``make spare-table``.

.. include:: generated/spares.rst

The ``sg13g2_tielo`` of a group drives the inputs of its inverter, buffer,
NOR2 and MUX2, and the ``sg13g2_tiehi`` drives the two NAND2 inputs. To use a
spare, each input that the change needs is disconnected from its tie net and
joined to its new net, and the output is connected to its loads. Inputs that
the change does not use stay tied. The tie net has lost pins, so
it is routed again. The high or low output of a tie cell can also serve the
change as a constant, within the fanout limit of 8. ``dont_touch`` is cleared
on every spare and tie net that the change edits, because a ``dont_touch`` net
accepts no new pins.

The change is a script run on the routed database of the release, and the
base layers stay as they are. The script finds the cells and nets to edit by
query, since most logic cells carry generated names, and takes the nearest
free spares of the kinds it needs. Only the changed nets are routed, on the
layers they need, with the clock trunk held as special wires as in the release
flow. The block is then extracted and timed in both modes at the slow and fast
corners. Hold is repaired with spare buffers and routing only, because a new,
moved or resized cell would change the base layers.

Release 1.1 had no spare flop, so a change that needed state waited for a
base-layer revision (design review, finding G1). From release 2.0 each group
holds one.

Timing budgets
--------------

The block is signed off at two speed grades on one layout, 135 MHz and 117.5
MHz (section Speed grades). The port budgets are the neighbours' own delays,
so they stay in nanoseconds at both grades.

=============================== =============================== ===============================
Path                            117.5 MHz (8.51 ns)             135 MHz (7.407 ns)
=============================== =============================== ===============================
channelizer input to register   8.51 - 3.4 - 0.26 = 4.85 ns     7.407 - 3.4 - 0.26 = 3.75 ns
register to detector output     8.51 - 3.8 - 0.26 = 4.45 ns     7.407 - 3.8 - 0.26 = 3.35 ns
AXI input or output             17.02 - 9.4 - 0.5 = 7.12 ns     14.814 - 9.4 - 0.5 = 4.91 ns
SRAM clock to bank output reg   8.51 - 0.26 - 7.34 = 0.91 ns,   7.407 - 0.26 - 7.34 = -0.19 ns,
                                plus the SRAM clock lead        plus the SRAM clock lead
bank registers to SRAM inputs   hold covered by the lead and    the same
                                delay cells
accumulator loop                one cycle                       one cycle
clk to axi_clk, either way      8.51 ns, less the capturing     7.407 ns, less the same
                                clock's uncertainty and 0.2 ns
=============================== =============================== ===============================

Channelizer and detector budgets leave setup time and the register's clock-to-output to come off.

The slow corner (1.08 V, 125 C) sets setup, and hold is met at the slow and fast
corners. Each corner carries a 5% OCV derate, early and late, on cells and
nets. The long-life grade adds 4% on cell delays at the slow corner
(1.05 x 1.04 = 1.092 late) and on capture clock paths for hold at every corner.
The SRAM's slow-corner access time, 6.3 to 6.7 ns, is 7.34 ns once derated,
which is why the bank output register sits at the macro pins.

After the tree, setup is repaired to a margin of 0.40 ns and hold to 0.15 ns
on estimated wires, because routed hold came out up to 75 ps below the
estimate. After routing the block is extracted and repaired again, setup to
0.45 ns and hold to 0.10 ns, since sign-off read hold about 0.06 ns below the
flow's own extraction. The setup margin covers the chip's metal fill at 135
MHz (section Speed grades).

Speed grades
------------

Release 3.0 adds a 135 MHz grade for a sonar variant that needs 4,120
snapshots a second, with ``axi_clk`` at 67.5 MHz, still ``clk`` divided by
two. The same layout is signed off at 117.5 MHz, so parts that miss 135 MHz at
test are sold at 117.5 MHz. Each grade's periods are set in one clock file
(``constraints/clocks_135.sdc``, ``constraints/clocks_117_5.sdc``), which the
functional mode reads ahead of ``constraints/func.sdc``. Synthesis and the
layout take the 135 MHz file. ``design_135.json`` is ``design.json`` with the
135 MHz periods, so the testbench and the power run take the grade's period.

Release 2.0's routed layout misses 135 MHz by 0.801 ns at the slow corner, with
221 of 15,858 setup endpoints failing (TNS -41.62 ns). Hold and the shift mode
pass. The table gives the failing endpoints by class and the cause found in
each class's worst paths.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 53

   * - Class
     - Endpoints
     - Worst (ns)
     - TNS (ns)
     - Cause
   * - AXI ports
     - 3
     - -0.801
     - -1.34
     - The read address decodes the register file's read multiplexer into ``s_axi_rdata`` within 4.91 ns, which was 7.12 ns at 117.5 MHz.
   * - channelizer and detector ports
     - 24
     - -0.548
     - -7.87
     - ``chan_bin`` and ``chan_row`` pass the tag check to the snapshot count enables of ``u_cfg`` (``zone_count``, ``zone``, the pending copy's gate) and to ``chan_ready``. A 0.65 ns hold delay cell sat on the shared input net, because the same pins feed the bin buffers behind clock gates, which are clocked about 0.5 ns after the ungated ``u_cfg`` registers.
   * - lane datapaths
     - 101
     - -0.547
     - -17.90
     - The partial products of the complex multiply (``common``, ``sine`` and ``cosine`` into ``i_term``, ``q_term``, ``y_i`` and ``y_q``), and the shared sample pipeline's trigonometric registers, which drive both lanes of a pass.
   * - azimuth results to the corner turn
     - 53
     - -0.351
     - -9.49
     - Rounding shift and saturation of the beam sum into ``write_data``.
   * - accumulator loop
     - 13
     - -0.318
     - -2.31
     - The 33-bit accumulator of each elevation lane, in one cycle.
   * - crossings between ``clk`` and ``axi_clk``
     - 16
     - -0.227
     - -1.54
     - The pending copy selects the near-field entries of ``start_zone`` from the AXI domain's committed table within one core cycle.
   * - elevation to output
     - 9
     - -0.188
     - -0.89
     - The tag compare selects the output staging registers.
   * - configuration and control
     - 2
     - -0.267
     - -0.29
     - The azimuth bin's steering fields into the lanes.

SRAM reads, SRAM inputs and the elevation loads from the corner turn do not
fail. ``scripts/slack_classes.py`` sorts a sign-off run's endpoints into these
classes.

Every class is a path of gates that was sized and placed for 8.51 ns, and none
needs a cycle that it does not have. Placing release 2.0's netlist with the 135
MHz constraints left -0.218 ns after the placement's repair, and the routed
block then met 135 MHz at sign-off with +0.064 ns. The fix at the cause is
therefore synthesis and repair against the 135 MHz budgets, with the repair
margin set by the chip's fill, and the RTL, its latencies, the clock structure
and the SRAM lead stay release 2.0's. The work went in this order:

#. The constraints by grade, and release 2.0's layout timed against them.
#. Synthesis and the layout at 135 MHz with release 2.0's margins.
#. The setup margin raised until the signed-off slack covers the fill's cost
   on the new layout, judged after the tree and at sign-off.

The chip fills its metal over the block after hand-off (integration notes,
Metal fill). On the release 3.0 layout that fill takes 73 ps of setup slack at
the slow corner at either grade (``make fill-margin``), and release 2.0's took
101 ps. A margin of 0.05 ns left 0.064 ns at sign-off and 0.20 ns left 0.122
ns, and 0.30 ns after the tree and after routing left 0.252 ns. With the SRAM
branch's repeater, 0.30 ns left 0.091 ns, of which the fill took 86 ps, so the
margins are 0.40 ns after the tree and 0.45 ns after routing, which leave
0.241 ns against a fill cost of 106 ps. ``signoff/dorado_bf_135.toml`` holds a
goal of at least 0.11 ns of setup slack, and ``make fill-margin``, one of the checks of ``make signoff``,
fails when setup or hold with the chip's fill is negative at either grade.

The SRAM's clock-to-output is 6.3 to 6.7 ns at the slow corner, 7.34 ns once
derated, which leaves -0.19 ns for the read into the bank output register at
135 MHz before the SRAM clock lead. With the register's setup and the wire
from the macro pins, the slow corner needs a lead of 0.41 to 0.59 ns, bank by
bank (the bank's lead less its read slack at sign-off). The tree leads by 1.04
to 1.16 ns at the slow corner and 0.37 to 0.50 ns at the fast corner, as in
release 2.0, so the reads keep 0.45 to 0.74 ns. The bank registers to the SRAM
inputs keep at least 0.44 ns of hold slack at the slow corner and 0.073 ns at
the fast corner with that lead (finding R9), and 1.76 ns of setup slack. The
macro's Liberty gives no minimum cycle time, so the macro's own cycle margin at
7.407 ns is not checked.

The cost is in sizing and buffers, with no change of latency or register
count. In the running window the block draws 41.80 mW at 135 MHz and 36.39 mW
at 117.5 MHz, against release 2.0's 36.285 mW at 117.5 MHz. The faster grade
must keep at least half of release 2.0's saving against release 1.1 in energy a
snapshot, which is 44.67 mW at 135 MHz and 41.473 x (1 - 0.1251/2) = 38.88 mW
at 117.5 MHz. Release 3.0 is not a drop-in power replacement for release 2.0,
which stays the low-power 117.5 MHz part with its goal of 36.496 mW.

Compact derivative
------------------

Release 4.0 adds a second layout of the same RTL and synthesized netlist, level
``dorado_bf_compact``, for a compact sonar head chip. The chip's floorplan gives
the block a slot of 2487.36 x 1243.62 um, and the derivative is sold and signed
off at the 135 MHz grade only. The 4:1 layout stays as released. The
neighbours keep their sides, with the channelizer to the north, the detector to
the south, and the AXI4-Lite port, the clocks, the resets and scan on the west
edge. Every target of this specification holds for the derivative except the
outline and the starting utilization that follows from it. The layout is
selected with ``LAYOUT=compact`` (``make compact-<target>``) and signed off
with ``signoff/dorado_bf_compact.toml``. On this layout the chip's fill takes
77 ps of setup slack at the slow corner (``make compact-fill-margin``), and the
configuration holds a setup goal of at least 0.08 ns for it, as the 135 MHz
grade of the 4:1 layout does.

.. image:: ../runs/layout_compact.png
   :width: 100%
   :alt: the compact layout with cells coloured by unit

Outline
~~~~~~~

The die is the slot. The core keeps the 4:1 layout's margins of 10.08 um east
and west and 11.34 um north and south, which leaves a whole number of rows.
The cell area is measured as in section Floorplan, on release 3.0's
synthesized netlist with every flop as a scan flop. The macros take 40% of the
core, so the rows left outside their 10 um halos are the measure for placement.

============================================ ==========================================
Quantity                                     Value
============================================ ==========================================
die                                          2487.36 x 1243.62 um (3.0933 mm2)
core                                         2467.20 x 1220.94 um (3.0123 mm2), 323 rows
standard cells, flops as scan                728,336 um2 (6,711 flops)
macros                                       1,200,819 um2
starting utilization                         64.04% (4:1 layout 51.4%)
rows outside the macro halos                 1.6633 mm2 (4:1 layout 2.3237 mm2)
cells at the start over those rows           43.79%
release 3.0's sign-off cells over those rows 51.89% (863,128 um2, 4:1 layout 37.14%)
============================================ ==========================================

The pins are spread evenly over their spans in the 4:1 layout's order and
snapped to the track grid, 0.48 um on the north and south edges and 0.42 um on
the west edge, so neighbouring pins alternate between two spacings.

================== ========= ====== ============================== ============ ==============
Pins               Edge      Layer  Span as placed (um)            Mean pitch   4:1 layout
                                                                   (um)         pitch (um)
================== ========= ====== ============================== ============ ==============
channelizer, 393   north     Metal2 x 1065.60 to 1661.28           1.52         5.60
detector, 47       south     Metal2 x 1265.76 to 1461.12           4.25         16.74
scan, 18           west      Metal3 y 14.70 to 126.42              6.57         12.67
``axi_rst_n``      west      Metal3 y 358.68
``axi_clk``        west      Metal5 y 368.34
``clk``            west      Metal5 y 375.90
``rst_n``          west      Metal3 y 391.02
AXI4-Lite, 106     west      Metal3 y 725.76 to 1229.76            4.80         4.16
================== ========= ====== ============================== ============ ==============

The channelizer pins cover the north edge of the logic region, 20 um in from
each end (1064.98 to 1661.94 um), above the ingest. The detector pins take
200 um at the middle of the logic region's south edge (1263.46 to 1463.46 um).
On the west edge the scan pins sit beside the south band, and the resets and
clocks at the lower channel, whose middle is at 381.06 um. ``axi_rst_n`` lies
15 to 30 um below that middle and ``rst_n`` 5 to 15 um above it. ``clk`` sits
in the row that starts at 374.22 um and ``axi_clk`` two rows lower, both clear
of the rails as in section Clock trees. The ``clk`` row has an even index, so
that the row of the scan clock multiplexer below it is flipped as the tree
needs. The AXI4-Lite pins run from the middle of the upper of the two middle
macro rows (723.15 um) to the top of the core, beside the registers' strip and
the AXI slave in it.

Macro arrangement
~~~~~~~~~~~~~~~~~

The eight macros stand in two columns of four. A registers' strip 230 um wide
runs along the core's west edge, and the west column (banks 0, 2, 4 and 6)
stands east of it and of its own halo at x 250.50 um. The east column (banks 1,
3, 5 and 7) is flush with the core's east edge at x 1691.94 um, 0.86 um inside
it. The logic region lies between the columns.

================ ===================== =========== ==================================================
Strip or column  x (um)                Width (um)  Contents
================ ===================== =========== ==================================================
registers' strip 10.08 to 240.50       230.42      AXI slave and register file, configuration copies,
                                                   reset synchronizers, AXI clock multiplexer
west column      250.50 to 1034.98     784.48      banks 0, 2, 4 and 6
logic region     1034.98 to 1691.94    656.96      most of both passes, the centre read register
east column      1691.94 to 2476.42    784.48      banks 1, 3, 5 and 7
================ ===================== =========== ==================================================

============== ===================== =========== ===============================================
Band or row    y (um)                Height (um) Contents
============== ===================== =========== ===============================================
south band     11.34 to 139.86       128.52      parts of the elevation pass and output stage
macro row      139.86 to 331.20      191.34      banks 4 and 5, mirrored (MX), pins facing north
lower channel  331.20 to 430.92      99.72       banks 0, 1, 4 and 5 face it
macro row      430.92 to 622.26      191.34      banks 0 and 1, unrotated (R0), pins facing south
macro row      627.48 to 818.82      191.34      banks 6 and 7, MX, pins facing north
upper channel  818.82 to 918.54      99.72       banks 2, 3, 6 and 7 face it
macro row      918.54 to 1109.88     191.34      banks 2 and 3, R0, pins facing south
north band     1109.88 to 1232.28    122.40      part of the ingest and the azimuth pass
============== ===================== =========== ===============================================

Bank ``n`` faces bank ``n+4`` across a channel, with its pins at the same x.
The two middle rows face away from each other and stand back to back, 5.22 um
apart. At the row grid's closest gap of 1.44 um the macros' NWells break the
kit's rule NW.b1, which wants 1.8 um of PWell between them, so the rows stand
one row further apart. Each channel holds two banks of each buffer (banks 0, 1,
4 and 5 round the lower channel, 2, 3, 6 and 7 round the upper), and the two
passes always hold different buffers. Both passes therefore use both channels
at once, and each channel carries half of the writes and half of the reads.

The 4:1 arrangement needs 3301.12 um of width and does not fit the 2467.20 um
core. Two macros abreast take 1568.96 um and leave 898.24 um, of which the
registers' strip with the west column's halo takes 240.42 um, the logic region
656.96 um and the east margin 0.86 um. Four rows, two channels and the gap
between the middle rows take 970.02 um of the core's height, which leaves bands
of 128.52 and 122.40 um beyond the macros, with 118.52 and 112.40 um of rows.
These bands cannot hold a pass. At the placement density of 0.60 the north band
beyond the columns takes about 105,000 um2, while the azimuth pass and the
ingest hold 227,822 um2 at global placement. Most of each pass is therefore
placed in the logic region.

Metal4 is blocked over a macro and Metal5 runs east to west, so a vertical
route can cross a macro row only on Metal2 or Metal4 where no macro stands. In
this arrangement that is the logic region, the registers' strip, or the margin
of about 11 um between the east column and the die edge. The buses of each
channel leave it horizontally through its two mouths on the logic region and
make their vertical runs there. The routed layout's crossings are counted
below.

Placement guides
~~~~~~~~~~~~~~~~

Each unit is guided to its region during global placement, as in the 4:1
layout. The guides' logic region runs between the columns' halos, x 1044.98 to
1681.94 um. The registers, the configuration copies, the reset synchronizers
and the AXI clock multiplexer take the registers' strip, beside their pins.
Each pass takes the half of the logic region on its pins' side together with
the band beyond the macro rows, and the corner turn takes both channels from
the registers' strip to the core's east edge. The channel guides run on across
the logic region, so that the corner turn's read path spreads along the
channels instead of piling up at their mouths. A strip 120 um high across the
middle of the logic region is left free for the cells that belong to no unit.
The 512 bank output registers are held in front of their pins, as in the 4:1
layout.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Guide
     - Units
     - Region (um)
   * - north
     - ingest, azimuth pass
     - x 1044.98 to 1681.94, y 684.87 to 828.82 and 908.54 to 1232.28, and the north band beyond both columns (x 240.50 to 1044.98 and 1681.94 to 2477.28, y 1119.88 to 1232.28)
   * - channel
     - corner turn
     - the rows of both channels (y 341.20 to 420.92 and 828.82 to 908.54) from x 240.50 to the core's east edge
   * - south
     - elevation pass, output stage
     - x 1044.98 to 1681.94, y 11.34 to 341.20 and 420.92 to 564.87, and the south band beyond both columns (x 240.50 to 1044.98 and 1681.94 to 2477.28, y 11.34 to 129.86)
   * - west
     - registers, configuration, reset synchronizers, AXI clock multiplexer
     - x 10.08 to 240.50 over the full height
   * - none
     - cells of no unit
     - x 1044.98 to 1681.94, y 564.87 to 684.87

The registers' strip is 230 um wide, which puts the 151,189 um2 of cells that
global placement leaves in it at 53.7% of its rows, under the placement density
of 0.60. A strip of 200 um would hold the same cells at about 62%.

A region's load is the area of the standard cells whose centres lie in it,
over its row area. The start is the global placement, before buffering, clock
trees and repair. The scaled column applies each region's share at the
start to release 3.0's sign-off cell area of 863,128 um2. The routed column is
the derivative's routed layout without fill cells (863,749 um2 in all).

=========================== =========== ============ ====== ====== ============ ======
Region                      Rows (um2)  Start (um2)  Start  Scaled Routed (um2) Routed
=========================== =========== ============ ====== ====== ============ ======
north, logic region         297,728     155,587      52.3%  61.9%  179,936      60.4%
north band                  175,372     71,567       40.8%  48.3%  81,091       46.2%
channels, logic region      101,553     8,773        8.6%   10.2%  10,734       10.6%
channels, beyond the mouths 241,893     58,832       24.3%  28.8%  96,031       39.7%
south, logic region         301,627     174,524      57.9%  68.6%  194,451      64.5%
south band                  187,467     106,445      56.8%  67.3%  116,746      62.3%
registers' strip            281,312     151,189      53.7%  63.7%  183,652      65.3%
free strip                  76,378      132          0.2%   0.2%   1,109        1.5%
all rows                    1,663,329   728,516      43.8%  51.9%  863,749      51.9%
=========================== =========== ============ ====== ====== ============ ======

At the start 1,468 um2 of cells lie in the halos, outside every region. The
south half of the logic region carries the highest load at the start. In the
routed layout the registers' strip carries it, because repair buffers and the
clones of the clock gates join the register file and the configuration copies
there. In the channels beyond the mouths the routed layout adds buffers, delay
cells, the ties of the SRAM's test inputs, and clock gates.

Buses and channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~

The azimuth pass's write registers sit in the north half of the logic region
just below the upper channel, the write data at its east side (x 1537 to
1665 um) and the beam, the valid and the last flags at its west side (x 1067
to 1180 um). The write data and the write addresses run from there along both
channels to all four mouths, reaching the lower channel down the logic region.
Beyond each mouth the bank registers (data, address, half and enables) sit in
the channel's rows beside the pins of the two facing banks. The read data
leaves each bank's output registers at its ``A_DOUT`` pins and runs along the
channel and through the mouth to the centre read register, which lies across
the logic region at x 1175 to 1515 um, 47 of its 64 flops in the lower channel.
The upper channel's read data comes down the logic region to it, and the row
sets go on south to the elevation pass. The buffer state stands in the upper
channel west of the logic region. The channelizer bus drops from the north
edge into the ingest below its pins. The AXI4-Lite bus enters the registers'
strip, where the slave's output registers (read data, responses, valid and
ready flags) stand at the core's west edge (x 10 to 169 um, y 820 to
1043 um).

A net of the routed layout is counted at a mouth when it has pins both in the
logic region and in the channel beyond that mouth (x 250.50 to 1034.98 um or
east of x 1691.94 um, between the two macro rows). Each net is classed by the
SRAM pins or bank registers that it reaches through buffers and the bank's
address multiplexers, or by the bank output register that drives it. Scan
counts the nets whose pins on one side are only scan inputs. Other holds
resets, tie nets, and the control of the corner turn and the passes.

=============== ============== ========= ======= ===== ===== ==== ===== =====
Mouth           Write data and Addresses Enables Read  Clock Scan Other Total
                bit masks                        data
=============== ============== ========= ======= ===== ===== ==== ===== =====
lower, west     32             17        2       128   4     8    10    201
lower, east     36             24        5       128   5     8    12    218
upper, west     35             32        3       128   4     11   26    239
upper, east     36             42        2       128   3     5    5     221
=============== ============== ========= ======= ===== ===== ==== ===== =====

A channel's rows are 79.72 um high, 189 tracks on each of Metal3 and Metal5,
the layers that run east to west at 0.42 um. Global routing derates Metal2 by
65%, Metal3 by 50% and Metal5 by 15%, which leaves about 254 tracks at a mouth
(94 on Metal3, 160 on Metal5). The busiest mouth, the upper channel's west one,
uses 94% of them. The halos above and below the rows add 47 tracks on each
layer, which this count leaves aside.

In the routed layout 83 nets have pins on both sides of a macro row within a
column's x range (43 of write data and bit masks, 9 of addresses, 2 of read
data, 5 of scan and 24 others). None is routed over a macro. 70 pass the rows
in the logic region only, and 13 cross beside a column on Metal2 or Metal4, 7
through the registers' strip and 6 through the margin east of the east column.

Arrangements compared
~~~~~~~~~~~~~~~~~~~~~

Four arrangements were placed with the same netlist and settings and measured
at the same stage by ``make placement-probe``, which runs a global route with
the flow's derating on the detailed placement and times the placed wires.

* East: both columns against the east core edge with a gap of 80.96 um between
  them (west column at x 826.50 um) and the logic region of 816 um to their
  west.
* Split, outer guides: the west column flush with the core's west edge at
  x 11.46 um, the registers' strip 200 um wide inside the logic region, the
  AXI4-Lite pins beside the north band, and the corner turn guided into the
  channels beyond the mouths only.
* Split, channel guides: the same columns and pins, with the channel guides
  running on across the logic region.
* Strip: the arrangement above.

The first two were placed with the middle rows 1.44 um apart. The overflow is
the total of the router's final congestion report, and the tightest area is
the window that it reports as fullest, with its use of what detailed routing
can fill.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 14 16

   * - Arrangement
     - Overflow
     - Tightest area (um)
     - Worst setup slack (ns)
     - TNS (ns)
   * - east
     - 2694
     - lower channel at the east column's west end, x 1699 to 1728, y 403 to 432 (128%)
     - -0.228
     - -110.153
   * - split, outer guides
     - 150
     - upper channel's east mouth on the logic region, x 1613 to 1642, y 850 to 878 (116%)
     - -0.222
     - -108.273
   * - split, channel guides
     - 20
     - south band beyond the west column, x 446 to 475, y 58 to 86 (109%)
     - -0.219
     - -108.562
   * - strip
     - 2
     - south band beyond the west column, x 936 to 965, y 43 to 72 (106%)
     - -0.223
     - -108.190

In the east arrangement the read data of the west column's banks met the
corner turn's read path at the east column's west end, and the overflow
gathered at the channel mouths there. With the columns split and the guides
beyond the mouths, the centre read register sat at the mouths, 53 of its 64
flops beyond them and 31 within 50 um of one, and the corner turn's read path
piled up there. With the guides running on across the logic region the
overflow fell to 20, but the west column filled the west edge, so the AXI4-Lite
pins could only sit beside the north band, and the AXI slave's registers
stood about 800 um east of them (x 801 to 888 um). That breaks the rule that
every input and output is registered next to its pins. The strip arrangement
keeps the channel guides and puts the registers beside their pins, and it is
the one taken. After the clock tree its global route overflows by 4 tracks
before repair and by 1 after, against 145 in the 4:1 layout, and detailed
routing leaves no violation.

The bus lengths are the mean and largest half-perimeter of each net at
detailed placement, by SRAM pin group and by port. A port's figure is the
half-perimeter of the first net from the pin, to its buffer or its first
cells. ``A_CLK`` is left out, because before the clock tree the SRAM clock
pins share one unbuffered net.

================= ============== ============== ============== ==============
Nets              East (um)      Split, outer   Split, channel Strip (um)
                                 guides (um)    guides (um)
================= ============== ============== ============== ==============
``A_DIN``         354.3 / 511.6  366.5 / 511.6  355.8 / 511.0  354.1 / 478.0
``A_BM``          73.1 / 148.1   72.5 / 143.7   71.4 / 137.9   70.9 / 133.2
``A_DOUT``        22.1 / 44.5    19.2 / 36.5    19.5 / 31.6    19.5 / 37.9
``A_ADDR``        75.8 / 394.7   49.4 / 97.4    60.5 / 216.6   53.1 / 97.6
``A_REN``         175.1 / 317.4  96.5 / 149.0   150.7 / 289.0  229.2 / 487.5
``A_WEN``         65.5 / 96.3    63.8 / 96.8    47.6 / 73.9    61.1 / 93.5
``A_MEN``         66.8 / 98.1    69.4 / 105.0   61.4 / 90.5    75.8 / 115.8
channelizer port  75.5 / 388.6   49.8 / 220.4   62.8 / 430.0   56.7 / 317.6
detector port     28.0 / 275.3   34.3 / 238.8   151.5 / 314.5  138.9 / 267.2
AXI4-Lite port    42.8 / 282.7   201.4 / 598.6  170.0 / 474.4  34.9 / 238.2
================= ============== ============== ============== ==============

Power grid
~~~~~~~~~~

The grid is the 4:1 layout's (section Floorplan). Metal1 rails follow the
rows, Metal5 straps 2.2 um wide run east to west in pairs one row apart,
each strap between two rails, TopMetal1 straps run north to south at a pitch
of 75.6 um, and each macro has its own Metal5 grid at 30 um across its Metal4
supply pins. The TopMetal1 straps are the block's supply pins along their
whole length, 33 shapes on ``VDD`` and 32 on ``VSS``.

The one change is the Metal5 pitch. The two channel middles, at 381.06 and
868.68 um, are 487.62 um apart. The pitch is stretched from 113.4 um to
120.96 um, the whole number of rows (32) nearest to a quarter of that distance,
so that every strap stays between two rails. The pairs are set from the lower
channel and snapped to the middles of rows. They are centred at 321.30 and
442.26 um round the lower channel, 59.76 um below and 61.20 um above its
middle, and at 805.14 and 926.10 um round the upper one, 63.54 um below and
57.42 um above its middle, which lies 3.06 um off the point half-way between
them. Both channels keep Metal5 free of straps for the clock trunk and the read
buses.

The static IR drop is estimated from the 4:1 layout's 0.085% of ``VDD`` and
0.078% of ``VSS`` at 135 MHz, where the block draws 41.8 mW. The netlist is
the same, so the power is taken as the same. The rails, the vias and the
TopMetal1 pitch are unchanged, so the drop follows the current per unit of
area. Over the core (3.0123 against 3.755 mm2) it scales to 0.106% of
``VDD``. Over the rows, where the cells draw their current (1.6633 against
2.3237 mm2), it scales to 0.119% of ``VDD`` and 0.109% of ``VSS``, and this
larger figure is the estimate. Sign-off measured 0.246% of ``VDD`` and 0.131%
of ``VSS`` with the compact layout's own 41.61 mW, twice the estimate, because
the block has 33 ``VDD`` and 32 ``VSS`` TopMetal1 pin shapes against 52 each
in the 4:1 layout and the worst point lies at the east column's west edge
beside the upper channel. Both rails stay far under the 2% limit.

Clock trees
~~~~~~~~~~~

The trees keep the levels, cells and trunk rule of section Clock trees. Their
Metal4 columns run over the full height of the core where no macro stands, in
the registers' strip and in the logic region. The ``clk`` pin sits at the
lower channel's height on the west edge, and the trunk runs along the lower
channel.

=================== ============== ================================================
Level               Cell           Placement and wiring
=================== ============== ================================================
root                sg13g2_buf_16  at the ``clk`` pin
delay chain         sg13g2_buf_8   1 stage in the registers' strip beside the root
centre driver       sg13g2_buf_16  in the lower channel 100 um west of the middle
                                   between the outer columns, fed by a Metal5 line
                                   along the channel
branch buffers      sg13g2_buf_16  5 on a second Metal5 line along the lower
                                   channel, each driving a Metal4 column, one in
                                   the registers' strip 50 um from the core edge
                                   (59.52 um) and four in the logic region at 3%,
                                   35%, 65% and 97% of the width between the macro
                                   columns (1054.56, 1264.80, 1462.08 and
                                   1672.32 um)
spine drivers       sg13g2_buf_8   on the columns, at most 8 to a column, each with
                                   a Metal5 line along a row of its band
leaf buffers        sg13g2_buf_8   as in the 4:1 layout
                    sg13g2_buf_4
clock gates         sg13g2_slgcp_1 as in the 4:1 layout
=================== ============== ================================================

A leaf belongs to the band of its height, with the bands divided at the middle
of each macro row. Spines run only along rows that cross the whole core, which
are those of the south band, the two channels and the north band, so that no
leaf drop crosses a macro. The middle band between the back-to-back rows has
rows in the registers' strip and the logic region only, and each of its spines
stays in one of them. The parts of the bands and channels beside the columns
take their spines from the nearest column. The tree has 32 ``clk`` spines (7
in the south band, 7 in the lower channel, 5 in the middle band, 6 in the upper
channel and 7 in the north band).

The ``axi_clk`` tree passes the multiplexer, a chain of 5 buffers and its root
on a column of its own in the registers' strip (200.16 um), which runs over the
full height and carries 7 spines. Every ``axi_clk`` leaf lies in the strip.
With the 4:1 layout's 8 chain stages, ``axi_clk`` came 0.260 ns behind ``clk``
at the slow corner on the routed layout, so the chain has 5.

The SRAM clock pins hang on their own branch from the root. A driver
(sg13g2_buf_16) sits on a Metal4 column of its own at the middle of the logic
region, which runs from the lower channel to the upper one. In each channel a
line driver (sg13g2_buf_8) on that column drives a Metal5 line along the
channel to one tap for each facing pair of banks (x 634.08 and 2075.52 um).
Both channels thus take the same stages, one more than the 4:1 layout's
branch.

===================================== ======= =========
Count at the tree stage               4:1     Compact
===================================== ======= =========
clock gate clones                     1,163   1,167
``clk`` leaf buffers                  158     163
``axi_clk`` leaf buffers              50      49
trunk nets                            53      59
tree cells                            263     273
===================================== ======= =========

The SRAM clock must lead the registers' clock by enough for the read into the
bank output register to keep the setup slack that the chip's fill needs. The
read's budget before the lead is given in section Timing budgets, and the bank
output registers are held in front of their pins as in the 4:1 layout. The
lead that a bank needs for zero slack is its lead less its read slack at
sign-off. The lead at the slow corner must exceed that figure by at least the
setup goal that ``signoff/dorado_bf_compact.toml`` holds for the chip's fill.
The same lead delays the bank registers' launch against the SRAM's capture, so
it counts toward the macros' hold times, and hold repair makes up the rest with
delay cells in front of the SRAM inputs at the fast and slow corners. Those
cells take setup slack from the bank registers to the SRAM inputs, which must
still meet the goal.

The estimate before routing leaves out part of the trunk's Metal5 delay, so
the lead and the balance of ``axi_clk`` within 150 ps are judged on the routed
layout. At the tree stage the lead is 0.645 to 0.656 ns at the slow corner and
0.279 to 0.284 ns at the fast corner (4:1 layout 0.724 to 0.748 ns and 0.313
to 0.325 ns), and 530 delay cells and buffers stand in front of the SRAM
inputs (4:1 layout 350). On the routed layout ``axi_clk`` is 0.028 ns ahead of
``clk`` at the slow corner and 0.008 ns ahead at the fast corner, and 631 cells
stand in front of the SRAM inputs. The table gives each bank's routed lead,
its worst read slack at sign-off (slow corner, with the grade's derates) and the
lead it needs for the fill goal of 0.08 ns, which is its lead less its read
slack plus the goal. The banks of the upper channel's west pair lead least.
No bank needs more than 0.53 ns, so ``make compact-check-clocks`` holds the
routed lead at the slow corner to 0.55 to 1.2 ns.

====== ============== ============== ============== ==============
Bank   Lead, slow     Lead, fast     Read slack     Lead needed
       (ns)           (ns)           (ns)           (ns)
====== ============== ============== ============== ==============
0      0.827          0.331          0.380          0.53
1      0.848          0.349          0.452          0.48
2      0.759          0.306          0.309          0.53
3      0.829          0.346          0.383          0.53
4      0.805          0.322          0.356          0.53
5      0.847          0.349          0.437          0.49
6      0.766          0.308          0.329          0.52
7      0.836          0.348          0.436          0.48
====== ============== ============== ============== ==============

Spare cells
~~~~~~~~~~~

The groups and their cells are those of section Spare cells, by load and by
reach under the same rules. They stand along the middle of five bands: the
south band, the lower channel, the middle band, the upper channel and the
north band. The middle band's groups stand in the logic region only, from x
1044.98 to 1681.94 um. In release 6.0 the clock tree checkpoint holds 857,106
um2 of standard cells besides the spares, which gives 56 groups by load and 5
for reach.

============== =========== ========================
Band           Registers   Groups by load, at start
============== =========== ========================
south band     1,626       13
lower channel  1,407       12
middle band    864         7
upper channel  1,324       11
north band     1,575       13
============== =========== ========================

The 5 groups for reach join the bands of the registers that they bring within
reach.

The 488 spare cells take 8,522.24 um2. The gates and ties take 0.542% of the
other standard cells. In the logic region and the registers' strip a channel
has no macro edge, so its groups can settle up to 40 um beyond the channel's
rows. The largest displacement at legalization is 60.86 um. The farthest
register stands 279.9 um from a spare flop. The bands of the names are
``south``, ``lower``, ``middle``, ``upper`` and ``north``
(``spare_lower_4_mux2``), counted from the west. Release 5.0's groups followed
band width and left a register 331 um from a spare flop.

Memory derivative
-----------------

The memory derivative, level ``dorado_bf_1024x64``, is a third layout of
release 3.0's function (with the memory self-test from release 6.0), sold and signed off at the 135 MHz grade (7.407 ns)
only. Its corner turn is four single-port 1024x64 SRAMs (the kit's
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um) instead of eight
512x64. The RTL differs in the corner turn and its SRAM wrapper only:
``design_1024x64.json`` lists ``rtl/mem1024/dorado_ct.sv`` and
``rtl/mem1024/dorado_sram.sv`` in place of ``rtl/dorado_ct.sv`` and
``rtl/dorado_sram.sv``. The layout is selected with ``LAYOUT=1024x64``
(``make 1024x64-<target>``) and signed off with
``signoff/dorado_bf_1024x64.toml``. On this layout the chip's fill takes
124 ps of setup slack at the slow corner (``make 1024x64-fill-margin``), and
the configuration holds a setup goal of at least 0.13 ns for it. The
neighbours keep their sides, with the channelizer to the north, the detector to
the south, and the AXI4-Lite port, the clocks, the resets and scan on the west
edge. The die is 3734.64 x 933.66 um.

The interface specification (Dorado-BF interface) holds unchanged: the ports,
the registers and every latency are those of the 4:1 layout of the same
release, and from release 6.0 its memory self-test takes four banks. The
memory is inside the corner turn, whose ports are those of the 4:1 layout's. The passes present the same bank and
address to it, and a read still takes five edges from its address to the row
register. So no cycle of the passes, the output stage or the ports moves. The
4:1 layout and the compact derivative stay as released, with the eight 512x64
SRAMs of the statement of work. The derivative departs from that memory for the
chip that takes it, which asks for the smaller macro area.

.. image:: ../runs/layout_1024x64.png
   :width: 100%
   :alt: the memory derivative's layout with cells coloured by unit

Macro
~~~~~

The 1024x64 halves the number of macros. Four take 1,055,785 um2 against the
1,200,819 um2 of eight 512x64, which is 145,034 um2 or 12.1% less macro area.
With half the banks the corner turn has 440 fewer bank registers. Each bank
keeps 112: five controls, the 10-bit address, 32 data bits, the half and the
64-bit output register. The 4:1 layout's eight banks keep 111 each. The first
synthesis gives 6,271 flops against release 3.0's 6,711, and 607,927 um2 of
standard cells against 631,097 um2, before the scan swap (37,425 cells, 35,946
without buffers). Two
banks to a buffer still let consecutive accesses alternate between banks
(section Access schedule). The macro needs that, because at the slow corner its
access is longer than the period (section SRAM timing).

The 2048x64 (784.48 x 626.70 um) would halve the macros again. A buffer would
then be one bank, so the two lane writes of a slot and the four reads of a row
set would go to one macro on consecutive cycles, and could not alternate. Its
access at the slow corner is 8.88 to 9.29 ns before any derate (9.70 to
10.15 ns with the grade's), longer than the period. A two-cycle access would
load the bank output register at edge 4 and the row register at edge 6, past
the fifth edge after the read address, which would change the elevation
pass's fetch and the block's cycle timing.

Bank and address map
~~~~~~~~~~~~~~~~~~~~

Buffer 0 is banks 0 and 1, and buffer 1 is banks 2 and 3. Row ``r`` of azimuth
beam ``a`` and bin ``k`` is in bank ``(a + r/2) mod 2`` of its buffer, at
address ``a*32 + k*2 + r/4``, in half ``r mod 2``. The halves are those of
section Corner turn, and a write still updates one half through the bit mask.
The passes present the row pair ``r/2`` as the bank and ``a*16 + k`` as the
address at the corner turn's ports, as in the 4:1 layout. The corner turn forms
the map itself: the bank from the lowest bits of the beam and of the row pair,
and the address from the presented address and the row pair's upper bit. The
four row pairs of one row set lie as below, with banks counted within the
buffer.

========= ======= ========================== ==========================
Row pair  Rows    Even ``a``: bank, address  Odd ``a``: bank, address
========= ======= ========================== ==========================
0         0, 1    0, ``a*32 + k*2``          1, ``a*32 + k*2``
1         2, 3    1, ``a*32 + k*2``          0, ``a*32 + k*2``
2         4, 5    0, ``a*32 + k*2 + 1``      1, ``a*32 + k*2 + 1``
3         6, 7    1, ``a*32 + k*2 + 1``      0, ``a*32 + k*2 + 1``
========= ======= ========================== ==========================

Each bank holds two words of every row set, so 32 beams by 16 bins by 2 words
fill its 1024 words.

Access schedule
~~~~~~~~~~~~~~~

The azimuth pass issues the two lane writes of a slot on consecutive cycles,
lane 0 first. They carry beams ``a`` and ``a+1`` of the same row and bin, so
they go to the two banks of the buffer in turn. A beam takes 16 elements, so
the next slot's writes start at least 16 cycles after the first, with at least
14 cycles between slots that write nothing.

The elevation pass presents the reads of a row set's four row pairs at fetch
steps 1 to 4, on four consecutive cycles, and by the map they alternate
between the banks. The fetch runs to step 8 and starts the next row set at step
0 at the earliest. The first reads of consecutive row sets are therefore at
least 9 cycles apart, with at least 5 cycles between row sets that read
nothing.

The two passes always hold different buffers, and so different banks. No bank
is therefore enabled on two consecutive cycles, and each access has two periods
of the macro's own cycle. The assertion ``a_bank_rest`` in the corner turn
checks this on every cycle, in every testbench run and in the unit test (design
review, finding Y1).

Read edges
~~~~~~~~~~

A read keeps the five edges of section Corner turn. Counting from the edge that
loads the read address, the bank registers load at edge 1, the SRAM samples the
address at edge 2, the bank output register loads ``A_DOUT`` at edge 3, the
centre read register loads at edge 4, and the row register loads at edge 5. The
centre read register takes the word of the one bank whose output is fresh. The
RTL selects between bank 0 and bank 2 and between bank 1 and bank 3 and merges
the two, so the select has four 64-bit inputs instead of eight. The banks lie
along the macro row, so these inputs run along the south band from each bank's
output registers to the centre read register.

SRAM timing
~~~~~~~~~~~

The figures below are read from the kit's Liberty files of both macros at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners.
The clock-to-output table is indexed by the transition at ``A_CLK`` and the
load on ``A_DOUT``. The design's figures take an ``A_CLK`` transition of 0.06
to 0.30 ns and a load of 0.004 to 0.010 pF. On the 4:1 layout the SRAM clock
pins see 0.063 to 0.086 ns at the slow corner, and each ``A_DOUT`` pin drives
the D pin of one bank output register (``sg13g2_sdfrbpq_1``, 2.6 fF) over a
short wire, 0.005 to 0.008 pF in all on each bank's worst read. Each figure is
the range of the rise and fall entries interpolated over those ranges. At the
slow corner the timer multiplies the macro's arc by the grade's derate of cell
delays, 1.092 (section Timing budgets), and the table gives it both ways.

=================================== ================ ================
``A_CLK`` to ``A_DOUT`` (ns)        512x64           1024x64
=================================== ================ ================
slow, whole table                   6.31 to 6.73     7.16 to 7.58
slow, design                        6.33 to 6.52     7.20 to 7.39
slow, design, x 1.092               6.91 to 7.12     7.86 to 8.07
slow, whole table, x 1.092          6.89 to 7.34     7.82 to 8.28
typical, design                     3.79 to 3.92     4.31 to 4.44
fast, design                        2.33 to 2.42     2.65 to 2.74
=================================== ================ ================

At the slow corner the 1024x64's access is 0.87 ns longer than the 512x64's,
0.94 ns once derated, and longer than the 7.407 ns period.

The setup and hold tables are indexed by the ``A_CLK`` transition and the input
pin's transition, here 0.03 to 0.35 ns, and each figure is the larger of the
rise and fall entries. The two macros' tables agree within 0.1 ps at the slow
and fast corners. At the typical corner the 512x64's ``A_DIN`` and ``A_BM``
differ by up to 5 ps, and the table gives the 1024x64's. Each check applies only
while the macro is enabled, and ``A_ADDR`` only with a write or a read, as the
second column gives.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 12 12 12 12

   * - Pin
     - Checked when
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, typical (ns)
     - Hold, typical (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``A_ADDR``
     - ``A_MEN``, and ``A_WEN`` or ``A_REN``
     - -0.84 to -0.33
     - 0.57 to 1.09
     - -0.56 to -0.09
     - 0.26 to 0.76
     - -0.40 to 0.04
     - 0.11 to 0.56
   * - ``A_DIN``, ``A_BM``
     - ``A_MEN`` and ``A_WEN``
     - -0.88 to -0.53
     - 0.76 to 1.11
     - -0.52 to -0.19
     - 0.35 to 0.69
     - -0.30 to -0.01
     - 0.14 to 0.44
   * - ``A_MEN``
     - always
     - 0.21 to 0.69
     - 0.12 to 0.62
     - 0.06 to 0.54
     - 0.00 to 0.49
     - -0.01 to 0.44
     - -0.06 to 0.40
   * - ``A_WEN``
     - ``A_MEN``
     - 0.20 to 0.69
     - 0.12 to 0.61
     - 0.06 to 0.53
     - -0.01 to 0.48
     - -0.01 to 0.43
     - -0.06 to 0.40
   * - ``A_REN``
     - ``A_MEN``
     - -0.13 to 0.37
     - 0.15 to 0.66
     - -0.14 to 0.34
     - 0.02 to 0.50
     - -0.14 to 0.31
     - -0.05 to 0.41

Both macros give ``A_CLK`` a minimum high pulse of 0.40 ns at the slow corner,
0.21 ns at the typical and 0.12 ns at the fast corner, far under the half
period of 3.70 ns. Neither gives a minimum low pulse or a minimum cycle time.

SRAM clock lead
~~~~~~~~~~~~~~~

The read from the SRAM, which samples at edge 2 on the SRAM clock, into the
bank output register at edge 3 on the registers' clock has one period plus the
SRAM clock lead. Before the lead its budget at the slow corner is
7.407 - 0.26 - 8.28 = -1.13 ns, against -0.19 ns with the 512x64 (section
Timing budgets). The lead it needs is the derated access, the register's setup,
the wire from the ``A_DOUT`` pins, the clock uncertainty, the derates on the
two clock paths and the fill goal, less the period. The table takes each term
from the 4:1 layout's worst read at sign-off (bank 2, ``A_DOUT[30]`` to its
bank output register, ``A_CLK`` transition 0.086 ns, load 0.0067 pF) and puts
the 1024x64's access at the same transition and load in place of the
512x64's.

================================================== ============== ==============
Term at the slow corner (ns)                       4:1, bank 2    Memory
                                                                  derivative
================================================== ============== ==============
``A_CLK`` to ``A_DOUT``, rising, x 1.092           7.057          8.001
wire from ``A_DOUT`` to the register               0.000          0.000
register setup (``sg13g2_sdfrbpq_1``, D)           0.318          0.318
clock uncertainty                                  0.260          0.260
clock paths' derates, less the common path credit  0.364          0.364
period                                             -7.407         -7.407
lead for zero slack                                0.592          1.537
lead for the fill goal of 0.08 ns                  0.672          1.617
================================================== ============== ==============

The lead is measured as the flow reports it, the mean clock arrival at a bank's
registers less the arrival at its SRAM clock pin, without derates. For bank 2
that is 1.045 ns. The sign-off timing sees 0.659 ns of it, with the 5% early
derate on the registers' clock path, the late derates of 1.092 on cells and
1.05 on wires on the SRAM's branch, its own extraction and this register's own
arrival, and it credits 0.022 ns of common path back. That is the 0.364 ns in
the table.

Bank by bank, the 4:1 layout's reads need 0.41 to 0.59 ns for zero slack
(section Speed grades). At each bank's transition and load the 1024x64's
derated access is 0.944 ns longer, so a tree like the 4:1 layout's needs a lead
of 1.36 to 1.54 ns for zero slack and 1.44 to 1.62 ns for the 4:1 layout's
fill goal of 0.08 ns. That is about 1.4 to 1.6 ns at the slow corner, 0.28 to
0.58 ns more by bank than the 4:1 tree's 1.04 to 1.16 ns. The fill measured on
the derivative's own layout raised its goal to 0.13 ns, and the routed table
below takes that goal with this layout's own wires and derates.

The lead delays the bank registers' launch against the SRAM's capture by as
much, so it costs setup on the paths from the bank registers to the SRAM
inputs. The two macros' input constraints are the same, so the cost is the
lead's growth alone. Release 3.0 keeps 1.76 ns there (bank 0, the half register
to ``A_BM[0]``, with a lead of 1.157 ns). A tree that raises every bank's lead
by the 0.58 ns that the worst bank needs leaves about 1.2 ns, and one that
gives each bank only its own need leaves about 1.5 ns.

In turn the lead covers more of the macros' hold times, up to 1.11 ns at the
slow corner and 0.56 ns at the fast corner, and hold repair makes up the rest
with delay cells and buffers in front of the SRAM inputs. At the tree stage the
compact layout's lead of 0.65 to 0.66 ns at the slow corner took 530 of them
and the 4:1 layout's 0.72 to 0.75 ns took 350. On the routed layouts they
number 631 and 502. The derivative's larger lead covers the macros' hold
times, and one buffer stands in front of its SRAM inputs at the tree stage and
on the routed layout (design review, finding Y2).

The routed lead comes from the registers' delay chain of section Clock tree
below. The table gives each bank's lead in the flow's report, its worst read
and its worst SRAM input path at sign-off (slow corner, with the grade's
derates), and the lead it needs for the fill goal of 0.13 ns, which is its lead
less its read slack plus the goal. The east banks lead least, because the SRAM
branch's line reaches them last. No bank needs more than 1.72 ns, and the SRAM
inputs keep the goal up to a lead of 2.9 ns (the lead plus their setup slack,
less the goal), so ``make 1024x64-check-clocks`` holds the routed lead at the
slow corner to 1.72 to 2.9 ns. The table is printed by ``make
1024x64-bank-reads`` from the sign-off's extraction.

====== ============== ============== ============== ============== ==============
Bank   Lead, slow     Lead, fast     Read slack     Input slack    Lead needed
       (ns)           (ns)           (ns)           (ns)           (ns)
====== ============== ============== ============== ============== ==============
0      1.907          0.812          0.516          1.149          1.52
1      1.795          0.723          0.240          3.282          1.69
2      1.748          0.684          0.160          3.922          1.72
3      1.757          0.686          0.209          2.691          1.68
====== ============== ============== ============== ============== ==============

The setup from the bank registers to the SRAM inputs is at least 1.149 ns, on
bank 0, against 1.76 ns in release 3.0.

No multicycle path is used. Each access keeps release 3.0's single-cycle paths,
from the bank registers to the SRAM inputs at edge 2 and from the SRAM to the
bank output register at edge 3, and the lead, not a second cycle, buys the
access time. The rest cycle of section Access schedule serves the macro's own
cycle, which its Liberty does not give.

Outline
~~~~~~~

The outline is the derivative's own 4:1 die. The core keeps margins of
10.08 um west, 10.32 um east and 11.34 um north and south, so that it is a
whole number of rows and of sites. The cell area is measured as in section
Floorplan, on the derivative's first synthesis with every flop counted as a
scan flop.

============================================ ==========================================
Quantity                                     Value
============================================ ==========================================
die                                          3734.64 x 933.66 um (3.4869 mm2)
core                                         3714.24 x 910.98 um, 241 rows of 7738 sites
standard cells at the start, scan flops      698,778 um2 (6,271 flops at 63.50 um2)
macros                                       1,055,785 um2
starting utilization                         51.85% (held to 51.5% to 52.5%)
rows left beside the macros' 10 um halos     2.2086 mm2, which the cells fill to 31.64%
============================================ ==========================================

Macro arrangement
~~~~~~~~~~~~~~~~~

The four macros stand in one row across the core, flush with its east edge,
banks 0 to 3 from the west, all in R0 so that their pins face the south band.
The row leaves a south band of 317.52 um and a north band of 257.00 um, and a
strip of 452 um west of it over the full height for the registers and the
configuration. The gaps between the macros are 41.12 um and hold no rows.

The arrangement follows the data flow. The ingest and the azimuth pass stand in
the north band below the channelizer pins. The bank registers, the bank output
registers, the centre read register and the elevation pass stand in the south
band at the macros' pins, with the output stage above the detector pins. The
azimuth pass's write path crosses the row: the 32 write data bits, the write
address and row pair, the half, and the valid and last flags. The read data and
most of the read path stay south of the row. Facing the pins north would put
the 64 read data bits across the row instead.

Two arrangements were placed and compared on their detailed placements with
``make placement-probe``. The second puts a column of two macros at each end of
the core round a 98.24 um channel, the west column beyond a 230 um registers'
strip, with the passes between the columns. Its bands beside the macros are
68 to 72 um high. Worst slack is given without the SRAM reads, which wait for
the clock tree's lead.

=========================================== ============== ==============
Placement probe                             one row        two end columns
=========================================== ============== ==============
global-route overflow                       3              60
worst setup slack, SRAM reads aside (ns)    -0.371         -0.640
total negative slack, SRAM reads aside (ns) -1.80          -6.52
wire length of the probe's route (m)        3.31           3.39
``A_DIN`` nets, mean and longest (um)       389, 514       376, 955
``A_ADDR`` nets, mean and longest (um)      194, 428       215, 517
channelizer port nets, mean (um)            87             50
AXI4-Lite port nets, mean (um)              71             30
=========================================== ============== ==============

The end columns shorten the port nets, because the logic region is narrower,
but split the corner turn over 2.7 mm and crowd the passes between the columns,
where the probe's route overflows. The single row was taken.

Row crossings
~~~~~~~~~~~~~

A net of the routed layout crosses the row when it has pins both north of the
row's upper halo and south of its lower halo. Each crossing is placed by the x
of its Metal2 or Metal4 wire across the row's middle, and each net is classed
by the flops or SRAM pins that it reaches on the far side. A gap of 41.12 um
holds 85 tracks on each of Metal2 and Metal4, 29 and 72 after the router's
derates of 65% and 15%. The table is printed by ``make 1024x64-row-crossings``.

================ ========== ============= ========= ======== ==== ===== ===== ===== ============
Place            Width (um) Write data,   Addresses Controls Scan Clock Other Total Derated
                            bit masks                                               tracks M2/M4
================ ========== ============= ========= ======== ==== ===== ===== ===== ============
west of the row  462.18     0             0         0        9    1     1     11    336 / 817
gap 1, banks 0-1 41.12      1             31        6        2    1     10    51    29 / 72
gap 2, banks 1-2 41.12      0             14        0        2    1     0     17    29 / 72
gap 3, banks 2-3 41.12      32            0         0        3    1     1     37    29 / 72
east of the row  11.18      0             0         0        0    0     0     0     8 / 19
================ ========== ============= ========= ======== ==== ===== ===== ===== ============

The 116 crossing nets use 17 Metal2 and 99 Metal4 tracks, none crosses the row
more than once and none runs over a macro. The busiest gap, the first, carries
51 nets on 101 derated tracks (50%). The write data crosses in the third gap.
Of the 45 address nets, 31 are outputs of the bank address multiplexers, which
placement put north of the row beside the write address, 8 carry the read
address north to them and 6 the write address. Global routing left an overflow
of 9 before detailed routing, none of it in a gap, and detailed routing left no
violation.

Placement guides
~~~~~~~~~~~~~~~~

The units are guided as in the 4:1 layout. The ingest and the azimuth pass go
to the north band, and the corner turn, the elevation pass and the output stage
to the south band, both east of the registers' strip. The registers, the
configuration, the reset synchronizers and the AXI clock multiplexer go to the
strip. A strip of 120 um across the middle of the north band stays free for
cells of no unit. A region's load is the area of the standard cells whose
centres lie in it, over its row area, at global placement and on the routed
layout without fill. The table is printed by ``make 1024x64-row-crossings``.

================================ ========== =========== ===== ============ ======
Region                           Rows (um2) Start (um2) Start Routed (um2) Routed
================================ ========== =========== ===== ============ ======
north band                       803,965    225,951     28.1% 257,471      32.0%
south band                       1,001,864  321,334     32.1% 365,538      36.5%
registers' strip                 402,737    151,675     37.7% 191,143      47.5%
registers' strip, beside the row 158,751    88,180      55.5% 112,511      70.9%
all rows                         2,208,566  698,959     31.6% 814,152      36.9%
================================ ========== =========== ===== ============ ======

The part of the registers' strip beside the macro row carries the highest load,
because the AXI slave's output registers and the register file gather at the
AXI pins there. The bands run at about a third of their rows.

Pins
~~~~

The pins keep the sides and layers of the 4:1 layout. The table gives the
routed pin centres, printed by ``make 1024x64-row-crossings``. ``clk`` lies on
the clock trunk's line 60 um below the macros and ``axi_clk`` two rows below
it, as in the 4:1 layout.

=========== ===== ===== ====== ==================== ===============
Pins        Count Edge  Layer  Span (um)            Mean pitch (um)
=========== ===== ===== ====== ==================== ===============
channelizer 393   north Metal2 x 1008.96 to 2955.36 4.97
detector    47    south Metal2 x 1641.12 to 2323.20 14.83
AXI4-Lite   106   west  Metal3 y 498.96 to 920.22   4.01
scan        18    west  Metal3 y 17.22 to 223.02    12.11
clocks      2     west  Metal5 y 262.50 to 270.06   7.56
resets      2     west  Metal3 y 246.54 to 278.88   32.34
=========== ===== ===== ====== ==================== ===============

Power grid
~~~~~~~~~~

The grid is the 4:1 layout's: Metal1 rails, Metal5 strap pairs at a pitch of
113.4 um, TopMetal1 straps at 75.6 um, and a macro grid of Metal5 at 30 um
across the SRAMs' Metal4 supply pins. The Metal5 pairs sit half a pitch from
the clock trunk's line, so that the trunk keeps its Metal5 track. Each rail
has 49 TopMetal1 pins against the 4:1 layout's 52, and the power is 2.4%
lower, so the static drop was expected near the 4:1 layout's 0.085%. At
sign-off it is 0.076% on ``VDD`` and 0.081% on ``VSS``.

Clock tree
~~~~~~~~~~

The tree is the 4:1 layout's on a single macro row. The trunk runs along a
100 um strip of the south band below the macros' pins. The root at the clk pin
feeds the SRAM branch, a line along the strip to a repeater whose own line has
one tap for each bank, and the registers' delay chain, which sets the SRAM
clock lead. The centre driver
feeds branch columns at 150 um in the registers' strip and through the three
gaps, each with Metal5 spines to its leaves. The axi_clk tree has its own chain
and a column at 300 um in the registers' strip.

Each stage of the delay chain adds about 95 ps, and the routed tree adds about
0.35 ns to the lead at the tree stage, as on the 4:1 layout. The chain lengths
were set from the routed layouts.

====================== ============== ============== ================= ==============
Registers' chain       Lead, slow,    Lead, slow,    Read slack of     ``axi_clk``
(``axi_clk`` chain)    tree stage     routed         bank 2            against ``clk``
====================== ============== ============== ================= ==============
1 (8), 4:1 layout      0.72 to 0.75   1.04 to 1.16   0.453 at sign-off +0.109
6 (13)                 1.11 to 1.12   1.46 to 1.62   0.016 in the flow +0.159
8 (14)                 not kept       1.65 to 1.81   0.059 at sign-off +0.065
9 (15)                 1.49 to 1.50   1.75 to 1.91   0.160 at sign-off +0.067
9 (15), repeater       not recorded   1.60 to 1.63   not run           +0.090
11 (15), repeater      1.58 to 1.62   1.80 to 1.83   0.332 at sign-off -0.103
====================== ============== ============== ================= ==============

The last two rows have the SRAM branch's repeater (section Clock trees), which
gives every bank nearly the same clock. With eleven stages the registers' mean
insertion at the slow corner is 2.60 ns in the routed tree, against 1.71 ns on
the 4:1 layout. The port budgets count from the
mean register arrival of their clock (section Timing budgets), so the larger
insertion moves each budget with its registers. The worst register clock edge
is 152 ps at the tree stage (release 3.0 157.7 ps) and 142.05 ps on the routed
layout at the typical corner. The trunk report finds 62 trunk nets, none off
the rule and none mixed.

Repair of the tree stage's hold on the crossings from ``clk`` to ``axi_clk``
sees ``axi_clk`` about 0.5 ns later than the routed tree has it, so it leaves
delay cells on paths that are late once routed. The ECO stage takes a delay
cell off a late path where the routed hold slack through it exceeds 0.35 ns.
With it the worst AXI read address path went from 23 ps of setup slack at
sign-off to 0.262 ns, and to 0.426 ns with the repair margins of 0.40 and
0.45 ns that this layout sets after the tree and on the routed wires.

Spare cells
~~~~~~~~~~~

The spare groups follow load and reach under the rules of section Spare cells
(design review, findings W5 of release 4.0 and AD3 of release 5.0). The south
band, the north band and the registers' strip beside the macro row (the middle
band) take groups by load in proportion to their registers. The groups are
named ``spare_south_<n>``, ``spare_middle_<n>`` and ``spare_north_<n>``. In
release 6.0 the clock tree checkpoint holds 812,227 um2 of standard cells
besides the spares.

====== ========= ========================
Band   Registers Groups by load
====== ========= ========================
south  3,269     27
middle 913       8
north  2,166     18
====== ========= ========================

Five more groups bring every register within reach, 58 groups in all with
8,103.11 um2. The farthest register stands 269.1 um from a spare flop, where
release 5.0 left the east end of the south band, beyond the elevation pass,
about 790 um from one (design review, finding AC2).

Memory self-test
----------------

Release 6.0 adds a self-test of the corner turn's SRAMs on every layout. It is
started and read through MEMTEST (interface specification, section Memory
self-test) and runs in the core domain while the passes are idle. The unit is
``dorado_memtest`` (``u_ct.u_memtest``), one file used by both corner turns
with the parameters ``BANKS``, ``WORD_BITS`` and ``REST``.

========================== ================ ===========================
Parameter                  4:1 and compact  memory derivative
========================== ================ ===========================
``BANKS``                  8                4
``WORD_BITS``              9                10
``REST``                   1                1
banks taken together       2, one buffer's  2, one buffer's
========================== ================ ===========================

With ``REST`` at 1 the test takes two banks of one buffer together and
alternates between them on every cycle, so each bank rests for a cycle after
every access. On the memory derivative this keeps the rest cycle that its
macro needs (section Memory derivative), and the assertion ``a_bank_rest``
holds in the test as in function. On the 4:1 and compact layouts it keeps the
512x64 macros from back-to-back reads, which function never makes, because the
derated access at the slow corner (6.89 to 7.34 ns) leaves under 0.1 ns of the
7.407 ns period and the Liberty gives no minimum cycle. It also halves each
macro's test power. ``REST`` at 0 tests one bank at a time.

Algorithm
~~~~~~~~~

The test is March C- over every word of a bank, run once with an all-zero
background and once with a checkerboard:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

A word that holds the value ``v`` at address ``a`` is ``{~L, L}`` with
``L = P ^ {32{v}}``. The background ``P`` is 0 in the first pass and
``0x55555555 ^ {32{a[0]}}`` in the second, a logical checkerboard. The high
half is always the inverse of the low half.

Every write is a half-word write through the bit mask, as in function: the
bank's data register holds 32 bits, ``A_DIN`` is that word twice, and
``A_BM`` selects one half. Each write of an element is therefore two accesses.
Ascending elements write the low half first and descending elements the high
half first. A mask bit stuck at 1 then writes the inverse value into the other
half in one of the two orders, and two swapped mask halves leave ``{L, ~L}``,
so both change a word that the next read checks. A word takes 5 reads and 10
half-word writes in each background.

The banks are taken a buffer's pair at a time in bank order (banks 0 and 1
first), both backgrounds on a pair before the next, and within a pair the
accesses alternate between the two banks, the lower bank making the first
access. Both tests take 122,880 access cycles:

============================ ================ ==============================
Quantity                     4:1 and compact  memory derivative
============================ ================ ==============================
words                        8 x 512          4 x 1024
accesses per word            30               30
access cycles                122,880          122,880
START to DONE (clk cycles)   122,886          122,886
at 135 MHz                   0.910 ms         0.910 ms
at 117.5 MHz                 1.046 ms         not sold
============================ ================ ==============================

Counting from the edge E that accepts START, the core loads the start toggle
at E+1, the first request is registered at E+2, and request ``k`` at
E+2+``k``. A read registered at edge R loads the bank registers at R+1, the
SRAM samples it at R+2, the bank output register loads at R+3 and the centre
read register at R+4, and its comparison sets the fail bit at R+5. The last
request is registered at E+122,881, so the fail bits are final, BUSY falls
and DONE rises at E+122,886.

Faults detected
~~~~~~~~~~~~~~~

==================================== ===================================================
Fault                                Detected by
==================================== ===================================================
cell stuck at 0 or 1                 r0 or r1 of the element after the write
transition fault (0 to 1, 1 to 0)    r1 after w1 and r0 after w0
address decoder: no word, two words, March C- order, since every word is read after
two addresses on one word            each write of its neighbours in both directions
address bit stuck                    two addresses on one word, as above
inversion and idempotent coupling    the up and down elements in both values
between cells of different words
state coupling between cells of      both backgrounds and both values
different words
mask bit stuck at 1                  the half-word write order of ascending elements
                                     (low half) and descending elements (high half)
mask bit stuck at 0                  the bit is never written: a stuck cell
mask halves swapped                  the high half reads as the low half's value
read data halves swapped             as above
read data bit stuck                  every word, in one of the two values at least
==================================== ===================================================

The test does not detect data retention faults (it has no pause), coupling
between two cells of one word (the backgrounds fix the relation of every pair
of bits in a word, and the two halves are always opposite), pattern sensitive
faults of more than two cells, faults that appear only at another supply,
temperature or cycle time than the test runs at, faults of the macro's BIST
port (tied off and unused), or bridges between cells that are neighbours in
the array but not in the logical checkerboard, since the macro's scramble is
not known. Swapped halves of ``A_DIN`` have no effect, because both halves
carry the same word. The bank registers and the read pipeline are covered by
scan as well.

Bank selection
~~~~~~~~~~~~~~

In function the bank hits come from the write and read requests together with
the buffer registers, which reach only one buffer of the two. The test
therefore selects each bank from its own bank counter, ahead of the bank
registers. Each bank's write and read hits are the functional hits or the
test's, which come from its request register and bank counter. While the test
is active (``test_active``, a core register set at the start event and cleared
when the last read has been compared), the shared write and read addresses,
the write data and the half are taken from the test's request register, with
one multiplexer on each of these nets where the bus leaves its source, ahead
of the bank registers. The bank registers' enables and clock gate
enables follow the selected hits, and the read's return (the bank output
register's load, the column select and the centre read register's load)
follows the bank registers' read hits as in function, so a test read returns
from the bank it addressed whatever the buffer registers hold. Nothing is
added between the bank registers and the macro or on the read path's five
edges, so the SRAM input timing, the SRAM clock lead and the five-edge read
stay as closed. The corner turn's protocol assertions stay on the functional
requests, and the macros' BIST ports stay tied off. The passes make no request
while the test is active, because intake is closed and no snapshot is held,
and the assertion ``a_idle_in_test`` holds it, so the functional hits are 0
then and need no select.

Comparison
~~~~~~~~~~

A read's expected word travels with it for four cycles, as the even and odd
bit values of its low half, a flag that inverts bit 0, and its bank index. At
the centre read register the 64-bit word is compared with the expected one,
and any difference sets the sticky fail bit of that bank on the next edge, so
BANK_FAIL and FAIL show a failing bank while the test still runs. One
comparator serves all banks, because reads reach the centre register one per
cycle in request order.

Check of the checker
~~~~~~~~~~~~~~~~~~~~

START with CHECK runs the same test with bit 0 of the expected word inverted on
the first read of each bank (the first read of element ``up(r0, w1)`` in the
all-zero background, at address 0). Every BANK_FAIL bit of the layout must
then be set. This shows, for every bank, that the test's selection reaches it,
that its reads return through the centre read register with its bank index,
and that the comparison of bit 0 and the bank's fail bit work. It does not
show that the comparison of the other 63 bits works, which the unit tests
cover with faults in both halves. A chip can run it at power-on ahead of the
real test, and the block testbench, which sees only the ports, sees each
bank's fail path through it. The SRAMs are written exactly as in a test
without CHECK.

Area, timing, gating and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test adds 85 flops on the 4:1 and compact netlist and 77 on the memory
derivative's (counters, request register, the expected word's four-stage
pipeline, the results), with the comparator, the selection ahead of the bank
registers and MEMTEST's read path. Synthesis gives:

============================== ================ ================ ==========
Figure                         Release 5.0      Release 6.0      Change
============================== ================ ================ ==========
4:1 and compact, cells         38,056           38,906           +850
4:1 and compact, flops         6,711            6,796            +85
4:1 and compact, area (um2)    631,097          643,562          +12,465
memory derivative, cells       37,425           37,933           +508
memory derivative, flops       6,271            6,348            +77
memory derivative, area (um2)  607,927          615,412          +7,485
============================== ================ ================ ==========

The area change holds synthesis' own variation beside the new logic, so the
two netlists differ by more than the flops' share alone. Starting utilization
rises from 51.38% to 51.74% on the 4:1 layout, from 64.04% to 64.50% on the
compact layout and from 51.85% to 52.11% on the memory derivative, inside
each layout's band.

The test's request register leaves its flops and crosses one multiplexer
before the bank registers, which keep at least 0.48 ns of setup slack at the
slow corner at 135 MHz on every layout (the sign-off timing's class of
azimuth results to the corner turn). The comparison runs from the centre read
register to the fail bits in one cycle. No path of the test is a multicycle or
false path.

The test's flops are scan flops on the chains like every other register. They
are not behind clock gates: they hold 85 of the 325 ungated flops, so 95.2% of
the 4:1 netlist's flops stay gated (95.3% on the memory derivative), against
at least 90%. Their clock pins draw power in function as well, which the
sign-off power figure of each layout includes.

Control and resets
~~~~~~~~~~~~~~~~~~

START is decided in the AXI domain on the edge that accepts the write, from
ENABLE, STATUS.BUSY, STATUS.CORE_RESET, MEMTEST.BUSY and ``scan_mode``. A
taken START flips a toggle that the configuration unit turns into a start
event in the core, like RESTART, and CHECK is held beside the toggle. The
core captures CHECK with the start event, and MEMTEST.CHECK reads the core's
copy. MEMTEST.BUSY reads ``test_active``, or the toggle's difference until the
core has loaded it, so a second START in that cycle is refused as well. While
the test runs, the configuration unit holds the effective ENABLE at 0, so
intake stays closed.

The sequence counters and the read pipeline are cleared by the core reset.
The results that the AXI domain reads (``test_active``, DONE, CHECK and the
fail bits) are cleared through the acknowledged core reset hold, as the other
status registers are (section Resets), so the AXI domain never samples a
register that the core reset changes asynchronously. Each reset's minimum
length is unchanged at 16 cycles of ``clk`` (8 cycles of ``axi_clk``), since
the test adds no handshake and its results clear within the existing hold.

Power
-----

The power figure is the sign-off command's: the typical corner (1.20 V, 25 C)
in functional mode, with extracted wires and the zero-delay activity of the
testbench's ``workload`` run at the speed grade's period. Glitches are therefore not
counted. The workload feeds five snapshots back to back and then drains, so
each pass idles for part of the run. The goal is taken over the running window,
in which both passes run at the sustained rate. The window opens on the first
output beat that the detector accepts and closes on the last input beat that
the block accepts. ``tests/power/window_probe.sv`` wraps the testbench
unchanged and stamps both handshakes at the rising edge that takes them.

================================= ========== ================ ================
Point of the ``workload`` run     clk cycle  at 8.51 ns (ns)  at 7.407 ns (ns)
================================= ========== ================ ================
first output beat accepted        33,097     281,651.215      245,178.872
last input beat accepted          163,623    1,392,427.475    1,212,115.480
end of the run                    198,931    1,692,898.555    1,473,677.144
================================= ========== ================ ================

The cycles are the same at both periods. At 7.407 ns the simulator's 1 ps
resolution rounds each half period to 3.704 ns, so the testbench's times run
at 7.408 ns a cycle, 0.01% slow.

The window holds 130,526 cycles, 3.98 snapshot periods. The whole-run figure
is recorded beside it, and a saving that appears only while a pass idles counts
there and not against the goal.

The sign-off figure weights the SRAM's access conditions by independent pin
duties, and so counts 0.13 mW in the window, about 8% of the macros' access energy. The accesses are
estimated instead from the Liberty energies of the clock pin at the typical
corner, 80.0 pJ for a write and 68.9 pJ for a read. A snapshot writes 4,096
words (32 beams by 16 bins by 8 rows, half a word each) and reads 2,048
(512 row sets of 4 banks), which is 468.8 nJ every 32,768 cycles, or 1.68 mW
while the passes run. This estimate stands beside the sign-off figure and is
not part of it.

Release 1.1 draws 41.47 mW in the window and 36.54 mW over the whole run. The
clock structure takes about a quarter of that, and the registers' clock pins
most of the rest of the sequential share.

================ ======== ================= ===============
Class            Cells    Window (mW)       Whole run (mW)
================ ======== ================= ===============
registers        6,924    15.73             13.62
logic            159,062  14.50             12.08
clock buffers    315      6.31              6.31
clock gates      1,747    4.80              4.42
SRAM macros      8        0.13              0.11
total                     41.47             36.54
================ ======== ================= ===============

Release 2.0 must draw at most 88% of the window figure, 36.496 mW. The changes
below each remove a cause found in the power run of release 1.1. A register
clocked on every cycle of the window cost 7.9 uW on average (about 3 uW of it
on its clock pin by the Liberty tables, the rest in its data pins and its share
of the gate and leaf), a clock gate that stays shut about 1.4 uW and a leaf
buffer about 20 uW. The measured column gives the routed window figure before
and after the change, in the order the changes were made (power record,
attempts 1 to 3).

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 16 22

   * - Change
     - Cause
     - Estimate (mW)
     - Measured (mW)
     - Cost
   * - clock gates packed, and gate-only leaves on ``sg13g2_buf_4``
     - Gates were split by halving their loads by position, which gave 1,747 gates for a floor of 1,202 at 6 registers each, most driving 1 to 3 registers. Every leaf buffer was sized for 8 register clock pins, while most drove gates only.
     - 2.4 and 0.6
     - 41.47 to 39.11
     - The worst register clock edge stays at 141 ps. Gated registers arrive about 80 ps later at the slow corner, so the delay chain behind the root loses a stage to keep the SRAM lead.
   * - up to 8 registers a gate where the load allows
     - Byte fields of 8 registers took two gates.
     - 0.6
     - 39.11 to 38.65 (with the spare flops)
     - Clusters are judged by load within 75 um (section Clock trees).
   * - one sample pipeline and one near-field stepper a pass, and registers loaded on the first term
     - Every lane of a pass delays the same samples and steps the same near-field state, 211 flops at 2 lanes. The phase step, the near-field growth and the azimuth slot fields were clocked on every term but change on the first.
     - 1.8 and 0.5
     - 38.65 to 36.68
     - Each shared register drives every lane of the pass.
   * - spines on ``sg13g2_buf_8``, no east column
     - Every spine was an ``sg13g2_buf_16`` for at most 8 leaf inputs, and the column past the east end served one leaf.
     - 0.4
     - 36.68 to 36.27
     - Spine lines rise more slowly, still far within 0.4 ns. The east end's leaves hang on the column through the east gap.

Two causes were examined and left. Gates that are open on nearly every cycle
(401 of them, in the lanes) could give way to ungated registers, but the block
must keep 90% of its flops gated, and the saving would appear only while a
pass idles. Gating the leaves of units that idle in the window, such as the
register file, would need a gate ahead of a buffer, which the trunk rule makes
a trunk net.

The spare flops of the spare groups draw only leakage, because their clock
pins are tied (section Spare cells).

Long-life grade
---------------

``grade/`` holds a script that make runs before synthesis. It reads the
installed kit and writes the grade under ``build/grade/``: the derates, the
transition limits of 1.0 ns on data nets and 0.4 ns on clock nets, and the
clock routing rule. It keeps any kit limit that is already tighter and stops
with an error rather than loosen one. A report script walks the routed database
and lists every clock trunk wire off Metal4 and Metal5 or below the rule's width
or spacing. A trunk net is any clock net that feeds a buffer, inverter or
multiplexer, whatever else it feeds, and a net that feeds both such cells and
register, latch, clock gate or macro clock pins is listed as mixed. Only the
via stack onto a pin may leave Metal4 and Metal5 or fall below the rule's width,
and each of its landing shapes must touch a via of the net and stay within the
layer's minimum area (0.09 um2 on Metal1, 0.144 um2 on Metal2 to Metal5). The
router grows a lone via's enclosure to that area, so such a shape is part of
the via stack. The list must be empty.
