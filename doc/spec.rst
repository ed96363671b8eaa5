Craton-LDE specification
========================

Craton-LDE finds lane lines in a luma region of up to 1024 x 384 pixels
(a frame height field of 0 gives 512 lines, as the interface notes
describe).
The top level ``lde_top`` filters every pixel with a small fused INT8
network and turns each pixel whose lane probability passes a threshold into
a vote (x, y). Four identical voting partitions ``lde_vote`` accumulate the
votes in a Hough space of 32 angle bins by 256 rho bins, 8 angle bins each.
After the frame they read out their counts, keep local maxima and merge them
into one sorted stream, and the top sends the 16 strongest lines east.

Ports, transfer rules and registers are in Craton-LDE interface. This
document gives the function behind them, the schedules, the resets and the
sizes. The reference model in ``model/`` implements the arithmetic and the
candidate rules below bit for bit.

Clocks
------

=========  ========  ===========================================================
Clock      Period    Use
=========  ========  ===========================================================
``clk``    8.47 ns   Core: pixel path, convolution, partitions, registers, MBIST
``aclk``   16.94 ns  AXI4-Lite slave only
``tck``    50 ns     TAP only, asynchronous to the others
=========  ========  ===========================================================

``aclk`` is divided from ``clk`` by the chip's clock controller, so every
rising ``aclk`` edge follows a rising ``clk`` edge, 0 to 0.6 ns later at the
ports. The two are timed together as synchronous clocks. A transfer from
the AXI slave into the core is a held level: the slave toggles a request
flag and holds the address, data and strobes with it; the core compares the
flag with its own copy and acts once on the change, then toggles an
acknowledge flag back. A strobe is therefore taken exactly once, whichever
``clk`` cycle of the two in an ``aclk`` cycle sees it.

TAP requests cross to ``clk`` through two-stage synchronizers as a four-phase
request and acknowledge. The MBIST status crosses back as data held stable
while a synchronized toggle announces it.

Clock tree
~~~~~~~~~~

Every boundary between the top and a partition is registered on both
sides, so the partitions' registers and the top's registers should see
``clk`` at one mean time. A partition's registers sit behind its clock pin
by its own tree, 1.41 to 1.84 ns at the slow corner and 0.65 to 0.84 ns at
the fast one in its timing view, and the top is balanced to the middle of
that range. Flat timing agrees: in the clean build of release 1.0 the four
partitions' registers averaged 4.532 to 4.666 ns at the slow corner against
4.603 ns for the top's. The partition's own sign-off reads a larger mean
(1.955 ns) because a ``sg13g2_buf_4`` drives its pin there, where the top
has a ``sg13g2_buf_16``. The earliest common time is therefore the latest
partition pin's arrival plus about 1.63 ns. We feed the partitions' pins as
early as the row allows and delay only the top's own registers to meet
them.

