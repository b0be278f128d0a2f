==========================
Configuration crossing P24
==========================

P24 is the top's layout after the configuration crossing (cfp_cfg_cdc) was
rewritten, on the views of tile T18, whose RTL and layout did not change.

Causes and fixes
================

A COMMIT written right after a STATUS read of CFG_PENDING = 0 could meet the
return phase of the handshake that had just ended. The crossing counted that
phase as busy but did not show it in CFG_PENDING, so the COMMIT waited and
then copied the staged registers as they stood later, after writes that
followed it. The grid pair now crosses over two four-phase request channels
used in turn, so a new request starts as soon as the previous one is
acknowledged. A COMMIT that finds CFG_PENDING at 0 sends the pair staged at
its write, captured in the committed pair if it must wait.

A fabric reset rewrote the held pair at its first clk_fabric edge while the
core could still load the request that the reset had dropped, so the core
could capture part of each pair. After both resets the core could also take
that request and price slices with it. The held pair now has no reset and
changes only as a request starts. The core loads nothing while it sees the
fabric in reset, through a new synchronizer of the fabric's reset level, nor
in the cycle after its own reset.

A core reset cleared the slice and price counts in one cycle, so their Gray
words changed in several bits at once, and a fabric read could decode a
count that the core never held. The Gray words are now cleared one bit a
cycle from the top, which passes through smaller counts only.

Tests
=====

Each test was written from the interface description against the crossing
before the fix (commit 33f2499) and failed there. It passes on the fixed
crossing (commit d33e5c9 and later).

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - test
     - before the fix
     - after
   * - COMMIT behind a read of 0, ``+test=crossing +period_ns=5``
     - CFG_PENDING still 1 in a STATUS read 37.518 ns after the COMMIT,
       beyond 6 clk_fabric plus 4 clk_core cycles (35.007 ns), and the
       slice priced with (16, 0x080D91)
     - passes, also in the sign-off's bench
   * - both resets, ``+test=reset_race``
     - slice_ready 1 while rst_fabric_n is asserted, 3.912 ns after rst_core_n
       rose, and the slice priced with (16, 0x104A4A)
     - passes, also in the sign-off's bench
   * - held pair check, ``+test=commit_cut``
     - held pair changed from N 32 U 0x2CFECB to N 256 U 0x300000 at
       537.539 ns while the core could still load it (channel 0: request 1,
       synchronizer 11, ack 0); it also fired in the existing reset_fabric run
     - passes in ``make bench-checked`` (every run, Verilator)
   * - Gray check, ``+test=count_reset``
     - slice_gray_q changed in 2 bits, 0x6 to 0x0, at 1436.719 ns
     - passes in ``make bench-checked`` and ``make bench-crossing``

``make crossing-timing`` measures the crossing's figures at eight clock period
pairs (``runs/crossing_timing.rst``), and the interface description states
them in cycles of both clocks.

The gatesim race
================

The top's gatesim item had failed the reset_fabric run on revision 1.2's
netlists. reset_fabric returned at the release of its mid-unload fabric reset,
and the monitor that sets fabric_recovering ran in the same time step, so the
run's wait for the fabric to recover could pass at once. The test_mode fabric
reset then began at the very instant of the release, a high pulse of zero
width on rst_fabric_n, whose outcome in the netlist simulation depended on the
order of events. The run now waits for a clk_fabric edge first. The gatesim
item then passed every run on both netlists from every start (18 runs before
the new runs were added, 24 after, partial runs at commits 8602051 and
8def3df), and its pending row was removed.

Layout
======

The crossing's registers took the top's synthesized netlist from 28,923 to
29,694 cells. The outline then gave the spine one more row (10.80 µm) and the
die 364,886 µm², over the goal of 364,608.0 µm². The spine is now frozen at
release 1.1's 10.53 µm (``flow/cfp_top/floorplan.mk``), which the top's cells
fill to 50.5%, and P24's die is 364,607.9 µm².

.. list-table:: P23 (revision 1.2) and P24, figures recorded by the sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - P23
     - P24
   * - synthesized cells
     - 28,923
     - 29,694
   * - setup slack, worst corner
     - +28.5 ps
     - +29.7 ps
   * - hold slack, worst corner
     - +10.1 ps
     - +9.9 ps
   * - power with the sixteen tiles, TT workload
     - 188.5 mW
     - 188.5 mW
   * - the top's own logic
     - 10.23 mW
     - 10.28 mW
   * - wire length
     - 439,444 µm
     - 422,102 µm
   * - timed endpoints, of which excepted
     - 38,302, 1,220
     - 38,574, 1,356

The figures come from ``make record-top`` on P24 at commit cf1e2e1, a partial
run with the recording flag, committed as 2c188dd. The partial runs of the
first build (spine of 10.80 µm) passed structure, equivalence, crossings,
electrical, slack, the RTL check, constraints, clocks, sdc and exceptions.
The whole sign-off runs are recorded in ``runs/revision_1_3.rst``.
