Revision 1.3 runs
=================

Revision 1.3 is revision 1.2 with the configuration crossing's fix
(``runs/crossing_mend.rst``). The tile (T18) is unchanged, and the top (P24)
was built anew from synthesis at commit cf1e2e1. Each level was signed off
by whole runs with the release bars, on the same machine (15 cores, 47 GB)::

    signoff run signoff/cfp_tile.toml -j 6 --release
    signoff run signoff/cfp_top.toml -j 4 --release

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - run
     - commit
     - time (UTC)
     - result
   * - tile whole run, T18
     - de84a9d
     - 12-25, 13:01 to 13:27
     - SIGNOFF PASS, 29 items; faults 6 of 6, goals 3 of 3, record 14 of 14
   * - top whole run, P24
     - 2c188dd
     - 12-25, 14:26 to 19:21
     - SIGNOFF FAIL: 30 items passed, record failed on one missing figure;
       faults 7 of 7, goals 4 of 4, drc on 742 of 3,708 windows (14,993 s)
   * - top whole run, P24
     - 3f71ce7
     - 12-25, 20:10 to 23:55
     - SIGNOFF PASS, 31 items; faults 7 of 7, goals 4 of 4, record 18 of 18,
       drc on 742 of 3,708 windows again (11,661 s)
   * - tile whole run, T18, in a fresh clone from an empty build
     - 3f71ce7
     - 12-25, 20:39 to 21:02
     - SIGNOFF PASS, 29 items; faults 6 of 6, goals 3 of 3, record 14 of 14

``signoff_cfp_tile_1_3.txt`` and ``signoff_cfp_top_1_3.txt`` hold the output
of each level's last run, with the reports in the ``.json`` files beside
them; the earlier runs' output is in the same files as committed at
3f71ce7.

The first two runs read the build folder of the session in which the
layouts were made. The top's commit 2c188dd adds to the tile's the merged
testbench runs (twelve where there were nine), the crossing's timing
figures in the documents, the frozen spine and the recorded figures, none of
which the tile's run reads.

The first top run's record item failed, and only it. Its report reads::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): own_logic_power_mw

own_logic_power_mw is the figure of the formula goal that revision 1.2 added
(power_mw less macro_power_mw). The goals item computes it, and ``make
record-top`` ran the recorded checks without goals, so the figure never
reached ``runs/signoff.csv``. The goal itself passed (10.28 mW against 10.7
mW). ``RECORD_CHECKS`` now includes goals, and ``make record-top`` on P24
recorded the figure (10.278 mW, commit a32c7ee); every other recorded figure
stayed as it was.

The second top run, at the commit that holds the recorded figure, read the
same build folder, with the tile's report of the run at de84a9d for its
levels and power items. It ended in SIGNOFF PASS with 31 items, in 3 h 45 min
at four jobs, and its figures equal the recorded ones: setup +29.7 ps, hold
+9.9 ps, 188.54 mW (10.278 mW of its own logic), 29,694 synthesized cells,
wire length 422,102 µm, a slice of 673 cycles at an interval of 646. The bench
passed its twelve runs, gatesim 24 of 24 on both netlists, coverage 99.85% of
lines and 99.88% of branches (the crossing's wait for a busy channel
unreached), and mutants caught 26 of 30 and 16 of 20, with the same
survivors as the first run (``signoff_cfp_top_1_3.txt``).

Rebuilt from an empty build
---------------------------

Both layouts were built again at commit 3f71ce7 in a fresh clone with an
empty build folder, by ``make final-top views-top NUM_CORES=4`` (6 min 12 s,
from synthesis of the tile to the top's timing views). They came out
identical to the layouts that the whole runs read: the routed DEFs have the
same hashes (tile 7c3658d6…, top caa1a233…), every timing view has the same
hash, and the GDS files hold the same cells and shapes (klayout's LayoutDiff
found no difference, and the files' records are equal but for the dates in
the library's and each cell's header). The tile's
whole run in that build passed (table above, ``signoff_cfp_tile_1_3.txt``),
and ``make own-checks`` there passed every target in 4 min 53 s, with the
figures below.

Memory
------

Used memory was read every 5 to 10 s. The peak during the first top run
was 40.8 GB at 18:40, when the faults item built four testbenches of the
whole top, with no swap. That run took 4 h 55 min, most of it in the drc
item. CI ran beside it from 15:54 to 16:26 (a fresh clone of 3f10b7a, nine
steps passed in 1,935 s), and the peak then was 40.3 GB at 16:10, with no
swap. The second top run peaked at 40.9 GB at 23:29, again in the faults
item, with the rebuild, the tile's run and the own checks of the fresh clone
beside it before 21:41; its drc item took 11,661 s where the first took
14,993 s on as many windows.

Own checks
----------

Each target of ``make own-checks`` was run on P24 and T18 on 12-25 between
14:58 and 15:30, beside the first top run, and each passed. ``make
own-checks`` in the fresh clone at 3f71ce7 (21:35 to 21:40, beside the second
top run) passed every target again with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``scan-shift-top``, ``scan-shift-tile``
     - 16 chains of 16,269 flip-flops (chain 15: 16,260) and the clk_fabric
       chain of 341, and the tile's 4 chains of 3,930 to 3,931, shifted at
       gate level
   * - ``four-state``
     - no control output unknown after reset (top RTL, tile RTL, routed tile
       netlist)
   * - ``flat-timing``
     - setup +19.1 ps (SS), hold +4.1 ps (FF); between registers +19.1 ps
       and +6.8 ps; across the tile boundary +154.4 ps and +36.8 ps
   * - ``flat-timing-tile``
     - setup +19.1 ps (SS), hold +6.8 ps (FF)
   * - ``layout-targets-top``
     - utilization 88.8%, channels 10.03 µm, SLVT 9.9%, clk_core registers
       570.3 to 633.0 ps at SS (skew 62.7 ps), tile clock pins 351.4 to
       373.2 ps
   * - ``layout-targets-tile``
     - 1,258 bit-slice registers on their sites after routing
   * - ``reset-assertion-top``
     - slack 1,051.2 ps to slice_ready and 634.0 ps to price_valid (limit
       1,875 ps), 983.7 ps and 978.0 ps to the AHB outputs (limit 2,500 ps)

Hand-off
--------

After the first top run, ``make handoff`` wrote the 25 views of T18 and P24,
and ``make handoff-check`` passed every part at both levels, with a note at
the top that the run's verdict was FAIL. After the second top run (00:00 to
00:10 on 12-26), ``make handoff`` and ``make handoff-check`` in the same build
passed all 87 parts at both levels against the two whole runs' reports, with
no note. The committed ``runs/handoff_manifest.rst`` stays release 1.1's, the
release that the integration notes describe: ``make handoff`` writes it
against the release runs' reports, ``runs/signoff_cfp_tile.json`` and
``runs/signoff_cfp_top.json``.

Not run
-------

* One ``make signoff`` from an empty build, which a release needs. Its parts
  were run at 3f71ce7: the layouts, the tile's whole run and the own checks
  in a fresh clone from an empty build, and the top's whole run in the build
  of the layout session, whose layouts are identical.
* CI on an idle machine from this document's runs. The project's CI passed
  commit 3f71ce7 in 1,470 s.
