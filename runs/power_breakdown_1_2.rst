=======================================
Power of the tile by unit, revision 1.2
=======================================

Revision 1.2 draws 11.14 mW at TT in the sign-off's power item, over the same
1,877.407 ns workload run as release 1.1 (20.92 nJ against 32.70 nJ), a cut of
36%. The clock gating of section Clock gating of the specification halves the
register clock edges of the workload, from 4,494 to 2,228 a cycle, and the
data isolation of the register file and the parameters removes most of their
data-pin toggles. The slice time stays at 673 cycles and the interval at 646
(top bench, +test=workload).

The figures come from the whole sign-off run of the tile at commit 0e82d89, which
passed every item but record (the recorded power and wire length were release
1.1's, and ``make record-tile`` then recorded the new ones), and from
``make power-breakdown-tile POWER_SIGNOFF=build/signoff/cfp_tile`` on the same
layout. The method is that of the record Power of the tile by unit, release 1.1
(section Method). The table adds up
to the sign-off's 11.1416 mW, and the session with the simulated activity
gives 11.1860 mW (+0.40%).

Before routing, ``make power-estimate-tile`` judged the change on the tile
after its clock tree, with wires estimated from the placement: 17.53 mW for
release 1.1's RTL and 11.20 mW for revision 1.2's, against 17.42 and 11.14 mW
after routing.

.. list-table:: Tile power by unit at TT, workload run (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - release 1.1
     - revision 1.2
     - change
   * - CORDIC
     - 6.875
     - 4.069
     - -41%
   * - strike rotator
     - 3.275
     - 2.575
     - -21%
   * - multiply-add
     - 2.175
     - 1.438
     - -34%
   * - context register file
     - 1.583
     - 0.825
     - -48%
   * - sequencer
     - 1.534
     - 0.781
     - -49%
   * - node generator
     - 0.804
     - 0.377
     - -53%
   * - parameters
     - 0.540
     - 0.492
     - -9%
   * - strike accumulators
     - 0.238
     - 0.263
     - +11%
   * - tile logic
     - 0.396
     - 0.321
     - -19%
   * - total
     - 17.420
     - 11.142
     - -36%

.. list-table:: Tile power by class at TT, workload run (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 1.1
     - revision 1.2
     - change
   * - register clock pins
     - 5.516
     - 2.717
     - -51%
   * - register data
     - 2.878
     - 1.771
     - -38%
   * - clock tree
     - 3.764
     - 2.661
     - -29%
   * - combinational
     - 5.093
     - 3.798
     - -25%
   * - leakage
     - 0.169
     - 0.194
     - +15%

The clock pins fell most, as the 1.1 breakdown showed they would. The CORDIC's
stage gates now pass the clock in about a third of the cycles (gen_gate[5]
34.6%, where a group of three stages was open in 62.2%), the sequencer's
registers are clocked 184 times a cycle instead of 616, and the multiply-add's
and node generator's product and node registers load only with their stage.
The register file's clock tree stays as it was (0.51 mW): its 144 word gates
and their buffers see the clock in every cycle. Leakage rose by 0.03 mW with
the 366 more cells.

.. list-table:: Register clock edges in the workload
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - revision 1.2
   * - clocked register edges per cycle
     - 4,494
     - 2,228
   * - share of them with D equal to Q
     - 81.5%
     - 72.2%
   * - registers behind no clock gate
     - 1,928 (2.62 mW)
     - 170 (0.24 mW)
   * - clock gates
     - 268
     - 314

.. list-table:: Duties of the new gates in the workload (share of cycles that pass the clock)
   :header-rows: 1
   :widths: 40 20 40

   * - gate
     - duty
     - registers behind
   * - u_seq.u_flight_gate
     - 79.1%
     - 83
   * - u_seq.u_issue_gate
     - 55.7%
     - 115
   * - u_seq.u_cma_hit_gate, u_cordic_hit_gate
     - 31.2%, 29.1%
     - 24 each
   * - u_seq.u_slice_gate
     - 10.0%
     - 178
   * - u_seq.gen_context[0].u_context_gate
     - 8.7%
     - 16
   * - u_cma.u_product_gate, u_operand_gate
     - 28.6%
     - 351, 138
   * - u_cordic.u_gate_capture
     - 22.6%
     - 133
   * - u_cordic.gen_gate[5].u_gate
     - 34.6%
     - 103
   * - u_strike_rot.u_gate_queue
     - 8.2%
     - 342

The full tables of this run (gate duties, ungated registers, registers with D
equal to Q by unit and group) are written by the same command to
``build/power/cfp_tile/breakdown.rst``. Glitch power is left out, as in the
sign-off, and the window includes the 24 cycles of reset, in which every
enable with a reset term is open.
