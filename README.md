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

The top was laid out again from placement (runs T23 and T24, record
`runs/top_setup.rst`, excerpts in `runs/top_setup/`), with port buffers
beside their pins, setup repair by buffering in the fix stage and a setup
gate that fails the stage on a miss in `func` or `mbist`. T23's ECO left
three nets open through pin swaps; T24 is the top built again from its
ECO on with that mended (at `c9b3223`), and it is the last finished top
layout. The partition is R15 bit for bit and signed off again on this
build (`lde_vote` and `lde_vote_ir` SIGNOFF PASS with `--release`, at
`069f589`).

T24's figures were recorded by sign-off runs of every check but `drc`
with `--record` (`runs/top_setup/signoff_t24.txt`): sign-off refuses
`--release --record` together, and a whole run without the release bars
runs the kit's extra DRC rules, which take hours at the top. A whole
`--release` run of `lde_top` on T24 then ended SIGNOFF FAIL, 28 passed,
`drc` and `record` among them, and failed only `slack` (the listed shift
rows, which a release does not excuse) and `electrical`
(`runs/top_setup/release_t24.txt`); `lde_top_ir` had no `--release` run
on T24. In those runs `slack` is open only on the listed
shift rows: `func` and `mbist` meet setup at every corner (+0.107 ns at
the slow corner, to `u_frame_ctrl`'s clock-gate enable, as the fix stage's
gate read it), and the `line_ready` path with them. `electrical` fails on one net: the flop
`g_part[1].bist_addr[8]` drives 570.6 fF against 300, and the pins on its
net (`_26097_/A`, the diode `ANTENNA_77`) see up to 6.575 ns of slew
against 2.507. The stricter antenna probe passes on T24's GDS (highest
99.2%).

