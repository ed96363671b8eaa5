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

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst`, `doc/verification.rst`,
`doc/own_checks.rst` and `doc/design_review.rst` cover integration,
verification, the project's own checks after layout and the review cases.
`runs/runs.rst` lists every run.

## Status

The release build rebuilt both levels in one clean clone with an empty
`build/`, with the project's make targets at 8 threads, while the clone
moved from commit `36df148` to `8974edb`; each stage reran only when its
inputs' contents changed (`runs/release_build.rst` lists every step). Its
partition is run R8, its top run T15, and the hot-spot ECO on them runs H5
and H6. The figures below come from that build.

* `lde_vote`, run R8: **SIGNOFF PASS** (28 checks passed; lock, frozen,
  rebuilt, levels, faults and record not applicable), DRC with the kit's
  extra rules included.
* `lde_vote` with the hot-spot ECO, run H5: **SIGNOFF PASS** under
  `signoff/lde_vote_ir.toml` (29 passed, the frozen layout and the goals
  included); the peak drop fell from 1.026 to 0.913 mV.
* `lde_top` with the hot-spot partition, run H6 (T15's layout with H5's
  views and GDS, the configuration that the release hands off):
  **SIGNOFF PASS** under `signoff/lde_top_ir.toml` (29 checks passed;
  lock, frozen, rebuilt, faults and record not applicable), LVS and the
  partition's own passing run included.
* `lde_top`, run T15, with the frozen partition: **SIGNOFF FAIL** on its
  first whole run, in the two checks that read the partition's own passing
  run, `lvs` ("nothing shows that this macro is clean") and `levels` ("no
  run of its own has judged this GDS"). That run had started while R8's
  was still running, and R8's passed on the same GDS 26 minutes later;
  `make signoff` now orders the two. Its other 27 checks passed, with the
  same figures as H6. The whole run was started again and had not ended
  when work stopped.
* Own checks on R8 with T15, run by hand as `make signoff` runs them: flat
  timing of both levels passes in every mode and corner (shift setup
  +3.376 ns, where T10 with R5 read -3.509 ns), and scan shift, netlist
  MBIST (H5's and T15's netlists), the four-state check, the MBIST fault
  runs and TopMetal2 spacing pass.

The release build is not one uninterrupted `make signoff`: it ran over two
sessions as separate make targets in the same clone. One exception to the
content rule is written down: T15's ECO and fix stages read R8's views from
before R8's hold-fix stage, which differ from the final views by at most
1.9 ps an arc, and the top's sign-off reads the final ones.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.031 ns (H5 +0.006 ns); `lde_top` +0.123 ns | sign-off `slack`, runs R8, H5, T15 |
| Hold, every mode and corner | 0 ns or more | `lde_vote` +0.017 ns (H5 +0.034 ns); `lde_top` +0.040 ns | sign-off `slack`, runs R8, H5, T15 |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | `lde_vote` 0.154 ns; `lde_top` 0.224 ns | sign-off `clocks`, runs R8, T15 |
| Clock-pin slew, typical corner | 150 ps | `lde_vote` 62 ps; `lde_top` 100 ps | sign-off `clocks`, runs R8, T15 |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | `lde_vote` 0.086% (1.026 mV), H5 0.076% (0.913 mV); `lde_top` 0.434% (5.21 mV) with each partition's 25.7 mW | sign-off `ir`, runs R8, H5, T15, H6 |
| Static IR drop, MBIST on all macros | as above | `lde_vote` 0.083% (0.992 mV, 22.4 mW), H5 0.076% (0.911 mV); `lde_top` 0.404% (4.84 mV, 124.0 mW) | sign-off `ir`, MBIST workload, runs R8, H5, T15 |
| Power, virus frame | none | `lde_vote` 26.3 mW (8.7 mW of it in the clock); `lde_top` 135.8 mW with the partitions (18.5 mW of it in the top's clock) | sign-off `power`, runs R8, T15 |
| Routing, antennas, electrical limits | clean | clean in R8, H5 and T15 | sign-off, runs R8, H5, T15 |
| DRC and LVS of the kit's decks | clean | clean in R8 and H5 (DRC with the extra rules) and in H6 (DRC with the main rules) | sign-off `drc`, `lvs`, runs R8, H5, H6 |
| Gate-level runs, equivalence, RTL match, crossings | pass | pass in R8, H5 and T15 | sign-off, runs R8, H5, T15 |
| Throughput, virus frame | at most 4,100 cycles per 1000 pixels | 3,747 | sign-off `goals`, run T15 |
| `lde_vote` cells | ceiling 29,000 (estimate 14,500) | 26,147 after synthesis | sign-off `size`, run R8 |
| `lde_top` own cells | ceiling 32,000 (estimate 16,000) | 17,448 after synthesis | sign-off `size`, run T15 |
| Outline | `lde_vote` at most 1,578,000 um2, `lde_top` at most 8,631,000 um2 | 1,577,439 um2 (1.656 x 0.953 mm); 8,630,414 um2 (7.713 x 1.119 mm) | sign-off `goals`, runs R8, T15 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels (one excluded arm in `lde_vote`) | sign-off `coverage`, runs R8, T15 |
| Mutants | 26 of 30, 14 of 20 in control | `lde_vote` 30 of 30, 18 of 20; `lde_top` 28 of 30, 19 of 20 | sign-off `mutants`, runs R8, T15 |
| Flat timing of both levels | no violation | passes in every mode and corner on R8 with T15, and on H5 with T15 (setup +0.006 ns, shift +3.275 ns) | `scripts/flat_timing.sh` |
| Scan shift through every chain | every bit arrives | every chain of R8 and T15 shifts its reported length | `tests/scan_shift` |
| MBIST on the final netlists | passes on all 17 macros | passes on H5's and T15's netlists | `tests/netlist_mbist` |
| TopMetal2 wide-line spacing | 5 um over 50 um runs | no violation in the R8, H5 and T15 GDS | `scripts/tm2_spacing.py` |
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

* Specification, interface, review table and integration notes.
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
* The partition's sign-off: R8, SIGNOFF PASS.
* The top's sign-off with the released partition: H6, SIGNOFF PASS.
* Flat timing of both levels, with the partition's view carrying its share
  of the reset bypass: passes on R8 with T15.
* The hot-spot ECO in `make signoff` (`make vote-ir`, `make top-ir`), with
  its own sign-off configurations, which CI checks against the frozen
  ones: on R8, run H5, SIGNOFF PASS (`runs/hotspot_ir.rst`).
* `make handoff` with one corner a session and read-back checks, by default
  from the hot-spot ECO's layouts. On the release databases it passed at
  `8974edb` (H5, and T15 with H5's GDS, each manifest naming its passing
  run), once its read-back check let the partition's view time
  `test_mode`; the views are build outputs and are not committed.
* Each partition stage writes its slack under sign-off's `func` and
  `shift` beside the flow's, and `scripts/stage_slack.sh` does so for the
  top's saved stages.

Open:

* T15's whole sign-off with the frozen partition, started again after the
  partition's had passed (its first run failed only the two checks that
  read the partition's run): it had not ended when work stopped, and must
  run again.
* The own-check part of `make signoff` has not run as one piece; each of
  its checks ran by hand on the release databases, flat timing on H5 with
  T15 included, and passed.
* `signoff run --release` has not been run at either level, so there is
  no release 1.0 yet.

Weaknesses and items not checked:

* The top's DRC runs the kit's main rules only, as a release of over
  10,000 cells does; its extra rule groups ran over five hours on T6.
  Density was not checked at either level, and no metal fill is drawn.
* CI passed in 857 s on a clean clone of `7efa66e` while the release
  runs shared the machine.
* The release build ran as several make targets over two sessions, and T15
  was timed in its ECO and fix stages with partition views up to 1.9 ps off
  the final ones (`runs/release_build.rst`).
* The hot-spot ECO's last windows came from trials on R7, and the peak has
  moved to a row of the band that a wider window (H4) could only reach by
  breaking hold (`runs/release_build.rst`).
* Partition-edge antenna diodes sit only on nets of 200 um or more; the
  kit's stricter antenna deck was not run on the top.
* Each partition's power enters the top's drop as a figure from its own
  run, since its view carries none.
* The partition is 80% over its cell estimate and its outline is larger
  than planned (`runs/synthesis_lanes.rst`).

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
`build/signoff/summary.txt` (`scripts/signoff_all.sh`). `make handoff`
writes GDS, LEF, netlist, Liberty and SPEF at three corners and SDC for
every mode and corner of both levels to `build/handoff/`, with a manifest,
by default from the hot-spot ECO's layouts (`doc/integration.rst`).
Checkpoints go to `build/<level>/`, and a stage reruns only when the
contents of its inputs change (`DEVELOPERS.md`).
