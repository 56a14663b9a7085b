Kasama-NIF interface
====================

This page gives every port and register of the block, at both levels, and the outcome wherever two requests meet on one address or resource. You can verify the block from this page and the specification alone. It describes release 2.0.1, the 1,200 MT/s speed grade, which has the function of release 1.3 at 150 MHz with the repairs of release 2.0.1. The fields that release 1.3 added to PLANE_STATUS and CA_ERROR are marked "from release 1.3".

Conventions
-----------

Every stream is valid/ready. A beat moves in a cycle in which valid and ready are both high at the rising edge of ``clk``. A sender never withdraws valid or changes the payload before the beat moves. Every output of ``nif_top`` and ``nif_plane`` is driven by a register, except ``axi_clk``, the scan outputs, ``pwr_sw_req`` (a test-mode gate follows its register), the plane's ``reg_rdata`` (an OR joins two answer registers) and the north outputs of the top (a clamp follows the plane's register).

A column is one 64-bit word (8 bytes). A page has 2,048 logical columns (16 KiB) stored in 2,176 physical columns, so 128 columns are spare. Logical columns are 11 bits, physical columns 12 bits and page addresses 16 bits. A command carries an issue tag of 3 bits, which is the index of its entry in the in-flight table of the top.

Top ports (``nif_top``)
-----------------------

South edge, clocks, resets and test:

================== ===== ======= =======================================================
Port               Dir   Width   Function
================== ===== ======= =======================================================
clk                in    1       core clock, 150 MHz (6.666 ns)
por_n              in    1       power-on reset, asynchronous, resets every domain
rst_n              in    1       core reset (assertion and release synchronized to clk)
test_mode          in    1       scan test mode
scan_en            in    1       scan shift enable
scan_in            in    20      chain inputs: [3:0] top, [4p+7:4p+4] plane p
scan_out           out   20      chain outputs, numbered as scan_in
================== ===== ======= =======================================================

South edge, command-address and DQ (all on ``clk``):

================== ===== ======= =======================================================
ca_valid           in    1       CA word valid
ca_ready           out   1       CA word accepted
ca_data            in    16      CA word
dqi_valid          in    1       program data word valid
dqi_ready          out   1       program data word accepted
dqi_data           in    64      program data word
dqo_valid          out   1       read data word valid
dqo_ready          in    1       read data word accepted
dqo_data           out   64      read data word
================== ===== ======= =======================================================

South edge, AXI4-Lite (on ``axi_clk``) and power handshake:

