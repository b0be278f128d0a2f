=========================================
Power of the tile by unit, release 1.1
=========================================

The tile draws 17.42 mW at TT in the sign-off's power item, over the 1,877.407 ns
of the workload run (32.70 nJ). This record divides that figure by unit and by
class, with the clock gates' duties and the registers that are clocked while
their D equals their Q, so that release 1.2's changes can be aimed and measured
against it. ``make power-breakdown-tile`` makes it again on any routed tile.

Layout
------

The tile was built again at commit 8bd8024 with ``make final-tile
NUM_CORES=4``. Its ``final.def`` has the SHA-256 hash fa0acc32…, which
release 1.1's sign-off report gives for T16 at a71a481, and ``synth.v`` has the
report's hash too (bc31d642…). The GDS hash differs from the report's
(655005aa… against b8d99aad…). The GDS carries no figure that the power
rests on, and it was not compared further. The sign-off's power item on this
layout gave 17.4197 mW again, with the same internal, switching, leakage and
group figures as the release run.

Method
------

Each instance's power is the sign-off's own, from its ``power/instances.tsv``.
The table therefore adds up to the sign-off's ``power_mw``, and the script
fails if it is more than 0.001 mW off.

Activity comes from the routed netlist (``6_final.v``) with the kit's cell
models, run in the simulator under ``tb/cfp_tile_tb.sv`` with
``+test=workload +period_ns=0.9375``, which passes and writes a VCD. Every net
of the tile is counted from 0 to 1,877.407 ns, the end of the run, which is
the sign-off's window: its length equals ``workload_ns``, and the script fails
if the two differ by more than 0.01 ns. The bench's half period rounds to
0.469 ns at its 1 ps precision, so the window holds 2,002 rising edges of
clk_core, of which the first 24 fall in reset. A transition counts once a
time step, by the value at the step's end, and only between 0 and 1. The
netlist starts from unknown values, so a register's first value is not
counted as a change, where the sign-off's run starts from random ones.

A timing session (``scripts/power_breakdown.tcl``) reads the TT Liberty, the
routed database and the flow's SPEF, and gives every net its simulated
activity. With that activity the tile draws 17.4606 mW, 0.23% above the
sign-off, which checks the counts (the script fails beyond 2%).

Classes:

* The clock tree is every cell that drives a clock net, traced from clk_core
  through buffers, inverters and clock gates: 1,139 buffers and inverters and
  268 gates. A clock net's switching power is charged to its driver, so the
  tree holds the wires and the clock pin capacitance too. These cells give
  the sign-off's ``clock_power_mw`` (3.8127 mW) exactly, and the 15,727
  registers its ``sequential_power_mw`` (8.4017 mW).
* A register's clock pin is its internal power in a second pass of the
  session, in which every other pin keeps its duty but no transitions. That
  is the Liberty energy of the clock pin at its own slew, times its edges.
  Register data is the rest of the register's internal and switching power:
  its D, scan and output pins and the wire that Q drives.
* Leakage is given apart for every class.

Units:

* A cell whose name begins with a unit's instance name belongs to that unit.
  The synthesized netlist's other cells are the tile's own logic.
* The 7,625 cells that the layout added without a unit's name (rebuffer,
  hold and remap cells, port buffers, load_slew and scan-out buffers) go to
  the unit that drives most of their inputs, and failing that, to the unit
  that their outputs feed, as at the input ports.
* A clock buffer is shared among the units in proportion to the clock pins of
  registers and gates below it, down to the next gate. 71 buffers feed more
  than one unit and draw 1.09 mW, which this rule divides.
* The 71,400 fill, decap and tap cells draw no power in the sign-off's
  figure.

Power by unit and class
-----------------------

