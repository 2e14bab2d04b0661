Dorado-BF interface
===================

This document specifies what is seen at the ports and registers of
``dorado_bf``. The function behind them, the arithmetic and the order of
results are in the specification (Dorado-BF specification). Releases 1.0
and 1.1 differ only in the registers CTRL and INFO, as given in section
Revisions. Releases 2.0 and 3.0 keep the registers of release 1.1, and
release 6.0 adds the memory self-test register MEMTEST and reads REVISION 2.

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
0x00C       MEMTEST          w/ro   [0] START (write 1, reads 0), [1] CHECK, [2] BUSY, [3] DONE,
                                    [4] FAIL, [5] REFUSED, [15:8] BANK_FAIL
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
REVISION             0 in release 1.0, 1 in release 1.1, 2 in release 6.0
START                starts the memory self-test, if it is taken
CHECK                written with START: the test inverts one expected bit on
                     the first read of each bank; reads the CHECK of the last
                     test taken
BUSY (MEMTEST)       the memory self-test is running
DONE                 the last test taken has ended
FAIL                 any BANK_FAIL bit is 1
REFUSED              the last write with START set was refused
BANK_FAIL            bit ``8+n`` is set when a read of bank ``n`` returned a
                     word other than the expected one
==================== ===========================================================

COMMIT and RESTART take effect on the edge that accepts the CTRL write,
whatever its other bits. Whether that write also writes ENABLE depends on the
release (section Revisions). COMMIT_PENDING is 1 from a COMMIT's edge until the
core captures the committed set at a snapshot start. It is also 1 after an AXI
reset, which installs the default set as a commit, until the next snapshot
start. A COMMIT on the edge of a snapshot start still reads as pending.

TAG_ERROR is set in the core domain. A clear written on the same edge as a new
error leaves it set.

STATUS and MEMTEST show an event of the core in every read accepted on the
``clk`` edge given below or later, counted from the edge X of the event:

=================================================================== =========
Event on ``clk`` edge X                                             Reads from
=================================================================== =========
snapshot start (COMMIT_PENDING 0) or other counted start (ZONE)     X+1
beat with an unexpected tag accepted (TAG_ERROR 1)                  X+2
first beat of a snapshot accepted (STATUS.BUSY 1)                   X+2
last result of the last snapshot held leaves (STATUS.BUSY 0)        X+2
test's register change (MEMTEST BUSY, DONE, FAIL, BANK_FAIL)        X+1
=================================================================== =========

After the beat that abandons a snapshot, with no other snapshot held,
STATUS.BUSY reads 0 from edge X+267 at the latest, because the azimuth pass
finishes the bin that it has started. CORE_RESET can still read 1 in reads
accepted on the first three ``axi_clk`` edges after ``rst_n`` rises, and reads
0 from the fourth.

A RESTART or a TAG_ERROR clear written while the core is in reset has no
effect, because the core loads the toggle without an event when it leaves
reset. The AXI slave accepts no transfer until its own reset handshake is
complete, so every RESTART and clear accepted after an AXI reset takes effect.

A core reset captures no set, so COMMIT_PENDING reads 1 while the core is in
reset and after it, until the next snapshot start, whatever was committed
before or during the reset. The other fields of STATUS read their reset values
while the core is in reset: TAG_ERROR 0, BUSY 0, CORE_RESET 1 and ZONE 0.

Memory self-test
~~~~~~~~~~~~~~~~

MEMTEST starts a test of every SRAM of the corner turn and gives its result.
The test writes and reads each bank through its functional port while the
passes are idle. It takes the two banks of one buffer together and makes one
access a cycle, on alternate banks, so that each bank rests for a cycle after
every access. The algorithm is in the specification, section Memory
self-test.

A write to MEMTEST with ``wstrb[0]`` = 1 and bit 0 (START) set is a start
request. It is taken when, on the edge that accepts the write, all of the
following hold, and refused otherwise:

- ENABLE reads 0,
- STATUS.BUSY reads 0 (no snapshot is held anywhere in the core),
- STATUS.CORE_RESET reads 0,
- MEMTEST.BUSY reads 0,
- ``scan_mode`` is 0.

