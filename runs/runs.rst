Runs
====

Every placement run below is at the slow corner (1.08 V, 125 C) with scan
flops, clock gates, 5% OCV derates and 250 ps of setup uncertainty, against
ideal clocks with placement parasitic estimates. WNS and TNS are those of
``func``, which equals ``mbist`` here; ``shift`` closes in every run. Hold
is before any hold repair. Cell area leaves out the SRAMs and, at the top,
the partitions. Runs R1 and later have a built clock tree, so their slack
counts propagated clocks. Runs marked "sign-off" give the sign-off
command's figures at the slow corner with its own extraction (setup of
``func``, hold the worst of every mode and corner, DRC of the kit's deck and
cell area of its ``placement`` check); the others are the flow's own.

=====  ========  =========  ==========  ========  ========  =========  ========  =======  ===============  ==========================
Run    Level     Stage      Commit      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area (um2)  Record
=====  ========  =========  ==========  ========  ========  =========  ========  =======  ===============  ==========================
P1     lde_vote  placement  before      -1.44     -948.5    n/a        not run   not run  n/a              placement_first.rst
                            7630e5b
P2     lde_vote  placement  7630e5b     -0.41     -2.39     n/a        not run   not run  n/a              placement_first.rst
P3     lde_vote  placement  95c235e     -0.31     -2.31     -0.37      not run   not run  480,300          placement_first.rst
P3     lde_top   placement  95c235e     -0.59     -0.81     -0.45      not run   not run  407,900          placement_first.rst
P4     lde_top   placement  bdcafba     -0.28     -0.72     n/a        not run   not run  n/a              placement_strip.rst
R1     lde_vote  CTS        bdcafba     -0.13     -0.25     +0.14      not run   not run  n/a              cts_route_first.rst
R1     lde_vote  global     bdcafba     -0.19     -1.71     +0.17      0         not run  n/a              cts_route_first.rst
                 route
R2     lde_vote  routed,    bf2ed1e     -0.400    n/a       +0.023     0         0        546,580          route_partition.rst
                 sign-off
R3     lde_vote  ECO,       8026c8e     -0.353    n/a       +0.052     0         0        549,731          route_partition.rst
                 sign-off
R4     lde_vote  ECO,       c2c7376     -0.365    n/a       +0.052     0         0        551,215           route_partition.rst
                 sign-off
R5     lde_vote  ECO,       eba56f6     +0.052    n/a       +0.047     0         0        552,837          route_partition.rst
                 sign-off
R6     lde_vote  placement  fb06f34     -0.314    -2.80     -0.355     not run   not run  n/a              reset_tree.rst
R6     lde_vote  CTS        fb06f34     -0.105    -0.31     +0.164     not run   not run  n/a              reset_tree.rst
R6     lde_vote  global     fb06f34     -0.148    -1.30     +0.123     0         not run  549,800          reset_tree.rst
                 route
T4     lde_top   CTS        45f9243     -2.85     -565.4    +0.012     not run   not run  n/a              cts_route_top.rst
T5     lde_top   global     c2c7376     -6.79     -799.9    -2.13      7,541     not run  n/a              cts_route_top.rst
                 route
T6     lde_top   routed,    8263139     -7.744    n/a       -0.861     0         n/a      524,503          cts_route_top.rst
                 sign-off
T7     lde_top   CTS        eec33ae     -1.791    -153.8    +0.013     not run   not run  n/a              clock_trunk_top.rst
T7     lde_top   global     eec33ae     -1.604    -134.8    -0.124     0         not run  n/a              clock_trunk_top.rst
                 route
T7     lde_top   routed,    eec33ae     +1.065    n/a       -0.512     0         not run  n/a              clock_trunk_top.rst
                 extracted
T8     lde_top   fix,       0caa3ac     +0.075    n/a       -0.029     0         0        533,733          fix_top.rst
                 sign-off
T9     lde_top   fix,       0f061df     -0.030    n/a       -0.019     0         0        544,979          fix_top.rst
                 sign-off
T10    lde_top   fix,       65e10d5     +0.030    n/a       -0.047     0         0        557,275          fix_top.rst
                 sign-off
T11    lde_top   CTS        703ed50     -0.396    -9.08     +0.044     not run   not run  n/a              clock_trunk_middle.rst
T11    lde_top   global     703ed50     +0.106    0.0       -0.242     0         not run  n/a              clock_trunk_middle.rst
T12    lde_top   fix,       3cc5e41     +0.033    n/a       +0.030     n/a       not run  n/a              hold_reset_top.rst
                 extracted
