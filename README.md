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

![lde_top routed, run T10: the west zone with the line buffer, then the four partitions](runs/lde_top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst`, `doc/verification.rst`,
`doc/own_checks.rst` and `doc/design_review.rst` cover integration,
verification, the project's own checks after layout and the review cases.
`runs/runs.rst` lists every run.

## Status

The design is **not signed off**. The last whole sign-off runs of both
levels, R5 (`lde_vote`, SIGNOFF PASS) and T10 (`lde_top`, SIGNOFF OPEN),
were built from the RTL frozen at `bdcafba` stage by stage. Since then the
RTL has changed once (`d537806`), for a core reset in the middle of MBIST,
and the flow has gained reset trees, test-mode reset timing, shift-mode
bounds on the scan controls, output loads for the partition, a clock trunk
fed from the middle of the north edge and a fix stage matched to sign-off.
The release build, `make -j 2 signoff` from a clean checkout of commit
`123fa74` with an empty `build/`, was started to rebuild both levels with
them:

* Its partition, run R7, was built in 101 minutes at 8 threads. Its whole
  sign-off failed on two checks: three drivers over the capacitance limit
  at the slow corner (331, 321 and 313 fF for 300), and every bench run
  of the synthesized netlist from Verilator's random initial state with
  seed 3 (the other seeds, all ones and the final netlist pass). Slack,
  clocks, routing, antennas, power, drop, LVS, the RTL match and mutants
  passed. Both misses have committed fixes that sign-off has not yet seen:
  the ECO now sizes up drivers over their limit (`flow/eco.tcl`), and the
  partition bench no longer drives a vote in the cycle that first lowers
  `rst_n`, which the partition rightly drops (`runs/release_build.rst`).
  Both stay in `signoff/pending` until the next run.
* Its top, run T14, had reached the ECO when this session ended, so it has
  no sign-off figures yet. Its flow figures are in
  `build/lde_top/reports/*_slack.txt` of that build.

The build continues from its checkpoints; a stage reruns only when the
contents of its inputs change, so the next run of `make -j 2 signoff`
redoes the partition's ECO (and what follows it) and the whole top. The
table gives the last whole sign-off figures of R5 and T10, which belong to
the frozen RTL, and names where the release build has newer ones.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.052 ns; `lde_top` +0.030 ns | sign-off `slack`, runs R5, T10 |
| Hold, every mode and corner | 0 ns or more | `lde_vote` +0.047 ns; `lde_top` -0.047 ns (1 endpoint, fast) | sign-off `slack`, runs R5, T10 |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | `lde_vote` 0.114 ns; `lde_top` 0.321 ns | sign-off `clocks`, runs R5, T10 |
| Clock-pin slew, typical corner | 150 ps | `lde_vote` 73 ps; `lde_top` 142 ps | sign-off `clocks`, runs R5, T10 |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | `lde_vote` 0.058%; `lde_top` 0.40% on VDD and 0.44% on VSS, with each partition's 25.7 mW | sign-off `ir`, runs R5, T10 |
| Static IR drop, MBIST on all macros | as above | `lde_vote` 0.059% (21.7 mW); `lde_top` 0.41% on VDD and 0.39% on VSS (124.7 mW) | sign-off `ir`, MBIST workload, runs R5, T9 (not run again on T10) |
| Power, virus frame | none | `lde_vote` 25.6 mW; `lde_top` 136.5 mW with the partitions (19.0 mW of it in the top's clock) | sign-off `power`, runs R5, T10 |
| Routing, antennas, electrical limits | clean | clean at both levels in R5 and T10; R7 has three capacitance misses | sign-off, runs R5, T10, R7 |
| DRC and LVS of the kit's decks | clean | clean at both levels; the top's DRC without the kit's extra rules | sign-off `drc`, `lvs`, runs R5, T10 |
| Gate-level runs, equivalence, RTL match, crossings | pass | pass at both levels in R5 and T10; R7 failed the synthesized netlist's runs at one random initial state, through a bench fault since mended | sign-off, runs R5, T10, R7 |
| Throughput, virus frame | at most 4,100 cycles per 1000 pixels | 3,747 | sign-off `goals`, run T10 |
| `lde_vote` cells | ceiling 29,000 (estimate 14,500) | 26,095 after synthesis | sign-off `size` |
| `lde_top` own cells | ceiling 32,000 (estimate 16,000) | 17,499 after synthesis | sign-off `size` |
| Outline | `lde_vote` at most 1,578,000 um2, `lde_top` at most 8,631,000 um2 | 1,577,400 um2 (1.656 x 0.953 mm); 8,630,950 um2 (7.714 x 1.119 mm) | runs P3, P4 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels (one excluded arm in `lde_vote`) | sign-off `coverage`, CI at `123fa74` |
| Mutants | 26 of 30, 14 of 20 in control | `lde_vote` 30 of 30, 18 of 20; `lde_top` 28 of 30, 19 of 20 | sign-off `mutants`, CI at `123fa74` |
| Scan shift through every chain | every bit arrives | every chain of both levels shifts its reported length (R5 and T10 netlists) | `tests/scan_shift` |
| MBIST on the final netlists | passes on all 17 macros | passes on all 17 macros of the R5 and T10 netlists | `tests/netlist_mbist` |
| Flat timing of both levels | no violation | fails on T10 with R5: shift setup -3.509 ns (reset), slew at 4 boundary pins, and the top's own hold -0.047 ns | `scripts/flat_timing.sh` |
| TopMetal2 wide-line spacing | 5 um over 50 um runs | no violation in the T10 and R5 GDS | `scripts/tm2_spacing.py` |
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
* Constraints by mode; the flow through synthesis, floorplan, grid,
  placement with scan and reset trees, clock tree, global and detailed
  routing, ECO, the top's fix stage, finishing and GDS for both levels, the
  partition's timing views, `make signoff` (the partition's sign-off beside
  the top's build) and `make handoff`.
* Each stage writes its slack under the flow's constraints beside that
  under sign-off's modes (`reports/STAGE_slack.txt`).
* The top's hold at the fix stage: its fast SPEF now has sign-off's 0.88
  capacitance scale, its port references are sign-off's at the fast
  corner, and its moved diode nets are extracted again. On T10's ECO
  database (run T12) it agreed with sign-off on every hold endpoint and
  cut the fix stage's hold buffers from 1,791 to 192 at a 40 ps margin
  (`runs/hold_reset_top.rst`).
* The clock trunk fed from the middle of the north edge (run T11 at global
  route: 4.57 ns of latency at the slow corner against 6.36 ns, 419 hold
  buffers at the tree against 1,351, `runs/clock_trunk_middle.rst`).
* The partition's reset tree and its 3.97 ns share of the shift bound, its
  view written with the bypass in use, and its outputs driven for the
  top's loads (run R6 at global route, `runs/reset_tree.rst`).
* Hand-off views of both levels, each Liberty written with one corner
  loaded and read back (`make handoff`, tried on R5 and T10).
* The hot-spot ECO scripts (`make vote-ir`, `make top-ir`) and their own
  sign-off configurations; on R5 the partition's ECO, run H1, ends in
  SIGNOFF PASS under `signoff/lde_vote_ir.toml`. They are not yet part of
  `make signoff`.
* Drop maps named by run in `runs/ir/`.

Open:

* The release build of commit `123fa74` had not finished when this session
  ended: R7 failed its sign-off on the two checks above, and T14 stopped
  at its ECO. Flat timing, scan shift, netlist MBIST and the MBIST power
  runs on the release's databases have not run.
* R7's two sign-off misses (capacitance at three drivers, and the gate-level
  runs at one random initial state, a bench fault) have fixes that the
  next run of the build must confirm (`signoff/pending`).
* Items still open in `signoff/pending` from T10 (hold on one AXI input)
  and from flat timing on T10 with R5 stand until the release build's
  databases are signed off.

Weaknesses and items not checked:

* The top's DRC runs the kit's main rules only, as a release of over
  10,000 cells does; its extra rule groups ran over five hours on T6.
  Density was not checked at either level, and no metal fill is drawn.
* The top's bench runs take about 40 s together, at the limit that
  sign-off advises for its gate-level and mutant runs. CI passed in 1,185 s
  on a clean clone of `d445f04` while other runs shared the machine; the
  top's mutants end it.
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
self-tests of the TopMetal2 and drop-map scripts.

Other targets: `make vote-finish` and `make top-finish` build each level to
GDS. `make -j 2 signoff` rebuilds both levels, runs the sign-off command on
the partition while the top is built and then on the top, runs the MBIST
power runs and every own check, and writes `build/signoff/summary.txt`
(`scripts/signoff_all.sh`). `make handoff` writes GDS, LEF, netlist,
Liberty and SPEF at three corners and SDC for every mode and corner of both
levels to `build/handoff/`, with a manifest, from the checkpoint that
`FINAL` names (default `6_final`). `make vote-ir` and `make top-ir` run the
hot-spot ECO on the finished layouts. Checkpoints go to `build/<level>/`,
and a stage reruns only when the contents of its inputs change
(`DEVELOPERS.md`).
