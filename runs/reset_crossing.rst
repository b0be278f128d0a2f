==========================================
Reset crossing of the top (P15, P16, P17)
==========================================

The sign-off command's crossings check failed on P15 in functional mode. Its
reset scheme allows the raw reset to reach only synchronizer chains, and it
found rst_core_n and rst_fabric_n reaching the synchronous resets of 275
flip-flops:

.. code-block:: text

    OPEN  crossings    7 of 8 items passed, 1150 s
            fail reset/rst_core_n: rst_core_n to u_cfg_cdc.ack_q: stage 1 of 2
            (u_cfg_cdc.ack_q) must feed one flip-flop of its own clock and nothing
            else, and feeds u_cfg_cdc.config_valid_q, u_cfg_cdc.grid_n_q[4], ...

The first reading was that the check follows the reset through the
synchronizers' asynchronous clear. The netlist showed otherwise. Synthesis had
merged the test_mode bypass of cfp_reset_sync into the logic behind it, as an
inverter of rst_core_n feeding an OA222 that also took the synchronizer's
output:

.. code-block:: text

    INVx1    _30346_ (.Y(_09887_), .A(rst_core_n))
    OA222x2  _30347_ (.Y(_09888_), .A1(_09883_), .A2(_09887_), .B1(test_mode),
                      .B2(sync_q2/QN), .C1(_09887_), .C2(sync_q2/QN))

With test_mode held at 0 by case analysis, no pin of that cone becomes
constant, so the raw reset kept a path into the synchronous resets although
the function no longer depends on it.

The fix (commit 9254d3c, after freeze, with this report as its reason) puts
the raw reset's branch of the bypass on a kept wire, so that it is a NAND2 of
rst_in_n and test_mode alone. Case analysis holds it at 1, and in functional
mode the raw reset now reaches only the synchronizers' clear pins:

.. code-block:: text

    NAND2x1  _30651_ (.Y(u_core_reset_sync.bypass_n), .A(test_mode), .B(rst_core_n))
    OA21x2   _30652_ (.Y(_09887_), .A1(sync_q2/QN), .A2(test_mode),
                      .B(u_core_reset_sync.bypass_n))

The function is unchanged. P16 is the top built again from that commit on
the unchanged T15 tile; its layout flow took about five minutes to GDS. Its
whole sign-off run passed every item up to the exceptions check, which then
failed:

.. code-block:: text

    FAIL  exceptions   2 of 3 items passed, 957 s
            fail paths: 3 of 46 exceptions match no path in any mode: set_max_delay at
            constraints/cfp_top.func.sdc:66, set_false_path at constraints/cfp_top.func.sdc:67,
            set_max_delay at constraints/cfp_top.func.sdc:77

These were the catch-all bounds on the raw resets (22.5 ns from rst_core_n,
20 ns from rst_fabric_n, and the hold false path from rst_core_n), written for
the paths into the synchronous resets that the fix has removed. They were
dropped (commit 9fbe65a). Synthesis read the constraints differently without
them, so P17 is a new layout: the last repair stage started from +5.8 ps of
setup, and the sign-off slack check then read −11.9 ps at SS in func, from
price_ready to u_egress.queue_count_q[2] (2 endpoints), where the stage had
read +17.6 ps after its repair. The path carries two hold buffers behind a
chain of three full adders. With the stage's setup margin at the top raised
from 10 ps to 30 ps (commit 75912c0), it resized 17 cells, and the sign-off
slack check passes all 42 items (setup +12.7 ps, hold +10.1 ps).

P17's whole run then failed two items:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 930 s
            fail slew/func/TT: 89.218 ps (at most 60),
            gen_column[5].u_reduce_stage.gen_input[1].gen_buffer.count_q[0]$_DFF_P_/CLK; 19 of 9006 pins over
    FAIL  exceptions   2 of 3 items passed, 931 s
            fail paths: 3 of 43 exceptions match no path in any mode: set_max_delay at
            constraints/cfp_top.func.sdc:66, set_false_path at constraints/cfp_top.func.sdc:67,
            set_max_delay at constraints/cfp_top.func.sdc:73

The three exceptions bounded the raw resets to slice_ready, price_valid and
the AHB outputs. The assertion now reaches these ports only through the
synchronizers' clear, which timing does not follow, so no path remains for
them. They were dropped, and the layout built from the shorter constraints was
byte for byte P17's. The testbench checks that the ports fall as each reset
is asserted.

The clock slew came from one leaf buffer (BUFx16f) that drove 563 registers of
column 5 and the egress, over 35 µm by 15 µm. The tree's arguments, written in
full in the configuration, had left out sink clustering. P18 has it at 30
sinks and 60 µm a cluster (commit 3d5c453). The last repair stage then started
from −7.8 ps of setup and −3.1 ps of hold, resized 247 cells, added 490 hold
buffers and rerouted 1,646 nets, with a clean detailed route. The sign-off
clocks check passes all 16 items and slack all 42, with setup +1.6 ps and hold
+1.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - P15
     - P16
     - P17
     - P18
   * - sign-off crossings
     - fails reset/rst_core_n
     - 8 of 8
     - 8 of 8
     - see the run
   * - sign-off exceptions
     - 3 of 3
     - 3 unmatched
     - 3 unmatched
     - see the run
   * - sign-off clocks
     - 16 of 16
     - 16 of 16
     - TT slew 89 ps
     - 16 of 16
   * - sign-off slack, setup and hold
     - +6.1, +9.5 ps
     - 42 of 42
     - −11.9 ps, then +12.7, +10.1 ps at a 30 ps margin
     - +1.6, +1.8 ps
   * - flow setup and hold, extracted, before the last repair stage
     - −4.9, +8.1 ps
     - +40.5, +8.2 ps
     - +5.8, +10.3 ps
     - −7.8, −3.1 ps
   * - last repair stage
     - 130 hold buffers, 395 nets
     - 8 resized, 90 hold buffers, 195 nets
     - 17 resized, 160 hold buffers, 369 nets
     - 247 resized, 490 hold buffers, 1,646 nets
   * - own IR-drop check, top alone (VDD, VSS)
     - 1.94%, 3.10%
     - 1.26%, 1.37%
     - not run
     - 2.14%, 2.11%
   * - flat timing, SS setup and FF hold between registers
     - +7.7, +7.5 ps
     - +7.7, +7.5 ps
     - not run
     - +7.7, +2.9 ps

P18's tree puts more leaf buffers beside the gated-clock roots, and the top's
own IR-drop figure rose past its 2% again, the worst spot being the gated
roots of column 6's reduction stage at (890.8, 163.3) µm. The tile's share is
unchanged, so the sum misses 3% by more than before. Flat timing still meets
every register-to-register and boundary path at every corner (FF hold +2.9 ps
at the least); the top's port paths read −34.9 ps flat at SS, against the
flattened reference, as explained in ``first_routing.rst``.

The CI now runs the crossings check on the routed top (``make
ci-crossings-top``), so that a synthesis change that merges the bypass again
shows at once.