T13    lde_top   placement  265ffc5     0.00      0.00      n/a        not run   not run  n/a              hold_reset_top.rst
T13    lde_top   CTS        265ffc5     -0.462    -1.086    -0.206     not run   not run  n/a              hold_reset_top.rst
T13    lde_top   global     265ffc5     +0.149    0.000     -0.230     0         not run  n/a              hold_reset_top.rst
                 route
R7     lde_vote  ECO        36df148     +0.031    0.000     +0.002     0         not run  n/a              release_build.rst
T14    lde_top   detailed   123fa74     -0.689    -4.167    -0.288     0         not run  n/a              release_build.rst
                 route
R7     lde_vote  ECO,       123fa74     +0.031    n/a       +0.002     0         0        n/a              release_build.rst
                 sign-off
R8     lde_vote  ECO,       aa0955c     +0.031    n/a       -0.0007    0         0        554,083          release_build.rst
                 sign-off
R8     lde_vote  hold fix   86faa28     +0.031    0.000     +0.017     n/a       not run  n/a              release_build.rst
R8     lde_vote  hold fix,  86faa28     +0.031    n/a       +0.017     0         0        554,098          release_build.rst
                 sign-off
T15    lde_top   ECO        aa0955c     -0.287    -0.363    -0.015     0         not run  n/a              release_build.rst
T15    lde_top   fix,       7f6d357     +0.123    n/a       +0.040     0         0        519,829          release_build.rst
                 sign-off
H3     lde_vote  hot-spot   b1b0634     +0.012    0.000     +0.003     n/a       not run  n/a              release_build.rst
                 ECO on R7
H4     lde_vote  hot-spot   trial       +0.006    0.000     -0.004     n/a       not run  n/a              release_build.rst
                 ECO on R7
H5     lde_vote  hot-spot   86faa28     +0.006    n/a       +0.034     n/a       0        554,120          hotspot_ir.rst
                 ECO,
                 sign-off
H6     lde_top   H5's       7efa66e     +0.123    n/a       +0.040     n/a       0        519,829          hotspot_ir.rst
                 views,
                 sign-off
R8     lde_vote  release    b9a5a84     +0.031    n/a       +0.017     n/a       0        554,098          release_build.rst
                 sign-off
H5     lde_vote  release    b9a5a84     +0.006    n/a       +0.034     n/a       0        554,120          release_build.rst
                 sign-off
T15    lde_top   release    4d6b2ca     +0.123    n/a       +0.040     n/a       0        519,829          release_build.rst
                 sign-off
H6     lde_top   release    4d6b2ca     +0.123    n/a       +0.040     n/a       0        519,829          release_build.rst
                 sign-off
A1     lde_vote  antenna    after       n/a       n/a       n/a        n/a       n/a      554,120          antenna_strict.rst
                 ECO trial  689c016
A2-A6  lde_vote  antenna    after       n/a       n/a       n/a        n/a       n/a      554,120          antenna_strict.rst
                 ECO        689c016
                 trials
A7     lde_vote  antenna    766cb6f     +0.002    0.000     +0.035     n/a       0        554,120          antenna_strict.rst
                 ECO,
                 sign-off
T16    lde_top   top from   9630a2f     +0.191    n/a       +0.014     n/a       not run  518,664          release_build.rst
                 synthesis  (flow)
                 with R8's
                 views,
                 sign-off
H7     lde_top   T16 with   766cb6f     +0.191    n/a       +0.014     n/a       not run  518,664          release_build.rst
                 A7,
                 sign-off
R11    lde_vote  release    064f0a6     +0.002    n/a       +0.035     n/a       0        554,120          release_build.rst
                 1.1
                 build
                 (8_ant),
                 sign-off
T18    lde_top   release    064f0a6     +0.191    n/a       +0.014     n/a       0        518,664          release_build.rst
                 1.1
                 build,
                 sign-off
R12    lde_vote  1.2        58d8474     +0.002    n/a       +0.035     n/a       0        554,120          release_build.rst
                 build
                 (8_ant),
                 sign-off
T19    lde_top   1.2        58d8474     +0.145    n/a       +0.035     n/a       0        481,926          release_build.rst
                 build,
                 sign-off
R13    lde_vote  1.2        3de91f7     +0.002    n/a       +0.035     n/a       0        554,120          release_build.rst
                 release    (flow to
                 build      views),
                 (8_ant),   a66c8a2
                 sign-off   (the rest)
T20    lde_top   1.2        a66c8a2     +0.139    n/a       +0.032     n/a       0        481,926          release_build.rst
                 release
                 build,
                 sign-off
R14    lde_vote  1.3        792cb6d     +0.002    n/a       +0.035     n/a       0        554,120          release_build.rst
                 release    (flow to
                 build      views),
                 (8_ant),   fe28a9c
                 sign-off   (sign-off)