.. list-table:: Power by unit and class (mW)
   :header-rows: 1

   * - unit
     - register clock pins (mW)
     - register data (mW)
     - clock tree (mW)
     - combinational (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - node generator (``u_node_gen``)
     - 0.442
     - 0.012
     - 0.303
     - 0.038
     - 0.009
     - 0.804
     - 4.6%
   * - sequencer (``u_seq``)
     - 0.784
     - 0.065
     - 0.418
     - 0.238
     - 0.029
     - 1.534
     - 8.8%
   * - context register file (``u_ctx_rf``)
     - 0.098
     - 0.682
     - 0.520
     - 0.237
     - 0.046
     - 1.583
     - 9.1%
   * - CORDIC (``u_cordic``)
     - 2.166
     - 1.271
     - 1.127
     - 2.284
     - 0.026
     - 6.875
     - 39.5%
   * - multiply-add (``u_cma``)
     - 0.702
     - 0.172
     - 0.456
     - 0.830
     - 0.015
     - 2.175
     - 12.5%
   * - strike rotator (``u_strike_rot``)
     - 1.122
     - 0.545
     - 0.634
     - 0.966
     - 0.009
     - 3.275
     - 18.8%
   * - strike accumulators (``u_strike_acc``)
     - 0.049
     - 0.035
     - 0.081
     - 0.066
     - 0.006
     - 0.238
     - 1.4%
   * - parameters (``u_params``)
     - 0.122
     - 0.089
     - 0.201
     - 0.118
     - 0.010
     - 0.540
     - 3.1%
   * - tile logic
     - 0.032
     - 0.006
     - 0.024
     - 0.315
     - 0.020
     - 0.396
     - 2.3%
   * - total
     - 5.516
     - 2.878
     - 3.764
     - 5.093
     - 0.169
     - 17.420
     - 100.0%
   * - share
     - 31.7%
     - 16.5%
     - 21.6%
     - 29.2%
     - 1.0%
     - 100.0%
     -

Register clock pins are the largest class. The CORDIC and the strike rotator
take 58% of the tile's power between them, and in both half the power or
more is in their registers and clock tree.

.. list-table:: Clock tree by unit, without leakage (buffers shared by their clock pins below)
   :header-rows: 1

   * - unit
     - clock gates
     - their power (mW)
     - buffers and inverters
     - their power (mW)
   * - node generator
     - 31
     - 0.012
     - 62.9
     - 0.291
   * - sequencer
     - 0
     - 0.000
     - 29.2
     - 0.418
   * - context register file
     - 144
     - 0.058
     - 651.0
     - 0.462
   * - CORDIC
     - 9
     - 0.015
     - 110.9
     - 1.112
   * - multiply-add
     - 4
     - 0.004
     - 45.1
     - 0.452
   * - strike rotator
     - 8
     - 0.009
     - 80.0
     - 0.625
   * - strike accumulators
     - 17
     - 0.008
     - 70.7
     - 0.074
   * - parameters
     - 55
     - 0.022
     - 87.6
     - 0.178
   * - tile logic
     - 0
     - 0.000
     - 1.5
     - 0.024
   * - total
     - 268
     - 0.128
     - 1139.0
     - 3.636

Clock gates
-----------

The duty is the share of the window's 2,002 cycles in which the gate's output
rose. Reset holds every enable on for 24 cycles, which is 1.2% of the window,
so the gates that sit near 1.3% pass the clock a few times outside reset.
The register file's 144 word gates are grouped in one row, and so are the
other generated gates.

.. list-table:: Clock gates: share of cycles in which each passes the clock
   :header-rows: 1

   * - gate
     - gates
     - registers behind
     - least
     - mean
     - most
   * - ``u_cma.u_addend_gate.u_icg``
     - 1
     - 40
     - 19.0%
     - 19.0%
     - 19.0%
   * - ``u_cma.u_first_gate.u_icg``
     - 1
     - 84
     - 19.0%
     - 19.0%
     - 19.0%
   * - ``u_cma.u_operand_gate.u_icg``
     - 1
     - 115
     - 28.6%
     - 28.6%
     - 28.6%
   * - ``u_cma.u_result_gate.u_icg``
     - 1
     - 40
     - 19.0%
     - 19.0%
     - 19.0%
   * - ``u_cordic.gen_gate[*].u_gate.u_icg``
     - 7
     - 2429
     - 62.2%
     - 62.2%
     - 62.2%
   * - ``u_cordic.u_gate_back.u_icg``
     - 1
     - 120
     - 50.2%
     - 50.2%
     - 50.2%
   * - ``u_cordic.u_gate_front.u_icg``
     - 1
     - 356
     - 57.4%
     - 57.4%
     - 57.4%
   * - ``u_ctx_rf.gen_context[*].gen_word[*].u_gate.u_icg``
     - 144
     - 5760
     - 1.3%
     - 1.4%
     - 1.8%
   * - ``u_node_gen.gen_context[*].u_d2s_gate.u_icg``
     - 12
     - 240
     - 1.3%
     - 1.4%
     - 1.5%
   * - ``u_node_gen.gen_context[*].u_lu_gate.u_icg``
     - 12
     - 336
     - 1.3%
     - 1.4%
     - 1.5%
   * - ``u_node_gen.gen_u_entry[*].u_gate.u_icg``
     - 4
     - 208
     - 1.8%
     - 1.8%
     - 1.8%
   * - ``u_node_gen.gen_x_entry[*].u_gate.u_icg``
     - 3
     - 129
     - 1.9%
     - 2.0%
     - 2.1%
   * - ``u_params.gen_constant[*].u_gate.u_icg``
     - 14
     - 280
     - 1.3%
     - 1.3%
     - 1.3%
   * - ``u_params.gen_shadow[*].u_gate.u_icg``
     - 8
     - 303
     - 1.3%
     - 1.3%
     - 1.3%
   * - ``u_params.gen_shadow_strike[*].u_gate.u_icg``
     - 16
     - 464
     - 1.3%
     - 1.3%
     - 1.3%
   * - ``u_params.gen_strike[*].u_gate.u_icg``
     - 16
     - 464
     - 1.5%
     - 1.5%
     - 1.5%
   * - ``u_params.u_start_gate.u_icg``
     - 1
     - 313
     - 1.3%
     - 1.3%
     - 1.3%
   * - ``u_strike_acc.gen_strike[*].u_gate.u_icg``
     - 16
     - 640
     - 3.6%
     - 3.6%
     - 3.6%
   * - ``u_strike_acc.u_send_gate.u_icg``
     - 1
     - 44
     - 3.6%
     - 3.6%
     - 3.6%
   * - ``u_strike_rot.gen_gate[*].u_gate.u_icg``
     - 7
     - 1240
     - 40.5%
     - 40.5%
     - 40.5%
   * - ``u_strike_rot.u_gate_front.u_icg``
     - 1
     - 194
     - 40.5%
     - 40.5%
     - 40.5%

Registers behind no gate
------------------------

1,928 registers are clocked every cycle and draw 2.62 mW, of which 2.40 mW
is their clock pins. The sequencer has no gate at all.

.. list-table:: Registers behind no clock gate
   :header-rows: 1

   * - unit
     - registers
     - ungated
     - their power (mW)
     - of it clock pins (mW)
     - clocked edges per cycle
     - with D equal to Q
   * - node generator
     - 1252
     - 339
     - 0.432
     - 0.424
     - 339.0
     - 99.2%
   * - sequencer
     - 616
     - 616
     - 0.850
     - 0.784
     - 616.0
     - 95.2%
   * - context register file
     - 5760
     - 0
     - 0.000
     - 0.000
     - 0.0
     - -
   * - CORDIC
     - 2905
     - 0
     - 0.000
     - 0.000
     - 0.0
     - -
   * - multiply-add
     - 791
     - 512
     - 0.742
     - 0.623
     - 512.0
     - 90.2%
   * - strike rotator
     - 1781
     - 347
     - 0.438
     - 0.423
     - 347.0
     - 99.3%
   * - strike accumulators
     - 699
     - 15
     - 0.020
     - 0.019
     - 15.0
     - 99.7%
   * - parameters
     - 1898
     - 74
     - 0.096
     - 0.091
     - 74.0
     - 97.4%
   * - tile logic
     - 25
     - 25
     - 0.038
     - 0.032
     - 25.0
     - 89.7%

Registers clocked with D equal to Q
-----------------------------------

A register is clocked with D equal to Q at every rising edge of its clock pin
that does not change its output. The clocked edges per cycle are the sum over
the unit's registers.

.. list-table:: Registers clocked with D equal to Q, by unit
   :header-rows: 1

   * - unit
     - registers
     - clocked edges per cycle
     - per register
     - with D equal to Q
     - clock pins (mW)
   * - node generator
     - 1252
     - 353.4
     - 0.282
     - 99.0%
     - 0.442
   * - sequencer
     - 616
     - 616.0
     - 1.000
     - 95.2%
     - 0.784
   * - context register file
     - 5760
     - 82.5
     - 0.014
     - 96.0%
     - 0.098
   * - CORDIC
     - 2905
     - 1775.1
     - 0.611
     - 70.6%
     - 2.166
   * - multiply-add
     - 791
     - 576.1
     - 0.728
     - 88.1%
     - 0.702
   * - strike rotator
     - 1781
     - 927.2
     - 0.521
     - 78.7%
     - 1.122
   * - strike accumulators
     - 699
     - 39.6
     - 0.057
     - 96.4%
     - 0.049
   * - parameters
     - 1898
     - 99.3
     - 0.052
     - 97.3%
     - 0.122
   * - tile logic
     - 25
     - 25.0
     - 1.000
     - 89.7%
     - 0.032
   * - total
     - 15727
     - 4494.2
     - 0.286
     - 81.5%
     - 5.516

The largest groups by clocked edges (bit indices and generate indices taken
together):

.. list-table:: The 15 register groups with the most clocked edges
   :header-rows: 1

   * - registers
     - bits
     - gated
     - clocked edges per cycle
     - with D equal to Q
     - clock pins (mW)
   * - ``u_cordic.gen_stage[*].u_stage.side_q[*]``
     - 903
     - yes
     - 561.6
     - 73.6%
     - 0.694
   * - ``u_cordic.gen_stage[*].u_stage.x_q[*]``
     - 420
     - yes
     - 261.2
     - 68.4%
     - 0.313
   * - ``u_cordic.gen_stage[*].u_stage.y_q[*]``
     - 420
     - yes
     - 261.2
     - 65.9%
     - 0.312
   * - ``u_cordic.gen_stage[*].u_stage.z_q[*]``
     - 378
     - yes
     - 235.1
     - 67.9%
     - 0.284
   * - ``u_strike_rot.gen_rotation[*].u_stage.x_q[*]``
     - 420
     - yes
     - 169.9
     - 68.3%
     - 0.206
   * - ``u_strike_rot.gen_rotation[*].u_stage.y_q[*]``
     - 381
     - yes
     - 154.2
     - 68.5%
     - 0.187
   * - ``u_seq.pending_q[*][*]``
     - 144
     - no
     - 144.0
     - 99.5%
     - 0.189
   * - ``u_seq.older_q[*]``
     - 132
     - no
     - 132.0
     - 99.9%
     - 0.163
   * - ``u_strike_rot.gen_rotation[*].u_stage.z_q[*]``
     - 292
     - yes
     - 118.1
     - 53.0%
     - 0.139
   * - ``u_strike_rot.entry_uf_q[*][*]``
     - 100
     - no
     - 100.0
     - 99.9%
     - 0.122
   * - ``u_ctx_rf.gen_context[*].gen_word[*].word_q[*]``
     - 5760
     - yes
     - 82.5
     - 96.0%
     - 0.098
   * - ``u_cma.ii_q[*]``
     - 82
     - no
     - 82.0
     - 93.4%
     - 0.101
   * - ``u_cma.ir_q[*]``
     - 82
     - no
     - 82.0
     - 90.4%
     - 0.099
   * - ``u_cma.ri_q[*]``
     - 82
     - no
     - 82.0
     - 90.4%
     - 0.100
   * - ``u_cma.rr_q[*]``
     - 82
     - no
     - 82.0
     - 90.0%
     - 0.098

Findings
--------

* 81.5% of the tile's 4,494 clocked edges a cycle load an unchanged value.
  In the CORDIC the stage gates pass the clock in 62% of cycles, but 70.6% of
  those edges leave the register as it was (``side_q`` 73.6%, ``x_q`` 68.4%).
  The strike rotator is gated at 40.5% and loads unchanged values at 78.7%.
* The ungated registers of the sequencer (616), the multiply-add (512, among
  them the 82-bit ``rr_q``, ``ri_q``, ``ir_q`` and ``ii_q``), the strike
  rotator's ``entry_uf_q`` and the node generator are clocked every cycle with
  D equal to Q in 90% to 99.9% of edges.
* The register file's clock pins draw only 0.10 mW, but its register data
  draws 0.68 mW: the D pins of its 5,760 registers see 1,247 transitions a
  cycle, while their outputs change 3.3 times a cycle. The write data reaches
  every word whether or not the word is written. The parameters (D 152 against
  Q 2.7 a cycle) and the strike accumulators (60 against 1.4) show the same.
* The clock gates themselves draw 0.13 mW. The clock tree's 3.64 mW is in its
  buffers and inverters, 1.09 mW of it in buffers that feed several units.

Commands
--------

From an empty ``build/`` at commit 8bd8024, on four threads::

    make final-tile NUM_CORES=4
    signoff run signoff/cfp_tile.toml --only power -j 4 --out build/signoff/cfp_tile.power
    make power-breakdown-tile NUM_CORES=4
    make power-breakdown-tile-bad NUM_CORES=4

The second line is also the first step of ``make power-breakdown-tile``
whenever ``final.def`` is newer than the sign-off's power. The build took
about 3 minutes, the sign-off's power item 430 s, and the breakdown about
2 minutes (the simulation 30 s, the count of the 605 MB VCD about 100 s). The
tables are in ``build/power/cfp_tile/breakdown.rst``, with ``units.tsv``,
``gates.tsv`` and ``checks.txt`` beside it. The script's checks printed::

    power breakdown: window 0 to 1877.41 ns (1877.41 ns, sign-off 1877.41 ns), 2002 cycles of clk_core
    power breakdown: table 17.4197 mW, sign-off power_mw 17.4197 mW (tolerance 0.001 mW)
    power breakdown: groups clock_power_mw 3.8127 (sign-off 3.8127), sequential_power_mw 8.4017 (sign-off 8.4017), combinational_power_mw 5.2053 (sign-off 5.2053)
    power breakdown: session with the simulated activity 17.4606 mW (+0.23%)
    power breakdown: PASS, table in build/power/cfp_tile/breakdown.rst

``make power-breakdown-tile-bad`` gives the script a copy of the sign-off's
instances with the clock root buffer's internal power doubled, and counts cut
at half their length. It fails on both, as it must::

    power breakdown: the table adds up to 17.4364 mW, the sign-off gives 17.4197 mW
    power breakdown: FAIL: 3 checks failed
    power breakdown: FAIL: no counts for net u_ctx_rf._00133_

A missing input fails too (``sign-off report is missing or empty``).

Left out and estimated
----------------------

* The split of shared clock buffers among units (1.09 mW) is an estimate by
  clock pin count. It takes no account of wire length or of where the
  buffers stand.
* The clock pin figure uses the flow's SPEF for slews, not the sign-off's own
  extraction. 88 registers come out below their clock pin alone, by
  0.0006 mW in all. Their data power is left negative, so that the sums hold.
* As in the sign-off, the activity has no cell delays, so glitch power is
  left out. The window includes the 24 reset cycles.
* D equal to Q is counted from output changes. A register whose first value
  is loaded from unknown counts that edge as D equal to Q, which affects at
  most one edge a register.
