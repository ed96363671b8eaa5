Release build from a clean checkout (runs R7 and T14)
=====================================================

The release build ran the project's own commands on a clean clone of
commit ``123fa74`` with an empty ``build/``: first ``make vote-finish
vote-abstract THREADS=8`` and ``make top-synth THREADS=4``, then ``make -j 2
signoff THREADS=8``, which signs off the partition while the top is built.
The partition's inputs are the same at ``36df148``, where the first make
started. R7 is the partition of this build and T14 its top. The build had
not finished when this session ended, and every stage that finished is kept
in the build's checkpoints for the next run of the same command.

Stage times
-----------

From the logs' times, 8 threads, with other runs on the machine.

============  ==============================  ============================
Stage         ``lde_vote`` (R7)               ``lde_top`` (T14)
============  ==============================  ============================
synthesis     1 min                           1 min at 4 threads
floorplan,    4 min                           under 1 min
grid
placement     3 min                           4 min
tree          3 min                           7 min
global route  4 min                           5 min
detailed      30 min                          23 min
route
ECO           58 min                          running at the end
finish,       3 min                           not reached
views
sign-off      over 70 min, running at the     not reached
              end
============  ==============================  ============================

Slack by stage
--------------

Each stage writes its slack under the flow's constraints and, for the
partition, under sign-off's ``func`` and ``shift`` constraints too
(``reports/STAGE_slack.txt``). The top's stages give the flow's figures
only, because its settings name no other modes. Slow-corner setup and hold,
fast-corner hold, in ns:

==========  ==================================  ==================================
Stage       R7: flow (= ``func``); shift setup  T14: flow
==========  ==================================  ==================================
placement   -0.206 / -0.374 / -0.172; +1.025    +0.199 / -0.479 / -0.431
tree        -0.235 / +0.129 / +0.047; +1.032    -0.114 / +0.040 / +0.025
global      -0.254 / +0.179 / +0.049; +1.107    -0.222 / -0.435 / -0.261
route
detailed    -1.137 / +0.107 / +0.009; +1.301    -0.689 / -0.515 / -0.288
route
ECO         +0.031 / +0.150 / +0.002; +1.684    not reached
==========  ==================================  ==================================

The tree stage inserted 325 hold buffers in R7 and 780 in T14, against
1,351 in T7 before the trunk moved to the middle of the north edge. The
shift column is the partition's reset bypass against its 3.97 ns share.

Sign-off of R7
--------------

The whole run (``signoff run signoff/lde_vote.toml -j 8``, from
``scripts/signoff_all.sh``) passed design, bench, coverage, mutants,
placement, antenna, grid, parasitics, slack, corners, macros, exceptions,
constrained, clocks, sdc, power, routing, ir, rtl and lvs. It failed two
checks::

  FAIL  electrical   25 of 28 items passed, 230 s
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _43955_/X 331 fF (at most 300), vout_y[1]$_DFF_PN0_/Q 321.2 fF (at most 300)
  FAIL  gatesim      10 of 21 items passed, 607 s
        fail synth/test=virus: fails from seed3: BENCH FAIL (10 errors), after: ERROR at 4446.8 ns, cycle 525, virus frame 0: vout x 1 y 0 eof 0, expected x 0 y 0 eof 0

The capacitance misses are a ``buf_1`` at x = 566 um driving 1.1 mm of
wire to its output's port buffer, which the partition's flow now moves
beside the pin, and two flops that drive ``vout_y[1]`` and ``vout_y[4]``
straight into the top's load on those ports. The ECO leaves port nets
alone, and ``repair_design`` did not reach the first. The ECO now steps
every driver still over its limit up to the next drive of its cell
(``size_overloaded_drivers``). On R7's final database with sign-off's
parasitics that cleared all three, with setup unchanged at +0.031 ns; the
ECO has not been run again with it.

The gate-level miss is on the synthesized netlist only, from Verilator's
random initial state with seed 3, in every bench run; seeds 1 and 2, the
all-ones start and the final netlist pass. The first vote leaves the
partition 522 cycles after the bench counted it as taken, and every later
vote is one behind. The bench was at fault. At power-up it turned on frame
0's votes before its first reset and drove vote x = 0 in the cycle that
lowers ``rst_n``. The partition registers ``rst_n`` at its pin, so it took
that vote at the next edge, with ``vin_ready`` from its random initial
state, and cleared it an edge later, as the specification says a reset
does to votes in flight. The bench still expected the vote on ``vout``.
Verilator draws each flop's start value from a hash of its name, so the
failing seeds move with the netlist: over seeds 1 to 200 of the virus run,
9 fail on R7's synthesized netlist, 7 on its final netlist and 7 on R5's
synthesized netlist, all the same way. R5's pass at seed 3 was the luck of
its names. The bench now keeps ``vin_valid`` low in the cycle that lowers
``rst_n``, as it already did at every later reset, and the vote still
waits at the pins through the reset and the sweep from the next cycle.
With it, every bench run at the all-ones start and seeds 1 to 3, and the
virus run at seeds 4 to 200, passed on both R7 netlists (237 of 237 each),
built the way sign-off builds them. Sign-off has not run it again. The top
bench was not checked for the same pattern.

The other groups' figures and the DRC verdict were not read before the
session ended. T14 and the own checks were not reached.