================== ===== ======= =======================================================
axi_clk            out   1       ``clk`` divided by two (75 MHz), rising with a rising ``clk`` edge
axi_rst_n          in    1       AXI reset (synchronized; clears the port's handshake at once)
axi_awvalid        in    1
axi_awready        out   1
axi_awaddr         in    16      byte address
axi_awprot         in    3       ignored
axi_wvalid         in    1
axi_wready         out   1
axi_wdata          in    32
axi_wstrb          in    4       a register takes only the bytes whose strobe is set
axi_bvalid         out   1
axi_bready         in    1
axi_bresp          out   2       OKAY 0, SLVERR 2, DECERR 3
axi_arvalid        in    1
axi_arready        out   1
axi_araddr         in    16
axi_arprot         in    3       ignored
axi_rvalid         out   1
axi_rready         in    1
axi_rdata          out   32
axi_rresp          out   2
pwr_sw_req         out   1       request for VDD_PL on, to the die's power manager
pwr_sw_ack         in    1       VDD_PL is on, asynchronous
================== ===== ======= =======================================================

DQ moves one 64-bit word per ``clk`` cycle in each direction, which the PHY carries on the x8 bus at 1,200 MT/s (9.6 Gb/s).

``axi_clk`` runs at 75 MHz, 12.5% faster than the 66.7 MHz of release 1.3, because no integer divide of 150 MHz gives 66.7 MHz. The AXI4-Lite master and the fabric behind it must meet 75 MHz. The AXI channels keep their cycle behaviour.

The block grants no access by protection level, so the prot inputs are left unread.

North edge, one group for each plane ``N`` (0 to 3), above that plane:

================== ===== ======= =======================================================
pbN_tx_valid       out   1       page-buffer request valid
pbN_tx_ready       in    1       page-buffer request accepted
pbN_tx_kind        out   2       0 write word, 1 read word, 2 read verify word
pbN_tx_col         out   12      physical column
pbN_tx_data        out   64      write data (0 for a read request)
pbN_rx_valid       in    1       page-buffer answer valid
pbN_rx_ready       out   1       page-buffer answer accepted
pbN_rx_kind        in    1       0 read data, 1 verify data
pbN_rx_data        in    64      answer word
pbN_flush          out   1       drop every request and answer in progress
acN_valid          out   1       array command valid
acN_ready          in    1       array command accepted
acN_op             out   2       1 read page, 2 program page, 3 erase block
acN_page           out   16      page address (erase uses bits [15:6])
acN_busy           in    1       array operation in progress
================== ===== ======= =======================================================

The page buffer answers read and verify requests in the order of the requests, one answer word for each. ``pbN_flush`` is high while the plane is in reset (also during power-down and a core reset). While it is high the page buffer must discard every request it holds and every answer not yet accepted. The array controller raises ``acN_busy`` in the cycle after it accepts a command and holds it until the operation ends, for at least one cycle, and keeps ``acN_ready`` low while busy.

Plane ports (``nif_plane``)
---------------------------

South edge, towards the top:

================== ===== ======= =======================================================
clk                in    1       gated core clock
rst_n              in    1       synchronous reset, active low
scan_en            in    1
scan_in            in    4
scan_out           out   4
cmd_valid          in    1       command from the sequencer
cmd_ready          out   1
cmd_op             in    3       1 read page, 2 program, 3 erase, 4 data in, 5 data out, 6 verify
cmd_tag            in    3       issue tag
cmd_page           in    16
cmd_col            in    11      first logical column (transfers)
cmd_count          in    11      number of columns minus one (transfers)
xw_valid           in    1       program data from the crossbar
xw_ready           out   1
xw_data            in    64
xr_valid           out   1       read data to the crossbar
xr_ready           in    1
xr_data            out   64
ptr_drain_active   out   1       a transfer is draining
ptr_drain_tag      out   3       its tag
ptr_drain_col      out   11      logical column of the next word to drain
ptr_array_busy     out   1       an array command is with the array controller
ptr_array_tag      out   3       its tag
ptr_done_valid     out   1       one cycle: a transfer has ended
ptr_done_tag       out   3       its tag
sts_idle           out   1       no command held, no transfer, array command register empty, array idle
reg_valid          in    1       register access, one cycle
reg_write          in    1
reg_addr           in    10      word address in the plane window
reg_wdata          in    32
reg_tag            in    2
reg_rvalid         out   1       one cycle: access complete
reg_rerr           out   1       the access failed (SLVERR)
reg_rtag           out   2       tag of the access
reg_rdata          out   32      read data (0 for a write)
================== ===== ======= =======================================================

North edge: ``pb_tx_*``, ``pb_rx_*`` and ``ac_*`` as the top's ``pbN_`` and ``acN_`` groups, without ``flush``, which the top drives.

Every ``ptr_`` output is a register updated each cycle. ``ptr_done_valid`` is high for exactly one cycle per transfer. It is high in the cycle after a data in's last ``pb_tx`` handshake, a data out's last ``xr`` handshake, or in the cycle in which a verify ends, and one cycle later for each report still waiting ahead of it. ``ptr_array_busy`` is high from the cycle after the ``ac_`` handshake up to and including the first cycle in which ``ac_busy`` is low after it has been high.

Links between the levels
------------------------

Every stream between the top and a plane (``cmd``, ``xw``, ``xr``) has a register at the sender and a two-entry buffer at the receiver. The receiver's ready is a register output, high while its buffer holds fewer than two words, and it drives the sender's hold directly. A word that arrives while the receiver's own output is stalled takes the second entry, so the link moves one beat per cycle under any stall pattern and never drops a beat. The register bus and the ``ptr_`` bundle have no ready. A plane takes a register access in any cycle, and the top takes every pointer update.

The write data, command fields and register writes go on one bus for each side (planes 0 and 1 west, 2 and 3 east) with a valid for each plane. Read data, pointers, status and register responses run separately for each plane.

Command-address words
---------------------

A command is one to four CA words. The first word names the operation and the plane:

=========== ============================================
Bits        Field
=========== ============================================
[15:12]     opcode
[11:10]     plane
[9:0]       reserved, ignored
=========== ============================================

The words that follow carry the page address (bits [15:0]), the first logical column (bits [10:0]) and the column count minus one (bits [10:0]), in that order, as the opcode needs them. Bits [15:11] of the column and count words are ignored.

====== ============== ======= ================================================
Opcode Command        Words   Action
====== ============== ======= ================================================
0      no operation   1       none
1      read page      2       array read of the page into the page buffer
2      program page   2       array program of the page from the page buffer
3      erase block    2       array erase of the block that holds the page
4      data in        4       program data from DQ into the page buffer columns
5      data out       4       page buffer columns to DQ
6      verify         4       count the fail bits of the columns
7-15   illegal        1       dropped, CA_ERROR bit 0 set
====== ============== ======= ================================================

A no operation is consumed by the decoder and never reaches the queue, so ISSUE_COUNT does not count it. A transfer (opcodes 4 to 6) whose first column plus count minus one exceeds 2,047 is dropped, and CA_ERROR bit 1 is set. A data in takes exactly count plus one words from ``dqi_``, in the order in which data-in commands were accepted. A data out gives exactly count plus one words on ``dqo_``, in the order in which data-out commands were accepted. Data-in words may arrive before or after their command, but ``dqi_ready`` stays low until the command has been issued to its plane.

Top registers
-------------

The AXI4-Lite port has one transaction at a time. When a read and a write are both pending, or either beat of a write is waiting, the write is served first. A write needs both its address and data beats, which may arrive in either order. Addresses with bits [15:12] of 0 select the top's registers and 1 to 4 the windows of planes 0 to 3. Other addresses complete with DECERR, and so do unused offsets and unaligned addresses of the top. An unaligned address in a plane window completes with SLVERR without reaching the plane. A write to a read-only top register completes OKAY and changes nothing. With BREADY and RREADY high, the response moves on the fifth ``axi_clk`` edge after the edge that accepts the access for a top register or an access refused at acceptance, the seventh for a plane access and the ninth for a plane write with partial strobes.

======= ============== ====== ===========================================================
Offset  Name           Access Fields
======= ============== ====== ===========================================================
0x000   ID             RO     0x4E49_4601
0x004   PWR_CTRL       RW     bit 0 ON: 1 requests VDD_PL on, 0 off. Reset by por_n only
0x008   PWR_STATUS     RO     [1:0] state (0 off, 1 powering up, 2 on, 3 powering down),
                              bit 4 synchronized pwr_sw_ack, bit 5 iso_en, bit 6 plane reset
0x00C   PLANE_READY    RW     [3:0] ready bit of each plane
0x010   QUEUE_STATUS   RO     [3:0] queued commands, [11:8] commands in flight,
                              bit 16 head held by a hazard, bit 17 head held by a ready bit
0x014   CA_ERROR       W1C    bit 0 illegal opcode, bit 1 column range past the page,
                              bit 2 HELD_NOT_READY (from release 1.3). Reset by rst_n
0x018   ISSUE_COUNT    RO     commands issued since the core reset, modulo 2^32
======= ============== ====== ===========================================================

In this table and in the plane registers, bits that no field names read 0, and writes to them are ignored.

A write of 1 to a PLANE_READY bit takes effect only while PWR_STATUS reads on; otherwise that bit stays 0 and the write completes OKAY. The bits are cleared when a power-down starts and by a core reset.

A CA_ERROR bit is set by its event and stays set until it is cleared. A write to CA_ERROR acts on the edge on which the register engine takes it, and only if byte 0's strobe is set. Each bit written with 1 is cleared, unless its event occurs in that same cycle, in which case the event wins and the bit stays 1. Bits written with 0 keep their value. An AXI reset alone leaves CA_ERROR as it is.

Held by a ready bit (from release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

CA_ERROR bit 2, HELD_NOT_READY, records that a command has waited at the queue head because its plane's PLANE_READY bit was clear. It is set at the end of every cycle in which QUEUE_STATUS bit 17 is 1, so it reads 1 from the cycle after the first such cycle. Every PLANE_READY bit is clear while the planes are not on, so a command queued during a power-down, or before software has set the ready bit after a power-up or a core reset, sets bit 2 too. A hold by a hazard (QUEUE_STATUS bit 16) does not set it.

The head stays held until software sets the ready bit. QUEUE_STATUS bit 17 falls two cycles after the register engine takes that PLANE_READY write, and bit 2 is set in both of those cycles. The engine takes its next access later than that, so a write of 1 to bit 2 that follows the PLANE_READY write clears it, unless the head is still, or again, held by a clear ready bit.

Software written for release 1.2.2 knows nothing of bit 2 and will find it set in normal use, for example after commands were sent before a plane's ready bit was set. A test of bits 0 and 1 alone sees the behaviour of release 1.2.2. Software that compares the whole register with 0 reports an error where there is none, and a clear that writes 0x3 leaves bit 2 set, so such software must mask bit 2. A clear that writes back the value read, or writes all ones, clears bit 2 with the others.

Plane registers
---------------

Each plane window holds these registers. Offsets are within the window (byte address bits [11:0]).

=============== ============== ====== ===========================================================
Offset          Name           Access Fields
=============== ============== ====== ===========================================================
0x000 + 4i      REMAP[i]       RW     [11:0] physical column of the i-th bad column, i < REMAP_ENTRIES
0x400           REMAP_COUNT    RW     [6:0] number of valid REMAP entries, at most REMAP_ENTRIES
0x404           FAIL_COUNT     RO     [19:0] fail bits counted on FAIL_PAGE
0x408           FAIL_PAGE      RO     [15:0] page of the last verify, bit 30 VERIFY_FAIL,
                                      bit 31 set once a verify ran
0x40C           PLANE_STATUS   RO     bit 0 idle, bit 1 filling, bit 2 draining, bit 3 array busy,
                                      [5:4] VERIFY_ENDS and bit 6 VERIFY_FAIL (from release 1.3),
                                      [15:8] REMAP_ENTRIES
0x410           FAIL_LIMIT     RW     [19:0] largest fail-bit count that passes a verify
=============== ============== ====== ===========================================================

Other offsets complete with SLVERR. A write to a read-only register completes OKAY and changes nothing. A plane answers two cycles after ``reg_valid``, and a read returns the values held in the cycle in which the plane takes it. The plane bus has no byte strobes, so the top performs a plane write with partial strobes as a read, a merge and a full write. A plane write with no strobe set goes the same way, so it changes nothing and is refused wherever a full write would be.

The valid REMAP entries must hold strictly ascending physical columns below 2,176. Logical column L is then stored in the L-th good physical column, counting from 0. A write to REMAP or REMAP_COUNT while the plane is not idle, or that the plane takes in a cycle in which ``cmd_valid`` is high, completes with SLVERR and changes nothing, so a table never changes under a walking pointer. A REMAP_COUNT above REMAP_ENTRIES also completes with SLVERR.

FAIL_COUNT stops at 2^20 - 1. A FAIL_LIMIT write completes OKAY at any time, also while the plane is busy. VERIFY_FAIL is 1 when the last verify's count was above FAIL_LIMIT, by the rules in the Fail-bit count section of the Kasama-NIF specification. A verify ends in the cycle after its last word is counted, and VERIFY_FAIL changes at the end of that cycle.

After a plane reset the table is empty (REMAP_COUNT 0), FAIL_COUNT is 0, FAIL_PAGE reads 0 and FAIL_LIMIT is 0xFFFFF. From release 1.3, PLANE_STATUS bits [6:4] also read 0. The REMAP entries themselves are not reset and read back undefined until written.

Verify ends (from release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

VERIFY_ENDS counts the verifies that have ended on the plane since its last reset, modulo 4. It steps by one on the edge that writes VERIFY_FAIL, at the end of the cycle in which the verify ends, and never at a verify's start. PLANE_STATUS bit 6 reads VERIFY_FAIL, the same flag as FAIL_PAGE bit 30. The count and bit 6 are taken from the same cycle, so a read never shows the new count with the old result, or the reverse. Every verify that reaches the plane ends once, unless a plane reset cuts it short. A verify that the decoder drops (CA_ERROR bit 1) never reaches the plane and is not counted. After the count reads 3, the next end makes it 0, which is a change like any other.

The idle bit is no sign that a verify has ended. A verify that waits at the queue head, or behind a command that waits there (for a hazard or a clear PLANE_READY bit of any plane), leaves its plane idle with the previous result in bit 6, for as long as the hold lasts. Without a hold the plane still reads idle for the first cycles after the verify's last CA word, until the command reaches it.

Let C be the cycle in which a verify ends, the cycle after the edge that counts its last verify word. A plane with no other command answers reads of PLANE_STATUS around it as follows:

================== ============== ============================== =============== ============
``reg_valid`` high Read taken     VERIFY_ENDS and bit 6          Bit 1 filling   Bit 0 idle
================== ============== ============================== =============== ============
C - 1              C              as before the verify           1               0
C                  C + 1          after the verify               0               0
C + 1              C + 2          after the verify               0               1
================== ============== ============================== =============== ============

The read whose ``reg_valid`` is high in cycle C enters the plane's access registers on the edge that steps the count, and it returns the new count with that verify's result. Through the top, a read that the register engine takes in cycle T has ``reg_valid`` in cycle T + 1 and returns the values of cycle T + 2.

Software written for release 1.2.2 found bits [6:4] at 0. A test of bits 0 to 3 sees the behaviour of release 1.2.2, but software that compares the low byte of PLANE_STATUS with a whole value must mask bits [6:4].

Reading a verify's result (from release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To read the result of a verify on plane N:

1. Make sure that no other verify of plane N is outstanding, because bit 6 holds only the last result and four ends between two reads bring the count back to the same value.
2. Read PLANE_STATUS of plane N and keep VERIFY_ENDS. Wait for the read's response before you send the verify's first CA word.
3. Send the verify.
4. Read PLANE_STATUS of plane N until VERIFY_ENDS differs from the value you kept. Bit 6 of that read is the verify's result, 1 for a fail.

The count keeps its value until the next verify of the plane ends, so you can poll at any rate. FAIL_COUNT and FAIL_PAGE still give the count and the page until the next verify of the plane starts.

A core reset, and a power-down followed by a power-up, reset the plane. The count and VERIFY_FAIL restart at 0, and a result not yet read is lost. A core reset also drops a verify that is running or queued, without counting it. A power-down waits for every issued command to end, but keeps the commands that are still queued. After either, the value you kept no longer applies. Read PLANE_STATUS again before you set the plane's PLANE_READY bit, keep that value, and send again every verify whose result you had not read. A read of a plane that is off, in reset or in a power sequence completes with SLVERR.

Bound the poll by a time limit. If it runs out, read CA_ERROR: bit 1 means that a command was dropped, and bit 2 that the queue head has waited for a clear ready bit.

Requests that meet
------------------

=================================================== ===================================================================
Case                                                Outcome
=================================================== ===================================================================
Remap write while a pointer walks the table         SLVERR, table unchanged (the plane is not idle)
AXI access to a plane that is off, in reset or in   SLVERR at acceptance, the plane is not reached
a power sequence
Plane access outstanding when the core reset,       SLVERR, the plane's late answer is dropped by its tag
a power-down or the plane reset starts
Plane access outstanding when the AXI reset asserts the access is dropped, its late answer is dropped by its tag, and
                                                    the first access after the reset gets its own answer
Command to a plane whose ready bit is clear         held at the queue head until software sets the bit, and every later
                                                    command waits behind it
Two AXI writes to one register                      served in order of acceptance, the second wins
AXI read and write pending in one cycle             the write first
PWR_CTRL written to off while traffic is in flight  issue stops, every issued command and register access completes,
                                                    then the clamps close and the rail is released
PWR_CTRL written while a power sequence runs        the new request is kept and acted on when the sequence ends
Data out or verify on columns that an earlier data  held at the queue head until those columns have drained to the page
in to the same plane, to any page, has not drained  buffer
Any command to the page of an in-flight array       held until the plane reports the array command busy
command on the same plane
Transfer behind an array command on one plane       waits in the plane until the array controller is idle again
Program behind a data in on one plane               issued at once, waits in the plane until the data in has drained
AXI access while the core domain is in reset        not accepted (the ready outputs stay low)
FAIL_LIMIT write taken by the plane in the cycle in OKAY, the verify is judged against the old limit and the new limit
which a verify ends                                 applies to verifies that end later
FAIL_LIMIT write while a verify runs, before the    OKAY, also while the plane is busy, and the new limit applies to that
cycle in which it ends                              verify
=================================================== ===================================================================

From release 1.3 these cases are added:

=================================================== ===================================================================
Case                                                Outcome
=================================================== ===================================================================
PLANE_STATUS read taken by the plane in the cycle   VERIFY_ENDS and bit 6 as before that verify
in which a verify ends
PLANE_STATUS read taken in the cycle after, or      the new count and that verify's result
later
Verify held at the queue head or behind a held      VERIFY_ENDS does not move, bit 6 keeps the previous result, and idle
command                                             may read 1
Plane reset in mid-verify (core reset)              VERIFY_ENDS and VERIFY_FAIL cleared, the verify is dropped and never
                                                    counted, and the first read after the plane leaves reset returns
                                                    bits [6:4] as 0
Verify ends while VERIFY_ENDS is 3                  VERIFY_ENDS becomes 0
Write to PLANE_STATUS with every strobe             OKAY, nothing changes
Write to PLANE_STATUS with partial strobes          the top reads PLANE_STATUS, merges and writes the whole word, which
                                                    the plane ignores: OKAY, nothing changes. A verify that ends between
                                                    the read and the write steps the count as usual
Write of 1 to CA_ERROR bit 2 taken in a cycle in    bit 2 stays 1
which QUEUE_STATUS bit 17 is 1
Write of 1 to CA_ERROR bit 2 in any other cycle     bit 2 is 0 from the next cycle, until the head is held again
Write to CA_ERROR with bit 2 written 0 (0x1, 0x2)   bits 0 and 1 cleared where written with 1, bit 2 unchanged
Write to CA_ERROR without byte 0's strobe           OKAY, no bit changes
Core reset                                          CA_ERROR reads 0 until a new event, QUEUE_STATUS bit 17 is 0 and the
                                                    queue is empty
AXI reset alone                                     CA_ERROR keeps every bit. A CA_ERROR write that the engine took
                                                    before the reset has acted, though its response is dropped
=================================================== ===================================================================
