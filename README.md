# Craton-LDE

Craton-LDE is the lane-detection engine of an automotive front-camera
processor, in IHP SG13G2 at 118 MHz. A fused INT8 network on ten
multiply-accumulate lanes filters a luma region of up to 1024 x 384 and
turns each pixel above threshold into a vote. Four identical, hardened
partitions (`lde_vote`) count the votes in a 32 x 256 Hough space held in 16
two-port SRAMs, and the top (`lde_top`) sends the 16 strongest lines east.
AXI4-Lite loads the weights and tables, and a memory BIST controller tests
all 17 SRAMs.

![lde_top with the partition after its ECOs (7_ir of run T23), drawn from its GDS by scripts/layout_picture.py: the west zone with the line buffer, then the four partitions](runs/top_setup/lde_top_7_ir.png)

![lde_vote after its ECOs (8_ant of run R15), drawn from its GDS by scripts/layout_picture.py: the four banks in the corners](runs/pin_diodes/lde_vote_8_ant.png)

The documents are the specification (`doc/spec.rst`), interface
(`doc/interface.rst`), integration notes (`doc/integration.rst`),
verification plan (`doc/verification.rst`), own checks
(`doc/own_checks.rst`) and design review (`doc/design_review.rst`). The
release record (`runs/release_build.rst`) holds the release builds and
history, and the run table (`runs/runs.rst`) lists every run.

## Results

The top is run T25 (record `runs/top_electrical.rst`, excerpts in
`runs/top_electrical/`), built from synthesis at `2b97c07` in one build
folder without `-o`, beside the partition, which is R15 bit for bit
(`6_final.odb` `e692655a`, `8_ant.odb` `32ca7735`). Placement gives every
load of a tie cell a tie of its own and buffers each net across the
partition row beside its driver. The fix stage routes again the non-leaf
clock nets with more than 25 um below Metal4, and ends with a setup gate
and an electrical gate in `func` and `mbist`.

Sign-off of this build, all with `--release` (`runs/top_electrical/release_t25.txt`):

* `lde_vote` SIGNOFF PASS, 30 checks; `lde_vote_ir` SIGNOFF PASS, 31 checks.
* `lde_top` and `lde_top_ir` SIGNOFF FAIL, 29 passed each, `electrical`
  and `drc` (main rules) among them. The failures:
  * `slack` fails only on the listed shift rows of `signoff/pending`
    (-17.411 ns at the slow corner, 90 TAP endpoints).
  * `record` fails on two figures that changed from T24's record:
    `setup_slack_ns`, -17.411 against -17.59, and `excepted_endpoints`,
    8742 against 8744. No `--record` run was made on T25.

| Top T25 | Limit | Figure | Source |
|---|---|---|---|
| Capacitance and slew, every mode and corner | Liberty's and the SDC's | met | sign-off `electrical` |
| Setup, `func` and `mbist` | 0 ns or more | met at every corner; the fix stage's gate read +0.155 ns at the slow corner | sign-off `slack`, `runs/top_electrical/fix_stage_t25.txt` |
| Setup, `shift` | 0 ns or more | **-17.411 ns** at 90 TAP flops (`signoff/pending`) | sign-off `slack` |
| Clock nets below their layers | at most 50 um below Metal4 | **4 nets**: `clk_trunk_2_net` 280 um, `clknet_0_u_tap_bridge.hold_clk` 96 um, `clk_trunk_root_net` 57 um, `clknet_2_2_0_u_conv.total_clk` 51 um | `scripts/clock_layers.tcl`, `runs/top_electrical/clock_layers_t25.txt` |
| DRC (main rules), LVS, routing, IR, power, clocks, hold | sign-off | pass | sign-off |

Own checks on T25:

* The electrical gate's catch test passed on the top's `5_4_fix` and on
  the partition's.
* The clock layers fail as listed in the table.
* The other own checks of `make signoff` were not run on T25.

## Closed and open

Closed:

