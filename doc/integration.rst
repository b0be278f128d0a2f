=================
Integration notes
=================

cfp_top is a hard block of sixteen cfp_tile instances and a control spine, one
Heston pricing engine of the calibration accelerator. It takes slices on a
128-bit valid/ready input, returns prices on a 64-bit valid/ready output, and
is configured over a 32-bit AHB-Lite slave. The slice and price interfaces run
on clk_core, which is the LPDDR5X-8533 controller clock, so slice traffic
between the memory controller and the engine crosses no clock domain. The
function, the configuration range and the accuracy are given in the
specification. The ports and registers are specified in the interface
description.

The block is delivered as the layouts of release 1.1 (commit a71a481), tile
run T16 and top run P22, which one ``make signoff`` built and signed off from
an empty build folder in a fresh clone (``runs/release_1_1.rst``). The tile's
whole sign-off run with the release bars ends in SIGNOFF PASS with 29 items,
and the top's in SIGNOFF PASS with 31 items (``runs/signoff_cfp_tile.json``,
``runs/signoff_cfp_top.json``). Every figure below names the run that gave it.
Figures of the sign-off are from that release run. Figures of the hand-off
check are from ``make handoff-check`` of commit e1118ff on the views that the
release run's ``make handoff`` wrote.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - level
     - outline (width × height)
     - signal layers
     - supply pins
   * - cfp_top
     - 1,028.484 µm × 354.510 µm
     - M1 to M7
     - VDD and VSS on M8 and M9
   * - cfp_tile
     - 114.534 µm × 170.910 µm
     - M1 to M6
     - VDD and VSS on M6

The outlines are those of the specification (section Outlines at RTL
freeze). The routed DEFs of T16 and P22 and the release sign-off runs agree on
them, and the hand-off check holds the abstracts and the GDS files to them.
The origin is the south-west corner, and the block is placed in R0.

All signal pins of the top lie on its west and east edges, about the spine at
mid-height, and alternate between M4 and M6. Along each edge the pins run from
north to south in the order of the table, and within a bus from bit 0 in the
north to the highest bit in the south. The heights are those of the pin
centres above the south edge of the die (routed DEF, P22).

.. list-table::
   :header-rows: 1
   :widths: 12 50 20 18

   * - edge
     - pins, north to south
     - height
     - layers
   * - west
     - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hburst[2:0], ahb_hprot[3:0], ahb_hmastlock, ahb_hready,
       ahb_hwdata[31:0], ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - 202.2 to 184.3 µm
     - M4, M6
   * - west
     - clk_fabric, rst_fabric_n, clk_core, rst_core_n, scan_en, test_mode
     - 184.2 to 183.2 µm
     - M4, M6
   * - west
     - slice_valid, slice_ready, slice_last, slice_tag[7:0],
       slice_strikes[4:0], slice_data[127:0]
     - 183.0 to 155.5 µm
     - M4, M6
   * - west
     - scan_in[16:0]
     - 155.4 to 152.3 µm
     - M4, M6
   * - east
     - price_valid, price_ready, price_data[63:0]
     - 185.1 to 172.6 µm
     - M4, M6
   * - east
     - scan_out[16:0]
     - 172.5 to 169.4 µm
     - M4, M6

The abstract of the top obstructs M1 to M9 over the whole outline, so the
chip routes nothing over the block and reaches it only at its pins.

The tile
--------

The tile abstract describes the rectangle above, which uses M1 to M6. All its
131 signal pins lie on the south edge, which faces the spine in R0, alternating
between M3 and M5, from west to east in this order: scan_in[3:0], scan_en,
rst_n, tile_index[3:0], bcast_valid, bcast_addr[4:0], bcast_data[63:0],
clk_core, psum_ready, psum_valid, psum_strike[3:0], psum_data[39:0] and
scan_out[3:0], between 12.3 µm and 102.2 µm from the west edge. The south row
of the top uses the tile mirrored (MX). Each pin's obstruction window is three
track pitches wider than the pin on its own layer and the layer below, so that
the top's router can reach it. The obstruction covers M1 to M5, and M6 except
the reserved bands, a third of the M6 tracks, which the top uses for its
broadcast and reduction buses over the tile. The tile's supply pins are its M6
straps, 26 shapes each of VDD and VSS.


