# Craton-LDE

Craton-LDE is the lane-detection engine of an automotive front-camera
processor, in IHP SG13G2 at 118 MHz. It takes a luma region of up to
1024 x 384 pixels from the image signal processor, filters every pixel with
a fused INT8 network (3x3 convolution to four channels, ReLU, 1x1
reduction) on ten multiply-accumulate lanes, and turns each pixel above
threshold into a vote. Four identical, hardened voting partitions
(`lde_vote`) accumulate the votes in a 32 x 256 Hough space held in 16
two-port SRAMs, keep the local maxima after the frame and merge them, and
the top (`lde_top`) sends the 16 strongest lines east. An AXI4-Lite port
loads the weights, thresholds and angle tables, and a memory BIST
controller tests all 17 SRAMs, started over AXI4-Lite or JTAG.

![lde_top routed, release 1.2 (the build at a66c8a2; the top with the partition's frozen views, before the partition's ECOs are merged into its GDS): the west zone with the line buffer, then the four partitions](runs/lde_top_routed_1_2.png)

The documents are the specification (`doc/spec.rst`), the ports and
registers (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the verification plan (`doc/verification.rst`),
the project's own checks after layout (`doc/own_checks.rst`) and the design
review (`doc/design_review.rst`). Every run is listed in `runs/runs.rst`,
with a record of each run that decided something.

## Release 1.2: the top's clock tree

Release 1.2 rebuilds the top's clock tree, adds an antenna ECO to the top,
and keeps release 1.1's partition. Its figures come from the build at
`a66c8a2` (runs R13 and T20; release record, Release 1.2 build (R13, T20);
`runs/release_1_2_build2/`). That build ran in a clean clone with an empty
build folder and no copied checkpoint, but in two make runs: the
partition's flow up to its views ran at `3de91f7` while the top's antenna
ECO was tried, and `make -j 4 signoff THREADS=8 VOTE_SIGNOFF_JOBS=4
RELEASE=1` then ran at `a66c8a2`, which changes none of those stages'
inputs, found them up to date and did the rest in 3 h 19 min, exit status
0. All four configurations passed sign-off with the release bars and every
own check passed. The partition's released database is 1.1's bit for bit
(`8_ant.odb` `0deb28af...`), and the top's is the earlier 1.2 build's up to
its ECO stage. `make handoff` then passed from the clean tree at
`a66c8a2`, each manifest naming its passing run and giving the new
insertion delay (`runs/release_1_2_build2/handoff.txt`).

| Configuration | Layout | Verdict with `--release` |
|---|---|---|
| `lde_vote` | the partition | SIGNOFF PASS, 29 checks |
| `lde_vote_ir` | `8_ant`: the hot-spot and antenna ECOs | SIGNOFF PASS, 30 checks |
| `lde_top` | the top with the partition's frozen views | SIGNOFF PASS, 30 checks |
| `lde_top_ir` | the top with `8_ant`'s GDS and views | SIGNOFF PASS, 30 checks |
| own checks | both levels | all pass: flat timing in every mode and corner, scan shift, netlist MBIST of all 17 macros, four-state check, MBIST fault runs, TopMetal2 spacing, level measures, drop maps, base layers and the stricter antenna probe at both levels with their catches |

`lock` is not applicable in a clone outside the project's folder; `signoff
lock` passed in the project's checkout. The other checks that are not
applicable have nothing to judge (no frozen layout, no rebuilt view, no
fault list). `record` passed in all four, the partition's against the
figures recorded for 1.1 and the top's against T17's.

The first 1.2 build, at `58d8474`, signed off too, but the stricter antenna
probe found one gate of the top over its limit: the line buffer SRAM's
`B_DIN[2]` at 102.4% (ratio 204.7 against 200), which the kit's deck and
the router pass (release record, Release 1.2 build (R12, T19);
`runs/release_1_2/`). The top's antenna ECO (`flow/lde_top/eco_antenna.tcl`,
checkpoint `5_5_ant`, between the fix stage and finishing) routes that
gate's net and three more at 96.9% and above again so that each gate rises
to the layer where its driver joins, at the pin; the trunk's nets are
routed whole again with them. In the release the top's highest gate is at
95.6% and 60 polygons lie above 90% (68 before;
`runs/release_1_2_build2/antenna_strict_top.txt`).

### The clock tree

In 1.1 the top's registers saw `clk` 4.55 ns after the pin at the slow
corner, because every group was padded with delay cells to the slowest
partition and the balance overshot (`runs/clock_tree_1_2.rst`, the 1.1
clock). Release 1.2's trunk (specification, Clock tree) runs four segments
a side on 2x-wide Metal5 under a non-default rule, a `sg13g2_buf_16` every
850 um; taps hang from the segment above them; the partitions' pins are fed
early, so that their own 1.63 ns tree lands on the top's registers; the
balance has a fixed target and cuts late chains back after global route;
the tree uses `buf_8` and `buf_4`, delay cells are `buf_1`; the line
buffer's SRAM is clocked straight from the trunk. The plan was reviewed
(design review, CR1 to CR9) and tried at the tree and global route (K1 to
K9) before T17 routed it.

| Figure (sign-off, `func`) | Target | 1.1 (release build, `064f0a6`) | 1.2 (release build, `a66c8a2`) |
|---|---|---|---|
| Mean `clk` arrival at the top's registers, slow / typical / fast | at most 3.3 ns at slow | 4.551 / 2.884 / 1.977 ns | 2.796 / 1.817 / 1.252 ns |
| Mean `aclk` arrival, slow / typical / fast | near `clk`'s | 3.994 / 2.620 / 1.874 ns | 2.988 / 1.972 / 1.395 ns |
| `clk` at the partitions' pins, slow | | 2.89 to 3.02 ns | 1.06 to 1.11 ns |
| Top clock power, virus frame | at most 16.0 mW | 18.39 mW | 11.89 mW |
| of it trunk, taps, delay cells, tree, gates | | 0.74, 0.32, 4.14, 12.85, 0.32 mW | 0.28, 0.39, 0.55, 10.34, 0.32 mW (and 0.01 mW, a fix-stage split buffer) |
| Total power, virus frame | not above 1.1's | 138.44 mW | 131.85 mW |
| Delay cells on clock paths: ahead of taps, of gates, at `aclk`, at `tck` | counted | 760: 179, 554, 24, 3 | 206: 83, 108, 12, 3 |
| Hold buffers (`5_4_fix`): AXI inputs, `aclk` to `clk`, `clk` to `aclk`, internal `clk`, other | fewer than 1.1's | 1,010: 130, 74, 101, 594, 111 | 357: 125, 15, 67, 55, 95 |
| Setup, `func` slow / `shift` slow | 0 ns or more | +0.191 / +3.587 ns | +0.139 / +3.725 ns |
| Hold, worst of every mode and corner | 0 ns or more | +0.014 ns | +0.032 ns (`pix_data[4]` into its skid register, fast) |
| Clock-pin slew, typical | 150 ps | 137 ps | 117 ps (`mbist_fail[0]`) |
| Port registers from the mean, slow: `clk` / `aclk` | 500 / 508 ps | 98 / 223 ps | 72 / 245 ps |
| Static drop, virus frame | 1.0% | 5.221 mV (0.435%) | 4.570 mV (0.381%) |
| Top cell area | | 518,664 um2 | 481,926 um2 |

The chains that remain, each for the reason that the specification's Clock
tree section gives: 83 cells ahead of 14 taps, up to 13 (1.39 ns) ahead of the plain taps
beside the partitions, whose trees are 0.73 to 0.84 ns deep against the
partition's 1.63 ns, and 3 to 4 ahead of `u_vote_1` and `u_vote_2`, which
sit nearer the pin than `u_vote_3`; 108 cells ahead of 80 gates, at most
0.46 ns, where a gate's tree is shallower than its group's deepest; 12 at
`aclk`'s pin, whose tree of 152 registers is short; 3 at `tck`'s
(`runs/release_1_2_build2/breakdown_slow.txt`).

![The 1.2 top's clock trunk over the outline: Metal5 red, Metal4 orange, lower layers pink, trunk buffers white, taps yellow, the clk pin cyan](runs/lde_top_trunk_1_2.png)

Flat timing of the 1.2 top with the 1.1 partition passed in every mode and
corner in `make signoff` (`runs/release_1_2_build2/summary.txt`): setup
+0.002 ns at the slow corner (the partition's own rho path) and hold
+0.007 ns at the fast corner (`pix_data[4]` into its skid register, as in
sign-off, where it reads +0.032 ns), with the partitions' registers within
0.11 ns of the top's mean, as in T17. Two parts of the trunk are not drawn as
planned (the picture shows both): the tree stage's repair put a buffer on
the last west segment, whose far side runs on lower layers to the west
zone's taps, and the top's ECO stage routed the east segment from
`clk_trunk_4` to `clk_trunk_5` again on Metal3 (Open, below).

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.031 ns, `lde_vote_ir` +0.002 ns, top +0.139 ns | sign-off `slack` |
| Hold, every mode and corner | 0 ns or more | +0.017, +0.035 and +0.032 ns | sign-off `slack` |
| Port registers near the mean clock arrival | 500 ps (3% with macros; 508 ps for `aclk`) | 0.154 ns (partition), 0.245 ns (top, `aclk`; `clk` 0.072 ns) | sign-off `clocks` |
| Clock-pin slew, typical corner | 150 ps | 62 ps (partition), 117 ps (top, `mbist_fail[0]`) | sign-off `clocks` |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | 0.076% (0.913 mV), 0.381% (4.570 mV) | sign-off `ir` |
| Power, virus frame | none | 26.4 mW a partition (8.7 mW clock); 131.9 mW in all (11.9 mW the top's clock) | sign-off `power` |
| Antenna, kit's deck and router | clean | clean at both levels | sign-off |
| Antenna, stricter probe | no gate at a limit; the ECOs' aim 90% | partition highest 89.3%; top GDS highest 95.6%, 60 polygons above 90% (the first 1.2 build: one gate at 102.4%) | `scripts/antenna_strict.sh` |
| Base layers and placed instances of the released partition | equal H5's | equal | `scripts/base_layers.py` |
| DRC and LVS of the kit's decks | clean | clean at both levels and both configurations | sign-off `drc`, `lvs` |
| Lines and branches covered, mutants caught | 100%, 100%, bars | 100%, 100%; 100% and 93.3% of mutants, 90% and 95% of control mutants | sign-off |

## Release 1.1

Release 1.1 added a metal-only antenna ECO to the partition, with the
checks that judge it. It was built and signed off by one `make -j 4 signoff
THREADS=8 VOTE_SIGNOFF_JOBS=4 RELEASE=1` in a clean clone of `064f0a6` in
6 h 46 min, SIGNOFF PASS with `--release` on all four configurations and
every own check, and `make handoff` passed from the clean tree (release
record, Release 1.1 build; `runs/release_1_1/`). Its partition is the
partition of 1.2; its top, with the 1.1 clock tree, is the "1.1" column
above. `runs/lde_top_routed_1_1.png` is its layout picture.

## RTL freeze

The RTL was frozen at commit `bdcafba`. One change came after it:
`d537806` lets each SRAM's `BIST_EN` fall one `clk` edge after its BIST
enables when `rst_n` cuts an MBIST run, because the `mbist_resets` runs of
both benches failed on the SRAM wrappers' rule that `BIST_EN` changes only
with every enable low on both sides (design review, row L1). Any further
RTL change needs a reason from a report, a review or a failing test,
named in its commit message. CI runs coverage and mutants.

## Closed and open

Closed:

* Specification, interface, review table and integration notes, matched
  to the released design.
* Bit-exact reference model with hand-computed tests.
* Full-size RTL of both levels with `LANES` = 10.
* Self-checking testbenches of both levels from the specification, at
  100% of lines and branches, with each reset alone in the middle of an
  MBIST run, the March order checked at every macro's BIST pins and a
  frame height field of 0 (512 lines).
* Mutants above both bars (`runs/mutants.rst`).
* Constraints by mode; the flow of both levels from synthesis to GDS, with
  scan, reset trees, a clock trunk fed from the middle of the north edge,
  an ECO that also sizes drivers over their capacitance limit on its
  extracted routes, the partition's hold-fix stage and the top's fix stage;
  the partition's timing views, one corner a session.
* Sign-off of both levels with the release bars, the hot-spot ECO's
  configurations included, and every own check (release runs above).
* The hot-spot ECO in `make signoff` (`make vote-ir`, `make top-ir`), with
  its own sign-off configurations, which CI checks against the frozen
  ones: the partition's peak fell from 1.026 to 0.913 mV
  (`runs/hotspot_ir.rst`).
* `make handoff` with one corner a session and read-back checks, each seen
  to fail on a broken view, by default from the hot-spot ECO's layouts. On
  the release databases it passed at `8974edb`, each manifest naming its
  passing run (`runs/handoff_release.txt`); the views are build outputs
  and are not committed.
* Each partition stage writes its slack under sign-off's `func` and
  `shift` beside the flow's, and `scripts/stage_slack.sh` does so for the
  top's saved stages.
* The antenna ECO (`flow/eco_antenna.tcl`, `make vote-ir`, checkpoint
  `8_ant`): the 17 gates that the stricter probe put above 90% of a limit
  on H5, among them bank 3's `A_BIST_ADDR[8]` at 256.4 and `_34237_/A1`
  at 200.3, each named from the layout, and every other gate on their 15
  nets, rise to the layer where their driver joins within a few um of the
  pin; no cell, base layer or placed instance changes, and the LEF stays as
  it was (run A7, `runs/antenna_strict.rst`).
* In `make signoff`: the base-layer check of the released partition against
  H5's digest (and of this build's H5), seen to fail on a cell moved by one
  site and on an added diode; the stricter antenna probe on the released
  partition and top, failing at a limit, and seen to fail on H5.
* `make handoff` refuses a working tree with local changes.
* Release 1.1 from one clean `make signoff` at `064f0a6` (runs R11 and
  T18): SIGNOFF PASS with `--release` on all four configurations, every
  own check, and `make handoff` from the clean tree. Two clean
  builds (of `9630a2f` and `064f0a6`) wrote the same top database.
* Release 1.2 (runs K1 to K9, T17, and the release build R13 and T20 at
  `a66c8a2`): every target of the clock tree met, SIGNOFF PASS with
  `--release` on all four configurations, every own check, flat timing in
  every mode and corner, and `make handoff` with the new insertion delay.
* The top's antenna ECO on its fix stage's routes (`make top-antenna`,
  checkpoint `5_5_ant`): the first 1.2 build's gate over its limit and
  three more at 96.9% and above rise to their drivers' layer at the pin,
  with the trunk's nets routed whole again and no cell changed (trials
  T19B and T19C, release record, The top's antenna ECO); its placement
  check is tested on made-up instance lists in CI
  (`tests/antenna_placement/run.sh`).
* The top's clock of 1.1 broken down from its sign-off database by stage,
  chain, tap level and power class (`scripts/clock_breakdown.tcl`,
  `scripts/clock_breakdown.py`, seen to fail on a pin without an arrival
  and on classes off sign-off's clock power), and the 1.2 trunk and
  balance in the flow (`flow/clock_trunk.tcl`), with their plan reviewed.

Open:

* T17's fix stage stopped twice on two trunk nets left open by the router
  (DRT-0206) until the stage routed the trunk's nets whole; the cause in
  the router was not found.
* The top's ECO stage routes every net globally again with all layers open
  to the clock, and the clock nets whose pins it touches are routed again
  on those guides: on T17, whose routes the 1.2 build repeats up to the
  ECO stage, 22 non-leaf clock nets end with more than 50 um on Metal2 and
  Metal3 (11.3 mm in all, against 6.9 mm after detailed route), among them
  the east trunk segment `clk_trunk_4_net` (750 um on Metal3), where the
  specification's Clock tree section puts them on Metal4 and above
  (`scripts/clock_layers.tcl`, `runs/clock_1_2/clock_layers_t17.txt`). The
  fix stage's own global route keeps the clock's layers but does not move
  them back. Trial T17E, the ECO stage keeping the clock's layers on T17's
  routed database, left 8.1 mm there and the trunk segment on Metal5, and
  its fix stage ended at setup +0.118 and hold +0.034 ns (the flow's
  extraction); the trial is not in the flow, and sign-off did not run on
  it.

Weaknesses and items not checked:

* Release 1.2's build ran in two make runs in one clean folder: the
  partition's flow up to its views at `3de91f7`, the rest at `a66c8a2`,
  whose changes touch none of those stages' inputs (release record,
  Release 1.2 build (R13, T20)). It is not one make run from an empty
  folder, as 1.1's was.
* The top's recorded figures (`runs/signoff.csv`) are still T17's, against
  which the release's `record` check passed: the release reads setup
  +0.139 ns against +0.145 and hold +0.032 ns against +0.035, with power
  and cell area equal. They were not renewed with `--record`, which takes
  another sign-off run of the top.
* The top's fix stage does not repeat bit for bit: from the same ECO
  database (`5_3_eco.odb` `73ade586...`) at eight threads, the two 1.2
  builds wrote different fix databases (`a7fc4102...`, `b87f275a...`),
  with the same slack in every report of the stage; the cause was not
  looked for.
* The top's antenna ECO names its targets from the first 1.2 build's probe;
  a change that moves the routing upstream needs the probe and the list
  again. In trial T19B its rings did not hold a 750 um net with five gates
  (`fanout3142`'s, left out at 95.6%), and the router's repairs reached
  clock nets across the die that the ECO did not touch; only the trunk's
  nets are routed whole again, and the rest is judged by the router's
  antenna check, the timing check and sign-off.
* The top's antenna ECO's incremental global route leaves its congestion
  report in the checkout's root as a file named `global_route
  -start_incremental` (seen in the release build); the file is untracked
  and nothing reads it.
* The top's ECO stage leaves its incremental global route's congestion
  report in the checkout's root under a name made from a database pointer
  (seen in the 1.1 and 1.2 builds and T17); the file is untracked and
  nothing reads it. Giving the incremental start a report file of its own
  stopped it in trial T17E (`runs/clock_tree_1_2.rst`), which is not in the
  flow yet.
* `scripts/antenna_gate_pins.py` could not name one polygon of the 1.2
  build's top (ratio 194.9, drawn as a `Via3` shape, no DEF name) and
  exited with status 1 there; the polygon beside it names `fanout2448`'s
  input (`runs/release_1_2/antenna_strict_top.txt`).
* The top's DRC ran the kit's main rules only, as a release of over 10,000
  cells does; its extra rule groups ran over five hours on T6. Density was
  not checked at either level, and no metal fill is drawn.
* Release 1.0 was built as several make targets over two sessions, and T15
  was timed in its ECO and fix stages with partition views up to 1.9 ps off
  the final ones (release build record), which is why it does not rebuild.
* The partition's antenna ECO's targets are named in its settings from
  H5's probe; a change that moves the routing upstream needs the probe and
  the list again. Its setup margin on the flow's extraction is +0.002 ns (slow).
* The hot-spot ECO's last windows came from trials on R7, and the peak has
  moved to a row of the band that a wider window (H4) could only reach by
  breaking hold.
* Each partition's power enters the top's drop as a fixed 26.4 mW at its
  supply pins, since its view carries none. In MBIST a partition draws
  22.5 mW, so the top's MBIST drop is high.
* The top bench was read, not run, for the power-up vote pattern that the
  partition bench had wrong (`pix_valid` is held low from time 0).
* The partition is 80% over its cell estimate and its outline is larger
  than planned (`runs/synthesis_lanes.rst`).
* `.ci/run` passed in 645 s on a clean clone of `45e97ad` with an empty
  `HOME`, beside the release build's own checks; the commits after it
  change documents and records only.

## Building and testing

Required tools, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 PDK
under `$PDK_ROOT` and the ORFS platform files under `$FLOW_HOME`, both read
in place.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow of `lde_vote`
through placement with the floorplan check, `signoff run --early` on both
levels, the own checks under `tests/` that need no layout, and the
self-tests of the TopMetal2 and drop-map scripts, and the check that the
hot-spot sign-off configurations equal the frozen ones outside the ECO's
keys.

Other targets: `make vote-finish` and `make top-finish` build each level to
GDS (the top through its antenna ECO, `make top-antenna`), and `make vote-ir` and `make top-ir` run the hot-spot ECO and the
antenna ECO on the finished partition and merge it into the top's GDS.
`make -j 4 signoff THREADS=8 VOTE_SIGNOFF_JOBS=4` rebuilds both levels and
the ECOs, runs the sign-off command on the partition's frozen and ECO
layouts and the antenna ECO's checks while the top is built, then on the
top's, with the MBIST power runs and every own check, and writes
`build/signoff/summary.txt` (`scripts/signoff_all.sh`); with `RELEASE=1`
each whole sign-off runs with the release bars against the recorded
figures. `scripts/antenna_strict.sh` runs the stricter antenna deck on a
GDS, `scripts/antenna_gate_pins.py` names the pins of the gates that it
lists, `scripts/base_layers.py` compares a layout's base layers and placed
instances with a stored digest, and `scripts/release_figures.py` tabulates
runs' main figures from their reports. `make handoff` writes GDS, LEF,
netlist, Liberty and SPEF at three corners and SDC for every mode and
corner of both levels to `build/handoff/`, with a manifest, by default
from the released layouts, and refuses a working tree with local changes
(`doc/integration.rst`).
Checkpoints go to `build/<level>/`, and a stage reruns only when the
contents of its inputs change (`DEVELOPERS.md`).
