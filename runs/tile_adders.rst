==================================================
Tile placement: carry chains and the issue logic
==================================================

Runs T1 to T11 of ``runs.rst``, tile only, each through detailed placement
with ``make synth-tile place-tile``. The goal was a placed worst setup slack of
−47 ps or better (5% of the period) at SS.

Cause
=====

The first placement (T1) missed by 117.5 ps at 696 endpoints, almost all of
them in the CORDIC and rotator stages. The worst path, from
``placed_ss.rpt`` of T1:

.. code-block:: text

   u_cordic.gen_stage[17].u_stage.vectoring_q  ->  u_cordic.gen_stage[18].u_stage.z_q[16]
     0.0   clock clk_core
    64.1   vectoring_q/QN (SDFHx1_ASAP7_75t_SL)
   206.9   _353_/CON (FAx1_ASAP7_75t_L)      first of 18 full-adder cells in series
   900.5   _442_/CON (FAx1_ASAP7_75t_L)
   984.8   z_q[16]/D                          required 867.3, slack -117.5

Synthesis had mapped each stage's 18- and 20-bit add/subtract to a ripple chain
of FAx1 cells, about 45 ps a bit at SS. The multiply-add sums, the 40-bit
accumulator add and the node generator's products were built the same way.

Fix
===

* ``cfp_add``, a Sklansky prefix adder with a carry input, replaced every wide
  ``+`` on a failing path: the CORDIC and rotator stages (T2), then the
  multiply-add, constant multipliers, accumulator and node generator behind a
  carry-save tree (``cfp_csa_tree``) where several operands meet (T3).
* The multiply-add multiplies with radix-4 Booth rows (``cfp_mul``), and its
  sign and mask move to the first stage (T4).
* Whenever synthesis could not meet its own worst estimate it relaxed every
  path of the tile (T5, T7, T9). That worst path was the sequencer's issue
  decision, so the units now register their result tags and ready flags a
  cycle ahead for it (T6, T8, T10).

Every unit kept its latency. ``make unit-cordic`` and ``make unit-tile`` stayed
bit-exact against the model, and the tile cycle-exact against the schedule
model, after each step.

Result
======

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cells
   * - T1
     - −117.5
     - −19,098
     - 696
     - 60,089
   * - T10
     - −33.1
     - −750.5
     - 52
     - 64,266

What still fails is the register-file read into the multiply-add and CORDIC
operand registers (``u_cma.c_re_q`` −33 ps, ``u_cma.a_ri_q`` −32 ps): address
decode and the 144-word read mux take about 700 ps. One-hot read selects
registered in the sequencer would remove the decode, and are the next change.
T11 repeats T10 with 17-row reserved M6 bands, after 16 rows covered 32.98% of
the tracks in a core that ends partway through a band period; its figures
match T10.

Not checked: the units were not placed in regions, so the register file sits
north-east rather than across the middle of the tile as planned (see the
picture ``tile_placed.png``), and hold is not repaired before the clock tree.