Power
=====

Supply pins
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - level
     - net
     - layer
     - shapes
   * - cfp_top
     - VDD
     - M9
     - 48 straps, 1.6 µm wide, north to south over the full height, 21.6 µm apart
   * - cfp_top
     - VDD
     - M8
     - 16 straps, 1.6 µm wide, west to east over the full width, 21.6 µm apart
   * - cfp_top
     - VSS
     - M9
     - 48 straps as for VDD, each 3.2 µm west of a VDD strap
   * - cfp_top
     - VSS
     - M8
     - 17 straps as for VDD, interleaved with them
   * - cfp_tile
     - VDD, VSS
     - M6
     - 26 straps of each net

The chip's grid meets the block on its M9 straps, from above. Inside the block
the M8 and M9 mesh is joined by M7 straps at 5.4 µm to the spine's grid and to
each tile's M6 straps, so no supply connection to the tiles is left to the
chip. Signals stay on M7 and below, so the chip's vias onto M9 cross no signal
of the block.

Power and IR drop
-----------------

The sign-off's power and IR figures use the activity of the testbench's
sustained workload (run test=workload) in func at TT. In that run a slice of
256 nodes and 16 strikes takes 673 clk_core cycles from its last input beat to
its last price, and slices follow each other every 646 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off, release runs)
     - cfp_tile (T16)
     - cfp_top (P22)
     - limit
   * - power, sustained workload, TT
     - 17.42 mW
     - 289.4 mW
     -
   * - static IR drop, VDD
     - 0.39% (2.74 mV)
     - 0.66% (4.59 mV)
     - tile 1%, top 2%
   * - static IR drop, VSS
     - 0.33% (2.32 mV)
     - 0.64% (4.51 mV)
     - tile 1%, top 2%

The top's power contains its sixteen tiles, each counted with the tile's own
figure (278.7 mW of the 289.4 mW). It is taken from the top's partial run
that recorded its figures after the tile's whole run. The IR drop is static,
with ideal supplies at each level's own supply pins, so the drops of the two
levels add: 1.05% on VDD from the top's M9 pins to a tile's cells,
against the 3% per rail that the block may take. The chip's grid down to the
M9 pins needs a budget of its own. The worst spots are a tile's clock leaf
buffer (tile) and the centre of u_tile_14 at (950.1, 269.5) µm (top).

The project's own vectorless IR model, which counted every gated clock as
always running and failed both levels' shares on T15 and P18, was withdrawn
and not run on T16 and P22 (``runs/ir_drop_own_model.rst``). SLVT cells are
12.7% of the tile's cells and 17.2% of the top's, against the limit of 35%
(layout targets, T16 and P22).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - port
     - func
     - shift
     - use
   * - clk_core
     - 0.9375 to 10 ns
     - 10 ns
     - slice input, price output and all of the datapath
   * - clk_fabric
     - 2.5 to 10 ns
     - 10 ns
     - AHB slave only, asynchronous to clk_core, at any ratio to it

The block was constrained with a setup uncertainty of 28 ps on clk_core and
75 ps on clk_fabric, a hold uncertainty of 8 ps on both, and 5% on-chip
variation. The chip's clock network must stay within these figures at the
block's clock ports.

