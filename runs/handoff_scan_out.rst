Tile model at scan_out[0]
=========================

The hand-off check times each level's SS Liberty model in a wrapper and compares the slack at the ports
that the sign-off's slack report names. On the views of release 1.0 (tile T16) the tile's model read
scan_out[0] in func mode at 241.8 ps of setup slack, where the sign-off of the routed tile gives
207.0 ps. That is 34.8 ps optimistic against the 30 ps allowed, and ``make handoff-check`` failed.

The path was taken apart on both sides on the views rebuilt from commit 7a54dbe, whose tile databases
are identical to T16's. The sign-off side is a timing session of the routed tile with
``constraints/cfp_tile.func.sdc``, its SPEF and the SS libraries, which gives 203.2 ps. The sign-off's
own run reported 207.0 ps, and the check compares with that figure. The model side is the check's
own session (``build/handoff_check/cfp_tile_liberty_SS_paths.rpt``).

Cause
-----

The launching register is u_strike_rot's y_q[10] of rotation 12, and the port is driven by
scan_out_buffer_0, a BUFx2 that the scan step adds. The model's arc from clk_core to scan_out[0] is
a table over the clock pin's slew and the port's load. The sign-off's SDC drives every input with a
BUFx2 and loads every output with 10 fF. The check set neither, so it read the arc at the pin's own
0.22 fF and at a clock slew of 0. The weak output buffer makes that load worth 35 ps on this port.

The model itself agrees with the routed tile. It is written without derates and without the clock
port's driver. At 10 fF its arc reads 447.8 ps, and the same session of the routed tile without
derates gives 448.2 ps. With the check's 5% derate and the sign-off's driver, the model's arrival is
486.2 ps against the sign-off's 486.3 ps.

.. list-table:: Setup at scan_out[0], func mode, SS (ps)
   :header-rows: 1

   * - step
     - sign-off (routed tile)
     - model, check of 1.0
     - model, check now
   * - clock port driver (BUFx2)
     - 9.8
     - none (slew 0)
     - 9.2
   * - tree to the register's clock pin
     - 240.8
     - in the arc
     - in the arc
   * - clock to QN (SDFHx1)
     - 139.0
     - in the arc
     - in the arc
   * - wire, scan_out_buffer_0 at 10.2 fF, wire
     - 96.7
     - in the arc (at 0.22 fF)
     - in the arc (at 10.22 fF)
   * - model arc, derated
     -
     - 433.9
     - 476.9
   * - arrival
     - 486.3
     - 433.9
     - 486.2
   * - clock arrival that the 470 ps budget counts from
     - 250.0 (reference register, late)
     - 236.2 (mean)
     - 248.0 (mean, late)
   * - required: 937.5 − 28 uncertainty − 470 budget + that arrival
     - 689.5
     - 675.7
     - 687.5
   * - slack
     - 203.2 (sign-off's run: 207.0)
     - 241.8
     - 201.3
   * - against the sign-off's 207.0
     -
     - +34.8
     - −5.7

A second difference lay on the capture side. The sign-off's SDC counts each budget from a reference
register chosen by ``at_mean_arrival``, and its arrival is derated like any clock path, late in setup
and early in hold (249.97 ps here, 5% over its underated 238.07 ps). The check counted from the
sign-off's mean arrival (236.2 ps), which lies midway between early and late. This made the check
pessimistic at outputs in setup and optimistic at inputs in setup, where the top's slice_last read
27.4 ps optimistic. The remaining 5.7 ps are the difference between the reference register and the
mean, and between this session and the sign-off's own run.

Fix
---

Both causes lie in the check, so the views, the top's synthesis and its layout are unchanged. The
check now takes each port's driver and load from the ``[[timing.port]]`` entries of the sign-off's
configuration (BUFx2_ASAP7_75t_R and 10 fF at both levels), derates the mean clock arrival by the
same 5% as the clock paths (late for max checks, early for min checks), and writes each compared
path to ``LEVEL_liberty_SS_paths.rpt``. The driver and load came first (commit 1a34123), and the
release 1.1 run's views were read back with that check. The derated arrival followed, and the same
views were read back again.

.. list-table:: Model against sign-off at the compared ports (ps, model minus sign-off)
   :header-rows: 1

   * - port and check
     - check of 1.0
     - with the port driver and load
     - and the derated arrival
   * - tile scan_out[0], output setup
     - +34.8
     - −17.5
     - −5.7
   * - tile scan_out[3], output hold
     - −61.5
     - −18.6
     - −6.8
   * - top slice_last, input setup
     - +27.4
     - +27.4
     - −4.0
   * - top price_data[57], output setup
     - +3.6
     - −36.3
     - −4.9
   * - top ahb_hrdata[18], output hold
     - −38.4
     - −5.4
     - −1.3

Every compared arc of both models now lies within 7 ps of the sign-off, on the pessimistic side. The
allowance stays at +30/−70 ps.

Path reports
------------

Sign-off side, the routed tile (clock path to the launching register shortened)::

   Fanout     Cap    Slew   Delay    Time   Description
        1    2.52   24.41    9.82    9.82 ^ clk_core (in)
                    24.41    0.00    9.82 ^ clkbuf_0_clk_core/A (BUFx24_ASAP7_75t_SL)
                    ...
       28   16.45   29.99   35.65  249.55 ^ clkbuf_leaf_0_u_strike_rot__1751_/Y (BUFx8_ASAP7_75t_SL)
                    30.11    1.08  250.63 ^ u_strike_rot.gen_rotation[12].u_stage.y_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    7.76  131.14  138.98  389.61 ^ u_strike_rot.gen_rotation[12].u_stage.y_q[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                   131.89    5.80  395.41 ^ scan_out_buffer_0/A (BUFx2_ASAP7_75t_R)
        1   10.22   83.36   89.71  485.11 ^ scan_out_buffer_0/Y (BUFx2_ASAP7_75t_R)
                    83.41    1.21  486.32 ^ scan_out[0] (out)
                                   486.32   data arrival time
                    ...
                    31.00    0.91 1187.47 ^ u_cma.ir_q[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -28.00 1159.47   clock uncertainty
                          -470.00  689.47   output external delay
                                   203.15   slack (MET)

Model side, the check of release 1.0::

       Cap    Slew   Delay    Time   Description
      2.52    0.00    0.00    0.00 ^ clk_core (in)
      0.22   14.04  433.92  433.92 ^ u_block/scan_out[0] (cfp_tile)
                            433.92   data arrival time
                    937.50  937.50   clock clk_core (rise edge)
                    -28.00  909.50   clock uncertainty
                   -233.80  675.70   output external delay
                            241.78   slack (MET)

Model side, the check now::

       Cap    Slew   Delay    Time   Description
      2.52   24.06    9.23    9.23 ^ clk_core (in)
     10.22   83.00  476.94  486.17 ^ u_block/scan_out[0] (cfp_tile)
                            486.17   data arrival time
                    937.50  937.50   clock clk_core (rise edge)
                    -28.00  909.50   clock uncertainty
                   -221.99  687.51   output external delay
                            201.34   slack (MET)
