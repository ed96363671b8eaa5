Top capacitance, slew and clock layers (run T25)
================================================

T24 (record ``top_setup.rst``) met ``func`` and ``mbist`` setup at the
top, but sign-off's ``electrical`` check failed it in both modes at every
corner, and the project's clock-layer measure found 12 non-leaf clock nets
with more than 50 um below Metal4. T25 is the top laid out again from
synthesis with the causes mended; the partition is R15 bit for bit.

Causes, read on a rebuild of T24
--------------------------------

* Tie nets of two constant outputs. ``line_data[14]`` and
  ``line_data[15]`` are constant. Placement moves every port buffer beside
  its pin (``port_buffers_at_pins``), so their buffers stood at the east
  pins, x = 7702 um, while the tie cells that drive them stayed where
  global placement put them, at x = 633 and 683 um: 1.43 and 1.25 pF at
  sign-off, up to 6.575 ns of slew against 2.507 at ``_26097_/A`` and the
  diodes on those nets. No stage repaired a net driven by a tie cell.
  Synthesis maps every constant to one tie cell of each kind.
* A scan hop across the partition row. ``g_part[1].bist_addr[8]``, north
  of the row, drives partition 1's ``bist_addr[8]`` and the ``SCD`` of
  ``u_line_buf.u_mbist_if.port_data``, south of it. The row leaves 24 um
  channels between the partitions, so the net runs about 1 mm through one;
  the placement estimate, a straight line, read it under the flop's
  300 fF, and it drove 570.6 fF at sign-off. In the global placement of
  this build the ``SCD``'s flop sat 165 um inside partition 1, and
  legalization moved it south of the row.
* Nothing stopped such a layout: the fix stage failed on a setup miss but
  had no gate on capacitance and slew.
* Clock nets below Metal4. The clock balance at global route
  (``trunk::balance`` in ``flow/grt.tcl``) ends with the incremental
  router, which routed the nets that the balance changed without the
  clock's layers. A probe of this build's global route (``flow/grt.tcl``
  with the guides of three nets printed after each step) read
  ``clknet_0_u_tap_bridge.hold_clk`` with no guide below Metal4 longer than
  a global-route cell after the first global route, and 108 um of Metal3
  guides after the balance; the detailed route followed them (96 um on
  Metal3 in ``5_2_route``). The ECO routes every net globally afresh, but
  its detailed route only reroutes the nets it changed, and its antenna
  rounds put ten diodes on ``clk_trunk_2_net``, which the router then
  reached on Metal2 and Metal3 (346 um in ``5_3_eco``) with no guide below
  Metal4 longer than a cell.

What changed
------------

* Placement gives every load of a tie cell a tie of its own beside it
  (``repair_tie_fanout`` in ``flow/lde_top/place.tcl``): 111 ``tielo`` and
  145 ``tiehi`` in this build; no tie net reaches farther than 100 um.
  The partition's placement already had none farther (346 tie nets in
  R15's ``4_place``).
* Placement buffers each net with loads on both sides of the partition row
  beside its driver (``row_crossing_buffer``, ``sg13g2_buf_8``), unless
  its driver is a buffer or inverter as strong; the buffer takes every
  load more than half the row's height away on the far side. A pin that
  global placement left over a partition counts on the side of the row's
  middle it lies on. Six nets in this build: the scan hops from
  ``g_part[1].bist_addr[8]``, ``g_part[2].bist_port`` and
  ``u_line_buf.u_mbist_if.port_data``, a reset-tree leaf net and two
  single-load logic nets.
* The fix stage ends with an electrical gate after its setup gate
  (``flow/electrical_gate.tcl``, own checks, "Electrical gate of the top's
  fix stage"): ``func`` and ``mbist`` at the slow corner alone, on the
  stage's extraction; a pin over its maximum capacitance or slew, or within
  1% of it (``eco_fix_electrical_margin``), fails the stage and keeps the
  layout as ``5_4_fix_failed.odb``. ``tests/electrical_gate/run.sh`` is its
  catch test; on the partition's ``5_4_fix`` the gate passed the database
  (least slack 1.2% of the slew limit, 1.3% of the capacitance limit, both
  at SRAM pins) and failed a copy with five long nets' drivers at size 1
  (``runs/top_electrical/electrical_gate_catch_vote.txt``).
* The fix stage routes again, from its fresh global route, every non-leaf
  clock net with more than 25 um of wire below the lowest of the level's
  ``clock_routing_layers``, by ``scripts/clock_layers.tcl``'s measure: 38
  nets in this build, ``clk_trunk_2_net`` (346 um) and
  ``clknet_0_u_tap_bridge.hold_clk`` (100 um) among them.