The block builds its own clock trees from its clock ports. The insertion
delay from each clock port to the registers is in the Liberty models as the
clock pin's clock tree paths, which a timer takes in when the chip's clocks
are propagated. The port budgets count from the mean clock arrival at the
block's port registers, so the chip balances its own registers against that
arrival, as the top balances its tree against the tile's.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - clock, level
     - corner
     - insertion in the model (min to max)
     - mean arrival at the port registers
     - port register skew
   * - clk_core, cfp_top
     - SS
     - 539 to 652 ps
     - 628.2 ps
     - 13.8 ps (1,623 registers)
   * - clk_core, cfp_top
     - TT
     - 430 to 528 ps
     - 507.1 ps
     - 15.7 ps
   * - clk_core, cfp_top
     - FF
     - 373 to 463 ps
     - 443.8 ps
     - 17.8 ps
   * - clk_fabric, cfp_top
     - SS
     - 66 to 73 ps
     - 82.1 ps
     - 0.9 ps (105 registers)
   * - clk_fabric, cfp_top
     - TT
     - 52 to 57 ps
     - 63.2 ps
     - 0.8 ps
   * - clk_fabric, cfp_top
     - FF
     - 45 to 49 ps
     - 53.3 ps
     - 0.9 ps
   * - clk_core, cfp_tile
     - SS
     - 201 to 252 ps
     - 236.2 ps
     - 12.8 ps (130 registers)
   * - clk_core, cfp_tile
     - TT
     - 155 to 192 ps
     - 181.3 ps
     - 10.0 ps
   * - clk_core, cfp_tile
     - FF
     - 131 to 162 ps
     - 152.1 ps
     - 8.7 ps

The insertion is the model's value for the sharpest clock edge of its table
(T16's and P22's models), the arrival and the skew are the sign-off's (clocks
check and figures of the release runs, T16 and P22). The port register skew is
the largest distance of a port register's clock arrival from the mean, against
a limit of 46.9 ps on clk_core and 125 ps on clk_fabric in func.


Port budgets
============

Budgets are external delays relative to the clock of the interface, counted
from the mean clock arrival at the port registers, at SS. Each input is
driven by BUFx2_ASAP7_75t_R, and each output is loaded with 10 fF. The budget
of each interface also binds the ready signal that returns on it.

.. list-table::
   :header-rows: 1
   :widths: 15 37 10 8 15 15

   * - interface
     - ports
     - clock
     - edge
     - input delay
     - output delay
   * - slice input
     - slice_valid, slice_data[127:0], slice_last, slice_tag[7:0],
       slice_strikes[4:0]; slice_ready
     - clk_core
     - west
     - 420 ps
     - 420 ps
   * - price output
     - price_valid, price_data[63:0]; price_ready
     - clk_core
     - east
     - 375 ps
     - 375 ps
   * - AHB-Lite
     - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hmastlock,
       ahb_hready, ahb_hwdata[31:0]; ahb_hrdata[31:0], ahb_hreadyout,
       ahb_hresp
     - clk_fabric
     - west
     - 1.25 ns
     - 1.25 ns
   * - test
     - scan_en, test_mode, scan_in[16:0]; scan_out[16:0]
     - shift clocks
     - west, east
     - 5 ns
     - 5 ns
   * - clocks and resets
     - clk_core, clk_fabric, rst_core_n, rst_fabric_n
     -
     - west
     - asynchronous
     -

Hold is checked at FF as well as SS, against a minimum external delay of 0.
In shift, the functional ports are held by the tester and given 5 ns like the
scan ports. For the tile, every port is registered inside, and the tile budget
gives each side half of the clk_core period (0.47 ns input and output delay in
func).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - slack at SS, func
     - sign-off, flat (T16, P22)
     - SS Liberty model (hand-off check)
   * - cfp_top setup, inputs
     - 31.0 ps (slice_last)
     - 25.1 ps (slice_data[109]), 27.0 ps at slice_last
   * - cfp_top setup, outputs
     - 119.7 ps (price_data[57])
     - 109.7 ps (price_data[15]), 114.8 ps at
       price_data[57]
   * - cfp_top hold, outputs
     - 128.4 ps (ahb_hrdata[18])
     - 107.5 ps (price_valid), 127.2 ps at
       ahb_hrdata[18]
   * - cfp_tile setup, outputs
     - 207.0 ps (scan_out[0])
     - 201.3 ps (scan_out[0])
   * - cfp_tile hold, outputs
     - 120.7 ps (scan_out[3])
     - 113.9 ps (scan_out[3])

