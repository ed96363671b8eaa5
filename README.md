# Craton-LDE

Craton-LDE is the lane-detection engine of an automotive front-camera
processor, in IHP SG13G2 at 118 MHz. A fused INT8 network on ten
multiply-accumulate lanes filters a luma region of up to 1024 x 384 and
turns each pixel above threshold into a vote. Four identical, hardened
partitions (`lde_vote`) count the votes in a 32 x 256 Hough space held in 16
two-port SRAMs, and the top (`lde_top`) sends the 16 strongest lines east.
AXI4-Lite loads the weights and tables, and a memory BIST controller tests
all 17 SRAMs.

![lde_top routed in the release 1.3 build (T21), with the partition's frozen views: the west zone with the line buffer, then the four partitions](runs/lde_top_routed_1_3.png)

The documents are the specification (`doc/spec.rst`), interface
(`doc/interface.rst`), integration notes (`doc/integration.rst`),
verification plan (`doc/verification.rst`), own checks
(`doc/own_checks.rst`) and design review (`doc/design_review.rst`). The
release record (`runs/release_build.rst`) holds the release builds and
history, and the run table (`runs/runs.rst`) lists every run.

## Results

The figures come from the release 1.3 build, signed off at commit
`fe28a9c` (runs R14 and T21, `runs/release_1_3/`; release record,
Release 1.3 build (R14, T21)). Its partition is release 1.2's, bit for
bit; its top was built again with the fixed RTL.

| Target | Limit | Release 1.3 | Source |
|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS | `lde_vote` PASS, 29 checks; `lde_vote_ir` (`8_ant`, the hot-spot and antenna ECOs) PASS, 30; `lde_top` and `lde_top_ir` **FAIL**: 28 passed, `slack` and `record` failed on the listed shift miss below | `signoff` |
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.031 ns, `lde_vote_ir` +0.002 ns, top +0.288 ns | sign-off `slack` |
| Setup, `shift` (scan at 20 MHz, 20 ns port budget) | 0 ns or more | partition +1.684 ns; top **-19.955 ns** at 90 TAP flops on `tck` (`signoff/pending`) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or more | +0.017, +0.035 and +0.029 ns | sign-off `slack` |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | sign-off passes at both levels (port skew 0.235 and 0.519 ns); own measure at the top: one register 0.519 ns | sign-off `clocks`, `scripts/level_measures.tcl` |
| Clock-pin slew, typical corner | 150 ps | 62 ps (partition), 120 ps (top) | sign-off `clocks` |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | 0.076% (0.913 mV), 0.413% (4.951 mV) | sign-off `ir` |
| Power, virus frame | none | 26.4 mW a partition (8.7 mW clock); 132.9 mW in all (12.8 mW the top's clock) | sign-off `power` |
| Antenna, kit's deck and router | clean | clean at both levels | sign-off |
| Antenna, stricter probe | no gate at a limit; the ECOs' aim 90% | no gate at a limit; partition highest 89.3%; top highest 99.8%, 53 polygons above 90% | `scripts/antenna_strict.sh` |
| Clock nets below their layers | specification, Clock tree | partition passes; top **7 nets** over 50 um below Metal4 (52 to 62 um) | `scripts/clock_layers.tcl` |
| DRC and LVS of the kit's decks | clean | clean at both levels and both configurations | sign-off `drc`, `lvs` |
| Lines and branches covered, mutants caught | 100%, 100%, bars | 100%, 100%; 100% and 93.3% of mutants, 90% and 95% of control mutants | sign-off |

Own checks (`runs/release_1_3/summary.txt`): scan shift, netlist MBIST of
all 17 macros through both ports, the four-state check, the MBIST fault
runs, TopMetal2 spacing, the drop maps, the base layers and the stricter
antenna probe with their catches, the partition's measures and clock
layers pass. Flat timing passes `func` and `mbist` and fails `shift` on
the same 90 endpoints; the top's measures and clock layers fail as above.

## Closed and open

Closed:

* Specification, interface, review table and integration notes, matched to
  the released design, with the port rules of this release (the abort's
  extra beat, the AXI refusal and first transfer after reset, the
  configuration load of a waiting `pix_sof`, `pix_ready` around MBIST,
  `MBIST_CTRL` and `MBIST_START` reads, `tck` after Update-DR, counter
  updates, throughput at other lane counts).
* The frame lost at the end of an MBIST run: Wait no longer opens while
  the done pulse is high (`lde_frame_ctrl`), and the specification's Frame
  flow says where such a frame goes. The top bench's `mbist` run has a
  frame's `pix_sof` taken on the edge that accepts the MBIST request.
* The TAP stuck after `rst_n` during a request's crossing: `waiting` also
  clears on the second status copy after the acknowledge has fallen
  (`lde_tap`). The top bench's `mbist_resets` run resets the core at 12 to
  30 cycles after Update-DR. Both tests failed on the RTL before the fixes
  (`runs/release_1_3/bench_before_fix.txt`).
* The partition's stamps list `flow/clock_trunk.tcl`, and
  `tests/stamp_inputs.py` (in CI) checks at both levels that every script
  a stage sources is in its stamp.
* `scan_en` is timed in shift at both levels, with the constraints'
  comments saying what sign-off does; the partition meets it.
* Bit-exact reference model; full-size RTL of both levels; self-checking
  benches at 100% of lines and branches with mutants above both bars;
  constraints by mode; the flow of both levels from synthesis to GDS with
  the hot-spot and antenna ECOs; `make handoff` with read-back checks.
* Releases 1.1 (`064f0a6`) and 1.2 (`a66c8a2`), signed off and handed off
  (release record, Release history).

Open:

* `signoff/pending`: the top's shift setup of `scan_en` at the scan
  enables of the TAP's 90 flops on `tck`. Its 20 ns budget counts from
  `clk`, and the requirements make `tck` asynchronous, so these paths keep
  the specification's bound of one core period between the clocks
  (8.47 ns), which an input with a 20 ns budget cannot meet. Timed against
  `tck`'s edges in a trial, every one met but `tap_tdo`, a falling-edge
  flop, by -0.281 ns (`runs/release_1_3/scan_en_tck.txt`). `record` fails
  on the same figure (row in `signoff/pending`).
* The top's level measures: `u_line_buf.u_mbist_if.port_data`, in
  `rst_n`'s fan-out, lies 0.519 ns from `clk`'s mean at the slow corner,
  19 ps outside the window; sign-off's `clocks` check passed.
* The top's clock layers: 7 nets behind clock gates keep 52 to 62 um below
  Metal4.
* `signoff/pending` keeps one 'tool:' row: the detailed router at eight
  threads routed the top's fix stage differently in one of four runs from
  one database (`runs/fix_repeat.rst`).
* The partition's 1.3 clock tree is deferred. Its procedures
  (`trunk::build_branches` in `flow/clock_trunk.tcl`, `gates_to_registers`
  in `flow/cts.tcl`) stay in the flow, used by no level's configuration;
  they last ran routed in trial C9 at `8252a54`
  (`runs/clock_tree_1_3.rst`). No ECO script became unneeded: the 1.3
  build runs every one.

Weaknesses and items not checked:

* Release 1.3 was built in nine make runs in one clean folder, with `-o`
  keeping stages whose stamps changed only where a repeat or a
  comment-only diff showed the same output (release record, Release 1.3
  build (R14, T21)); not in one run from an empty folder.
* The top's antenna ECO still names its targets from the first 1.2 build's
  probe. On the 1.3 top the highest gate is at 99.8% of its limit
  (`_23204_/B1`), above the ECO's aim of 90%
  (`runs/release_1_3/antenna_strict_top.txt`).
* The top's recorded figures (`runs/signoff.csv`) are T17's apart from the
  constraint counts; a whole run without `RELEASE` runs the kit's extra DRC
  rules, which take hours at the top, so they were not renewed.
* Neither sign-off nor the project checks electromigration.
* The top's DRC ran the kit's main rules only, as a release of over 10,000
  cells does. Density was not checked, and no metal fill is drawn.
* Each partition enters the top's drop as a fixed 26.4 mW, since its view
  carries no power.
* The partition is 80% over its cell estimate (`runs/synthesis_lanes.rst`).
* Release 1.0's top does not rebuild from its commit (release record).
* `.ci/run` passed in 7 min 10 s on a clean clone of `fe28a9c` with an
  empty `HOME`, beside the release build's hand-off; the commits after it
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