T21    lde_top   1.3        a2d2956     +0.288    n/a       +0.029     n/a       0        483,567          release_build.rst
                 release    (to the
                 build,     tree),
                 sign-off   bafb3cc
                            (from
                            global
                            route),
                            fe28a9c
                            (sign-off)
R15    lde_vote  pin        d83a1ba     +0.212    n/a       +0.041     n/a       0        560,376          pin_diodes.rst
                 diodes     (to the
                 build      ECO),
                 (8_ant),   e6eb4bb
                 sign-off   (fix to
                            views),
                            76796e0
                            (ECOs,
                            sign-off)
T22    lde_top   pin        d83a1ba     -0.161    n/a       +0.020     n/a       0        483,338          pin_diodes.rst
                 diodes     (to
                 build      place),
                 (7_ir),    81bbae2
                 sign-off   (tree to
                            fix),
                            76796e0
                            (antenna
                            ECO,
                            sign-off)
T23    lde_top   fix        1f75007     +0.153    0.000     +0.042     0         not run  n/a              top_setup.rst
                 stage,
                 flow's
                 extrac-
                 tion
T24    lde_top   ECO on,    c9b3223     +0.107    n/a       +0.038     n/a       not run  492,789          top_setup.rst
                 sign-off               (func;
                 without                shift
                 drc                    -17.590)
K1-K8  lde_top   tree and   594367b     n/a       n/a       n/a        n/a       not run  n/a              clock_tree_1_2.rst
                 global     and
                 route      before
                 trials
K9     lde_top   tree       594367b     -0.009    -0.009    +0.045     n/a       not run  n/a              clock_tree_1_2.rst
K9     lde_top   global     594367b     -0.305    -0.679    -0.295     0         not run  n/a              clock_tree_1_2.rst
                 route
T17    lde_top   K9         after       +0.145    n/a       +0.035     n/a       0        481,926          clock_tree_1_2.rst
                 routed,    39354e5
                 ECO, fix,  (fix
                 sign-off   stage)
                 (14
                 checks,
                 then
                 DRC)
T17F   lde_top   T17's      58d8474     +0.145    n/a       +0.038     n/a       not run  n/a              clock_tree_1_2.rst
                 fix
                 stage
                 again
T17E   lde_top   T17 ECO    58d8474     +0.118    n/a       +0.034     n/a       not run  n/a              clock_tree_1_2.rst
                 keeping    and a
                 clock      change
                 layers,    to
                 fix        eco.tcl
T19A   lde_top   T19's      58d8474     n/a       n/a       n/a        n/a       not run  n/a              release_build.rst
                 fix        and a
                 stage,     trial
                 antenna    script
                 repair
                 with 10%
                 margin
T19B   lde_top   T19's      3de91f7     n/a       n/a       n/a        n/a       not run  n/a              release_build.rst
                 fix        and trial
                 stage,     settings
                 antenna
                 ECO, 5
                 targets
T19C   lde_top   T19's      the         +0.138    n/a       -0.016     n/a       not run  n/a              release_build.rst
                 fix        commit      (flow)              (flow,
                 stage,     after                           fast,
                 antenna    3de91f7                         as
                 ECO, 4                                     before)
                 targets,
                 trunk
                 whole
H1     lde_vote  hot-spot   6e8c17c     +0.054    n/a       +0.047     n/a       0        552,864          hotspot_ir.rst
                 ECO,
                 sign-off
H2     lde_top   H1's       f27ada6     +0.030    n/a       -0.047     n/a       0        557,275          hotspot_ir.rst
                 views,
                 sign-off
                 groups
F1-F2  lde_top   1.2        d8d6327     +0.145    n/a       +0.038     n/a       not run  n/a              fix_repeat.rst
                 build's    with the
                 fix        step
                 stage      writes
                 twice,
                 step
                 databases
C1-C4  lde_vote  tree       dcb61d8     -0.080    -0.110    +0.094     n/a       not run  n/a              clock_tree_1_3.rst
                 trials     and         to        to        (C1)
                 on 1.2's   before      +0.012    0.000
                 placement
C4     lde_vote  global     dcb61d8     -0.208    -1.198    +0.074     0         not run  n/a              clock_tree_1_3.rst
                 route      and
                            before
C5     lde_vote  placement  dcb61d8     -0.159    -1.997    -0.374     not run   not run  n/a              clock_tree_1_3.rst
                 with       and
                 wire       before
                 limit
C6     lde_vote  tree       dcb61d8     +0.072    0.000     +0.092     n/a       not run  n/a              clock_tree_1_3.rst
C6     lde_vote  global     dcb61d8     -0.044    -0.044    +0.154     0         not run  n/a              clock_tree_1_3.rst
                 route
