Dorado-BF interface
===================

This document specifies what is seen at the ports and registers of
``dorado_bf``. The function behind them, the arithmetic and the order of
results are in the specification (Dorado-BF specification). Releases 1.0
and 1.1 differ only in the registers CTRL and INFO, as given in section
Revisions, and releases 2.0 and 3.0 keep the registers of release 1.1.

Ports
-----

Every input and output is registered next to its pins. Each input is driven by
``sg13g2_buf_4`` and each output drives 15 fF.

================== ====== ======= =========== ===============================================
Port               Dir    Width   Clock       Function
================== ====== ======= =========== ===============================================
``clk``            in     1                   core clock, 7.407 ns at 135 MHz, 8.51 ns at 117.5
``axi_clk``        in     1                   register clock, ``clk`` divided by two
``rst_n``          in     1       async       core reset, active low
``axi_rst_n``      in     1       async       register reset, active low
``chan_valid``     in     1       ``clk``     channelizer beat valid
``chan_ready``     out    1       ``clk``     beat accepted when both are 1
``chan_row``       in     3       ``clk``     row tag, 0 to 7
``chan_bin``       in     4       ``clk``     bin tag, 0 to 15
``chan_i``         in     192     ``clk``     I of 16 elements, element ``e`` in bits ``12e+11:12e``
``chan_q``         in     192     ``clk``     Q of 16 elements, same layout
``det_valid``      out    1       ``clk``     detector result valid
``det_ready``      in     1       ``clk``     result taken when both are 1
``det_beam``       out    9       ``clk``     beam index ``a*16 + b``
``det_bin``        out    4       ``clk``     bin
``det_i``          out    16      ``clk``     I, signed
``det_q``          out    16      ``clk``     Q, signed
``s_axi_*``        in/out         ``axi_clk`` AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``        in     1       ``clk``     scan shift enable
``scan_mode``      in     1       static      scan mode, held at 0 in function
``scan_in``        in     8       ``clk``     chain inputs, ANDed with ``scan_en``
``scan_out``       out    8       ``clk``     chain outputs, ANDed with ``scan_en``
================== ====== ======= =========== ===============================================

The AXI4-Lite slave has the channels AW (``awvalid``, ``awready``,
``awaddr``), W (``wvalid``, ``wready``, ``wdata``, ``wstrb``), B (``bvalid``,
``bready``, ``bresp``), AR (``arvalid``, ``arready``, ``araddr``) and R
(``rvalid``, ``rready``, ``rdata``, ``rresp``). It has no protection inputs.

Channelizer port
~~~~~~~~~~~~~~~~

A beat is accepted on a rising edge of ``clk`` where ``chan_valid`` and
``chan_ready`` are both 1. ``chan_ready`` does not depend on ``chan_valid`` in
the same cycle. ``chan_ready`` is 0 while ``rst_n`` is low and until the core is
out of reset, while both bin buffers are full, and while intake is closed.
Intake is open while ``ENABLE`` is 1 and while a snapshot is in progress at the
ingest (see the specification, section Ingest).

A beat offered while ``chan_ready`` is 0, during a reset included, is not
accepted and has no effect. The channelizer may hold or withdraw it.

Detector port
~~~~~~~~~~~~~

A result leaves on a rising edge of ``clk`` where ``det_valid`` and
``det_ready`` are both 1. While ``det_valid`` is 1 and ``det_ready`` is 0, the
outputs hold. ``det_valid`` is 0 while ``rst_n`` is low and until the core is out
of reset. ``det_ready`` may stay low for any time; the elevation pass then holds,
and in turn the azimuth pass and the channelizer port.

Register access
~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. A write is accepted on the
``axi_clk`` edge where ``awvalid``, ``wvalid``, ``awready`` and ``wready`` are
all 1. ``awready`` and ``wready`` rise together and only while no write response
is waiting. The response follows on the next cycle with ``bvalid`` and is held
until ``bready``. A read is accepted on the edge where ``arvalid`` and
``arready`` are 1, only while no read response is waiting. ``rvalid`` follows on
the next cycle and is held until ``rready``.

