Closing runs: T16 and P22
=========================

T16 and P22 are the layouts of release 1.0. T16 differs from T15 in the clock tree script alone: every
gated clock's root is resized, once the tree is built, to the smallest buffer whose output slew at SS
stays within 45 ps (``flow/common/gated_roots.tcl``). P19 was the top on T16 with its own gated roots
sized the same way, and P22 is the same top with its roots as the tree builder sized them. Each top is
synthesized against its tile's timing views, so P19 and P22 share their netlist and placement. The unit
guides of the specified floorplan were tried on the same script and dropped (``floorplan_guides.rst``,
runs T17, P20 and P21).

Both levels were built from an empty build folder in a fresh clone of commit 0695ca9, at four threads,
and came out identical to the trial runs of the same script (the tile's placed, tree and routed
databases and the top's global route have the same hashes). The sign-off command refuses ``--record``
together with ``--release``, so the figures were recorded first by partial runs (``make record``) and
committed. The tile's were recorded in f7db449, and its whole run with the release bars at c4b81ba ended
in SIGNOFF PASS with 29 items.

The top's whole run of P19 (at dc2c6ba) failed the clocks check and was stopped:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1112 s
           fail port_skew/func/SS/clk_core: 0.053213 ns (at most 0.046875), u_ingress.store_q[4][19]$_DFFE_PP_/CLK
           at 0.6996, mean 0.6463; 157 of 1623 port registers over

The smaller roots had made the gated branches later than the free ones, and the ingress's port
registers sit behind its gates. The project's partial check of P19 before the release had read slack,
electrical and clocks, but only the first two results were read. Commit fa5f51a keeps the top's roots
as built (P22), the top was laid out again from its floorplan in the same build, its figures were
recorded, and its whole run at 805c68e gave SIGNOFF PASS with 31 items.

Clock tree
----------

The tree builder had given each gated clock the main root's BUFx24, although most gates drive three to
ten leaf buffers close by. Side by side, these roots made the worst supply spots of the vectorless IR
model (``ir_drop_own_model.rst``).

.. list-table::
   :header-rows: 1

   * - buffers that clock gates drive
     - BUFx4f
     - BUFx6f
     - BUFx8
     - BUFx12f
     - BUFx16f
     - BUFx24
   * - tile, T15 (268 gates)
     - 0
     - 0
     - 10
     - 32
     - 0
     - 231
   * - tile, T16
     - 129
     - 65
     - 37
     - 40
     - 1
     - 1
   * - top, P18 (108 gates)
     - 0
     - 0
     - 42
     - 5
     - 1
     - 81
   * - top, P19
     - 80
     - 10
     - 29
     - 2
     - 0
     - 0
   * - top, P22
     - 0
     - 0
     - 26
     - 8
     - 1
     - 86

A gate that drives two leaf buffers has no root of its own and keeps them (BUFx8).

Figures
-------

Sign-off figures of the whole runs (T15 and P18 at 558f5c7, T16 at c4b81ba and P22 at 805c68e), and
of P19's partial runs. Power is the sign-off power item's, at TT with the workload's activity; the top's includes its sixteen tiles, and
its clock power is the top's own tree.

.. list-table::
   :header-rows: 1

   * - figure
     - T15
     - T16
     - P18
     - P19
     - P22
   * - setup slack (ps)
     - +22.5
     - +24.5
     - +1.6
     - +29.8
     - +31.0
   * - hold slack (ps)
     - +7.3
     - +2.7
     - +1.8
     - +6.0
     - +8.3
   * - power (mW)
     - 17.61
     - 17.42
     - 292.00
     - 289.46
     - 289.37
   * - clock power (mW)
     - 3.99
     - 3.81
     - 3.91
     - 4.00
     - 4.00
   * - leakage (mW)
     - 0.194
     - 0.169
     - 0.104
     - 0.145
     - 0.158
   * - clock latency (ps)
     - 238.7
     - 236.2
     - 601.6
     - n.r.
     - 628.2
   * - clock skew (ps)
     - 29.1
     - 35.6
     - 62.2
     - n.r.
     - 67.0
   * - port skew (ps)
     - 10.0
     - 12.8
     - 33.9
     - n.r.
     - 30.5
   * - clock slew (ps)
     - 31.3
     - 31.3
     - 30.1
     - n.r.
     - 31.1
   * - IR drop, worst rail (%)
     - 0.39
     - 0.39
     - 0.66
     - n.r.
     - 0.66
   * - cell area (um2)
     - 11,713.8
     - 11,595.2
     - 6,880.4
     - 7,248.5
     - 7,003.3
   * - wire length (um)
     - 412,155
     - 412,659
     - 441,122
     - 510,739
     - 500,356
   * - synthesized cells
     - 59,778
     - 59,778
     - 28,616
     - 28,589
     - 28,589

Worst paths
-----------

The worst path of each kind in the release runs, from the sign-off slack check:

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - level
     - check
     - slack (ps)
     - path
   * - tile
     - setup, func, SS
     - +24.5
     - u_cordic.capture_negate_q to u_cordic.f1_turns_q[7]
   * - tile
     - hold, func, FF
     - +2.7
     - tile_index[0] to tile_index_q[0] (the input's budget)
   * - tile
     - output setup and hold
     - +207.0 and +50.6
     - u_strike_rot's y_q[10] of rotation 12 to scan_out[0]; u_strike_acc's
       sum_q[30] of strike 13 to scan_out[3]
   * - top
     - setup, func, SS
     - +31.0
     - slice_last to u_ingress.hold_q[73] (the input's budget)
   * - top
     - hold, func, FF
     - +8.3
     - data_q[3] of entry 3 of the reduction stage of column 1 to
       u_bcast_stage.data_q[15] of column 2, a scan path
   * - top
     - output setup and hold
     - +119.7 and +60.1
     - u_egress.output_q[38] to price_data[57]; u_ahb_regs.hrdata_q[3] to
       ahb_hrdata[3]

In P18 the top's worst setup path was the port path into price_ready (+1.6 ps) and its worst hold path
+1.8 ps. The tile's worst hold path is the tile_index input at FF, +2.7 ps, against +7.3 ps for T15's
worst.

Pictures
--------

``tile_placed.png`` and ``top_placed.png`` (T16 and P22, cells coloured by unit), ``tile_routed.png``
(T16, M3 to M6) and ``top_routed.png`` (P22, M4 to M7).

Not checked
-----------

* The DRC deck ran on a sample of windows: 44 of the tile's 216, and 742 of 3,708 at the top. Markers
  of the rules that stock blocks break too are not judged.
* LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck, and no device was
  extracted.
* Power and IR drop come from a run without cell delays, so glitch power is left out, and the top
  counts each tile with the tile's own figure.
* P19's whole run was stopped after its clocks check failed, so its other late checks (drc, mutants,
  faults) were not run on it.
* The vectorless IR model of ``ir_drop_own_model.rst`` was not run on T16 or P22.

The release 1.1 run (``release_1_1.rst``) built T16 and P22 again from an empty build folder and gave
the same figures, except the bench's simulation time. Its sign-off output now stands in
``signoff_cfp_tile.txt`` and ``signoff_cfp_top.txt``.
