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

![lde_top placed, run P4: the west zone with the line buffer, then the four partitions](runs/lde_top_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst`, `doc/verification.rst` and
`doc/design_review.rst` cover integration, verification and the review
cases. `runs/runs.rst` lists every placement run.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans at 8.47 ns. The partition has also been
taken through its clock tree and global routing (run R1: no overflow, setup
-0.19 ns at the slow corner in the flow's own timing, hold met at both
corners); detailed routing, GDS and the whole sign-off run are still to
come. Figures below are from the
commit or run named beside them; the RTL and flow of commit `bdcafba` are
the ones placed in run P4.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | placed WNS -0.31 ns (`lde_vote`), -0.28 ns (`lde_top`), ideal clocks | runs P3, P4 |
| Trial placement goal | WNS no worse than -0.42 ns | met at both levels | runs P3, P4 |
| Throughput, virus frame | at most 4,100 cycles per 1000 pixels | 3,747 | top bench `test=virus`, commit `bdcafba` |
| `lde_vote` cells | ceiling 29,000 (estimate 14,500) | 26,095 after synthesis | run P3 |
| `lde_top` own cells | ceiling 32,000 (estimate 16,000) | 17,450 after synthesis | run P3 |
| `LANES` | 8 to 14 | 10, the smallest that meets the throughput goal | `runs/synthesis_lanes.rst` |
| Partition starting utilization | 52% | 52.3% | run P3, `make vote-check` |
| Partition outline | about 1.41 x 0.88 mm | 1.656 x 0.953 mm | run P3 |
| Top outline | about 6.7 x 1.0 mm | 7.71 x 1.12 mm | run P3 |
| Testbenches | every run passes | `lde_top` 10 runs, `lde_vote` 9 runs, all pass | `signoff run --only design,bench`, commit `bdcafba` |
| Mutants, `lde_vote` | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants`, commit `093200f` |
| Mutants, `lde_top` | 26 of 30, 14 of 20 in control | see `runs/mutants.rst` | |
| MBIST fault injection | faulty macro flagged | 7 of 7 cases | `tests/mbist_fault/run.sh`, commit `bdcafba` |
| No unknown control output after reset | none | none, RTL and synthesized netlists | `tests/xprop/run.sh` |
| Static IR drop | 0.6% (`lde_vote`), 1.0% (`lde_top`) | not run | |
| Setup and hold in every mode, both corners | no violation | not run (no clock tree yet) | |
| DRC, LVS, antennas | clean | not run (no routing yet) | |
| MBIST on the final netlist | passes on every macro | not run | |

## Closed and open

Closed:

* Specification, interface, review table and integration notes.
* Bit-exact reference model with hand-computed tests.
* Full-size RTL of both levels with `LANES` = 10, chosen from the cell
  count and the throughput goal.
* Self-checking testbenches of both levels from the specification, the
  MBIST fault-injection test and the four-state reset check.
* Constraints by mode, the flow through placement of both levels with scan
  flops and stitched chains, the floorplan check, and CI.
* Clock-tree, routing and finishing stages of the flow (`make vote-cts`,
  `vote-route`, `vote-finish`), run on the partition through global routing.

Open:

* Detailed routing, the top's clock tree and routing, GDS, extraction, and
  every sign-off check after placement (timing with parasitics in every mode and corner, power and IR
  drop for both workloads, DRC, LVS, antennas, gate-level simulation,
  equivalence, crossings, coverage).
* The scan shift simulation, flat timing across the hierarchy and the
  TopMetal2 spacing check on the routed top.
* The partition is 80% over its cell estimate and its outline is larger
  than planned (see `runs/synthesis_lanes.rst`).
* Surviving mutants are listed in `runs/mutants.rst`.

## Building and testing

Required tools, as installed on the build machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest,
the IHP SG13G2 PDK under `$PDK_ROOT` and the ORFS platform files under
`$FLOW_HOME`, both read in place.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`
at both levels, the flow of `lde_vote` through placement with the floorplan
check, `signoff run --early` on both levels, and the own checks under
`tests/`. Other targets: `make vote-place`, `make vote-abstract`,
`make top-place`, `make vote-check`, `make top-check`. Checkpoints go to
`build/<level>/`, and a stage reruns only when the contents of its inputs
change.