Writes take effect on the edge that accepts them, in the order accepted.
Byte lanes whose ``wstrb`` bit is 0 are not written; command bits take effect
only when their byte lane is written. A read returns the register's value
before the edge that accepts the read. A read and a write of one register
accepted on the same edge therefore read the old value.

An address that is not in the register map, or that is not a multiple of 4,
returns ``SLVERR`` (``2'b10``) and a read returns 0. A write to it changes
nothing. A write to a read-only register returns ``OKAY`` and changes nothing.
Every other access returns ``OKAY``.

No channel accepts a transfer while ``axi_rst_n`` is low and until the AXI
domain is out of reset, and ``bvalid`` and ``rvalid`` are 0 then. A transfer
accepted before the reset is lost with its response.

Registers
---------

All registers are 32 bits. Unused bits read 0. "Staged" registers are written
into the staging set and reach the core only through ``COMMIT``. Reads of a
staged register return the staging value.

=========== ================ ====== ============================================================
Offset      Name             Access Fields
=========== ================ ====== ============================================================
0x000       CTRL             rw     [0] ENABLE, [1] COMMIT (write 1, reads 0), [2] RESTART (write 1, reads 0)
0x004       STATUS           ro/w1c [0] COMMIT_PENDING, [1] TAG_ERROR (write 1 to clear), [2] BUSY,
                                    [3] CORE_RESET, [6:4] ZONE
0x008       INFO             ro     [1:0] LANES, [15:8] FIFO depth, [23:16] REVISION
0x010       ZONE             staged [15:0] ZONE_LENGTH, [18:16] ZONE_LAST
0x014       SHIFT            staged [3:0] AZ_SHIFT, [12:8] OUT_SHIFT
0x020       AZ_STEER_BASE    staged [15:0]
0x024       AZ_STEER_BEAM    staged [15:0]
0x028       AZ_STEER_BIN     staged [15:0]
0x02C       AZ_STEER_CROSS   staged [15:0]
0x030       EL_STEER_BASE    staged [15:0]
0x034       EL_STEER_BEAM    staged [15:0]
0x038       EL_STEER_BIN     staged [15:0]
0x03C       EL_STEER_CROSS   staged [15:0]
0x100+8z    AZ_NEAR_BASE[z]  staged [15:0], z = 0 to 7
0x104+8z    AZ_NEAR_BIN[z]   staged [15:0]
0x140+8z    EL_NEAR_BASE[z]  staged [15:0]
0x144+8z    EL_NEAR_BIN[z]   staged [15:0]
=========== ================ ====== ============================================================

Reset values are 0, except ``AZ_SHIFT`` = 14 and ``OUT_SHIFT`` = 16. The
committed set resets to the same values.

==================== ===========================================================
Field                Meaning
==================== ===========================================================
ENABLE               opens intake; not staged, seen by the core directly
COMMIT               copies the staging set into the committed set
RESTART              arms a zone restart at the next counted snapshot start
COMMIT_PENDING       a commit has not yet been captured by a snapshot start
TAG_ERROR            sticky, set by an unexpected tag at the ingest
BUSY                 a snapshot is held anywhere in the core
CORE_RESET           the core domain is in reset
ZONE                 zone of the last counted snapshot start
ZONE_LENGTH          snapshots per zone, minus 1
ZONE_LAST            last zone in use (zones 0 to ZONE_LAST)
AZ_SHIFT, OUT_SHIFT  right shifts before rounding (specification, section Rounding)
steering, near-field the coefficients of the specification, section Phase
REVISION             0 in release 1.0, 1 in release 1.1
==================== ===========================================================

COMMIT and RESTART take effect on the edge that accepts the CTRL write,
whatever its other bits. Whether that write also writes ENABLE depends on the
release (section Revisions). COMMIT_PENDING is 1 from a COMMIT's edge until the
core captures the committed set at a snapshot start. It is also 1 after an AXI
reset, which installs the default set as a commit, until the next snapshot
start. The committed set carries a two-bit sequence number, and each COMMIT
moves it to a value that differs from both its current value and the core's
last capture, so a COMMIT on the edge of a capture still reads as pending.

TAG_ERROR is set in the core domain. A clear written on the same edge as a new
error leaves it set.

A RESTART or a TAG_ERROR clear written while the core is in reset has no
effect, because the core loads the toggle without an event when it leaves
reset. The AXI slave accepts no transfer until its own reset handshake is
complete, so every RESTART and clear accepted after an AXI reset takes effect.

A core reset returns the core's capture sequence number to 0. While the core is
in reset, STATUS reads its reset value: COMMIT_PENDING is 1 unless the committed
sequence number is 0, TAG_ERROR 0, BUSY 0, CORE_RESET 1 and ZONE 0.

Revisions
~~~~~~~~~

Release 1.1 is a change in metal only. It changes how a CTRL write treats
ENABLE and adds REVISION to INFO. Every other port, register and function is
as in release 1.0. Release 2.0 is a base-layer revision for power that holds
the rule of release 1.1 in its RTL and changes no port, register or cycle, so
it reads REVISION 1 as well. REVISION tells a driver which register behaviour
it gets, and 2.0 gives that of 1.1. Release 3.0 is a base-layer revision that
runs ``clk`` at up to 135 MHz with the RTL, ports, registers and cycle timing
of release 2.0, so it reads REVISION 1.

======== ========= ==========================================
Release  REVISION  CTRL rule
======== ========= ==========================================
1.0      0         every write with ``wstrb[0]`` = 1 writes ENABLE
1.1      1         only a write with bits 1 and 2 both 0
2.0      1         as release 1.1
3.0      1         as release 1.1
======== ========= ==========================================

======== ============================================ ============================================
Register Release 1.0 (REVISION 0)                     Release 1.1 (REVISION 1)
======== ============================================ ============================================
CTRL     ENABLE takes bit 0 of every write with       ENABLE takes bit 0 of a write with
         ``wstrb[0]`` = 1                             ``wstrb[0]`` = 1 and bits 1 and 2 both 0,
                                                      and keeps its value on any other write
INFO     [23:16] read 0                               [23:16] REVISION reads 1
======== ============================================ ============================================

COMMIT and RESTART behave alike in both releases. INFO reads ``0x00000802``
in release 1.0 and ``0x00010802`` in release 1.1 (LANES = 2, FIFO depth 8), so
a driver reads REVISION to tell the two apart.

In release 1.0 a write of 2 commits and clears ENABLE, so a driver that
commits while intake runs must write 3. In release 1.1 writes of 2 and 3
commit alike and leave ENABLE as it is, and ENABLE changes only by a write of
0 or 1. Opening intake with a new set then takes two writes, 2 and then 1, so
that the commit comes before the first snapshot start.

CTRL writes
~~~~~~~~~~~

The table gives the outcome of every CTRL write while the core is out of
reset. Start is ENABLE before the write. ENABLE at 1 opens intake, and at 0
closes it after the snapshot in progress (specification, section Ingest).
Commit means that a COMMIT is taken on the write's edge. Restart names what
arms a zone restart (specification, section Range zone): RESTART for the
command bit, rise for ENABLE rising from 0 to 1, and both where the two meet,
which gives one restart. A write with ``wstrb[0]`` = 0 returns ``OKAY`` and
changes nothing, because all three bits lie in byte lane 0.

===== ======== ====== ========== ====== ======= ========== ====== =======
Write          Start  Release 1.0                Release 1.1
-------------- ------ ------------------------- -------------------------
Value wstrb[0] ENABLE ENABLE     Commit Restart ENABLE     Commit Restart
===== ======== ====== ========== ====== ======= ========== ====== =======
0     1        0      0 (closed) no     no      0 (closed) no     no
1     1        0      1 (open)   no     rise    1 (open)   no     rise
2     1        0      0 (closed) yes    no      0 (closed) yes    no
3     1        0      1 (open)   yes    rise    0 (closed) yes    no
4     1        0      0 (closed) no     RESTART 0 (closed) no     RESTART
5     1        0      1 (open)   no     both    0 (closed) no     RESTART
6     1        0      0 (closed) yes    RESTART 0 (closed) yes    RESTART
7     1        0      1 (open)   yes    both    0 (closed) yes    RESTART
0     0        0      0 (closed) no     no      0 (closed) no     no
1     0        0      0 (closed) no     no      0 (closed) no     no
2     0        0      0 (closed) no     no      0 (closed) no     no
3     0        0      0 (closed) no     no      0 (closed) no     no
4     0        0      0 (closed) no     no      0 (closed) no     no
5     0        0      0 (closed) no     no      0 (closed) no     no
6     0        0      0 (closed) no     no      0 (closed) no     no
7     0        0      0 (closed) no     no      0 (closed) no     no
0     1        1      0 (closed) no     no      0 (closed) no     no
1     1        1      1 (open)   no     no      1 (open)   no     no
2     1        1      0 (closed) yes    no      1 (open)   yes    no
3     1        1      1 (open)   yes    no      1 (open)   yes    no
4     1        1      0 (closed) no     RESTART 1 (open)   no     RESTART
5     1        1      1 (open)   no     RESTART 1 (open)   no     RESTART
6     1        1      0 (closed) yes    RESTART 1 (open)   yes    RESTART
7     1        1      1 (open)   yes    RESTART 1 (open)   yes    RESTART
0     0        1      1 (open)   no     no      1 (open)   no     no
1     0        1      1 (open)   no     no      1 (open)   no     no
2     0        1      1 (open)   no     no      1 (open)   no     no
3     0        1      1 (open)   no     no      1 (open)   no     no
4     0        1      1 (open)   no     no      1 (open)   no     no
5     0        1      1 (open)   no     no      1 (open)   no     no
6     0        1      1 (open)   no     no      1 (open)   no     no
7     0        1      1 (open)   no     no      1 (open)   no     no
===== ======== ====== ========== ====== ======= ========== ====== =======

The releases differ in six rows, each with ``wstrb[0]`` = 1 and COMMIT or
RESTART set. Values 2, 4 and 6 from an enabled start close intake in release
1.0 and leave it open in release 1.1. Values 3, 5 and 7 from a disabled start
open intake in release 1.0 and leave it closed in release 1.1, and a write of 3
from there arms no zone restart in release 1.1. A write whose bit 0 equals
ENABLE before it has the same outcome in both releases.

Where requests meet
-------------------

========================================== ====================================================
Case                                       Outcome
========================================== ====================================================
AXI read and write of one register, same   the read returns the old value, the write takes effect
edge
staging write and COMMIT in one cycle      cannot occur, since the slave takes one write per
                                           cycle; COMMIT copies every staging write accepted
                                           before it
COMMIT and row 0 bin 0 on the same         the snapshot uses the previous committed set; COMMIT_PENDING
``clk`` edge                               stays 1 until the next snapshot start
COMMIT on an earlier edge                  the snapshot uses the new set
RESTART and a counted start, same edge     takes effect at the following counted start
COMMIT or RESTART written with bit 0 not   ENABLE keeps its value in release 1.1. In release
equal to ENABLE                            1.0 it takes bit 0 on the same edge
ENABLE cleared during a snapshot           the snapshot's remaining beats are still accepted;
                                           intake closes after row 7 bin 15
bank written and read in one cycle         cannot occur: the passes always hold different buffers;
                                           the bench asserts it
both bin buffers free                      the next beat goes to the buffer after the one last
                                           filled; beats are read in arrival order
both bin buffers full                      ``chan_ready`` is 0
tag error while the azimuth pass stalls    the beat is handled as in the specification, section
                                           Ingest; a buffered, unstarted beat of the abandoned
                                           snapshot is dropped and the pass does not start it
``chan_valid`` during ``rst_n`` low        not accepted, no effect
TAG_ERROR set and cleared on one edge      stays set
toggle event during either reset           no event; the receiver loads the sender's toggle
========================================== ====================================================
