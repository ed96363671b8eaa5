Craton-LDE interface
====================

This document specifies what can be seen at the ports of ``lde_top`` and of
the voting partition ``lde_vote``: the ports, the transfer rules, the
register map and the outcome wherever two requests can meet on one address
or resource. The function behind the ports (arithmetic, schedules, resets)
is in the specification, Craton-LDE specification. Every number that a
testbench needs is given once, in one of the two documents.

All transfers on valid/ready interfaces follow the usual rule: a beat moves
on a rising edge of its clock at which both valid and ready are high. Once
valid is high it stays high, with its data unchanged, until the beat moves.
Ready may rise and fall freely.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  ====  =========================================================
Port           Dir   Description
=============  ====  =========================================================
``clk``        in    Core clock, 118 MHz (8.47 ns)
``rst_n``      in    Core reset, active low
``aclk``       in    AXI4-Lite clock, 59 MHz, divided from ``clk`` by the chip
``aresetn``    in    AXI4-Lite reset, active low
``tck``        in    JTAG test clock, 20 MHz, asynchronous to ``clk``
``trst_n``     in    TAP reset, active low, asynchronous
=============  ====  =========================================================

Pixel input (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  ===================================================
Port                Dir   Description
==================  ====  ===================================================
``pix_valid``       in    Beat valid
``pix_ready``       out   Beat accepted when high with ``pix_valid``
``pix_data[15:0]``  in    Two pixels. Bits 7:0 are the even column x, bits
                          15:8 the odd column x+1. Unsigned luma.
``pix_sof``         in    First beat of a frame (column 0, row 0)
``pix_eol``         in    Last beat of a line (columns width-2 and width-1)
==================  ====  ===================================================

Line records (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ==================================================
Port                 Dir   Description
===================  ====  ==================================================
``line_valid``       out   Record valid
``line_ready``       in    Record accepted when high with ``line_valid``
``line_data[31:0]``  out   Candidate record, format below
``line_last``        out   High on the 16th record of a frame
===================  ====  ==================================================

A record is laid out so that comparing two records as unsigned 32-bit
numbers compares their keys {count, angle, rho}:

=======  =============  ===================================================
Bits     Field          Description
=======  =============  ===================================================
31:16    ``count``      Vote count of the bin, 1 to 65,535; 0 in a padding
                        record
15:13    reserved       Always 0
12:8     ``angle``      Angle bin, 0 to 31
7:0      ``rho``        Rho bin, 0 to 255
=======  =============  ===================================================

Every frame that completes gives exactly 16 records, in strictly descending
order of the key, except that padding records (all 32 bits zero) follow the
real candidates when there are fewer than 16.

AXI4-Lite (north edge, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave follows AXI4-Lite with 12-bit byte addresses and 32-bit data.
Protection signals are not implemented.

======================  ====  ==============================================
Port                    Dir   Description
======================  ====  ==============================================
``axil_awaddr[11:0]``   in    Write address
``axil_awvalid``        in
``axil_awready``        out
``axil_wdata[31:0]``    in    Write data
``axil_wstrb[3:0]``     in    Byte strobes
``axil_wvalid``         in
``axil_wready``         out
``axil_bresp[1:0]``     out   Always OKAY (0)
``axil_bvalid``         out
``axil_bready``         in
``axil_araddr[11:0]``   in    Read address
``axil_arvalid``        in
``axil_arready``        out
``axil_rdata[31:0]``    out   Read data
``axil_rresp[1:0]``     out   Always OKAY (0)
``axil_rvalid``         out
``axil_rready``         in
``axil_irq``            out   Interrupt, active high level
======================  ====  ==============================================

TAP and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ================================================
Port                 Dir   Description
===================  ====  ================================================
``tap_tms``          in    Test mode select, sampled on rising ``tck``
``tap_tdi``          in    Test data in, sampled on rising ``tck``
``tap_tdo``          out   Test data out, changes on falling ``tck``
``scan_en``          in    Scan shift enable
``test_mode``        in    Test mode: bypasses the reset synchronizers
``scan_in[7:0]``     in    Scan chain inputs
``scan_out[7:0]``    out   Scan chain outputs (0 until scan is inserted)
===================  ====  ================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Transfer rules at the top
-------------------------

Pixels
~~~~~~

A frame is ``height`` lines of ``width/2`` beats each, row by row, with
``pix_sof`` on its first beat and ``pix_eol`` on the last beat of every
line. ``width`` and ``height`` are the active values of ``FRAME_SIZE``.

``pix_ready`` is low while ``rst_n`` or its synchronizer holds the core in
reset, during the clear sweep after reset and after MBIST, while the engine
runs the flush row, while it drains the frame (after the flush row, or after
the one beat that an abort can still take, until the end-of-frame token has
left the last partition, every partition is idle and the record FIFO is
empty), while an MBIST run is running, or is pending outside a frame, in the
cycle in which a run ends, and while the partitions read out, from the
readout start until all 16 merged records of the frame have reached the
record FIFO.
Outside a frame the engine accepts and discards every beat that lacks
``pix_sof``.

A marker error aborts the frame. The errors are:

* ``pix_sof`` on a beat that is not the first of a frame;
* ``pix_eol`` on a beat that is not the last of its line;
* a beat that is the last of its line without ``pix_eol``.

The engine checks a beat's markers when the beat leaves its two-beat input
buffer, so on an abort it can take one more beat after the offending one.
That beat waits in the buffer, and once the aborted frame has drained it is
handled as in Wait: it is kept if it starts or continues a frame and
discarded otherwise. The engine then stops accepting beats until the
aborted frame has drained. A beat with ``pix_sof`` that caused the abort
is held in the input buffer and starts the next frame once the engine is
ready. Any other offending beat is accepted and discarded. The aborted frame's votes are cleared from the banks by a readout
whose records are dropped, ``STATUS.FRAME_ERR`` is set, and no record leaves
for that frame. The next frame that starts with ``pix_sof`` and completes
gives correct records, as if the aborted frame had never been sent.

Records
~~~~~~~

The 16 records of a frame leave in order, record 0 (the largest key) first,
with ``line_last`` on record 15. The record FIFO holds one frame. Stalls on
``line_ready`` of any length lose or repeat no record; while the FIFO still
holds records of one frame, the readout of the next frame does not start.

AXI4-Lite
~~~~~~~~~

The slave handles one transaction at a time. A write is taken when both its
address and its data beat have been received, in either order. A read and a
write that are both waiting are served in order of arrival; when they arrive
in the same ``aclk`` cycle the write is served first. Reads of an address
that holds no register return 0, and writes to it are ignored; both give
OKAY. Byte strobes apply to every writable register.

While ``aresetn`` is low, ``axil_awready``, ``axil_wready`` and
``axil_arready`` are low and ``axil_bvalid`` and ``axil_rvalid`` are low.
The slave also refuses address and data beats from the ``clk`` edge at
which the synchronized core reset asserts, the second ``clk`` edge after
``rst_n`` falls, until that reset releases, since the registers are in the
core domain. A beat taken in the two cycles before is in flight: it is lost
and answered with OKAY, as the next paragraph says. The readies rise at the
first ``aclk`` edge after both synchronized resets have released, and the
first transfer moves on the ``aclk`` edge after that.

A write moves into the core in one step: the core either takes all of the
address, data and strobes or none of them. ``aresetn`` alone, asserted in
any cycle of a write, never changes a core register to a value that was not
written; the write is either taken whole or lost. A write lost in this way
gets no response. ``rst_n`` alone, asserted in mid-transfer, returns the
registers to their reset values; an AXI transaction in flight then completes
with OKAY and its write, if not yet taken, is lost. A write is in flight from
the first of its address and data beats, so a write whose other beat
arrives after the release is lost as well and still answered with OKAY.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary scan. ``trst_n`` low forces Test-Logic-Reset asynchronously, and
the TAP follows ``tap_tms`` from the first rising ``tck`` edge after
``trst_n`` rises. Capture-IR loads ``4'b0001``.

================  ==========  ====  =========================================
Instruction       Code        Bits  Data register
================  ==========  ====  =========================================
``IDCODE``        ``0001``    32    ``32'h1000_1001``; selected in
                                    Test-Logic-Reset
``MBIST_START``   ``1000``    1     Captures 0; Update-DR with a 1 requests
                                    an MBIST run
``MBIST_STATUS``  ``1001``    20    Captured status, below
``BYPASS``        ``1111``    1     Captures 0; every other code selects it
================  ==========  ====  =========================================

``MBIST_STATUS`` is shifted out least significant bit first:

=======  ============  =====================================================
Bits     Field         Description
=======  ============  =====================================================
16:0     ``fail``      Fail bit of each macro (see ``MBIST_STATUS`` below)
17       ``done``      The latest accepted run has finished
18       ``running``   A run is pending or running
19       ``stale``     A TAP request is still crossing to the core; the
                       other fields do not describe it yet
=======  ============  =====================================================

These fields are a copy that the core refreshes on every round trip of the
status crossing, so after ``rst_n`` or ``trst_n`` they catch up with the
core without a request.

An ``MBIST_START`` request leaves the TAP at the first rising ``tck`` edge
after the edge that leaves Update-DR. If ``tck`` stops before that edge, the
request waits until ``tck`` runs again, so ``tck`` must run up to that edge.

Register map
------------

Registers are 32 bits wide at word-aligned addresses. Bits not listed read
as 0 and ignore writes. "Frame" registers are staged: a write changes the
staged value, which reads back at once, and the whole staged set becomes
active at the start of the next frame after ``CTRL.COMMIT`` is set (see
"Configuration commit"). Reset values apply to both the staged and the
active copy.

============  ===========================  ======  =======  ===========================
Address       Name                         Access  Kind     Reset
============  ===========================  ======  =======  ===========================
``0x000``     ``ID``                       RO      -        ``0x4C44_0001``
``0x004``     ``CTRL``                     RW      control  0
``0x008``     ``STATUS``                   RO/W1C  status   0
``0x00C``     ``IRQ_ENABLE``               RW      control  0
``0x010``     ``FRAME_SIZE``               RW      frame    width 1024, height 384
``0x014``     ``THRESHOLD``                RW      frame    0
``0x018``     ``SHIFT``                    RW      frame    0
``0x01C``     ``RHO_OFFSET``               RW      frame    0
``0x020``     ``RHO_SCALE``                RW      frame    0
``0x024``     ``CAND_MIN``                 RW      frame    1
``0x028``     ``VOTE_COUNT``               RO      status   0
``0x02C``     ``FRAME_COUNT``              RO      status   0
``0x030``     ``MBIST_CTRL``               WO      control  -
``0x034``     ``MBIST_STATUS``             RO      status   0
``0x040``     ``W1_0`` to ``W1_8``         RW      frame    0 (``0x040`` to ``0x060``)
``0x064``     ``W2``                       RW      frame    0
``0x070``     ``BIAS1_0`` to ``BIAS1_3``   RW      frame    0 (``0x070`` to ``0x07C``)
``0x080``     ``BIAS2``                    RW      frame    0
``0x0C0``     ``OOR_COUNT_0`` to ``_3``    RO      status   0 (``0x0C0`` to ``0x0CC``)
``0x100``     ``ANGLE_0`` to ``ANGLE_31``  RW      frame    0 (``0x100`` to ``0x17C``)
============  ===========================  ======  =======  ===========================

``CTRL``

====  ============  ==========================================================
Bit   Field         Description
====  ============  ==========================================================
0     ``COMMIT``    Write 1 to request a configuration commit. Reads 1 until
                    the staged set has been loaded, then 0. Writing 0 has no
                    effect.
====  ============  ==========================================================

``STATUS``

====  ==============  =======================================================
Bit   Field           Description
====  ==============  =======================================================
0     ``FRAME_DONE``  Sticky, write 1 to clear. Set when the 16th record of a
                      frame has left on ``line_*``.
1     ``FRAME_ERR``   Sticky, write 1 to clear. Set when a frame is aborted
                      by a marker error.
2     ``BIST_DONE``   Sticky, write 1 to clear. Set when an MBIST run ends.
8     ``BUSY``        A frame is in progress (from its ``pix_sof`` until its
                      readout has ended)
9     ``SWEEP``       The clear sweep is running
====  ==============  =======================================================

``axil_irq`` is high while any sticky ``STATUS`` bit is set whose bit in
``IRQ_ENABLE`` (bits 2:0) is set. A sticky bit that is set by hardware in the
same cycle as it is cleared by a write stays set.

``FRAME_SIZE``: bits 10:0 ``width`` (even, 4 to 1024), bits 24:16 ``height``
(2 to 384). A height field of 0 means 512 lines. Such a frame is sent as 512
lines of ``width/2`` beats, its votes carry y from 0 to 511, and its records
are those of any other frame of that size, with padding below line 511.
Other values give undefined frames.

``THRESHOLD``: bits 7:0, the probability threshold. A pixel votes when its
probability is strictly greater.

``SHIFT``: bits 4:0 ``shift1`` (requantization of the ReLU outputs), bits
12:8 ``shift2`` (scaling of the probability).

``RHO_OFFSET``: bits 15:0, signed, in pixels. ``RHO_SCALE``: bits 7:0,
unsigned, bins per pixel in units of 1/256. ``CAND_MIN``: bits 15:0, the
smallest count that can be a candidate; 0 acts as 1.

``VOTE_COUNT``: votes that left ``u_vote_3`` in the last completed or aborted
frame, saturating at ``0xFFFF_FFFF``. ``FRAME_COUNT``: frames that completed
with records, wrapping. ``OOR_COUNT_p``: rho results of partition p that fell
outside 0 to 255 in the last frame, saturating at ``0xFFFF_FFFF``.
``VOTE_COUNT`` and ``OOR_COUNT_p`` are updated when the frame's readout
starts, and ``FRAME_COUNT`` when the readout of a completed frame ends.

``W1_n``: byte k (bits 8k+7:8k) holds the signed 3x3 weight with index
i = 4n + k, where i = 9c + 3 ky + kx for channel c (0 to 3), row offset ky and
column offset kx (0 to 2, for -1, 0, +1). ``W2``: byte c holds the signed
1x1 reduction weight of channel c. ``BIAS1_c`` and ``BIAS2``: bits 23:0,
signed.

``ANGLE_a``: bits 15:0 ``cos`` and bits 31:16 ``sin`` of angle bin a, signed
with 14 fraction bits. Angle a lives in partition a/8.

``MBIST_CTRL``: writing 1 to bit 0 requests an MBIST run. It reads as 0.

``MBIST_STATUS``

======  ============  ======================================================
Bits    Field         Description
======  ============  ======================================================
16:0    ``fail``      Bit 0 the line buffer, bit 1 + 4p + k bank k of
                      partition p; sticky for the latest run
24      ``done``      The latest accepted run has finished
25      ``pending``   A request is accepted and waits for the engine to go
                      idle
26      ``running``   The run is in progress
======  ============  ======================================================

Meeting requests
~~~~~~~~~~~~~~~~

==============================================  ===========================
Case                                            Outcome
==============================================  ===========================
AXI write and read of one register waiting      Write first, then the read
together                                        returns the written value
Write to a frame register during a frame        Staged only; the running
                                                frame keeps its active set
``CTRL.COMMIT`` set, then more staged writes    All writes made before the
before the next ``pix_sof``                     next frame start are loaded
Angle table write during a frame                As any frame register
MBIST request from AXI and TAP in one cycle,    One run. A request while
or while a run is pending or running            pending or running is
                                                ignored
MBIST request during a frame                    Pending (``done`` and
                                                ``fail`` cleared at once);
                                                the run starts after the
                                                frame's readout
MBIST request accepted at the edge at which     The beat waits in the input
the port takes a ``pix_sof``                    buffer; its frame starts
                                                after the run and its sweep
Sticky bit set and cleared in one cycle         Stays set
``rst_n``, ``aresetn`` or ``trst_n`` in         See the resets in the
mid-transfer                                    specification
==============================================  ===========================

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Software writes the staged registers, then writes ``CTRL.COMMIT = 1``. At
the next accepted ``pix_sof`` while ``COMMIT`` reads 1, the whole staged set
(frame size, threshold, shifts, rho offset and scale, candidate minimum,
weights, biases and all 32 angle entries) becomes active in the same cycle
and ``COMMIT`` clears; that frame uses the new set. The set is loaded when
the engine takes the ``pix_sof`` from its input buffer in Wait; for a
``pix_sof`` that waited there through an abort's drain or an MBIST run, that
is after the drain or the run, not at its handshake. A frame thus uses
either the complete old set or the complete new one. The partitions take their part
by a load strobe on the configuration bus.

Partition ports (``lde_vote``)
-------------------------------

Every port is registered inside the partition. Streams use skid buffers at
both edges, so ready comes from registers on both sides without losing or
repeating a beat (``vin_ready`` is the AND of the skid buffer's ready and
the partition's open flag, both registers). Latencies below count clock edges: when an input is
sampled at the partition's pins at edge E0, "N cycles later" means that the
result is driven on the outputs from edge EN on.

=========================  ====  ====  =======================================
Port                       Dir   Edge  Description
=========================  ====  ====  =======================================
``clk``                    in    N     Core clock
``rst_n``                  in    N     Core reset from the top's synchronizer,
                                       an ordinary timed input
``vin_valid``              in    W     Vote from the west
``vin_ready``              out   W
``vin_x[9:0]``             in    W     Column
``vin_y[8:0]``             in    W     Row
``vin_eof``                in    W     End-of-frame token; x and y unused
``vout_*``                 out   E     Same fields to the east neighbour
``vout_ready``             in    E
``cin_valid``              in    W     Candidate record from the west
``cin_ready``              out   W
``cin_data[31:0]``         in    W     Record, top-level format
``cin_last``               in    W     16th record
``cout_*``                 out   E     Merged records to the east
``cout_ready``             in    E
``wcol_in_valid``          in    W     West neighbour's angle-7 column
``wcol_in_count[15:0]``    in    W
``wcol_out_valid``         out   W     Own angle-0 column, to the west
``wcol_out_count[15:0]``   out   W
``ecol_in_valid``          in    E     East neighbour's angle-0 column
``ecol_in_count[15:0]``    in    E
``ecol_out_valid``         out   E     Own angle-7 column, to the east
``ecol_out_count[15:0]``   out   E
``part_index[1:0]``        in    N     Position, tied off in the top
``cfg_sel``                in    N     Configuration access to this partition
``cfg_we``                 in    N     1 write, 0 read
``cfg_addr[3:0]``          in    N     Register, below
``cfg_wdata[31:0]``        in    N
``cfg_load``               in    N     Load the staged set into the active
``cfg_rdata[31:0]``        out   N     Read data
``rd_start``               in    N     Readout start
``vote_idle``              out   N     End-of-frame token retired
``bist_en``                in    N     MBIST owns the banks
``bist_men``               in    N     Command valid
``bist_we``                in    N     1 write, 0 read
``bist_port``              in    N     0 port A, 1 port B
``bist_addr[8:0]``         in    N
``bist_pattern[1:0]``      in    N     Data background
``bist_fail[3:0]``         out   N     Sticky fail bit of each bank
``scan_en``                in    N
``test_mode``              in    N
``scan_in[1:0]``           in    N
``scan_out[1:0]``          out   N     0 until scan is inserted
=========================  ====  ====  =======================================

Partition configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access takes one cycle with ``cfg_sel`` high. A write stores
``cfg_wdata`` in the staged register at ``cfg_addr``. A read places that
register on ``cfg_rdata`` one cycle after the ``cfg_sel`` cycle at the
partition's pins (after the pin register, so two edges after the request
at the pins), where it stays until the next read. ``cfg_load`` high for one
cycle copies every staged register into the active one. The top raises
``cfg_load`` on all four partitions in the same cycle.

=========  ===============  ======  ===========================================
Address    Register         Access  Description
=========  ===============  ======  ===========================================
0 to 7     ``ANGLE_l``      RW      Local angle l (global 8 p + l), as
                                    ``ANGLE_a``
8          ``RHO_OFFSET``   RW      As the top register
9          ``RHO_SCALE``    RW      As the top register
10         ``CAND_MIN``     RW      As the top register
11         ``OOR_COUNT``    RO      Out-of-range count of the last frame
=========  ===============  ======  ===========================================

Writes to registers 8 to 10 go to all four partitions at once; reads come
from partition 0.

Vote stream
~~~~~~~~~~~

A vote that enters on ``vin_*`` is driven on ``vout_*`` at most three cycles
after it was accepted, unless ``vout_ready`` stalls it. The partition also
keeps it for its own banks; a beat waits in the west skid buffer until both
the east side and the local queue can take it.
Votes leave in the order in which they came. ``vin_eof`` beats pass in
order like votes. The partition can take one vote every two cycles
indefinitely; faster input is stalled through ``vin_ready``.

``vote_idle`` rises once the end-of-frame token has passed the partition's
rho and bank stages, with every earlier vote written to its banks, and falls
when ``rd_start`` is taken or a new vote enters. It is low after reset.

Readout and column exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rd_start`` high for one cycle starts the fixed readout schedule of the
specification. Every column has been sent and the partition's own list is
complete no later than 600 cycles after ``rd_start``. The top raises it on all four partitions in the same cycle,
so neighbours run in lockstep. The column a partition sends on
``wcol_out_*`` and ``ecol_out_*`` in a given cycle belongs to the same rho
bin as the columns it receives on ``wcol_in_*`` and ``ecol_in_*`` in that
cycle. A column input whose valid is low counts as zero, which the top uses
at the outer ends.

Candidate stream
~~~~~~~~~~~~~~~~

Every candidate stream is exactly 16 records in descending key order, the
16th with ``cin_last`` or ``cout_last``. The partition takes every west
record up to ``cin_last`` without lowering ``cin_ready``, and sends the 16
largest of the union of the west records and its own candidates. After
taking ``cin_last`` it holds ``cin_ready`` low until it has merged its 16th
record, which may still wait in the east skid buffer; the west neighbour may
offer its next stream at any time, and none of its records is lost. Record i
leaves on ``cout_*`` at most three cycles after west record i was accepted,
once the partition's own readout has ended and unless ``cout_ready`` stalls
it. West records may arrive before the readout ends; they wait in a
16-entry buffer.

MBIST bus
~~~~~~~~~

``bist_en`` is high for a whole run, with ``bist_men`` low in the first and
the last cycle of it. Each cycle with ``bist_men`` high is one command on all
four banks at once: a write of the background to ``bist_addr`` through
``bist_port``, or a read of it that is compared with the background. The
background for address a is:

==================  ===================================================
``bist_pattern``    Data
==================  ===================================================
0                   all zeros
1                   all ones
2                   checkerboard: ``0x5555`` (16 bits) when a is even,
                    ``0xAAAA`` when a is odd
3                   inverse checkerboard
==================  ===================================================

A failing read sets the bank's ``bist_fail`` bit, which stays set until the
next rising edge of ``bist_en``. The result of a read reaches ``bist_fail``
at most four cycles after the command is sampled at the pins. When ``bist_en``
falls, the partition sweeps its banks to zero.