A refused request sets REFUSED and changes nothing else. A taken request
clears REFUSED, DONE, FAIL and BANK_FAIL, sets BUSY, and starts a test with
CHECK taken from bit 1 of the write. The core keeps that CHECK for the whole
test, and MEMTEST.CHECK reads it. A write with ``wstrb[0]`` = 0, or with START
0, returns ``OKAY`` and changes nothing.

A START is decided on STATUS.BUSY as a read accepted on its edge returns it
(section Registers). After a CTRL
write that clears ENABLE on edge E, the channelizer port can still accept a
beat on edge E+1, and the slave accepts its next write no earlier than edge
E+6, so a START that follows such a write is refused while that snapshot is
held.

BUSY reads 1 from the edge that takes START until the test ends, 122,886
``clk`` cycles later. The test makes one SRAM access in every ``clk`` cycle
in between, except for its first two and last five. The specification gives
each edge (section Memory self-test). A BANK_FAIL bit is set as soon as its
bank's failing read has been compared, while the test still runs. On the edge
where the test ends, BUSY falls, DONE rises, and BANK_FAIL and FAIL hold the
final result.

Bit ``8+n`` of BANK_FAIL belongs to bank ``n`` as the specification numbers
the banks (section Corner turn): banks 0 to 3 are buffer 0 and banks 4 to 7
buffer 1. On the memory derivative, banks 0 and 1 are buffer 0 and banks 2
and 3 buffer 1, and bits 15:12 read 0. A bit is set when a read of its bank
returns a word that differs from the expected word in any bit, and stays set
until the next taken START or a core reset. A test with CHECK set inverts bit
0 of the expected word on the first read of each bank, so every BANK_FAIL bit
of a block whose fail path works is 1 at its end, with FAIL 1.

============================ ============= =============== ===============
Layout                       Cycles        at 135 MHz      at 117.5 MHz
============================ ============= =============== ===============
4:1 and compact (8 x 512)    122,886       0.910 ms        1.046 ms
memory derivative (4 x 1024) 122,886       0.910 ms        not sold
============================ ============= =============== ===============

While the test runs, STATUS.BUSY reads 0 and intake stays closed whatever
ENABLE says, so ``chan_ready`` is 0 and no snapshot starts. ENABLE, COMMIT,
RESTART and the TAG_ERROR clear are written and take effect as at any other
time, except that intake opens only when the test ends. If ENABLE is 1 then,
intake opens on the edge after the test ends, and that opening arms a zone
restart as ENABLE rising does. Both memory buffers are free when the test ends.

After a test, every word of every bank holds ``{~L, L}``, with the low half
``L`` equal to ``0x55555555`` at an even address and ``0xAAAAAAAA`` at an odd
one, whether or not CHECK was set. A test stopped by a core reset leaves the
banks that it had reached with undefined contents. Neither matters to the
function, because a snapshot writes every word of its buffer before it reads
any.

A core reset stops the test on its asserting edge, whatever cycle of the test
it meets (its first, its last or any other), and no later access is made.
MEMTEST reads BUSY, DONE, FAIL, CHECK and BANK_FAIL as 0 from the first read
at which STATUS.CORE_RESET reads 1, and after the reset until the next taken
START. DONE is not set by a stopped test.

``rst_n`` reaches the AXI domain through a two-flop synchronizer, so
STATUS.CORE_RESET reads 1 in a read accepted on the third ``axi_clk`` edge
after ``rst_n`` falls, or later. A START accepted on the first or second of
those edges is decided on the values before the reset. If it is taken, REFUSED
is cleared, but the core, already in reset, loads the toggle without a start
event, so no test runs and MEMTEST reads 0 as after a stopped test. REFUSED keeps its value, because it belongs to
the AXI domain. An AXI reset alone neither starts, stops nor changes a test. It
clears REFUSED, and BUSY, DONE, CHECK, FAIL and BANK_FAIL read their core
values as soon as the slave accepts reads again. Both resets together act as
a core reset, and REFUSED is cleared.