* The top's capacitance and slew: placement gives every load of a tie
  cell a tie of its own beside it (`repair_tie_fanout`), so that a port
  buffer moved beside its pin is not fed across the die, and buffers every
  net with loads on both sides of the partition row beside its driver
  (`row_crossing_buffer`), scan hops included. The top's fix stage ends
  with an electrical gate (`flow/electrical_gate.tcl`): a pin over its
  maximum capacitance or slew, or within 1% of it, in `func` or `mbist`
  at the slow corner fails the stage; `tests/electrical_gate/run.sh` shows
  it failing a copy with five long nets' drivers at size 1.
* The antenna fault inside bank 3's macro behind `A_BIST_ADDR[8]`
  (`net3814`, 258 on Metal3 against 200, on the partition built at
  `e31526c`): the partition's placement puts an `sg13g2_antennanp` in
  front of every signal input of each bank and beside every gate that a
  bank's output drives (`flow/pin_diodes.tcl`; 720 and 192 on R15). On
  R15's `6_final.gds`, which `lde_vote` signs off, the stricter probe
  finds no gate at a limit; that pin is below half of it, and the highest
  bank pin is `g_bank[2]`'s `A_ADDR[5]` at 182.0. `make signoff` runs the
  probe on `6_final.gds` and `8_ant.gds`, and on a copy of `6_final.gds`
  whose diodes lose their diffusion, where it must fail.
* The partition's antenna ECO names no target, since the targets of
  release 1.0's layout no longer fit; `8_ant` is the hot-spot ECO's
  layout saved again.
* The top's antenna ECO names no target, since the top's layout is new
  from placement in T23; the five targets of the layouts of T19 and T22
  stay in `flow/lde_top/antenna_targets_t22.tcl`, which the build does not
  read, and ran up to commit `78c289d`.
* The top's fix stage repairs setup by sizing and buffering and fails
  unless `func` and `mbist` meet setup at the slow corner, timed with that
  corner alone so that the port budgets count from sign-off's reference
  register (`flow/setup_gate.tcl`); `tests/setup_gate/run.sh` shows it
  failing a copy whose worst path was weakened. Port buffers sit beside
  their pins at the top as in the partition.
* The hot-spot ECO fails when it puts a pin over its maximum capacitance
  or slew (`flow/electrical.tcl`), and it no longer routes `_08976_`,
  whose new route had put `vout_y[2]`'s flop at 304.2 fF against 300.
* `lde_vote_ir`'s figures in `runs/signoff.csv` come from a whole run with
  `--record` on R15's `8_ant`, which passed with the kit's extra DRC rules
  (`runs/pin_diodes/vote_ir_record.txt`).
* The partition's fix stage buffers the slowest stage of paths within
  0.1 ns of setup; the top's trunk balance no longer stops global route
  with EST-0104.
* Specification, interface, review table and integration notes, matched to
  the design, with the port rules of release 1.3.
* Bit-exact reference model; full-size RTL of both levels; self-checking
  benches at 100% of lines and branches with mutants above both bars;
  constraints by mode; the flow of both levels from synthesis to GDS with
  the hot-spot and antenna ECOs; `make handoff` with read-back checks.
* Releases 1.1 (`064f0a6`), 1.2 (`a66c8a2`) and 1.3 (`fe28a9c`) (release
  record, Release history).

Open:

* The top's clock layers on T25: 4 non-leaf clock nets keep more than
  50 um below Metal4, up to 280 um. T22 had 7 nets of 52 to 62 um.
  The fix stage's new route of these nets did not bring them up, and
  the cause inside the detailed router was not traced.
  `clk_trunk_2_net` reaches ten antenna diodes that the ECO put on it.
* The top's `record`: T25's shift figure and excepted endpoints differ
  from T24's record, and no `--record` run was made on T25.
* Own checks of `make signoff` other than the electrical gate's catch
  test and the clock layers were not run on T25.
