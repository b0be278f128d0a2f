=============================
Configuration crossing timing
=============================

The configuration crossing of cfp_top was rewritten with two request
channels used in turn, a held pair without reset, and Gray words that are
cleared a bit a cycle. The interface description stated its figures in
clk_fabric cycles alone, which holds only while clk_core is the faster clock.
``make crossing-timing`` measures them on the RTL at eight period pairs, with
clk_core's phase moved at random before every trial (seed 1), and holds each
to a limit in cycles of both clocks. Every run passed:

.. code-block:: text

    FIGURE kept COMMIT, write to CFG_PENDING read 0: at most 20.000 ns (234 samples),
      limit 6 clk_core + 7 clk_fabric = 23.125 ns
    FIGURE rst_core_n asserted to STATUS read CFG_VALID 0, CFG_PENDING 1: at most 8.040 ns (80 samples),
      limit 2 clk_core + 3 clk_fabric = 9.375 ns
    PASS

Worst case of each figure in ns, by (clk_core, clk_fabric) period in ns. The
resend rows are measured from the end of the reset, the later end where both
were asserted.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - figure
     - 0.9375, 2.5
     - 2.5, 2.5
     - 5, 2.5
     - 10, 2.5
     - 10, 4
     - 10, 10
     - 0.9375, 10
     - 2.5, 0.9375
   * - COMMIT with CFG_PENDING at 0, to CFG_PENDING read 0
     - 12.50
     - 15.00
     - 22.50
     - 37.50
     - 44.00
     - 60.00
     - 40.00
     - 10.31
   * - kept COMMIT, to CFG_PENDING read 0
     - 20.00
     - 27.50
     - 40.00
     - 65.00
     - 80.00
     - 110.00
     - 70.00
     - 19.69
   * - four COMMITs back to back, from the first
     - 22.50
     - 30.00
     - 42.50
     - 67.50
     - 84.00
     - 120.00
     - 80.00
     - 20.62
   * - resend after rst_core_n
     - 11.02
     - 16.43
     - 26.75
     - 46.80
     - 49.58
     - 69.23
     - 33.17
     - 12.48
   * - resend after rst_fabric_n
     - 20.00
     - 22.50
     - 29.89
     - 44.90
     - 55.60
     - 90.00
     - 69.85
     - 13.04
   * - resend after both
     - 19.88
     - 22.49
     - 29.98
     - 47.15
     - 55.16
     - 89.97
     - 69.63
     - 13.12
   * - slice_ready after a reset with rst_core_n
     - 14.45
     - 21.99
     - 34.69
     - 59.91
     - 64.96
     - 88.87
     - 44.13
     - 16.10
   * - resend with a COMMIT written in the reset
     - 22.40
     - 31.56
     - 47.44
     - 76.68
     - 91.31
     - 128.66
     - 73.44
     - 22.73
   * - rst_core_n to CFG_VALID 0, CFG_PENDING 1
     - 8.04
     - 9.66
     - 12.38
     - 16.73
     - 21.31
     - 39.23
     - 30.33
     - 4.92
   * - framing beat before rst_fabric_n that sets ERROR after it
     - 6.04
     - 9.01
     - 14.22
     - 15.51
     - 27.71
     - 36.04
     - 29.04
     - 6.21
   * - rst_fabric_n to the last pair the core takes
     - 1.82
     - 4.83
     - 9.90
     - 18.95
     - 17.79
     - 19.62
     - 1.86
     - 4.70
   * - rst_core_n to SLICE_COUNT and PRICE_COUNT read 0
     - 40.54
     - 92.16
     - 174.88
     - 339.23
     - 345.31
     - 369.23
     - 70.33
     - 86.08

Of the COMMITs written with CFG_PENDING at 0, 40 to 58 at each pair (40 of
194 at the nominal clocks) met an acknowledge of the previous handshake still
up, which the bench requires at least once.

For each figure the stated limit is the smallest pair of cycle counts that
covers every column. Where the measured worst case sits on a cycle boundary
of clk_core (the window after rst_core_n at 1 clk_core plus 3 clk_fabric,
the counters at 33 plus 4, the pair taken after rst_fabric_n just under 2
clk_core), the statement adds one clk_core cycle, because in the netlist
the reset input reaches the synchronizers through gates that the RTL does not
model.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - statement
     - before
     - after
   * - COMMIT with CFG_PENDING at 0
     - 6 clk_fabric + 4 clk_core
     - unchanged, met at every pair
   * - kept COMMIT, from its write
     - not stated
     - 7 clk_fabric + 6 clk_core
   * - resend, from the end of the reset
     - not stated
     - 5 clk_core + 7 clk_fabric
   * - resend with a kept COMMIT
     - not stated
     - 7 clk_core + 7 clk_fabric
   * - rst_core_n to CFG_VALID 0, CFG_PENDING 1
     - 4 clk_fabric (16.73 ns against 10 ns at 10, 2.5)
     - 2 clk_core + 3 clk_fabric
   * - rst_core_n to counters 0
     - not stated
     - 34 clk_core + 4 clk_fabric
   * - error window before rst_fabric_n
     - 4 clk_fabric (27.71 ns against 16 ns at 10, 4)
     - 2 clk_core + 3 clk_fabric
   * - pair taken after rst_fabric_n
     - the COMMIT is lost
     - lost unless taken within 3 clk_core

The last run of the target lowers the kept COMMIT's limit by one clk_fabric
cycle and fails as it must:

.. code-block:: text

    ERROR 241585.300 ns: kept COMMIT, write to CFG_PENDING read 0: 70.000 ns, above its limit of 65.625 ns

Not covered: gate-level netlists, INPUT_INVALID in the error window (only
FRAMING beats were swept, and STRIKES is flagged at the same edge), and a
COMMIT written after a reset ends while its resend is still pending, which
the kept COMMIT's statement leaves out. clk_fabric at 0.9375 ns passes every
figure, but the slave is timed only at 2.5 ns, so the func range starts there.
