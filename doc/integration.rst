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


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - port
     - func
     - shift
     - notes
   * - clk_core
     - 0.9375 ns
     - 10 ns
     - slice input, price output and all of the datapath
   * - clk_fabric
     - 2.5 ns
     - 10 ns
     - AHB slave only, asynchronous to clk_core
   * - rst_core_n
     - asserted low
     -
     - clk_core domain
   * - rst_fabric_n
     - asserted low
     -
     - clk_fabric domain

The block was constrained with a setup uncertainty of 28 ps on clk_core and
75 ps on clk_fabric, a hold uncertainty of 8 ps on both, and 5% on-chip
variation. The chip's clock network must stay within these figures at the
block's clock pins. The block builds its own clock tree from its clock ports,
and its insertion delay is in its Liberty model.

Both resets take effect asynchronously and are released through synchronizers
inside the block, so they may come from any source. Each must stay asserted
for the minimum length that the specification gives (section Resets), in both
clocks. Either may be asserted alone. The ready and valid outputs of a domain
fall as its reset is asserted, and no transfer completes at the edge where
the logic behind a port is reset. In test_mode the synchronizers are bypassed,
so the tester controls the resets directly.


Modes and scan
==============

The block has two modes, func and shift. In shift both clocks run at 10 ns,
scan_en = 1 and test_mode = 1. There are seventeen chains: sixteen on
clk_core, each through one tile, and one on clk_fabric. ``scan_in[16:0]`` enter
on the west edge and ``scan_out[16:0]`` leave on the east edge. Chains never
mix clocks, and every flip-flop except the reset synchronizers is on a chain.


Port budgets
============

Budgets are external delays relative to the clock of the interface, at SS.
Each input is driven by BUFx2_ASAP7_75t_R, and each output is loaded with
10 fF. The budget of each interface also binds the ready signal that returns
on it.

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

Hold is checked at FF as well as SS. For the tile, every port is registered
inside, and the tile budget gives each side half of the clk_core period
(0.47 ns input and output delay in func).


Hand-off views
==============

The Makefile builds every view from a clean checkout with ``make handoff``.
The SS corner is 0.63 V and 100 °C, and the FF corner is 0.77 V and 0 °C, as
in the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - level
     - content
   * - GDS
     - cfp_top
     - the routed top with the tile layout merged in
   * - LEF
     - cfp_top, cfp_tile
     - abstracts with pins, obstructions and supply pins
   * - Liberty
     - cfp_top, cfp_tile
     - timing models at SS, TT and FF, each written in a session of its own
       from the routed layout with its SPEF and propagated clocks
   * - netlist
     - cfp_top, cfp_tile
     - Verilog after routing, with scan inserted
   * - SPEF
     - cfp_top, cfp_tile
     - parasitics extracted from the routed layout
   * - SDC
     - cfp_top, cfp_tile
     - the block constraints in func and shift, in ps and fF

The tile abstract
-----------------

The tile abstract describes a 114.534 × 170.910 µm rectangle (the outline at
RTL freeze) that uses M1 to M6. All its signal pins lie on the south edge, on
M3 and M5, which faces the spine in R0. Each pin's obstruction window is three
track pitches wider than the pin on its own layer and the layer below, so that
the top's router can reach it. The south row of the top uses the tile
mirrored (MX). The obstruction covers M1 to M5 and M6 except the reserved
bands, a third of the M6 tracks, which the top uses for its broadcast and
reduction buses over the tile. The gaps in the M6 obstruction are those bands.
The tile's supply pins are its M6 straps.

Power
-----

The top's supply pins are its M8 and M9 mesh. Signals route no higher than
M7, and M8 and M9 carry only power, so the chip can connect to the mesh from
above without crossing block signals. The static IR drop of the block is held
to 3% per rail, 2% at the top and 1% in the tile, measured from the block's
supply pins. The chip's own grid down to those pins needs a budget of its own.
SLVT cells are at most 35% of the cells at each level.


Open items
==========

The block is not signed off until the sign-off command passes at both levels.
Every figure of timing, IR drop, DRC, LVS, area and cell count comes from the
runs recorded in runs/, and a figure not found there has not been measured.
The die size, the tile outline and NODE_CONTEXTS are fixed by the first
synthesis and placement, and the specification records them when they exist.
