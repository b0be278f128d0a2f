Static IR drop under a vectorless model
=======================================

The sign-off command's ir item is the static IR sign-off of both levels. Until commit 21b343a the
project also ran a script of its own (scripts/ir_drop.tcl, removed after that commit), which measured
the same quantity with a harsher model. Its last run was on the layouts T15 (tile) and P18 (top) at
commit 558f5c7. This record keeps its figures, since the model shows where the grid is weakest.

Model
-----

* Corner SS, 0.63 V, with the routed database and its extracted SPEF.
* Every net but the clocks toggles 0.2 times a clock cycle. Every clock net, gated ones included,
  toggles every cycle, so a gated clock's root buffer draws its full current whether or not its unit
  is idle.
* The tile is fed where the top's M7 straps cross its M6 supply pins (5.4 um apart for each rail).
  The top is fed where the chip's grid meets its M9 straps, once a mesh pitch (21.6 um).
* Under this model a tile draws 49.9 mW (internal 33.3, switching 15.9, leakage 0.76), against
  17.6 mW in the sign-off command's power item with the workload's activity at TT. The top's own
  cells draw 29.6 mW, and the die 828 mW with sixteen tiles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - worst drop (mV)
     - worst drop (%)
     - share (%)
   * - tile
     - VDD
     - 12.7
     - 2.016
     - 1
   * - tile
     - VSS
     - 12.5
     - 1.984
     - 1
   * - top
     - VDD
     - 13.5
     - 2.143
     - 2
   * - top
     - VSS
     - 13.3
     - 2.111
     - 2

Both levels together dropped 4.16% (VDD) and 4.10% (VSS) against the 3% that the specification
allows a rail. The sign-off command's ir item on the same layouts read tile 0.39% and top 0.66%
(runs/signoff_cfp_tile.txt and runs/signoff_cfp_top.txt), within the shares.

Hot spots
---------

Every worst spot sat under gated-clock root buffers (BUFx24 in SLVT) placed side by side:

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - instance
     - location (um)
     - voltage (V)
   * - tile
     - VDD
     - clkbuf_0_u_params__0848_ (and _0850_ beside it)
     - (37.1, 44.0)
     - 0.6173
   * - tile
     - VSS
     - clkbuf_0_u_ctx_rf__00101_ (and _00119_ below it)
     - (74.5, 130.7)
     - 0.0125
   * - top
     - VDD
     - clkbuf_0__09803_, column 6 reduction stage
     - (890.8, 163.4)
     - 0.6165
   * - top
     - VSS
     - clkbuf_0__09803_
     - (890.8, 163.1)
     - 0.0133

The model counts a gated root as switching in every cycle, which the workload does not do, so these
figures bound the drop from above. The weakness that they show is the clock tree's, not the grid's:
large root buffers of many gated clocks stand next to each other.
