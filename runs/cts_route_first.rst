Clock tree and global route of the partition (run R1)
=====================================================

Run R1 took the placed partition of run P3 through the clock tree and
global routing with ``flow/cts.tcl`` and ``flow/route.tcl``, with the slow
and fast corners both loaded for repair. Figures are the flow's own
(OpenSTA on estimated or global-route parasitics), not sign-off's.

================================  ==================  =============  ===========  =============
Stage                             Slow setup WNS/TNS  Slow hold WNS  Fast setup   Fast hold WNS
================================  ==================  =============  ===========  =============
Placed, ideal clocks (P3)         -0.313 / -2.32      -0.374         +2.76        -0.172
After the tree, before repair     -0.498 / -13.58     -0.764         +2.52        -0.409
After repair (``5_cts.odb``)      -0.132 / -0.25      +0.143         +2.53        +0.046
Global route, before repair       -0.997 / -29.43     +0.122         +2.81        -0.002
After repair and antenna fixes    -0.195 / -1.71      +0.173         +2.77        +0.035
================================  ==================  =============  ===========  =============

The tree has 1,101 buffers in up to ten levels, with at most eight sinks per
cluster. Insertion delay over the 3,803 registers is 1.83 to 2.16 ns at the
slow corner and 0.84 to 1.03 ns at the fast one. The 338 port registers
spread by 0.185 ns at the slow corner, inside the 300 ps rule. Global
routing on Metal2 to Metal5 shows no overflow (Metal2 46%, Metal3 49%,
Metal4 and Metal5 18%). Antenna repair added 152 diodes and left none.

The tree clocks the banks about 0.38 ns after their registers, so the
register-to-SRAM paths missed hold by 0.76 ns until hold repair added delay
cells (384 buffers after the tree, 110 more at global route). Hanging the
SRAM clock pins on an upper tree net would remove most of them and give the
read path margin.

Global routing cost about 0.5 ns of setup against the estimate after the
tree. The cause is the ``sg13g2_buf_1`` and ``buf_2`` fanout trees on
``u_rho.issue_phase``, which reach 0.3 to 0.44 ns a stage on routed wires;
repair at global route brought the miss back to -0.19 ns. The remaining
paths are the rho operand selects into ``product_*`` and ``scaled_high``,
where the launch register is clocked 0.22 ns after the capture register.

The tree is built with ``-dont_use_dummy_load``, because with both corners
loaded the tool found no LEF master for its dummy load (CTS-0118).
Detailed routing of ``5_1_grt.odb`` was run again at four threads and had
not finished when this record was written, so there is no final DRC count,
extracted slack or GDS yet. Its router reported 2,365 violations after the
first optimization iteration and 1,994 after the second, at about ten
minutes an iteration::

  [INFO DRT-0199]   Number of violations = 2365.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 1994.
