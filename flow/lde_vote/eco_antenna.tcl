# lde_vote: antenna ECO settings
#
# Each target would be a gate's pin, named from the layout by
# scripts/antenna_gate_pins.py, with the layer J on which its net's driver
# joins it. The partition names none. Its banks' inputs and the gates that
# the banks drive have diodes from placement (flow/pin_diodes.tcl), and the
# stricter antenna probe (scripts/antenna_strict.sh) finds no gate at its
# limit of 200 on the hot-spot ECO's GDS (7_ir) of run R15: 40 gate shapes
# above 90% of it, the highest fanout1017/A at 197.8 (98.9%), then
# fanout2248/A 197.1, output626/A 196.3 and _38720_/A 195.9; the highest
# bank pin is g_bank[2] A_ADDR[5] at 182.0. The ECO therefore saves 7_ir as
# 8_ant unchanged. The settings below apply once a target is named.
set antenna_targets {}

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