The sign-off's worst setup path of the top, 31.0 ps, is a port path from
slice_last into the ingress (u_ingress.hold_q[73]), so the top's setup slack at
SS is that of its slice input budget. Timed with the sign-off's port driver
(BUFx2_ASAP7_75t_R) and load (10 fF), and with the budgets counted from the
mean clock arrival derated as the clock paths are, the models read the port
slack from 1.3 ps to 6.8 ps more pessimistic than the sign-off at every port
that the sign-off names (``runs/handoff_scan_out.rst``). A model's arc is a
table over the pin's slew and load, so an integration that times the block
at another load gets another delay.


Resets
======

Both resets are asserted low, take effect asynchronously and are released
through synchronizers inside the block, so they may come from any source. Each
must stay asserted for at least 24 clk_core cycles and at least 8 clk_fabric
cycles, whichever is longer (22.5 ns at the nominal clocks), with both clocks
running. Either may be asserted alone. The ready and valid outputs of a domain
fall as its reset is asserted, within two clk_core cycles or one clk_fabric
cycle (``make reset-assertion-top``, P22: 924.3 ps and 758.0 ps of slack on
slice_ready and price_valid, 882.0 ps and 880.0 ps on ahb_hreadyout and
ahb_hresp, at SS), and no transfer completes at the edge where the logic
behind a port is reset. The effects of each reset at the ports are listed in
the interface description (section Resets). In test_mode the synchronizers
are bypassed, so the tester controls the resets directly.


Modes and scan
==============

The block has two modes, func and shift. In func, scan_en = 0 and
test_mode = 0. In shift, both clocks run at 10 ns in phase, scan_en = 1 and
test_mode = 1, and scan_en enables every clock gate. Every flip-flop except
the reset synchronizers is on a chain, and chains never mix clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - chains
     - clock
     - ports
     - length (flip-flops)
   * - 0 to 15
     - clk_core
     - scan_in[k] to scan_out[k]
     - 16,271 each, chain 15 16,256
   * - 16
     - clk_fabric
     - scan_in[16] to scan_out[16]
     - 311
   * - tile chains 0 to 3
     - clk_core
     - tile scan_in[j] to scan_out[j]
     - 3,931 to 3,932

Chain k runs through tile k's four chains in order and through part of the
top's clk_core registers. The lengths are those traced and shifted at gate
level through the routed netlists (``make scan-shift-tile scan-shift-top``,
T16 and P22).


Hand-off views
==============

``make handoff`` writes every view into ``build/handoff`` for the current
commit, and ``scripts/handoff_manifest.py`` lists each file with its size,
SHA-256, the make target that made it and the commit in
``runs/handoff_manifest.rst``. SS is 0.63 V and 100 °C, TT 0.70 V and 25 °C,
and FF 0.77 V and 0 °C, as in the ASAP7 libraries. The sizes are those of the
views of T16 and P22.

.. list-table::
   :header-rows: 1
   :widths: 26 48 14 12

   * - file
     - content
     - target
     - size
   * - cfp_top.gds
     - the routed top with the tile's layout merged in
     - final-top
     - 185.5 MB
   * - cfp_tile.gds
     - the routed tile
     - final-tile
     - 95.1 MB
   * - cfp_top.lef, cfp_tile.lef
     - abstracts with pins, obstructions and supply pins
     - views-top, views-tile
     - 60 kB, 35 kB
   * - cfp_top_ss.lib, _tt, _ff
     - timing models of the routed top, with the tiles by their models of the
       same corner
     - views-top
     - 0.8 MB each
   * - cfp_tile_ss.lib, _tt, _ff
     - timing models of the routed tile
     - views-tile
     - 0.3 MB each
   * - cfp_top.v, cfp_tile.v
     - the final netlists, with scan
     - final-top, final-tile
     - 5.7 MB, 12.7 MB
   * - cfp_top_synth.v, cfp_tile_synth.v
     - the synthesized netlists, before scan
     - synth-top, synth-tile
     - 4.0 MB, 12.1 MB
   * - cfp_top.spef, cfp_tile.spef
     - parasitics extracted from the routed layouts, for SS, TT and FF
     - final-top, final-tile
     - 74.2 MB, 82.5 MB
   * - cfp_top.func.sdc, .shift.sdc, cfp_tile.func.sdc, .shift.sdc
     - the constraints of each level and mode, as the sign-off reads them
     - handoff
     - 1 to 7 kB
   * - bitslice/bitslice.tcl, regions.tcl
     - the tile's bit-slice placement script and the procedures it uses
     - handoff
     - 4.5 kB, 2.3 kB
   * - bitslice/bitslice_sites.tsv
     - the site that the script gave each register
     - place-tile
     - 78 kB
   * - bitslice/bitslice_place.rpt, bitslice_route.rpt
     - every scripted register's site, place and move after detailed placement
       and after routing
     - handoff
     - 144 kB each

