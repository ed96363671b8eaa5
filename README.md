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

![lde_top routed, run T15 of the release build: the west zone with the line buffer, then the four partitions](runs/lde_top_routed_t15.png)

The documents are the specification (`doc/spec.rst`), the ports and
registers (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the verification plan (`doc/verification.rst`),
the project's own checks after layout (`doc/own_checks.rst`) and the design
review (`doc/design_review.rst`). Every run is listed in `runs/runs.rst`,
with a record of each run that decided something.

## Status: release 1.0

Both levels are signed off. The release runs judged the layouts of the
release build (partition R8, top T15, and the hot-spot ECO on them, H5 and
H6) with `signoff run --release`, and every one gave **SIGNOFF PASS**:

| Run | Layout | Commit | Verdict |
|---|---|---|---|
| `lde_vote` | R8, the frozen flow's partition | `b9a5a84` | SIGNOFF PASS, 29 checks, release bars |
| `lde_vote_ir` | H5, R8 with the hot-spot ECO | `b9a5a84` | SIGNOFF PASS, 30 checks, release bars |
| `lde_top` | T15 with R8 | `4d6b2ca` | SIGNOFF PASS, 30 checks, release bars |
| `lde_top_ir` | H6, T15 with H5 (handed off) | `4d6b2ca` | SIGNOFF PASS, 30 checks, release bars |
| own checks | H5 and T15 | `c808f32` | every check passes |

The layouts themselves were built by the project's make targets in one
clean clone over two sessions, not by one uninterrupted `make signoff`; the
release build record (`runs/release_build.rst`) lists each step, its
commit and its time. The figures below come from the release runs
(`runs/release_signoff.txt`) and their own-check part.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.031 ns (H5 +0.006 ns); `lde_top` +0.123 ns | sign-off `slack` |
| Hold, every mode and corner | 0 ns or more | `lde_vote` +0.017 ns (H5 +0.034 ns); `lde_top` +0.040 ns | sign-off `slack` |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | `lde_vote` 0.154 ns (H5 0.153 ns); `lde_top` 0.224 ns | sign-off `clocks` |
| Clock-pin slew, typical corner | 150 ps | `lde_vote` 62 ps; `lde_top` 100 ps | sign-off `clocks` |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | `lde_vote` 0.085% (1.026 mV), H5 0.076% (0.913 mV); `lde_top` 0.437% (5.245 mV) with each partition at 26.4 mW; worst bank 0.46% (5.57 mV, top and H5 added) | sign-off `ir` |
| Static IR drop, MBIST on all macros | as above | `lde_vote` 0.083% (0.992 mV, 22.4 mW), H5 0.076% (0.911 mV); `lde_top` 0.412% (4.94 mV, 126.9 mW) | sign-off `ir`, MBIST workload |
| Power, virus frame | none | `lde_vote` 26.3 mW (8.7 mW of it in the clock); `lde_top` 138.6 mW with the partitions (18.5 mW of it in the top's clock) | sign-off `power` |
| Routing, antennas, electrical limits | clean | clean in all four runs | sign-off |
| DRC and LVS of the kit's decks | clean | clean in all four runs (DRC with the main rules, as a release of over 10,000 cells runs it; R8 and H5 also passed the extra rules in their earlier whole runs) | sign-off `drc`, `lvs` |
| Gate-level runs, equivalence, RTL match, crossings | pass | pass in all four runs | sign-off |
| Throughput, virus frame | at most 4,100 cycles per 1000 pixels | 3,747 | sign-off `goals` |
| `lde_vote` cells | ceiling 29,000 (estimate 14,500) | 26,147 after synthesis | sign-off `size` |
| `lde_top` own cells | ceiling 32,000 (estimate 16,000) | 17,448 after synthesis | sign-off `size` |
| Outline | `lde_vote` at most 1,578,000 um2, `lde_top` at most 8,631,000 um2 | 1,577,439 um2 (1.656 x 0.953 mm); 8,630,414 um2 (7.713 x 1.119 mm) | sign-off `goals` |
| Coverage, lines and branches | 90% | 100% and 100% at both levels (one excluded arm in `lde_vote`) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | `lde_vote` 30 of 30, 18 of 20; `lde_top` 28 of 30, 19 of 20 | sign-off `mutants` |
| Flat timing of both levels | no violation | H5 in T15 passes in every mode and corner (setup +0.006 ns, hold +0.032 ns, shift setup +3.275 ns) | `scripts/flat_timing.sh` |
| Scan shift through every chain | every bit arrives | every chain shifts its length (1,898 in the partition, 2,397 to 2,401 at the top) | `tests/scan_shift` |
| MBIST on the final netlists | passes on all 17 macros | passes on H5's and T15's netlists, `done` 14,458 cycles after the request | `tests/netlist_mbist` |
| TopMetal2 wide-line spacing | 5 um over 50 um runs | no violation in the R8, H5, T15 and H6 GDS | `scripts/tm2_spacing.py` |
| No unknown control output after reset | none | none, RTL and synthesized netlists | `tests/xprop` |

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

Open:

* An antenna probe with the kit's deck made stricter
  (`scripts/antenna_strict.sh`) marks one gate inside bank 3's SRAM in
  every partition at a ratio of 256.4 against 200, most likely on the
  bank's `A_BIST_ADDR[8]` net, whose 180 um of Metal2 reach the macro
  without a diode, and one logic gate of H5 at 200.3. Sign-off and the
  kit's own deck pass both, and they are not fixed in this release. The
  fix is a diode beside that pin in the partition's ECO, followed by the
  partition's views and both levels' sign-off (`runs/antenna_strict.rst`).

Weaknesses and items not checked:

* The top's DRC ran the kit's main rules only, as a release of over 10,000
  cells does; its extra rule groups ran over five hours on T6. Density was
  not checked at either level, and no metal fill is drawn.
* The release build ran as several make targets over two sessions, and T15
  was timed in its ECO and fix stages with partition views up to 1.9 ps off
  the final ones (release build record). The release runs ran the sign-off
  parts by hand on copies of its checkpoints, not through `make signoff`.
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
* `.ci/run` passed in 677 s on a clean clone of `f42d2a4` with an empty
  `HOME`, with no other run on the machine.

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
GDS, and `make vote-ir` and `make top-ir` run the hot-spot ECO on the
finished layouts. `make -j 4 signoff THREADS=8 VOTE_SIGNOFF_JOBS=4`
rebuilds both levels and the ECO, runs the sign-off command on the
partition's frozen and ECO layouts while the top is built, then on the
top's, with the MBIST power runs and every own check, and writes
`build/signoff/summary.txt` (`scripts/signoff_all.sh`); with `RELEASE=1`
each whole sign-off runs with the release bars against the recorded
figures. `scripts/antenna_strict.sh` runs the stricter antenna deck on a
GDS, and `scripts/release_figures.py` tabulates runs' main figures from
their reports. `make handoff`
writes GDS, LEF, netlist, Liberty and SPEF at three corners and SDC for
every mode and corner of both levels to `build/handoff/`, with a manifest,
by default from the hot-spot ECO's layouts (`doc/integration.rst`).
Checkpoints go to `build/<level>/`, and a stage reruns only when the
contents of its inputs change (`DEVELOPERS.md`).
