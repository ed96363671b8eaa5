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

The design is **not signed off**. Both levels are routed to GDS with the
project's flow, and each has had a whole sign-off run. The partition (run
R5) ends in SIGNOFF PASS. The top (run T10) ends in SIGNOFF OPEN: it
passes 28 checks, DRC and LVS among them, and misses hold by
47 ps on one AXI input endpoint and the mutant bar by one
mutant. Figures below come from those whole runs, recorded in
`runs/signoff.csv`: R5 is the partition's ECO of commit `eba56f6`
(`runs/route_partition.rst`), and T10 is the top of run T7 (flow of commit
`eec33ae` through detailed route, ECO of `eba56f6`) with the fix stage of
commit `65e10d5` (`runs/fix_top.rst`), judged with the constraints and
sign-off settings of that commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `mbist` | 0 ns or more | `lde_vote` +0.052 ns; `lde_top` +0.030 ns | sign-off `slack`, runs R5, T10 |
| Hold, every mode and corner | 0 ns or more | `lde_vote` +0.047 ns; `lde_top` -0.047 ns (1 endpoint, fast) | sign-off `slack`, runs R5, T10 |
| Port registers near the mean clock arrival | 500 ps (3% with macros) | `lde_vote` 0.114 ns; `lde_top` 0.321 ns | sign-off `clocks`, runs R5, T10 |
| Clock-pin slew, typical corner | 150 ps | `lde_vote` 73 ps; `lde_top` 142 ps | sign-off `clocks`, runs R5, T10 |
| Static IR drop, virus frame | 0.6% (`lde_vote`), 1.0% (`lde_top`) | `lde_vote` 0.058%; `lde_top` 0.40% on VDD and 0.44% on VSS, with each partition's 25.7 mW | sign-off `ir`, runs R5, T10 |
| Static IR drop, MBIST on all macros | as above | `lde_vote` 0.059% (21.7 mW); `lde_top` 0.41% on VDD and 0.39% on VSS (124.7 mW) | sign-off `ir`, MBIST workload, runs R5, T9 (not run again on T10) |
| Power, virus frame | none | `lde_vote` 25.6 mW; `lde_top` 136.5 mW with the partitions (19.0 mW of it in the top's clock) | sign-off `power`, runs R5, T10 |
| Routing, antennas, electrical limits | clean | clean at both levels | sign-off, runs R5, T10 |
| DRC and LVS of the kit's decks | clean | clean at both levels; the top's DRC without the kit's extra rules | sign-off `drc`, `lvs`, runs R5, T10 |
| Gate-level runs, equivalence, RTL match, crossings | pass | pass at both levels | sign-off, runs R5, T10 |
| Throughput, virus frame | at most 4,100 cycles per 1000 pixels | 3,747 | sign-off `goals`, run T10 |
| `lde_vote` cells | ceiling 29,000 (estimate 14,500) | 26,095 after synthesis | sign-off `size` |
| `lde_top` own cells | ceiling 32,000 (estimate 16,000) | 17,499 after synthesis | sign-off `size` |
| Partition outline, starting utilization | about 1.6:1, 52% | 1.656 x 0.953 mm (1.74:1), 52.3% | run P3 |
| Top outline | about 6.7 x 1.0 mm | 7.714 x 1.119 mm | run P4 |
| Coverage, lines and branches | 90% | `lde_vote` 100% and 100% (one excluded arm); `lde_top` 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | `lde_vote` 30 of 30, 18 of 20; `lde_top` 25 of 30, 16 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit arrives | every chain of both levels shifts its reported length (R5 and T10 netlists) | `tests/scan_shift` |
| MBIST on the final netlists | passes on all 17 macros | passes on all 17 macros of the R5 and T10 netlists | `tests/netlist_mbist` |
| Flat timing of both levels | no violation | fails: shift setup -3.509 ns (reset), slew at 4 boundary pins, and the top's own hold -0.047 ns, T10 with R5 | `scripts/flat_timing.sh` |
| TopMetal2 wide-line spacing | 5 um over 50 um runs | no violation in the T10 and R5 GDS | `scripts/tm2_spacing.py` |
| No unknown control output after reset | none | none, RTL and synthesized netlists | `tests/xprop` |

## RTL freeze

The RTL is frozen at commit `bdcafba`, the last that changed `rtl/`: the
layout runs of this pass called for no RTL change. After it, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. CI runs coverage from the freeze on.

## Closed and open

Closed:

* Specification, interface, review table and integration notes.
* Bit-exact reference model with hand-computed tests.
* Full-size RTL of both levels with `LANES` = 10, frozen.
* Self-checking testbenches of both levels from the specification, at
  100% of lines and branches.
* Constraints by mode; the flow through synthesis, floorplan, grid,
  placement with scan, clock tree, global and detailed routing, ECO, the
  top's fix stage, finishing and GDS, for both levels (`make vote-finish`,
  `make top-finish`), the partition's timing views from its routed
  database, and `make signoff` and `make handoff`.