The trunk starts at the ``clk`` pin in the middle of the north edge
(x = 3857 um) and runs west and east along the north strip at y = 1040 um.
Each arm is as long as its farthest tap, 3.38 mm west (the line buffer's
SRAM) and 3.01 mm east (``u_vote_3``'s pin), and is cut into equal segments
of at most 900 um, so four a side. Each segment starts at a
``sg13g2_buf_16`` and is drawn on Metal5 at twice the minimum width and
spacing (0.40 and 0.42 um, a non-default rule). Every clock net except the
leaves is routed on Metal4 to TopMetal1. Taps hang from the segment that
passes above them, with no buffer of their own on the trunk.

The segment length follows from the wire. Metal5 at 0.4 um has about
0.26 ohm/um and 0.1 fF/um, so an 850 um segment is about 220 ohm and
100 fF, and with two or three tap inputs (16 fF each) it adds about 25 ps
to the buffer's own 0.11 ns at the slow corner. A stage is then about
0.14 ns, and the far ends see the edge about 0.2 + 4 x 0.14 = 0.8 ns after
the port (0.35 ns at the fast corner). Longer segments would save a stage
but let the wire's share grow with the square of the length. The wire slows
less from the fast to the slow corner than a buffer does, and on the 1.0
trunk (600 um of minimum-width Metal3 per stage) that left the far
partition 0.9 ns ahead of the west zone at the slow corner.

The sinks are split into groups, each with a ``sg13g2_buf_16`` tap at its
centre: each partition's pin, the SRAM's pins, and for the west zone and
the span of each partition the plain registers and the clock gates. Clock
gates are grouped again by the depth of the tree that their registers need
at eight sinks a buffer (one, two or three levels), so that the gates of a
group start out level. The tree builder then builds only the nets below the
taps and behind the gates, with ``sg13g2_buf_8`` inside the tree and
``sg13g2_buf_4`` at the leaves.

Delay cells then bring every group to the latest one, summed over the
slow and fast corners. They are ``sg13g2_buf_1``, which adds about as much
delay as a ``sg13g2_buf_4`` for half its power. The target is fixed before
any cell goes in. The delay that all gates of a group lack goes ahead of the
group's tap, and only the rest ahead of each gate. Three kinds of chain
remain, each for a stated reason:

- ahead of the partitions nearer the port than ``u_vote_3``, so that all
  four partitions' registers share one time;
- ahead of the top's taps and gates, because the top's trees (0.5 to 1.6 ns
  below a tap) are shallower than a partition's;
- at ``aclk``'s pin, because ``aclk``'s tree of 152 registers is short and
  must meet ``clk``'s mean (see below).

The line buffer's SRAM takes its clock from the trunk with no delay cells,
about 1.3 ns ahead of the top's registers at the slow corner. Its read data
(6.2 to 6.9 ns after its clock) gains that time, its inputs meet the
macro's 0.75 to 0.85 ns of hold with the clock alone, and they keep about
6 ns for setup.

The balance runs again on global-route parasitics. There the padded groups
came out up to 0.5 ns later than the tree stage estimated, while the
unpadded ``u_vote_3`` did not move, so that stage first takes delay cells
out where a group is late (the target is the latest group less the chain
that could come out of it) and only then adds them where one is early.

At the slow corner the partitions' pins then see the edge at about 0.9 ns,
and the mean arrival at the top's registers is about 2.7 ns after the tree
and 2.6 ns after global route (trials K9, release record), against 4.6 ns
in release 1.0. Release 1.2 (its build at ``a66c8a2``) measures 1.06 to
1.11 ns at the partitions' pins and 2.796 ns (typical 1.817, fast 1.252) at
the top's registers after routing and extraction, in sign-off, and release
1.3 (its build at ``fe28a9c``) 2.804 ns (typical 1.829, fast 1.268). Its ECO stage routes
some clock nets again below Metal4, the east segment from ``clk_trunk_4``
among them, which this section does not intend (README, Open). ``aclk`` is
brought to the mean arrival of ``clk`` by buffers at its pin, summed over
both corners as well, and the divider's window of 0 to 0.6 ns adds to it at
the pins. Setup across the two clocks has a whole ``clk`` period, so the
window matters for hold.

The layers of each level's clock nets other than the leaves are given
below. A leaf is a net that drives a register, an SRAM or a partition's
clock pin. Clock gates pass the clock on, so the nets into them are judged
with the trunk, the taps, the delay chains and the tree levels above the
leaf buffers. The partition's tree is the tree builder's own and is routed
on every layer up to Metal5, where the partition's routing stops. A net may
keep a little wire below its lowest layer for the jogs down to its cells'
pins, up to the length in the table (vias not counted). A net that needs
more must be listed with its reason in the second table.

.. table:: Clock routing layers

   ============  ============  =============  ==================
   Level         Lowest layer  Highest layer  Wire below at most
   ============  ============  =============  ==================
   ``lde_top``   Metal4        TopMetal1      50 um
   ``lde_vote``  Metal1        Metal5         0 um
   ============  ============  =============  ==================

.. table:: Clock nets allowed below their layers

   ============  ========================================================  ======
   Level         Net                                                       Reason
   ============  ========================================================  ======
   ============  ========================================================  ======

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree below its ``clk`` pin is built by the tree builder
alone: clusters of at most eight sinks within 60 um, a buffer at least every
100 um, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` to choose
from and a ``sg13g2_buf_16`` root. In release 1.2 it chose
``sg13g2_buf_16`` for all 1,177 buffers, and a register sits 10 to 14
levels below the pin, most of them single-fanout repeaters. The mean
arrival at the registers is 1.955 ns at the slow corner (1.244 ns typical,
0.846 ns fast) with a skew of 0.439 ns, and the tree draws 8.68 mW of the
partition's 26.40 mW on the virus frame.

A tree drawn from the floorplan, with a spine and hub in the middle of the
logic band and a branch for each of eight zones, cut the clock power to
4.93 mW in a routed trial. It missed setup by 0.035 ns and the mean arrival
of 1.50 ns that it aimed at (1.634 ns), so the partition keeps the stock
tree (design review, Partition clock tree of release 1.3).

Resets
------

Each clock has its own reset input. ``rst_n`` and ``aresetn`` pass through a
two-stage synchronizer in their own domain whose flops sample the reset
input, so the synchronized reset both asserts and releases on a clock edge.
The synchronized reset drives the asynchronous clear of its domain's flops.
Because assertion is timed too, no register that feeds the other domain
changes between clock edges, and a write crossing from AXI to the core is
never half taken. ``test_mode`` selects the reset input ports directly, so
scan controls every reset.

The registers that carry a write from the AXI slave into the core (the
request flag, address, data and strobes) are cleared by the core reset, not
by ``aresetn``. The partitions receive the core reset from the top's
synchronizer as an ordinary timed input and register it at their pins.

In test mode ``rst_n`` reaches every asynchronous clear straight from the
pin, and must do so within one ``clk`` period (8.47 ns) at the slow corner.
The partition's share is at most 3.97 ns from its pin to its clears, which
leaves the top 4.5 ns up to each partition's ``rst_n`` pin, the pin's
functional budget. The top's flow times the whole path through the
partition's view, whose setup arc on ``rst_n`` carries the partition's
share, and flat timing checks it from the port to every clear. In the
partition the pin register and the bypass meet in one mux, which drives the
3,786 clears through a buffer tree of four levels with at most eight loads
on each buffer. The partition's timing view is
written with ``test_mode`` free, so the setup arc of its ``rst_n`` pin
includes the bypass.

``trst_n`` clears the TAP asynchronously, as IEEE 1149.1 expects.

===========  =====================  ==========================================
Reset        Minimum length         What it clears
===========  =====================  ==========================================
``rst_n``    4 ``clk`` cycles,      Every core register: configuration (staged
             with ``clk`` running   and active), status and counters, the
                                    frame in progress, votes and records in
                                    flight, the MBIST controller, the four
                                    partitions, and the AXI-to-core write
                                    carriers. SRAM contents are not cleared
                                    by the reset itself but by the sweep that
                                    follows it.
``aresetn``  4 ``aclk`` cycles,     The AXI slave's handshake and response
             with ``aclk`` running  state and ``axil_irq``. No core register.
``trst_n``   50 ns; ``tck`` may     The TAP state machine, instruction and
             be stopped             data registers, and a TAP request in flight
===========  =====================  ==========================================

Four cycles cover the two synchronizer stages, the partitions' pin register
and one edge of margin.

After ``rst_n`` rises the core leaves reset on the second ``clk`` edge. The
partitions then sweep their banks to zero through port B, 512 cycles with all
banks at once, with ``vin_ready`` low. ``pix_ready`` rises no later than 540
``clk`` cycles after ``rst_n`` rises, and the engine then discards beats until
one with ``pix_sof``. The AXI readies rise at the first ``aclk`` edge after
both synchronized resets have released, and the first transfer moves on the
``aclk`` edge after that.

Resets alone:

* ``rst_n`` alone in mid-frame: the frame is lost with its records, the banks
  are swept, and the next frame that starts with ``pix_sof`` gives correct
  records. An AXI transaction in flight completes with OKAY; its write is
  lost if the core had not taken it. A TAP MBIST request in flight is taken
  at most once after the release.
* ``rst_n`` alone during an MBIST run, started from AXI4-Lite or from the
  TAP: the run is abandoned. Each macro's BIST memory enables fall with the
  reset and its ``BIST_EN`` falls one ``clk`` edge later, so the macro still
  sees every enable low at the edges on both sides of the change, as the
  SRAM wrapper requires. After the release ``MBIST_STATUS`` reads 0 (pending,
  running, done and fail all clear), the partitions sweep their banks as
  after any reset, and frames start after the sweep. A TAP status scan
  reads all zeros as well once the status crossing has run. A new request is
  accepted right after the release and runs to done with no fail bit on
  fault-free memories.
* ``aresetn`` alone: a transaction in flight ends without a response. Its
  write has either been taken whole by the core or not at all. Frames, the
  registers and the TAP carry on. An MBIST run started from AXI4-Lite
  carries on as well and ends normally, because ``aresetn`` clears no core
  register, so ``done`` and ``fail`` are set at its end and can be read
  through ``MBIST_STATUS`` after the reset.
* ``trst_n`` alone: the TAP returns to Test-Logic-Reset with IDCODE
  selected. A request already crossing may or may not be taken; it is never
  taken twice. Frames and registers carry on. An MBIST run started from the
  TAP ends normally, and a status scan after the reset shows it running and
  then done with its fail bits.

A partition that sees ``rst_n`` in the middle of MBIST acts on its four
banks as the top does: the enables fall first and ``BIST_EN`` one edge
later, the ``bist_fail`` bits clear, and the banks are swept after the
release.

Frame flow
----------

The frame controller in the top has these states:

=============  ===============================================================
State          Action
=============  ===============================================================
Sweep          After reset or MBIST, until the partitions' sweep ends
Wait           Accepts beats; discards those without ``pix_sof``
Stream         Accepts the frame's beats and checks the markers
Flush          Runs one row of padding through the convolution, ``pix_ready``
               low, then sends the end-of-frame token
Drain          Waits for the token to leave ``u_vote_3``, for ``vote_idle``
               from every partition and for an empty record FIFO
Readout        Raises ``rd_start``, feeds ``u_vote_0`` the zero stream and
               collects 16 records from ``u_vote_3``
=============  ===============================================================

An MBIST run starts in Wait, so a request during a frame waits for the end
of its readout. The engine takes ``pix_sof`` from its input buffer in Wait
only when no MBIST run is pending or running and not in the cycle in which
a run ends, since Wait then turns to Sweep. The configuration load (see the
interface's configuration commit) happens in the cycle that takes it. A
frame whose ``pix_sof`` the engine took from the buffer at the edge at which
a request became pending starts first, and the run waits for its readout. A
``pix_sof`` that the port took at that edge waits in the buffer, and its
frame starts after the run and the sweep that follows it, with the set that
is staged and committed then.

A marker error in Stream aborts the frame: the engine stops the convolution
at once, skips the flush row, sends the end-of-frame token, and runs the
readout with the records dropped by the top, which clears the banks. The
record FIFO is not touched, so records of an earlier frame still leave.

Pixel path
----------

Line buffer and window
~~~~~~~~~~~~~~~~~~~~~~

The line buffer is one ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Word x/2 holds
the two pixels of rows y-1 and y-2 at columns x and x+1. Each beat reads its
word through port A and writes the shifted word through port B, so the 3x3
window needs no other storage. The read data is registered at the macro
pins, since the macro's clock-to-output is 6.4 to 6.9 ns at the slow corner.

Every input pixel gets one output, centred on it. Pixels outside the frame
read as luma 0, so the lanes see -128 there. After the last ``pix_eol`` the
engine runs one flush row of padding, which produces the outputs of the last
row.

Convolution
~~~~~~~~~~~

With L(x, y) the luma and a(x, y) = L(x, y) - 128 for pixels inside the
frame and -128 outside, the output for pixel (x, y) is:

.. code-block:: text

   acc_c = BIAS1_c + sum over ky, kx of W1[9c + 3ky + kx] * a(x + kx - 1, y + ky - 1)
   h_c   = min(max(acc_c, 0) >> shift1, 127)            for c = 0 .. 3
   z     = BIAS2 + sum over c of W2[c] * h_c
   p     = min(max(z, 0) >> shift2, 255)

``acc_c`` and ``z`` are 24-bit two's complement sums that wrap; with
biases below 2^22 in magnitude they never do. The shifts are logical on the
non-negative value. The weights and biases are signed. Because the zero
point 128 is folded into the biases, software sets
``BIAS1_c = b_c + 128 * sum of W1 over channel c`` for an original bias
b_c.

A pixel votes when p > ``THRESHOLD``. The vote is (x, y) of the output pixel.
Votes leave in raster order of the outputs.

``LANES`` multiply-accumulate lanes (parameter of ``lde_top``, 8 to 14, set
to 10) carry the 40 products of a pixel, 36 for the convolution and 4 for the
reduction, in ceil(40 / ``LANES``) cycles, which is 4 at 10 lanes. The
reduction of a pixel runs in a later period, beside the convolution of a
following pixel. Each lane is
an 8 x 8 signed multiplier and an accumulator in two pipeline stages. The
engine takes one beat of two pixels every 2 ceil(40 / ``LANES``) cycles.

Example. A black frame (luma 0 everywhere) with all nine channel-0 weights
equal to 1, b_0 = 0 and ``shift1`` = 0 gives ``BIAS1_0`` = 1152 and
acc_0 = 1152 - 9 x 128 = 0 at every pixel, the borders included, because the
padding is luma 0 as well.

Voting partitions
-----------------

Vote stream
~~~~~~~~~~~

The vote stream enters ``u_vote_0`` on its west edge and passes east through
every partition to the top, which counts the votes. The end-of-frame token
follows the last vote. Partition p owns global angle bins 8p to 8p + 7 and
learns p from ``part_index``.

Rho
~~~
For a vote (x, y) and the partition's local angle l (global a = 8p + l) with
``ANGLE_a`` = (cos C, sin S):

.. code-block:: text

   r0 = x * C + y * S                         exact, signed
   r1 = (r0 >>> 14) + RHO_OFFSET              arithmetic shift, rounds down
   r2 = (r1 * RHO_SCALE) >>> 8                RHO_SCALE unsigned

Every step is exact: r0 needs 27 bits, r1 17 bits and the product with
``RHO_SCALE`` 25 bits, and narrower sums would alias out-of-range values into
the bins. ``RHO_SCALE`` reaches at most 255/256 bins per pixel, which suits
every frame of 256 pixels or more across. The vote counts in bin (a, r2)
when 0 <= r2 <= 255. Otherwise it is dropped
for that angle and the partition's out-of-range counter adds one; up to four
can be added in one cycle. The multiply-add has three pipeline stages.

Banks
~~~~~

Bank k (0 to 3) of a partition is one ``RM_IHPSG13_2P_512x16_c2_bm_bist`` and
holds local angles 2k and 2k+1 at address {l[0], r2[7:0]}. A vote updates
local angles 0, 2, 4 and 6 in one cycle and 1, 3, 5 and 7 in the next, so a
partition takes one vote every two cycles. Counts saturate at 65,535.

Port A reads and port B writes, so each bank performs one
read-modify-write every cycle. A read at edge r is registered at the macro
pins at r+1 and the incremented count is written at r+2. The loop from the
read register through the hazard compare and the increment to the port B
inputs takes one cycle. A write at edge r to the same address is forwarded
into the increment, so back-to-back votes into one bin never stall and never
lose a count. A write at edge r+1 comes from the operation one cycle
earlier, which always uses the bank's other angle (even and odd angles
alternate), so it never meets the same address; an assertion in the bank
checks this, and no forward path is built for it. The macro has no conflict
handling: a port A read that meets a port B write to the same address at the
same edge is suppressed (its data comes from the forward path), and an
assertion in the SRAM wrapper checks that the two never meet.

Readout
~~~~~~~

The top raises ``rd_start`` when the token has left ``u_vote_3``, every
``vote_idle`` is high and the record FIFO is empty. The readout is a fixed
schedule of 512 read cycles, the same in every partition. In read cycle j
all four banks read address {j[0], j[8:1]}, so rho bin r = j / 2 arrives in
two cycles: local angles 0, 2, 4 and 6, then 1, 3, 5 and 7. Each word is
cleared through port B one cycle after its read. While reading, each
partition sends its angle-0 counts west on ``wcol_out_*`` and its angle-7
counts east on ``ecol_out_*``, one per rho bin, in lockstep with its
neighbours.

The readout order is rho first, then global angle: (a', r') is read before
(a, r) when r' < r, or r' = r and a' < a. A count c at (a, r) is a candidate
when:

* c >= max(``CAND_MIN``, 1);
* c is strictly greater than every neighbour read before it; and
* c is at least equal to every neighbour read after it,

where the neighbours are the other bins (a', r') with ``|a' - a| <= 1``
and ``|r' - r| <= 1``. Bins outside 0 to 255 in rho or 0 to 31 in angle count as 0.
Angle 31 and angle 0 are not neighbours, so the programmed angle table
should not span a full half-turn. The window crosses partition edges
through the column exchange.

Two candidates are never neighbours: the later one would have to be greater
than the earlier one and the earlier one at least equal to it. In one rho
bin of a partition (8 angles) at most four bins are pairwise not neighbours,
and the same holds for two adjacent rho bins (8 angles by 2). Note that the
rule is applied in the order above (rho, then global angle), not in the
physical order in which the banks deliver even and odd angles. The
decisions for rho bin r need the counts of bin r + 1, so they are released
together, once per two read cycles, into an 8-entry FIFO ahead of a sorted
16-entry list that inserts one candidate per cycle. With a_r candidates
released for bin r, a_r + a_(r+1) <= 4 and two insertions per bin, the FIFO
holds at most max(0, q - 2) + a_r <= 4 entries after a release that finds q
entries, since q > 2 only when the previous bin released at least q - 2. An
assertion checks that the FIFO never overflows. The list
keeps the 16 largest keys {count, angle, rho}, which are unique.

Merge
~~~~~

Every candidate stream is exactly 16 records in descending key order, padded
with zero records. A partition merges the 16 records from its west neighbour
with its own list and sends the 16 largest east. Output record i needs only
west records 0 to i, so it leaves within three cycles of west record i. A
16-entry buffer takes every west record up to ``cin_last``, so ``cin_ready``
never falls during a merge. The top feeds ``u_vote_0`` 16 zero records
right after ``rd_start``.

Line output
~~~~~~~~~~~

The 16 records from ``u_vote_3`` enter a 16-entry FIFO and leave on
``line_*`` with ``line_last`` on the 16th. ``STATUS.FRAME_DONE`` is set when
the 16th leaves. The records of an aborted frame are dropped before the FIFO.

Memory BIST
-----------

``lde_mbist_ctrl`` in the top runs, through every macro's BIST port and on
all 17 macros at once:

1. March C- through port A: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
   down(r1, w0); up(r0). 10 x 512 commands.
2. Checkerboard through port A: write, read, write inverse, read inverse,
   addresses up. 4 x 512 commands.
3. The same two algorithms through port B.

That is 14,336 commands, one per cycle. ``bist_en`` rises one cycle before
the first command and falls one cycle after the last, so each macro sees a
cycle with every memory enable low on both sides of a change of
``BIST_EN``. The commands go out on the ``bist_*`` bus, registered once in the
west zone where the strip starts and once more beside each partition. Each macro's ``lde_mbist_if`` drives the macro's
BIST pins, registers the read data at the pins, compares it with the
background and keeps a sticky fail bit. The 32-bit line buffer uses the
backgrounds ``0x5555_5555`` and ``0xAAAA_AAAA``.

Every macro sees exactly this sequence at its BIST pins. The commands come
one per cycle with no gap, the port A half before the port B half, and each
command enables only its own port. An up element runs through addresses 0
to 511 and a down element from 511 to 0. An element with two operations
reads an address and then writes it before it moves on, and a write carries
its element's background.

A request from ``MBIST_CTRL`` or the TAP is accepted unless a run is pending
or running. Accepting it clears ``done`` and ``fail`` at once and sets
``pending``. The run starts when the frame controller is in Wait. ``done``
is raised after the result of the last read has come back from the farthest
macro; the partitions then sweep their banks, and frames start after the
sweep. A run takes about 14,400 cycles plus the 512-cycle sweep.

The MBIST multiport interference case, a port A read beside a port B write,
is outside both algorithms and is not tested.

Throughput
----------

At 10 lanes the engine takes one beat every 8 cycles, 4,000 cycles per 1000
pixels while streaming. Row 0 only fills the line buffer and gives no
windows, so it streams at up to one beat a cycle, and a 1024 x 12 frame
streams in about 46,000 cycles (3,747 cycles per 1000 pixels on the virus
frame in run T15). The flush row adds 4,096 cycles and the readout about 600, which are
reported apart from the streaming figure. The limit is 4,100 cycles per 1000
pixels from the first to the last accepted beat. At other lane counts the
limit scales by ceil(40 / ``LANES``) / 4.

Each partition takes one vote every two cycles, twice the highest vote rate
of one per pixel.

Floorplan and sizes
-------------------

The partition holds four 402.6 x 219.8 um banks, 354,000 um2 of macros,
and about 290,000 um2 of standard cells at the estimated 14,500 cells. At
the starting utilization of 52% the core is about 1,240,000 um2, which at
1.6:1 gives about 1.41 x 0.88 mm. Two banks sit along the north edge with
their pins facing south and two along the south edge, mirrored, with their
pins facing north, which leaves a band of about 440 um between them for the
logic. Each bank's read-modify-write logic sits at its pin edge. Vote input
and rho lie at the west end of the band, readout, sort and merge at the east
end. Stream pins are on Metal3 on the west and east edges at the same
heights in every partition. Control, BIST, scan and clock pins are on the
north edge, clear of the macros.

The first synthesis gave about 26,100 cells and 391,000 um2 of standard
cells per partition, 80% over the estimate, mostly in the four rho units'
exact multipliers. At 52% the core then needs about 1,430,000 um2. Its
width is rounded up so that a partition and its 24 um channel are a whole
number of 120 um TopMetal1 pitches, which puts every partition's supply
pins on one grid, so the partition measures 1.656 x 0.953 mm (1.74:1) and
the top 7.71 x 1.12 mm (run P3). Because of the rounding, cells and macros
fill 48.4% of the partition's core at the start, not 52%.

The outlines of the released layouts (runs R8 and T15) are below. The
limits fixed at RTL freeze are 1,578,000 um2 for ``lde_vote`` and
8,631,000 um2 for ``lde_top``; the top's width follows the synthesized
area of its own cells, so it moves slightly from build to build.

==========  =====================  =====================  ===================================
Level       Die (um)               Core (um)              Area at 52% starting utilization
==========  =====================  =====================  ===================================
lde_vote    1656.00 x 952.56       1640.64 x 937.44       1,538,000 um2 core for 391,000 um2
                                                          of cells and 354,000 um2 of macros
lde_top     7713.44 x 1118.88      7698.08 x 1103.76      partitions, line buffer and about
                                                          408,000 um2 of the top's own cells
==========  =====================  =====================  ===================================

The core is inset 7.68 um in x and 7.56 um in y at both levels. After
routing and the ECO, the partition's cells fill 58.9% of its core (run R4).

The top is about 7.7 x 1.1 mm with the four partitions in a row west to
east and channels of at most 30 um. The west zone holds the pixel input, the
line buffer with its pins facing the convolution, the convolution and the
vote generator next to ``u_vote_0``'s west pins. The AXI4-Lite slave,
registers, TAP and MBIST controller sit in the north part of the west zone,
under their pins. The clock and reset pins (``clk``, ``rst_n``, ``aclk``
and ``aresetn``) sit at the middle of the north edge, where the core
clock's trunk starts, which halves the trunk's longest reach. A strip
along the north edge carries ``cfg_*`` and
``bist_*`` east from a launch register stage in the west zone, with a
register stage above each partition. The line output
lies next to ``u_vote_3`` in the east zone.

Power
-----

Partitions route signals on Metal1 to Metal5; their grid is Metal1 rails
with Metal5 and TopMetal1 straps, and the TopMetal1 straps are the
partition's supply pins. Metal5 straps cross the banks' Metal4 supply pins.
The top routes signals up to TopMetal1 and uses TopMetal2 for power only:
straps north to south over each partition's TopMetal1 pins, and a VDD and a
VSS bus along each of the north and south edges, joined under each other by
short TopMetal1 jumpers. Five VDD and five VSS taps on TopMetal2 feed the
grid, each rail alternating between the north and south edges at five
evenly spaced positions (VDD north, south, north, south, north; VSS the
opposite). A tap on an edge's outer bus sits at its position, and a tap
on the inner bus moves to the nearest TopMetal2 column of its rail, up to
60 um away, which it reaches through a TopMetal1 jumper under the outer
bus. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run
side by side for more than 50 um.

The drop limit is 2% per rail at 1.25 times the worst workload, which is
1.6% at the workload itself, shared as 0.6% for ``lde_vote`` from its
TopMetal1 pins and 1.0% for ``lde_top`` from the taps. The worst workload is
the larger of the virus frame (1024 x 12 checkerboard, every pixel votes)
and MBIST on all macros; both are bench runs at both levels.

Timing budget
-------------

===========================================  ==================================
Path                                         Budget at the slow corner
===========================================  ==================================
SRAM read data to its register               Clock-to-output 6.2 to 6.9 ns,
                                             about 1.0 ns left after derate,
                                             uncertainty and setup; the
                                             register sits at the pins
SRAM inputs, hold                            0.75 to 0.85 ns of macro hold,
                                             met with delay cells
Bank loop                                    One cycle from the read register
                                             to port B
Rho multiply-add                             Three stages
MAC lane                                     Two stages
Partition port to register                   Registered at the pins on both
                                             sides of every boundary
``cfg_*`` and ``bist_*`` across the die      One register stage above each
                                             partition
===========================================  ==================================

Port budgets at the top are 3.8 ns each way for ``pix_*``, 4.2 ns for
``line_*``, 7.6 ns for ``axil_*`` against ``aclk``, 20 ns for ``tap_*``
against ``tck``, and 4.2 ns for any other port in ``func`` and ``mbist``. In
``shift`` every port has 20 ns each way. The pixel and record budgets are
the same in both directions, which assumes that the neighbours' capture
budgets match their launch budgets.
