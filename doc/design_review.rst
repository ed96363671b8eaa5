Design review
=============

The plan was reviewed twice against the requirements by reading only, with
concrete cases worked through it. Each row below is a case that broke the
plan, its severity, the fix now in the Craton-LDE specification (or the
reason for none) and the test or run that covers it. Top bench runs are
named ``top:NAME`` (``+test=NAME`` of ``lde_top_tb``) and partition bench runs
``vote:NAME`` (``lde_vote_tb``). Rows R1 to R6 come from the second review.
Row L1 came up after RTL freeze, when a core reset in the middle of MBIST
was tried as a bench run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Banks were cleared only by a readout, so after MBIST a frame reported
       pattern bins near 43,690, and after power-up or a mid-frame ``rst_n``
       the old counts remained.
     - high
     - Clear sweep of every bank through port B after each ``rst_n`` release
       and each MBIST run, with ``vin_ready`` low (specification, Resets and
       Memory BIST).
     - ``top:mbist`` (frame after MBIST), ``top:resets`` (``rst_n`` at row
       200, then a frame), gate-level runs from random SRAM contents,
       ``vote:mbist``
   * - DR2
     - Suppression stopped at partition edges, so a line near angle 7/8 gave
       two candidates, and a plateau 12, 12, 12 gave three.
     - high
     - Lockstep readout from one ``rd_start``, angle-0 and angle-7 columns
       exchanged, strict comparison with earlier neighbours and at-least with
       later ones, unique key {count, angle, rho}. The 31/0 wrap is not
       compared.
     - ``top:lines`` (a line at each boundary angle), ``vote:ties``,
       ``top:virus`` against the model
   * - DR3
     - The last row's outputs need a padding row that no beat brings.
     - high
     - One flush row after the last ``pix_eol`` with ``pix_ready`` low, then
       the end-of-frame token.
     - ``top:lines`` (line in the last row and column)
   * - DR4
     - Identical partitions could not know their angle offset.
     - high
     - ``part_index[1:0]`` tied off in the top.
     - ``top:lines``, ``vote:cfg`` with several ``part_index`` values
   * - DR5
     - Up to four candidates per rho column against one insertion a cycle.
     - high
     - Candidates are never neighbours, so at most four arrive in four read
       cycles; an 8-entry FIFO with an overflow assertion.
     - ``vote:ties`` (four candidates at local angles 0, 2, 4, 6), FIFO
       assertion in every run
   * - DR6
     - Readout could start with the last vote still in the rho and bank
       stages.
     - medium
     - The token follows the votes through rho and banks; ``vote_idle``
       rises only after it; the top waits for every ``vote_idle``.
     - ``top:stalls`` (frames back to back), ``vote:forward``
   * - DR7
     - Registered valid and ready on both sides lost or repeated a beat.
     - high
     - Full-throughput skid buffers at every boundary.
     - ``top:stalls``, ``vote:stream``, ``vote:merge``
   * - DR8
     - A west record behind 15 larger local ones could not leave within
       three cycles.
     - medium
     - The budget is per stream position; a 16-entry west buffer takes every
       west record up to ``cin_last``.
     - ``vote:merge`` (all-local-wins and all-west-wins, two in a row)
   * - DR9
     - MBIST could start in mid-frame with enables high next to a change of
       ``BIST_EN``, and done came before the farthest fail bit.
     - medium
     - Start only in Wait, idle cycle on each side of ``bist_en``, done after
       the deepest return, sweep after.
     - ``top:mbist`` (request during a frame), ``vote:mbist``
   * - DR10
     - ``aresetn`` during a write half-updated a core register.
     - medium
     - The AXI-to-core write carriers are cleared by the core reset only.
     - ``top:resets`` (``aresetn`` in each cycle of a write, then read-back)
   * - DR11
     - A synchronizer on ``trst_n`` made the TAP miss its first two edges.
     - medium
     - ``trst_n`` clears the TAP directly.
     - ``top:tap`` (Shift-IR from the first edge after release)
   * - DR12
     - Inner bus taps and outer straps crossed the outer bus on one layer.
     - medium
     - TopMetal1 jumpers under the other bus with TopVia2 arrays.
     - Top-level grid and LVS checks, TopMetal2 spacing script and drop
       maps, in the release runs of T15 and H6 (LVS clean, no spacing
       violation, drop 0.437% on the virus frame and 0.412% on MBIST)
   * - DR13
     - ``aclk`` arrives after ``clk`` by the divider's delay, which broke
       hold once integrated.
     - medium
     - Source latency window of 0 to 0.6 ns on ``aclk`` in every SDC,
       stated in the integration notes.
     - Setup and hold in every mode at both corners at sign-off: every
       path between ``clk`` and ``aclk`` meets them in the release runs of
       T15 and H6
   * - DR14
     - Unsigned luma in a signed lane read 200 as -56.
     - medium
     - Luma - 128 into the lanes, the zero point folded into the biases,
       ReLU output clamped to 0..127, strict threshold.
     - Model tests on 0, 127, 128, 255; ``top:lines``
   * - DR15
     - Forwarding was never reached at one vote per four cycles, and a
       same-address read and write relied on undefined macro behaviour.
     - medium
     - The write at edge r is forwarded. The write at r+1 comes from the
       other angle of the bank and never meets the same address, which an
       assertion checks, so it has no forward path. A colliding port A read
       is suppressed, with a wrapper assertion; the partition bench offers
       one vote a cycle.
     - ``vote:forward``, wrapper assertion in every run
   * - DR16
     - An ``aclk`` strobe seen in two ``clk`` cycles acted twice.
     - low
     - Held-level toggle handshake: the core acts once per change.
     - ``top:axil`` (write-one-to-clear while the event repeats)
   * - DR17
     - Flush and readout put the virus figure near 4,380 cycles per 1000
       pixels.
     - low
     - ``cycles_per_kpixel`` counts from the first to the last accepted
       beat; flush and readout reported apart.
     - ``top:virus``
   * - DR18
     - When mid-frame register writes take effect was undefined.
     - low
     - Frame registers are staged and load at the next accepted ``pix_sof``
       after a commit (see R6).
     - ``top:axil``
   * - DR19
     - Saturation cannot be reached from the top's pins, and the
       out-of-range counter may need four increments a cycle.
     - low
     - The partition bench saturates a bin; the counter adds up to four.
     - ``vote:saturate``, ``vote:cfg``
   * - DR20
     - March C- and the checkerboard never apply a port A read beside a
       port B write.
     - low
     - None: the requirements name those two algorithms. Listed as an
       untested fault class in the specification.
     - None
   * - DR21
     - The plan's SRAM read figures were too low, and the macros need
       0.75 to 0.85 ns of input hold at the slow corner.
     - low
     - Figures corrected, read registers at the pins, delay cells on
       register-to-SRAM paths.
     - Slow-corner setup and fast-corner hold at every macro pin at
       sign-off: the release runs of R8 and H5 (the 16 banks) and of T15
       and H6 (the line buffer) meet both
   * - DR22
     - A readout could overwrite records still waiting under a long
       ``line_ready`` stall.
     - medium
     - Readout starts only with an empty record FIFO.
     - ``top:stalls`` (``line_ready`` low across three frames)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``aresetn`` falling just before the ``aclk`` edge that loads a write
       could load the strobe with stale address bits, and a ``rst_n``
       assertion changed core status seen by the AXI state machine between
       clock edges.
     - high
     - Both reset synchronizers sample their reset input, so assertion and
       release happen on a clock edge; write carriers are cleared by the
       core reset only.
     - ``top:resets`` (``aresetn`` in each cycle of a write, ``rst_n`` in
       mid-transfer); recovery and removal timing at sign-off
   * - R2
     - A truncated frame left its votes in the banks, and recovery after a
       mid-frame ``rst_n`` was undefined.
     - high
     - A marker error aborts the frame: token sent, readout with records
       dropped, ``FRAME_ERR`` set, the early ``pix_sof`` beat held for the
       next frame; outside a frame beats without ``pix_sof`` are discarded.
     - ``top:abort``, ``top:resets``
   * - R3
     - The partition's drop was judged on the virus frame only, while MBIST
       toggles all 16 data bits of every access.
     - medium
     - The partition bench has an MBIST run on all four banks, and the
       partition's power and drop are to be run on both workloads with the
       larger held to 0.6%.
     - ``vote:mbist``; power and drop on both workloads at sign-off, the
       release runs of R8 (0.085% on the virus frame, 0.083% on MBIST) and
       H5 (0.076% on both)
   * - R4
     - Zero padding could mean lane value 0, which gives a false line along
       every border.
     - high
     - Padding is luma 0, which is -128 at the lane input.
     - Model test on a black frame; ``top:lines`` (black frame, no border
       votes)
   * - R5
     - A deferred MBIST start could be read as an immediate pass from the
       previous run.
     - medium
     - Accepting a request clears ``done`` and ``fail`` and sets
       ``pending``; the TAP's status carries a ``stale`` bit until the core
       has acknowledged its request.
     - ``top:mbist`` (request during a frame, poll at once)
   * - R6
     - Shadow registers could load half of an angle-table update at a frame
       start.
     - medium
     - ``CTRL.COMMIT``: the staged set loads whole at the next accepted
       ``pix_sof`` after it is set, with ``cfg_load`` to the partitions in
       the same cycle.
     - ``top:axil`` (table rewritten during a frame, commit), ``vote:cfg``