* `signoff/pending`: the top's shift setup of `scan_en` at the scan
  enables of the TAP's 90 flops on `tck` (-17.411 ns on T25 at the slow corner, -17.590 on T24, -20.379 on T22, -19.955 in release 1.3). Its 20 ns budget
  counts from `clk`, and the requirements make `tck` asynchronous, so
  these paths keep the specification's bound of one core period between
  the clocks (8.47 ns), which an input with a 20 ns budget cannot meet.
  Timed against `tck`'s edges in a trial on release 1.3, every one met but
  `tap_tdo`, a falling-edge flop, by -0.281 ns
  (`runs/release_1_3/scan_en_tck.txt`).
* `signoff/pending` keeps one 'tool:' row: the detailed router at eight
  threads routed the top's fix stage differently in one of four runs from
  one database (`runs/fix_repeat.rst`). Tried again on T22: one more run
  from T22's ECO database wrote T22's `5_4_fix.odb` bit for bit, which
  does not show that it always repeats. Not tried on T24 or T25, whose fix stage
  now routes every net globally again.
* The partition's 1.3 clock tree is deferred. Its procedures
  (`trunk::build_branches` in `flow/clock_trunk.tcl`, `gates_to_registers`
  in `flow/cts.tcl`) stay in the flow, used by no level's configuration;
  they last ran routed in trial C9 at `8252a54`
  (`runs/clock_tree_1_3.rst`).

Weaknesses and items not checked:

* The top has no pin diodes: its configuration sets none for the
  partitions' or the line buffer's inputs. The stricter probe on the top's
  GDS is its check; on T24 it passes, 66 gate shapes above 90%, the
  highest at 99.2%. On T23 it had failed at `hold4492/A` (201.2).
* On the partition 40 gate shapes lie above 90% of the limit, the highest
  at 98.9% (`fanout1017/A`), with no ECO target; the top's antenna ECO
  names none either.
* The stricter probe counts a diode only from the metal that joins it;
  it is this project's derived deck, not the kit's, which passes these
  layouts too.
* The antenna ECO's own slack report counts the top's port budgets from
  another register than sign-off and the fix stage's gate do (-0.603 ns
  against -0.093 ns on T22's database); its check compares like with
  like, before and after.
* R15 and T23 were built in five make runs in one clean folder, with `-o`
  on the top's stamps and databases that the changed settings do not
  reach (`runs/top_setup.rst`); not in one run from an empty folder.
* The top's ECO and fix stage no longer use the incremental global router,
  which stopped T23's ECO with GRT-0228 (an edge usage just under 2^16);
  the cause inside the router was not found.
* Neither sign-off nor the project checks electromigration.
* The top's DRC ran the kit's main rules only, as a release of over 10,000
  cells does. Density was not checked, and no metal fill is drawn.
* Each partition enters the top's drop as a fixed 26.4 mW, since its view
  carries no power.
* The partition is 80% over its cell estimate (`runs/synthesis_lanes.rst`).
* Release 1.0's top does not rebuild from its commit (release record).
* `.ci/run` last passed on a clean clone of `b879836` with an empty
  `HOME`. It was not run on the flow changes from `18d852b` on.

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
lock,design,bench,mutants,coverage` and `signoff run --early` at both
levels, the partition's flow through placement with the floorplan check,
the own checks that need no layout, and the check of the hot-spot
configurations against the frozen ones.

`make vote-finish` and `make top-finish` build each level to GDS (the top
through `make top-antenna`), and `make vote-ir` and `make top-ir` run the
partition's ECOs and merge it into the top's GDS. `make -j 4 signoff
THREADS=8 VOTE_SIGNOFF_JOBS=4` rebuilds everything, signs off every
configuration and runs every own check into `build/signoff/summary.txt`
(`RELEASE=1` for the release bars). `make handoff` writes the hand-off
views to `build/handoff/` (integration notes). Checkpoints go to
`build/<level>/`, and a stage reruns only when its inputs change
(`DEVELOPERS.md`).
