=====================================
First routing of the tile and the top
=====================================

Runs T12 to T14 and P12 to P14 took both levels from placement through the
clock tree, routing, fill and GDS, and then through the sign-off command.
Each level's whole layout takes under five minutes on eight threads.

Tile pins without access at the top (P12)
=========================================

The top's first global routing stopped before it routed a net: the router
found no access point on 1,040 tile pins (Log excerpts, P12).

The 1,040 pins are the tiles' M5 pins, every other one along the edge. The
abstract opened each pin's layer only one track pitch around the pin, and left
M4 closed. A probe of the router's pin access on the placed top found every
pin reachable with the obstructions removed, and again with windows three
pitches wide that also open the layer below. The abstract now has those
windows (commit ce79937).

Slice inputs short of hold (P13)
================================

The first routed top met setup within 5 ps but missed hold at every corner,
all of it at the slice and AHB inputs:

.. code-block:: text

    hold/func/SS: -0.071074 ns, slice_last to u_ingress.drop_q$_DFF_P_/D; 29 of 18977 endpoints miss
    hold/func/TT: -0.065169 ns, slice_last to u_ingress.drop_q$_DFF_P_/D; 77 of 18977 endpoints miss
    hold/func/FF: -0.060398 ns, slice_last to u_ingress.drop_q$_DFF_P_/D; 142 of 18977 endpoints miss

The port budgets count from a reference register's clock arrival. The tile's
tree took 320 to 343 ps and the top's, balanced against it, 866 to 891 ps at
its own registers. The input's reference arrival is taken early (0.95) and the
capturing register's late (1.05), and the shared part of the tree earns no
credit on a port path, so 87 ps of the clock's own variation stood against
every input. The flow's hold repair gave up where the ingress is dense, since
the cells that would have made room for hold buffers cost setup (Log
excerpts, P13).

Both trees are now built of SLVT buffers (commit 23536e9). A probe of the tree
alone on the placed databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree buffers
     - tile registers (ps)
     - top registers (ps)
   * - RVT (stock)
     - 342 to 364
     - 866 to 891
   * - LVT
     - 278 to 319
     - not run
   * - SLVT
     - 248 to 271
     - 671 to 709 (tile views from RVT)

In P14 the top's registers sit at 340 to 600 ps. The tree's hold repair ends
at +10.0 ps, and the sign-off command's slack check passes every mode and
corner.

Shift mode
==========

The same run missed in shift by far more, for two reasons in the constraints
rather than the layout. rst_core_n reaches price_valid through the bypass of
its synchronizer in test mode, and the 5 ns reset bound and the 5 ns output
budget left nothing for the path (-865 ps at SS). The crossings between
clk_core and clk_fabric were timed as one clock's paths, since the tester runs
both clocks in phase, while clk_core's tree is most of a core cycle longer than
clk_fabric's (-644 ps of hold). The shift constraints now keep the crossings'
functional bounds, and a reset that reaches an output gets the output's budget
on top of its own (commit 039ee93).

The tile's own sign-off
=======================

The first whole run of the routed tile (T12) failed two items, both outside
timing. Bits 63 to 49 of the broadcast word are zero and unread in the tile,
which structure reported as unread inputs; they are listed with their reason.
The last flip-flop of chain 3 drove scan_out[3] with no buffer (electrical,
port_buffers): every scan output now gets a buffer of its own once the chains
are stitched. The second run (T13) passed every item that it reached.

Flat timing and the tied tile index (T15, P15)
===============================================

Flat timing of P14 (both netlists, each tile's SPEF under its instance path)
missed setup at SS by 63.1 ps, all of it in u_tile_0:

.. code-block:: text

    u_tile_0/u_node_gen.u_uf_q[24]$_DFFE_PP_/D  -63.11 (VIOLATED)
    u_tile_0/u_node_gen.x_uf_q[24]$_DFFE_PP_/D  -41.39 (VIOLATED)

The path runs from tile_index_q[2] through {tile_index, 1} × du, which
synthesis had made a ripple array of full adders. The same path in the tile
alone had +68.7 ps. With tile_index tied to 0 at the top, the array's side
inputs are constant, and the arcs that they sensitize are 15 to 25% slower
than the ones timed without them. Timed alone with tile_index held at 0 by
case analysis, the tile misses by the same 63.1 ps. The product is now five
shifted rows, a carry-save tree and a prefix adder (commit 023366c), and this
was the last RTL change before freeze.

On T15 and P15, flat timing between registers meets setup by 7.7 ps and hold
by 17.6 ps at SS, and the paths across the tiles' boundary have 126.7 ps and
97.9 ps; at FF the worst hold is 7.5 ps. Paths from and to the top's ports
still show -15.8 ps flat: their
budgets count from the mean arrival at the top's own registers, and flattened
the mean takes in the tiles' 251,616 registers too, which moves the reference
later. The top's sign-off times them against its own registers.

The routed P15 missed setup by 11.9 ps at 5 endpoints of the ingress once
extracted. The last repair stage, aiming at 0 ps, resized 11 cells, added 56
hold buffers (to its 2 ps margin) and rerouted 160 nets, and detailed routing
ended clean. The sign-off command's own extraction then read 3.5 ps short at
SS (price_ready to u_egress.reserved_q[4], 3 endpoints). The stage now aims at
a 10 ps setup margin: it resized 38 cells, added 57 hold buffers and rerouted
222 nets, again with a clean detailed route, and the sign-off slack check
passed (+6.5 ps).

The top's RTL check then found each tile's scan_in[0] unlike the RTL, since
the stitcher had put the top's part of each chain ahead of the tile. The top's
flip-flops now follow the tile's chain (commit dec63ab). On that layout the
last repair stage found 4.9 ps missing at u_ingress.ready_q, which its setup
repair could not mend, padded hold with 130 buffers and rerouted 395 nets. The
sign-off command's slack check passes every mode and corner (setup +6.1 ps,
hold +9.5 ps at the worst) and its RTL check passes.

Static IR drop
==============

The project's own check feeds the tile where the top's M7 straps cross its M6
supply pins and the top at its M9 straps, at SS, with every net but the
clocks toggling 0.2 times a cycle and every clock net, gated ones included,
toggling every cycle. On T15 and P15 that gives:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - VDD
     - VSS
     - limit
   * - cfp_tile (48.5 mW)
     - 2.02%
     - 1.98%
     - 1%
   * - cfp_top (tiles aside)
     - 1.94%
     - 3.10%
     - 2%
   * - both
     - 3.95%
     - 5.08%
     - 3%

The tile's worst drop is in one row at y = 47.8 µm, where the roots of the
slice-parameter register's 24 gated clock branches stand side by side. That
model counts them as switching every cycle, while their gates open once a
slice. The top's worst is alike: two gated-clock roots side by side in the
egress at (890.8, 189.0) µm. The sign-off command's own analysis of T15, at TT with the workload's
activity and fed over the whole M6 straps, gives the tile 0.39% (2.7 mV). The
miss of the project's check stands open.

The tile's tree takes a BUFx24 root for each of its 233 gated clocks. A probe
of T15's flow with BUFx12f roots (not committed) met timing as well (+19.9 ps
of setup before the last repair stage, against +17.9 ps) and took the tile's
drop in that check to 1.58% on VDD and 1.76% on VSS, at 47.6 mW against
49.9 mW. That is still over 1%, so the grid itself or the spacing of the
gated roots has to change too, and neither was tried.

Not checked here
================

The figures of T12 and T13 come from the flow's global routing, not from an
extraction. The probe of LVT buffers was not repeated at the top.