After RTL freeze
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``rst_n`` in the middle of an MBIST run cleared each macro's
       ``BIST_EN`` together with its BIST enables, right after an edge that
       applied a command, so ``BIST_EN`` changed next to an edge with an
       enable high and the SRAM wrapper's assertion failed.
     - medium
     - ``BIST_EN`` at each macro has no clear and falls one ``clk`` edge
       after the enables. The run is abandoned, ``MBIST_STATUS`` and the
       TAP's status return to 0, and the banks are swept (specification,
       Resets).
     - ``top:mbist_resets`` and ``vote:mbist_resets``

Clock tree of release 1.2
-------------------------

The changed clocking plan (specification, Clock tree) was reviewed the same
way, by reading it against the requirements only. Rows CR1 to CR9 are what
that review reported. Where a row claims a fault that a measurement
contradicts, the fix column says so and names the measurement. Runs K1 to
K7 are the tree and global-route trials in the release record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - The top is balanced to the partition's timing view (1.41 to
       1.84 ns), while its sign-off reads a mean of 1.955 ns, so the top's
       registers would end 0.30 ns ahead of the partitions' at the slow
       corner and need that much hold at the fast one.
     - high (as reported)
     - None needed. Flat timing of the clean 1.0 build put the partitions'
       registers at 4.532 to 4.666 ns (slow) and 1.959 to 2.016 ns (fast)
       against the top's 4.603 and 2.001 ns, with the same view-based
       balance. The 1.955 ns figure comes from a ``sg13g2_buf_4`` driving
       the pin in the partition's own sign-off. The specification now
       says so.
     - Flat timing's clock arrival table (``func``, slow and fast) on the
       1.2 build
   * - CR2
     - Hold at the registered boundaries under 5% derate is not budgeted.
       Two partitions on opposite arms share only the root, so a bare
       register-to-register hop needs about 0.17 ns of hold at the fast
       corner.
     - medium
     - The partition is frozen, so the hold is repaired on the top's side,
       where the tree, ECO and fix stages see both clock trees (the
       partition through its view). The port budgets stay as the
       specification gives them.
     - Sign-off hold of ``lde_top`` and ``lde_top_ir`` at the fast corner
       in every mode, flat timing hold at the fast corner
   * - CR3
     - Boundaries are timed at the partition's port registers, which
       spread 0.43 ns at the slow corner, not at its mean.
     - medium
     - None in the partition (frozen). Its sign-off holds the port
       registers within 0.5 ns of its mean (0.154 ns in H5), and the view's
       arcs carry each port register's own latency, so the top's timing
       sees the spread.
     - Partition sign-off, port skew. Top sign-off hold at the fast corner
   * - CR4
     - ``aclk``'s registers sit in the west zone, up to 3.4 mm from its
       pin, so its tree is no short tree, and the two clocks share no path
       inside the block.
     - medium
     - ``aclk``'s tree is built by the tree builder from its pin, with a
       buffer every 150 um, and brought to ``clk``'s mean by measurement.
       Its pin stays beside ``clk``'s so that the divider's window applies
       at one place. Hold between the two is repaired by the flow against
       the window.
     - Sign-off ``func`` timing with the 0 to 0.6 ns window, slow and
       fast, both directions
   * - CR5
     - In shift, the plan states no relation between the three clock pins,
       and a chain that crosses clocks or levels needs hold.
     - medium
     - None to the plan. The shift constraints time ``aclk`` with ``clk``
       as in ``func`` and ``tck`` as asynchronous, and chains change clock
       only through lockup latches.
     - Sign-off ``shift`` timing at slow and fast, scan shift simulation
       through every chain
   * - CR6
     - The SRAM's delay chain can go. Clocked straight from the trunk it
       runs about 1.3 ns early, its read path gains that, its inputs meet
       the macro's hold with the clock alone and keep about 6 ns for
       setup.
     - low
     - Taken. The SRAM is left out of the balance (``trunk_free``).
     - Sign-off ``func`` and ``mbist`` setup and hold at the SRAM's pins
   * - CR7
     - The west end of the trunk carries the west zone's long stubs, about
       380 fF rather than 150 fF, so its stage is slower than estimated.
     - low
     - None. The stages are measured, not estimated. In the 1.2 build the
       west end's buffer (``clk_trunk_3``) takes 0.148 ns from input to
       output at the slow corner, against 0.155 to 0.177 ns for the
       other six; a buffer of the tree stage's repair (``wire3385``)
       drives its far side, with the west zone's taps.
     - Trunk stages in the clock breakdown of the 1.2 build
   * - CR8
     - The integration notes still give release 1.0's insertion delay as
       the figure to design to.
     - low
     - The notes are renewed with the 1.2 hand-off figures at release.
     - The hand-off manifest against the notes
   * - CR9
     - The specification's starting utilization of 52.3% for the partition
       does not follow from its own areas: 391,000 um2 of cells and
       354,000 um2 of macros in a 1,538,000 um2 core is 48.4%.
     - low
     - The figure is corrected in the specification. The outline has been
       frozen since release 1.0 and stays.
     - None needed