C6     lde_vote  routed,    dcb61d8     -0.035    n/a       +0.009     n/a       0        522,544          clock_tree_1_3.rst
                 ECO, fix,  (fix
                 sign-off   stage
                            after
                            fd31a27)
C7-C8  lde_vote  balance    fd31a27     -0.117    -0.154    +0.172     0         not run  n/a              clock_tree_1_3.rst
                 again at   and
                 global     before
                 route
C9     lde_vote  tree with  8252a54     +0.072    0.000     +0.092     n/a       not run  n/a              clock_tree_1_3.rst
                 fanout
                 split
C9     lde_vote  routed,    8252a54     -0.056    n/a       n/a        n/a       not run  n/a              clock_tree_1_3.rst
                 ECO, fix,
                 sign-off
                 (4
                 checks)
C11    lde_vote  tree,      e5cd1b6     n/a       n/a       n/a        n/a       not run  n/a              clock_tree_1_3.rst
                 direct     and a
                 taps       change
C10    lde_vote  tree, 600  8252a54     n/a       n/a       n/a        n/a       not run  n/a              clock_tree_1_3.rst
                 um         and a
                 between    setting
                 buffers
                 (stopped:
                 fanout)
=====  ========  =========  ==========  ========  ========  =========  ========  =======  ===============  ==========================

The flow's own WNS of T7 at the tree and global route comes from
``scan_en``, which the implementation constraints leave free and the
sign-off modes hold constant. From T13 on, those constraints bound
``scan_en`` and ``test_mode`` by shift's 30 ns. T12 is the fix stage alone,
on T10's ECO database, with the flow's own extraction at both corners.

P1 and P2 ran on a working tree between the commits named, with the
synthesis settings of their record. "n/a" marks a figure that the run's
report did not give.

Other records:

* ``synthesis_lanes.rst``: cell counts at the first synthesis and the choice
  of ``LANES``.
* ``cts_route_first.rst``: the clock tree and global route of run R1.
* ``route_partition.rst``: the partition's detailed route, ECOs and
  sign-off runs R2 to R4.
* ``reset_tree.rst``: the partition's reset tree, its test-mode reset
  bound, its output loads and run R6.
* ``clock_trunk_top.rst``: the top's own clock trunk, its power grid
  redrawn on the partitions' pins, and run T7.
* ``clock_trunk_middle.rst``: the top's clock trunk fed from the middle of
  the north edge, run T11.
* ``cts_route_top.rst``: the top's clock tree, routing and sign-off, runs
  T1 to T6.
* ``mutants.rst``: the mutation runs of both benches and their survivors.
* ``release_build.rst``: the release build from a clean checkout, runs R7,
  R8, T14 and T15, its steps, stage times and sign-offs, and the hot-spot
  trials H3 and H4 on R7.
* ``hold_reset_top.rst``: the fix stage's parasitics and port references
  matched to sign-off, its hold margin, the top's reset trees and the
  flow's scan constraints, runs T12 and T13.
* ``antenna_strict.rst``: the stricter antenna probe, the gates of H5 above
  90% of a limit named from the layout, and the antenna ECO, trials A1 to
  A7 (``runs/a7`` holds A7's report excerpt, the probe's lists and jumper
  pictures).
* ``clock_tree_1_2.rst``: the top's clock of release 1.1 broken down, the
  trunk and balance of release 1.2, trials K1 to K9, T17 and T17F
  (``runs/clock_1_2`` holds the breakdown excerpts and the clock nets'
  layers).
* ``clock_tree_1_3.rst``: the 1.2 partition's clock broken down, the
  partition's new tree, trials C1 to C11 and the routed trial C6
  (``runs/clock_1_3`` holds the breakdown, clock-layer and base-layer
  excerpts).
* ``fix_repeat.rst``: the top's fix stage run twice from one database with
  its step databases, runs F1 and F2 (``runs/fix_repeat`` holds the step
  checksums and the router's repeat runs).
* ``pin_diodes.rst``: the antenna diodes at the banks' pins, the build
  R15 and T22 in six make runs, its antenna figures and verdicts
  (``runs/pin_diodes`` holds the excerpts and the layout pictures).
* ``top_setup.rst``: the top laid out again from placement with port
  buffers beside their pins and the fix stage's setup gate, run T23 with
  the partition R15 rebuilt bit for bit (``runs/top_setup`` holds the
  excerpts).
* ``hotspot_ir.rst``: the hot-spot ECO for static drop on the partition
  (run H1 on R5, run H5 on R8) and the top with its views (run H2 on T10,
  run H6 on T15), with the drop maps before and after.