| Top T24 (`lde_top` and `lde_top_ir`, every check but `drc`) | Limit | Figure | Source |
|---|---|---|---|
| Verdict | SIGNOFF PASS | record runs: FAIL, 26 passed; failed `electrical`, `record` (the removed row); open `slack`. `lde_top --release`: FAIL, 28 passed (`drc`, `record` among them); failed `slack` (listed shift rows), `electrical` | `signoff` |
| Setup, slow corner, `func` and `mbist` | 0 ns or more | +0.107 ns (to `u_frame_ctrl`'s clock-gate enable); `line_ready` to `u_line_out`'s skid gate +1.877 ns at the typical corner | sign-off `slack` |
| Setup, `shift` | 0 ns or more | **-17.590 ns** at the 90 TAP flops (`signoff/pending`) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or more | +0.038 ns | sign-off `slack` |
| Port skew, clock-pin slew | 500 ps, 150 ps | clk 0.092 ns, aclk 0.212 ns; 113 ps | sign-off `clocks` |
| Static IR drop, virus frame | 1.0% | 0.415% (4.98 mV) | sign-off `ir` |
| Power, virus frame | none | 133.0 mW | sign-off `power` |
| Capacitance and slew | Liberty's and the SDC's | **570.6 fF** (limit 300) and **6.575 ns** (limit 2.507) on one net | sign-off `electrical` |
| DRC (main rules, `--release`), LVS, routing, antenna (router) | clean | clean | sign-off |
| Antenna, stricter probe | no gate at a limit | none; highest 99.2%, 66 shapes above 90% | `scripts/antenna_strict.sh` |

The table below still gives the release sign-off of the earlier
build, R15 and T22 (run 7 at `647bf26`, record `runs/pin_diodes.rst`);
its top column describes T22, not T24.

| Target | Limit | R15 and T22 | Source |
|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS | `lde_vote` (`6_final`) PASS, 29 checks; `lde_vote_ir` (`8_ant`, the hot-spot and antenna ECOs) PASS, 30; `lde_top` and `lde_top_ir` **FAIL**: 28 passed, `slack` failed on the `line_ready` miss and the listed shift miss below, `record` on the listed shift figure and on `excepted_endpoints` (8758 against 8754) | `signoff` |
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.161 ns, `lde_vote_ir` +0.212 ns; top **-0.161 ns**, `line_ready` to `u_line_out`'s output clock gate | sign-off `slack` |
| Setup, `shift` (scan at 20 MHz, 20 ns port budget) | 0 ns or more | partition +1.664 ns; top **-20.379 ns** at 90 TAP flops on `tck` (`signoff/pending`) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or more | +0.044, +0.041 and +0.020 ns | sign-off `slack` |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | sign-off passes at both levels (port skew 0.240 and 0.421 ns); own measures pass at both levels | sign-off `clocks`, `scripts/level_measures.tcl` |
| Clock-pin slew, typical corner | 150 ps | 61 ps (partition), 117 ps (top) | sign-off `clocks` |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | 0.075% (0.897 mV), 0.412% (4.941 mV) | sign-off `ir` |
| Power, virus frame | none | 26.5 mW a partition (8.7 mW clock); 132.9 mW in all (12.9 mW the top's clock) | sign-off `power` |
| Capacitance and slew | Liberty's and the SDC's | met at both levels | sign-off `electrical` |
| Antenna, kit's deck and router | clean | clean at both levels | sign-off |
| Antenna, stricter probe (macro insides counted, a driver or diode credited from the metal that joins it) | no gate at a limit | no gate at a limit on the partition's `6_final` and `8_ant` (highest 98.9%, `fanout1017/A`; 40 shapes above 90%; highest bank pin 91.0%) and on the top's `7_ir` (highest 98.9%; 100 shapes above 90%) | `scripts/antenna_strict.sh` |
| Clock nets below their layers | specification, Clock tree | partition passes; top **7 nets** over 50 um below Metal4 | `scripts/clock_layers.tcl` |
| DRC and LVS of the kit's decks | clean | clean at both levels and both configurations | sign-off `drc`, `lvs` |
| Lines and branches covered, mutants caught | 100%, 100%, bars | 100%, 100%; 100% and 93.3% of mutants, 90% and 95% of control mutants | sign-off |

Own checks of run 7 on R15 and T22 (`runs/pin_diodes/summary.txt`; on
T24 only the antenna probe ran): the stricter antenna probe at
both levels and its catch (the partition's `6_final` with its diodes'
diffusion removed fails, 134 gate shapes over a limit), the base layers
and their catch, scan shift, netlist MBIST of all 17 macros through both
ports, the four-state check, the MBIST fault runs, TopMetal2 spacing, the
drop maps, the level measures at both levels and the partition's clock
layers pass. Flat timing fails `func` and `mbist` on the top's
`line_ready` path and `shift` on the 90 TAP endpoints; the top's clock
layers fail as above.

## Closed and open

Closed:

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

* The top's `electrical` check on T24: `g_part[1].bist_addr[8]`'s flop
  drives 570.6 fF (limit 300) and its net's pins see 6.575 ns of slew
  (limit 2.507) at the slow corner. The fix stage's electrical repair did
  not take that net; no ECO for it was run.
* No `--release` run of `lde_top_ir` on T24 and no run of the kit's extra
  DRC rules at the top; of the own checks of `make signoff` only the
  stricter antenna probe ran on T24.
* `signoff/pending`: the top's shift setup of `scan_en` at the scan
  enables of the TAP's 90 flops on `tck` (-17.590 ns on T24 at the slow corner, -20.379 on T22, -19.955 in release 1.3). Its 20 ns budget
  counts from `clk`, and the requirements make `tck` asynchronous, so
  these paths keep the specification's bound of one core period between
  the clocks (8.47 ns), which an input with a 20 ns budget cannot meet.
  Timed against `tck`'s edges in a trial on release 1.3, every one met but
  `tap_tdo`, a falling-edge flop, by -0.281 ns
  (`runs/release_1_3/scan_en_tck.txt`).
* The top's `record`: T24's figures are in `runs/signoff.csv`, written by
  the runs with `--record` of every check but `drc` (setup -17.590 ns, the
  listed shift miss; hold +0.038 ns; 132.96 mW; 492,789 um2 of cells).
  `record` failed in those runs only because the pending row on
  `setup_slack_ns` then had nothing under it, and that row is gone. No
  run of T24 has compared with the new figures yet, and they come from
  no whole run.
* The top's clock layers: on T22, 7 nets behind clock gates kept more
  than 50 um below Metal4; the check was not run on T24.
* `signoff/pending` keeps one 'tool:' row: the detailed router at eight
  threads routed the top's fix stage differently in one of four runs from
  one database (`runs/fix_repeat.rst`). Tried again on T22: one more run
  from T22's ECO database wrote T22's `5_4_fix.odb` bit for bit, which
  does not show that it always repeats. Not tried on T24, whose fix stage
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
* `.ci/run` passed in about 7 minutes on a clean clone of `b879836` with
  an empty `HOME`; the commits after it change documents only.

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
