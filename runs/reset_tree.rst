Reset tree, test-mode timing and output drive of the partition (run R6)
=======================================================================

Flat timing of run T10 with run R5's partitions found two misses that no
run of the partition had shown. In test mode ``rst_n`` took about 5.4 ns
from the partition's pin to its clears, where the top leaves it far less of
the 8.47 ns bound, and four top nets from ``g_part[3].cfg_rdata`` reached
2.66 ns of slew against the kit's 2.51 ns. Run R6 rebuilt the partition
from the same netlist (synthesis on this branch gave R5's ``1_synth.v``
byte for byte) through global routing, at four threads, in about ten
minutes. Its figures are the flow's own, on estimated and global-route
parasitics, not sign-off's.

Causes
------

``repair_design`` split the clear net of the 3,786 flops into strings of
``buf_1``. No stage timed the test bypass: the flow's SDC held
``test_mode`` at 0, and the shift SDC gave ``rst_n`` 20 ns of a 50 ns
period, where R5 kept 23.5 ns of slack. R5's global route, timed with the
new shift bound::

     2    0.010    0.085    0.254    0.553 ^ input457/X (sg13g2_buf_1)
     1    0.005    0.062    0.184    0.737 ^ _42960_/X (sg13g2_mux2_1)
     5    0.161    1.010    0.823    1.560 ^ fanout2865/X (sg13g2_buf_1)
     4    0.065    0.418    0.667    2.228 ^ fanout2864/X (sg13g2_buf_1)
     ...  six more buf_1 stages
     8    0.059    0.379    0.481    5.711 ^ fanout2737/X (sg13g2_buf_1)
                   0.379    0.006    5.716 ^ g_bank[3].u_bank.u_mbist.b_dout_q[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                    -2.088   slack (VIOLATED)

The outputs were constrained with 10 fF. In T10 the top put up to 788 fF
on them (``g_part[3].cfg_rdata[6]``, 784 fF of it wire to the north
strip), and the port buffers stood up to 1.28 mm inside the partition, so
a ``buf_4`` drove the wire across the partition and the top's wire behind
it. Between the partition's pin and the strip's flops the top's wire added
up to 0.94 ns of slew.

Changes
-------

* The clear net gets a buffer tree at placement (``flow/reset_tree.tcl``):
  512 leaves of ``buf_4`` with seven or eight clears each, then 64
  ``buf_8``, 8 ``buf_16`` and one ``buf_16`` on the mux.
* The flow's SDC leaves ``test_mode`` free, so the bypass is timed from the
  pin after its 4.5 ns input budget. ``scan_en`` and ``test_mode`` get a
  30 ns bound, the shift period less the shift budget.
* The shift SDC bounds ``rst_n`` from the pin to every clear by 3.97 ns,
  the partition's share (8.47 - 4.5 ns). Sign-off's early check of the new
  constraints on R6's placement passes (sdc 32 items, constrained 26,
  exceptions 3, longest ``set_max_delay`` 3.97 ns).
* The timing view is written with ``test_mode`` free. OpenSTA's
  ``write_timing_model`` then gives the recovery check through the bypass as
  the rise constraint of the ``setup_rising`` arc on ``rst_n``. Written
  again from R5's final database at the slow corner it is 3.812 ns, against
  -1.125 ns with the bypass off. From R6's global route, on estimated
  parasitics, it is 1.150 ns against -0.532 ns.
* Each output carries the largest load that the top puts on it in T10 and a
  1.5 ns slew limit. Port buffers move beside their pins after global
  placement, and drivers of outputs over the limit are sized up by the
  flow, because the resizer leaves a limit on a port alone (it reported 33
  violations and repaired none).
* Every stage writes ``reports/STAGE_slack.txt`` with the flow's slack and
  that of sign-off's ``func`` and ``shift`` constraints.
* The routed stage now reads its parasitics back from SPEF. Extraction
  alone leaves the timer without them (``Found 32661 unannotated drivers``),
  so R2's routed database read +1.553 ns in shift where its SPEF gives
  -1.779 ns.

Figures
-------

R5's placement, tree and global route are those of run R1. Its figures
below were taken again from its checkpoints with this branch's slack
sessions, under R5's constraints. R6's are from its stage reports::

  grt, checkpoint 5_1_grt, global_routing parasitics
  Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
  flow   slow      -0.148     -1.297      0.123      0.000
  flow   fast       2.338      0.000      0.024      0.000
  func   slow      -0.148     -1.296      0.123      0.000
  func   fast       2.523      0.000      0.024      0.000
  shift  slow       1.128      0.000      0.123      0.000
  shift  fast       2.722      0.000      0.024      0.000
  shift  worst   rst_n to g_bank[3].u_bank.older_data[12]$_DFF_PN0_/RESET_B, 1.128 ns