* The partition passes the whole sign-off (run R5, SIGNOFF PASS,
  `runs/route_partition.rst`).
* The top's own clock trunk with balanced groups and clock gates, its grid
  on the partitions' pins with both buses reached from every strap, its ECO
  on extracted parasitics (`runs/clock_trunk_top.rst`), and a fix stage
  timed to sign-off's functional mode (`runs/fix_top.rst`).
* A whole sign-off run of the top, with DRC and LVS clean
  (`runs/signoff.csv`).
* Own checks after layout: flat timing, scan shift, netlist MBIST,
  TopMetal2 spacing, level measures and drop maps (`doc/own_checks.rst`).

Open, each in `signoff/pending` with its figure:

* The top's hold on one AXI input endpoint (`axil_araddr[7]` into
  `u_axil.ar_addr[7]`, -0.047 ns at the fast corner, run T10). The fix
  session read those port nets from a SPEF that still ran them to their
  moved diodes, its fast SPEF at 0.786 of the extracted capacitance, and
  its port references from both corners before any parasitics. With all
  three corrected it agrees with sign-off on every hold endpoint of T10.
  The fix stage with these changes, run on T10's ECO database (run T11),
  reads +0.030 ns of hold and +0.033 ns of setup in one-corner sessions
  on its own extraction, with 192 hold buffers in place of 1,791. T11 has
  not been finished or signed off (run record "Hold at the fix stage,
  reset trees and flow constraints of the top").
* Five top mutants survive, so the top catches 25 of 30 against a bar of
  26. Each was checked against the specification, and none changes what
  it defines at the ports (`runs/mutants.rst`).
* Flat timing fails where neither level's sign-off looks. In scan shift
  `rst_n` reaches the flops' asynchronous clears after about 12 ns
  against the one-period bound of 8.47 ns: the top's reset tree in test
  mode takes about 6 ns and the partition's, behind its bypass, about
  5.4 ns through nine `buf_1` stages, and the partition's view is written
  with the bypass off. A few nets that cross a partition edge also break
  the slew limit flat (`runs/flat_timing.rst`). The top's flow now builds
  a reset tree behind each test-mode mux and times the bypass against
  the top's 4.5 ns up to the partitions' pins, and buffers every partition
  output longer than 1 mm at its pin. Through global route (run T12)
  `rst_n` reaches the partitions' pins in at most 3.28 ns. No routed top
  with these changes has been timed flat.

Weaknesses and items not checked:

* The top's DRC runs the kit's main rules only, as a release of over
  10,000 cells does; its extra rule groups ran over five hours on T6 and
  were not run at the top. Density was not checked at either level, and
  no metal fill is drawn.
* A core reset during an MBIST run trips the SRAM wrapper's assertion on
  the unchanged RTL (the reset clears `BIST_EN` together with the command
  enables), so no bench run resets in the middle of MBIST traffic.
* The fix stage counts the port budgets from the register that sign-off
  picks at the fast corner. At the slow corner that register can lie up
  to 88 ps from sign-off's own pick there, which only the port paths see.
* The top's clock reaches its registers at about 6.2 ns at the slow corner
  through a 24-stage trunk; the balance holds both corners within about
  0.3 ns, but the latency costs clock power (18.9 mW) and OCV margin.
* Partition-edge antenna diodes sit only on nets of 200 um or more; the
  kit's stricter antenna deck was not run on the top.
* Each partition's power enters the top's drop as a figure from its own
  run, since its view carries none.
* The flow's stamps hash whole files, so a change to a shared script or a
  level's settings marks every stage of that level as stale. Runs R5 and
  T10 were run stage by stage by hand from the committed scripts named
  above, not by one `make` from a clean checkout. The ECO still leaves
  diodes on input port nets, which the fix stage moves.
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
GDS, `make signoff` rebuilds both levels and runs the sign-off command on
each, the MBIST power runs and every own check (`scripts/signoff_all.sh`),
and `make handoff` collects GDS, netlists, SPEF, constraints and the
partition's LEF and Liberty in `build/handoff/`. Checkpoints go to
`build/<level>/`, and a stage reruns only when the contents of its inputs
change.