Revisions
~~~~~~~~~

Release 1.1 is a change in metal only. It changes how a CTRL write treats
ENABLE and adds REVISION to INFO. Every other port, register and function is
as in release 1.0. Release 2.0 is a base-layer revision for power that holds
the rule of release 1.1 in its RTL and changes no port, register or cycle, so
it reads REVISION 1 as well. REVISION tells a driver which register behaviour
it gets, and 2.0 gives that of 1.1. Release 3.0 is a base-layer revision that
runs ``clk`` at up to 135 MHz with the RTL, ports, registers and cycle timing
of release 2.0, so it reads REVISION 1. Releases 4.0 and 5.0 are the
derivatives' layouts of release 3.0's RTL and read REVISION 1 too. Release
6.0 is a base-layer revision of every layout that adds MEMTEST (section
Memory self-test) and reads REVISION 2. While no START is taken, every port
and every other register of release 6.0 behaves on every cycle as in release
2.0, except that INFO reads REVISION 2 and an access to offset 0x00C returns
``OKAY`` where release 2.0 returns ``SLVERR``. A comparison of release 6.0
against release 2.0 therefore compares every read of INFO with bits 23:16
masked, and makes no access to offset 0x00C.

======== ========= ==========================================
Release  REVISION  CTRL rule
======== ========= ==========================================
1.0      0         every write with ``wstrb[0]`` = 1 writes ENABLE
1.1      1         only a write with bits 1 and 2 both 0
2.0      1         as release 1.1
3.0      1         as release 1.1
4.0, 5.0 1         as release 1.1
6.0      2         as release 1.1, and MEMTEST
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
in release 1.0, ``0x00010802`` from release 1.1 to release 5.0, and
``0x00020802`` in release 6.0 (LANES = 2, FIFO depth 8), so a driver reads
REVISION to tell them apart. Before release 6.0, offset 0x00C is not in the
register map and returns ``SLVERR``, so a driver uses MEMTEST only where
REVISION is 2 or more.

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
START while ENABLE reads 1                 refused
START while a snapshot is held             refused (STATUS.BUSY reads 1)
START while the core is in reset           refused (STATUS.CORE_RESET reads 1)
START while MEMTEST.BUSY reads 1           refused; the running test goes on unchanged
START with ``scan_mode`` at 1              refused
START on the edge where a test ends        refused, because BUSY reads 1 before that edge
START, first edge after a core reset       refused while CORE_RESET reads 1; from the first
                                           edge at which it reads 0, taken if ENABLE,
                                           STATUS.BUSY, MEMTEST.BUSY and ``scan_mode`` allow it
START, first write after an AXI reset      taken if STATUS.BUSY, MEMTEST.BUSY, CORE_RESET and
                                           ``scan_mode`` allow it (ENABLE is 0 after the reset);
                                           refused while a test goes on
START just after ``rst_n`` falls           decided on the values before the reset for two
                                           ``axi_clk`` edges; if taken, no test runs and
                                           MEMTEST reads 0
START while a snapshot is being abandoned  refused: STATUS.BUSY stays 1 until every unit has
                                           let the abandoned snapshot go
snapshot start during an AXI reset         the snapshot uses the set committed before the
                                           reset or the default set, which one is not
                                           specified, and one set for the whole snapshot;
                                           COMMIT_PENDING reads 1 after the reset until the
                                           next snapshot start
ENABLE written 1 during a test             ENABLE reads 1; intake opens on the edge after the
                                           test ends and arms a zone restart
COMMIT, RESTART, TAG_ERROR clear in a test take effect as at any other time; COMMIT_PENDING
                                           stays 1 until the first snapshot start after the test
core reset in any cycle of a test          the test stops; BUSY, DONE, CHECK, FAIL and
                                           BANK_FAIL read 0; REFUSED keeps its value
AXI reset in any cycle of a test           the test runs on and ends as without it; REFUSED and
                                           ENABLE read 0 after the reset
both resets in any cycle of a test         the test stops; MEMTEST reads 0
========================================== ====================================================
