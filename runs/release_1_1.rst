Release 1.1 run
===============

Release 1.1 is commit a71a481. It was built and signed off by one ``make signoff`` in a fresh clone of
that commit, with an empty build folder, followed by ``make handoff`` and ``make handoff-check`` on the
same build::

    make signoff NUM_CORES=4 SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
    make handoff NUM_CORES=4
    make handoff-check NUM_CORES=4

The machine has 15 cores and 47 GB. The layout flow ran on four threads, the tile's whole sign-off run
with eight jobs and the top's with four.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - step
     - ended (UTC, 2026-12-24)
     - result
   * - start, empty build folder
     - 18:03:42
     -
   * - tile synthesis to GDS
     - 18:06:52
     -
   * - tile whole sign-off run
     - 18:28:52
     - SIGNOFF PASS, 29 items; faults 6 of 6, record 14 of 14
   * - top synthesis to GDS
     - 18:33:36
     -
   * - top whole sign-off run
     - 22:32:06
     - SIGNOFF PASS, 31 items; faults 7 of 7, goals 2 of 2, record 17 of 17, drc on 742 of 3,708
       windows (12,433 s)
   * - ``make own-checks``
     - 22:38:18
     - passed: scan-shift-tile, scan-shift-top, four-state, flat-timing-tile, flat-timing,
       layout-targets-tile, layout-targets-top, reset-assertion-top
   * - ``make handoff``
     - 22:38:51
     - 25 views, ``runs/handoff_manifest.rst``
   * - ``make handoff-check``
     - 22:39:09
     - every part of both levels passes

The whole sequence took 4 h 35 min, of which the top's sign-off run took 3 h 58 min. Its drc item
ran the deck on four windows at a time, about a minute each, and set the time.

The build gave the layouts of release 1.0 again. The tile's final DEF has the hash of release 1.0's
sign-off report (fa0acc32…), and ``make record-tile`` on the same databases wrote a
``runs/signoff.csv`` equal to the committed one. Every figure of both reports equals release 1.0's
except the bench's simulation time (top 20.3 s against 26.0 s, tile 1.3 s against 1.9 s).

Memory
------

The run was held in a memory control group of its own, whose resident and swapped memory was read
every 5 s. Its peak was 39.9 GB at 22:05, when the top's faults check built four testbenches of the
whole top at once, beside the sign-off command's own 9.8 GB. The next highest was 35.7 GB at 18:44,
in the top's bench and coverage builds. No swap was used. With six jobs the faults check builds six
testbenches (7.3 GB each), which ran out of memory in 47 GB on release 1.0, so the top's whole run is
kept at four jobs (``TOP_SIGNOFF_JOBS``).

Hand-off check
--------------

The release commit's hand-off check times the models with the sign-off's port driver and load
(``runs/handoff_scan_out.rst``). On these views it read the tile's scan_out[0] 17.5 ps and the top's
slice_last 27.4 ps off the sign-off's figures, within the allowance. The check of commit e1118ff also
derates the mean clock arrival as the sign-off's reference register is derated. Run on the same
release views, it passes every part, and every compared arc lies within 7 ps of the sign-off (tile
scan_out[0] −5.7 ps, scan_out[3] −6.8 ps; top slice_last −4.0 ps, price_data[57] −4.9 ps,
ahb_hrdata[18] −1.3 ps). ``make handoff-check-bad`` failed both damaged views, as it must.

The sign-off output of both whole runs is in ``signoff_cfp_tile.txt`` and ``signoff_cfp_top.txt``,
with their reports in the ``.json`` files beside them.
