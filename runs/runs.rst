Runs
====

Every placement run below is at the slow corner (1.08 V, 125 C) with scan
flops, clock gates, 5% OCV derates and 250 ps of setup uncertainty, against
ideal clocks with placement parasitic estimates. WNS and TNS are those of
``func``, which equals ``mbist`` here; ``shift`` closes in every run. Hold
is before any hold repair. Cell area leaves out the SRAMs and, at the top,
the partitions. Run R1 has a built clock tree, so its slack counts
propagated clocks; no run has finished detailed routing, so DRC is not
measured.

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
=====  ========  =========  ==========  ========  ========  =========  ========  =======  ===============  ==========================

P1 and P2 ran on a working tree between the commits named, with the
synthesis settings of their record. "n/a" marks a figure that the run's
report did not give.

Other records:

* ``synthesis_lanes.rst``: cell counts at the first synthesis and the choice
  of ``LANES``.
* ``cts_route_first.rst``: the clock tree and global route of run R1.
* ``mutants.rst``: the mutation runs of both benches and their survivors.
