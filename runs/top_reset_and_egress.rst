=================================================
Top placement: the reset across the die, egress
=================================================

Runs P1 to P11 of ``runs.rst``, the top with the sixteen tiles as macros timed
by the tile's placed views, each through detailed placement with
``make synth-top place-top``.

Cause
=====

P1 missed by 345 ps. The worst paths, from ``placed_ss.rpt`` of P1:

.. code-block:: text

   -345 ps  rst_core_n -> price_valid          (bound 937.5 ps, about 1 mm across the die)
   -254 ps  u_egress_reset_sync -> price_valid
   -182 ps  u_egress.u_term                    (FP32 multiplier, ripple final add)
   -127 ps  scan_in -> reduction stage         (timed in func mode)
    -88 ps  u_reduce_stage 44-bit sums

The core reset enters on the west edge and gates price_valid on the east edge.
No buffering carries it 1 mm inside one core cycle less the output budget, so
the rule that price_valid falls before the next edge could not hold there.

Fix
===

* The interface now lets slice_ready and price_valid fall within two core
  cycles of rst_core_n falling. The ingress and egress enter reset on the same
  internal nets that gate the two ports, so a transfer in that window is one
  they count as made. The constraint is a 1875 ps bound on those paths, with
  its reason beside it.
* The east synchronizer and its gates are held at the price pins through
  global placement, with 15 repeaters on its reset input 70 µm apart.
* In func mode scan_en is 0, so the scan ports are false paths there; shift
  mode times them.
* The egress multiplier uses Booth rows, carry-save compression and one prefix
  adder; the reduction stages a 3:2 compression and a prefix adder. Each unit
  matched its previous version cycle for cycle on random inputs.
* At a placement density of 0.55 the egress spread over about 330 µm of the
  narrow spine (P3 to P7); 0.70 keeps it together (P9). A placement region for
  the egress made it worse (P5, P6) and was dropped.

Result
======

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - P1
     - −345
     - −10,375
     - +25.4
   * - P10
     - −41.9
     - −202.3
     - +30

Six egress endpoints (``integral_launch_q``, −42 ps) and eight ingress ones
(``u_product.high_q``, −27 ps) still fail. From one run to the next the
result moves by up to about 60 ps with where the egress lands.

P1 to P10 used tile views older than the tile's own timing fixes, and the
flow's floorplan step had dropped the crossing bounds when the scan swap
recreated the flip-flops (STA-3294), so those placements did not time the
crossings as the committed constraints bound them. P11 reads the constraints
again after the swap and uses views of the T11 tile: −46.4 ps, TNS −254.7 ps,
hold +33.3 ps.