===================================  ====================  ====================
Figure (slow corner unless named)    R5                    R6
===================================  ====================  ====================
Placement, setup WNS / TNS           -0.313 / -2.32 ns     -0.314 / -2.80 ns
Placement, hold before repair        -0.374 ns             -0.355 ns
Tree, setup WNS / TNS                -0.132 / -0.25 ns     -0.105 / -0.31 ns
Tree, hold slow / fast               +0.143 / +0.009 ns    +0.164 / +0.043 ns
Global route, setup WNS / TNS        -0.195 / -1.71 ns     -0.148 / -1.30 ns
Global route, hold slow / fast       +0.173 / +0.035 ns    +0.123 / +0.024 ns
``rst_n`` pin to clear, shift        5.716 ns              2.587 ns
Shift slack on ``rst_n`` (3.97 ns)   -2.088 ns             +1.128 ns
Cells at global route                32,531                32,292
Cell area at global route            546,600 um2           549,800 um2
Buffers and delay cells              5,978                 5,819
Hold buffers                         494                   370
Overflow at global route             0                     0
===================================  ====================  ====================

The setup and hold rows of R6 are the same under the flow's SDC and
``func``. Under the new constraints R5 reads -1.616 ns in ``func`` at
global route, from ``cfg_rdata`` outputs driven by ``buf_1`` into 800 fF.
Its ECO database, where those buffers were sized, keeps +0.052 ns, and
misses the shift bound by 1.956 ns. R6 has 239 fewer cells than R5 and
3,200 um2 (0.6%) more cell area.

R6's ``rst_n`` path at global route::

     2    0.108    0.683    0.550    0.565 ^ input457/X (sg13g2_buf_1)
     1    0.078    0.503    0.761    1.326 ^ _42960_/X (sg13g2_mux2_1)
     8    0.454    0.185    0.385    1.711 ^ reset_tree_0_3_0/X (sg13g2_buf_16)
     8    0.204    0.107    0.370    2.081 ^ reset_tree_0_2_5/X (sg13g2_buf_16)
     8    0.095    0.093    0.214    2.294 ^ reset_tree_0_1_45/X (sg13g2_buf_8)
     8    0.093    0.164    0.281    2.575 ^ reset_tree_0_0_367/X (sg13g2_buf_4)
                   0.165    0.012    2.587 ^ g_bank[3].u_bank.older_data[12]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                            3.970    3.970   max_delay
                           -0.255    3.715   library recovery time
                                     1.128   slack (MET)

Half of it is the input buffer and the mux, which now drive the wire from
the pin to the middle of the partition. They meet the bound with 1.1 ns to
spare, so repair leaves them small.

At global route every output meets 1.5 ns. The ``cfg_rdata`` pins read
1.27 to 1.28 ns on ``buf_4`` beside the pin. A run of this branch with the
loads but without the moved buffers read up to 2.43 ns there, with 33
outputs over the limit.

The stage report was seen to fail its stage on two bad inputs: a SPEF
prefix that names no file (``cannot read file /nonexistent/5_1_grt_slow.spef``)
and a mode without an SDC (``constraints/lde_vote/nosuch.sdc does not read
cleanly``). Both ended the calling session with exit status 1.

Not checked
-----------

R6 was not signed off. The top is unchanged: in T10 its ``rst_n`` reached
the partition pins 6.05 ns after its port, against its 4.5 ns share, so
flat timing still fails there until the top is rebuilt. The loads come from
T10 with R5's views, and a neighbour's input wire changes once the
partitions are rebuilt with their port buffers at the pins. The view's arc
on ``rst_n`` for R6 rests on global-route estimates. The port registers
that the tree step reports, and those of ``scripts/level_measures.tcl``,
which reads the flow's SDC, are now every register, since ``rst_n`` reaches
all clears through the bypass. The 500 ps window then holds all of them
(R6's registers lie within 0.21 ns of the mean after the tree). At global route one fanout of 9 (an antenna
diode among the loads, which sign-off leaves out) and the slew on one SRAM
``B_DIN`` pin (0.62 ns for 0.60, as in R5) are left to the ECO.
