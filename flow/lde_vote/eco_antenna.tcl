# lde_vote: antenna ECO settings
#
# Each target is a gate's pin, named from the layout by
# scripts/antenna_gate_pins.py, with the layer J on which its net's driver
# joins it. They are every gate that the stricter antenna probe
# (scripts/antenna_strict.sh) put above 90% of its limit of 200 on the
# hot-spot ECO's GDS as release 1.0 builds it (run H5): ratio, then the
# layers that carry it. In every one the ratio stops growing at J.
set antenna_targets {
  {{g_bank\[3\].u_bank.u_sram.u_macro} A_BIST_ADDR[8] Metal4}
  {_34237_ A1 Metal5}
  {fanout1017 A Metal5}
  {_42110_ A1 Metal5}
  {_40181_ A1 Metal5}
  {{cfg_wdata_q\[28\]$_DFF_PN0_} D Metal5}
  {_34204_ B1 Metal5}
  {_43403_ A Metal5}
  {_43380_ B Metal5}
  {_43863_ B1 Metal5}
  {fanout1891 A Metal5}
  {output568 A Metal5}
  {_43392_ B Metal5}
  {_36622_ A1 Metal5}
  {output525 A Metal5}
  {output538 A Metal5}
  {{g_bank\[2\].u_bank.u_sram.u_macro} A_ADDR[5] Metal4}
}
# Ratios on H5, in the order above: 256.4 (Metal2 248.6), 200.3 (Metal4
# 191.4), 198.8, 196.6, 194.6 (Metal4), 193.3 (Metal2 111.7, Metal3 80.0),
# 191.6, 187.2, 187.0, 186.6, 186.3, 185.7, 185.3, 184.3, 182.7, 182.6
# (Metal4), 181.8 (Metal2 75.4, Metal3 105.5).

# Routing cells each way from the pin's cell in which the net keeps no
# guide below J, so that the rest of the net meets the gate's stack only on
# J, at least two cells (14.4 um) from it
set antenna_zone 2

# Metal that may charge a gate below J after the ECO, counted as the
# stricter deck counts it (each layer's wire joined to the pin through that
# layer and those below, until the driver joins), in um2: 10 um2 is a ratio
# of 50 on the smallest gate here (0.20 um2), a quarter of the limit
set antenna_gate_side_max 10.0

# The route of a gate on a target's net may not cross below J through a
# ring around its pin: the box antenna_inner um around the pin's shapes
# stays open, and the ring antenna_ring um wide around that box gets
# blockages on every routing layer below J, which keep antenna_keepout um
# from every other shape (wires, vias, the router's patches, supplies, block
# pins, macros and blockages), in um. A pin of any net routed again that
# lies in a ring keeps antenna_access um around it open.
set antenna_inner 3.6
set antenna_ring 4.8
set antenna_keepout 0.6
set antenna_access 1.5