Each Liberty model is written in a session of its own with that corner's
libraries alone, from the routed DEF with its SPEF and propagated clocks, and
from the func constraints without the driving cell, which would otherwise be
counted into every arc. The final netlists hold the same instances as the
netlists that the sign-off writes from the routed DEFs and simulates, and the
synthesized netlists are the others that it simulates. At the top the sign-off
simulates the tiles as their RTL. The kit has one set of extraction rules, so
one SPEF serves every corner. It is the flow's extraction after the last
repair stage, from which the models were written. The sign-off extracts again
from the DEF with the kit's via resistances, and its SPEF is not handed off.
The SDC files are in ps and fF. They source the sign-off's helper
(``/opt/signoff/sdc.tcl``) for the mean clock arrival at the port registers,
which a timer without that helper must replace by a reference pin of its own.
Every tile's bit-slice registers, 1,258 of them, are at their sites after
detailed placement and after routing, with a largest move of 0.000 µm
(floorplan check and layout targets, T16), and the sixteen tile instances
share the one layout.

``make handoff-check`` reads every view back in a fresh session of the layout
tool, or of KLayout for the GDS files. It holds each GDS to its top cell, its
outline and, at the top, the sixteen tiles merged in. It holds each abstract
to the routed DEF in outline, pin names, directions and shapes, supply pins
and obstructed layers, each SPEF to the final netlist's nets, and each Liberty
model's pins to the abstract and the netlist's ports. At SS it times each
model against the port budgets and against the sign-off's slack at the ports
it names. ``make handoff-check-bad`` damages a copy of the tile's SS model (a
pin dropped) and of its SPEF (cut at half its length) and shows the check
failing on each. On the views of T16 and P22, as release 1.1 built them, every
part of both levels passes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - hand-off check
     - cfp_top
     - cfp_tile
   * - ports, instances
     - 344 ports, 46,585 instances
     - 131 ports, 67,811 instances
   * - nets of two pins or more, nets in the SPEF
     - 48,511 nets for 48,502 of two pins or more
     - 71,511 nets for 71,496 of two pins or more
   * - drivers without parasitics
     - 54 drivers without parasitics (nets of one pin: 61), 0 partly annotated
     - 262 drivers without parasitics (nets of one pin: 276), 0 partly annotated


Not checked
===========

* DRC ran on 742 of the top's 3,708 windows and
  on 44 of the tile's 216, and the other windows were not checked. Markers of
  16 rules at the top (409,211) and 12 in
  the tile (18,621) that stock ASAP7 blocks break as well are not judged.
* ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and at the top the tiles were traced to their
  pins and not inside.
* One set of RC rules serves the slow and the fast corner, so wire
  capacitance is the same at SS, TT and FF (66.68 pF in the tile,
  93.91 pF at the top).
* Power and IR drop use activity from a simulation without cell delays, so
  glitch power is left out. The IR drop is static, at TT.
* The Liberty models are not checked against the layout by the sign-off, and
  the hand-off check compares them with the sign-off's slack only at the ports
  that its report names.
* The top's sign-off times the tiles by their models. Timing across the
  hierarchy with the tiles' registers in is the project's own flat timing
  (``make flat-timing``, P22), which gives the top's port paths +8.7 ps in
  setup at SS and +1.7 ps in hold at FF.