Partition clock tree of release 1.3
-----------------------------------

The tree was tried and not taken into the flow: the partition keeps the
stock tree (specification, Partition clock tree), and rows CP1 to CP17
stand as the review of a plan that is not built. The plan was reviewed
the same way, by one reviewer who had no part in it, reading the
requirements and the changed plan only. Rows CP1 to CP17 are what that
review reported. Trials C1 to C6 and the routed trial C6 are in the record
of the partition's tree (``runs/clock_tree_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CP1
     - By the plan's own stage delays a gate of up to 64 registers fed
       from a branch lands at about 1.55 ns, and a spine group with a
       fourth level too, so the balance would put every group above the
       1.50 ns target.
     - high
     - The tree builder's own root buffer below each tap is merged into
       the tap, one stage less on every path (trial C4). The tree stage
       then reads a latest point of 1.42 to 1.44 ns and a mean of 1.453 ns
       at the slow corner (C6), but routed C6 reads 1.634 ns, so the case
       stands: the deepest gated groups' trees (1.2 ns below their spine
       tap) set the target. Open.
     - The tree stage's arrival report (C6); the clock breakdown of the
       routed trial C6
   * - CP2
     - The hot-spot ECO's Metal5 straps lie over the rows within 80 um of
       each bank's pin edge, where the new tree's taps, delay cells and
       non-leaf nets run on Metal4 and Metal5. Nets in the straps' way
       are routed again, with one preferred direction left, and the
       bank's clock can move.
     - high
     - Open. The hot-spot ECO is to be redone on the new partition, with
       windows from its own drop maps; every stage that routes again now
       keeps the clock on its layers (``routing_layers``).
     - Not run yet: the hot-spot ECO on the 1.3 partition, its clock
       arrival per group before and after, and sign-off of
       ``lde_vote_ir``
   * - CP3
     - The ECO's fixed windows come from drop maps of the stock tree,
       whose ``buf_16`` clusters the new tree removes, and the new tree
       gathers its hub, spine taps and the deepest gates near the middle
       of the band.
     - medium
     - Open, as CP2: the windows are to be placed from the 1.3 partition's
       own drop maps.
     - Not run yet: drop maps of both workloads on the 1.3 partition,
       before and after the ECO
   * - CP4
     - The top delays its registers to the partition's arrival as its
       timing view gives it. With the new tree that arrival falls by about
       0.55 ns at the slow corner and 0.2 ns at the fast one, and the
       view's clock-tree paths now span the banks' early pins.
     - medium
     - Open. The top is to be rebuilt with the new views, and flat timing
       judges the balance.
     - Not run yet: the top with the 1.3 views, flat timing in every mode
       and corner
   * - CP5
     - The bank's clock moves from 0.32 ns behind its read register to
       about 0.2 ns ahead: the read path from ``A_DOUT`` gains about
       0.52 ns (+1.25 ns), the loop into port B loses as much (+0.70 ns).
     - low
     - None needed. Routed C6 reads +1.000 ns on the worst read path and
       +1.195 ns into port B.
     - Slow-corner paths from and to the banks on the routed trial C6
   * - CP6
     - Every other macro input (addresses, enables, BIST pins) is captured
       by the early bank clock too and loses the same time, and only
       ``B_DIN``'s slack is given.
     - medium
     - None needed. The worst setup path into any pin of the four macros
       in release 1.2 ends at ``B_DIN`` with +1.219 ns, so every macro
       input had that much or more.
     - Sign-off setup on the routed trial C6
   * - CP7
     - The 0.3 ns lead is summed over both corners, so at the fast corner
       it is about 0.1 ns, and hold at the macro inputs gains less than
       the plan says. A bank whose registers land early by the leftover
       skew can end level with them.
     - low to medium
     - None needed so far. On routed C6 the banks' pins lead their
       registers by 0.15 ns at the slow corner and 0.06 ns at the fast one,
       and the worst hold at a bank input is +0.035 ns (1.2: +0.017 ns).
     - Fast-corner hold at the banks on the routed trial C6
   * - CP8
     - A scan chain hop between zones splits at the hub, with about 1 ns
       of unshared clock path and its OCV, and the plan says nothing of
       chain order or lockup latches.
     - medium
     - None needed. The partition has one clock and its chains are
       stitched by location. The flow repairs hold with scan enable left
       free, so shift paths are repaired with the rest, and sign-off times
       ``shift`` on its own.
     - Sign-off ``shift`` hold on the routed trial C6; the scan shift
       simulation in ``make signoff``
   * - CP9
     - MBIST at speed: the banks' MBIST registers launch later than the
       bank clock that captures their BIST pins, and the MBIST gates'
       clock pins arrive well ahead of their enables' launch.
     - medium
     - None yet; sign-off times ``mbist`` with its clock-gating checks.
     - Sign-off ``mbist`` on the routed trial C6; netlist MBIST in
       ``make signoff``
   * - CP10
     - Gates moved to the centre of their registers get longer enable
       nets (about 400 um for the angle table's words) while their clock
       pins sit 0.65 to 1.1 ns ahead of the enables' launch registers.
     - medium
     - The tree stage repairs the enables with the rest (its setup repair
       runs to a 0.15 ns margin); the clock-gating checks are timed with
       every other path.
     - The tree stage's setup (C6 +0.072 ns); sign-off setup on the routed
       trial C6
   * - CP11
     - Spine groups are made per zone, so the root could drive more taps
       than the fanout limit allows.
     - low to medium
     - The tree stage stops with an error when the root or the hub drives
       more than eight loads. C6 has the hub and five spine taps on the
       root.
     - The tree stage; sign-off's fanout check
   * - CP12
     - The hub drives 0.25 to 0.45 pF through one output pin and via
       stack, and the plan gives no electromigration figure for it or the
       spine.
     - medium
     - Not checked. Neither sign-off nor the project has an
       electromigration check (README, Weaknesses).
     - None
   * - CP13
     - The plan states the 150 ps slew limit at the typical corner, while
       the requirements ask a tree to meet it at the slow corner where the
       constraints limit clock-path slew.
     - medium
     - The limit is the specification's at the typical corner and sign-off
       judges it. The constraints set no clock-path transition, so the
       requirements' own slow-corner measurement does not apply. The tree
       stage's slew at the slow corner is at most 164 ps on a branch input
       (C2).
     - Sign-off ``clocks`` on the routed trial C6
   * - CP14
     - Reaching 6.5 mW means saving 2.2 mW, and the plan gives no
       estimate.
     - medium
     - The estimate at the tree stage falls from 13.35 mW (1.2) to
       7.49 mW (C6), and sign-off's power run on routed C6 gives 4.93 mW
       (1.2: 8.68 mW). The clock group is sign-off's: every cell that
       drives a clock net, without the registers' and SRAMs' own clock
       pins.
     - Sign-off ``power`` on the routed trial C6
   * - CP15
     - The balance is summed over the corners, while the port-register
       and skew limits apply per corner, and it is not said whether the
       banks' early pins count in the mean.
     - low to medium
     - The sign-off constraints pick the reference register per corner.
       The banks count in sign-off's own figures as it defines them.
     - Sign-off ``clocks`` on the routed trial C6
   * - CP16
     - The wide-rule wiring crosses the band on Metal4 and Metal5, the
       layers of the long stream and band nets, and long Metal5 runs into
       ``buf_8`` inputs are antenna risks.
     - low
     - None yet. Global route reports no overflow on C4 and C6.
     - Global route overflow (C6); sign-off's antenna check and the
       stricter probe on the routed trial
   * - CP17
     - The hub, the zone edges and the banks' group names are fixed
       numbers, and the balance has no stopping rule.
     - low to medium
     - The hub and zone edges now come from the clock pin and the macros'
       positions (C6). The balance runs four rounds and reports every
       group after each.
     - The tree stage's report
