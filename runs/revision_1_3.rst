Revision 1.3 runs
=================

Revision 1.3 is revision 1.2 with the configuration crossing's fix
(``runs/crossing_mend.rst``). The tile (T18) is unchanged, and the top (P24)
was built anew from synthesis at commit cf1e2e1. Each level was signed off
by a whole run with the release bars, on the same machine (15 cores, 47 GB),
with the build folder of the session in which the layouts were made::

    signoff run signoff/cfp_tile.toml -j 6 --release
    signoff run signoff/cfp_top.toml -j 4 --release

The runs were made at two commits, and not as one ``make signoff`` from an
empty build. The tile's run came first, so that its report was in place for
the top's levels and power items.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - run
     - commit
     - time (UTC, 2026-12-25)
     - result
   * - tile whole run, T18
     - de84a9d
     - 13:01 to 13:27
     - SIGNOFF PASS, 29 items; faults 6 of 6, goals 3 of 3, record 14 of 14
   * - top whole run, P24
     - 2c188dd
     - 14:26 to 19:21
     - SIGNOFF FAIL: 30 items passed, record failed on one missing figure;
       faults 7 of 7, goals 4 of 4, drc on 742 of 3,708 windows (14,993 s)

The top's commit adds to the tile's the merged testbench runs (twelve where
there were nine), the crossing's timing figures in the documents, the frozen
spine and the recorded figures, none of which the tile's run reads.

The tile's DEF has the hash 7c3658d6…, and its record item found every
figure equal to revision 1.2's recorded ones, so T18 was built again exactly.

The top's record item failed, and only it. Its report reads::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): own_logic_power_mw

own_logic_power_mw is the figure of the formula goal that revision 1.2 added
(power_mw less macro_power_mw). The goals item computes it, and ``make
record-top`` ran the recorded checks without goals, so the figure never
reached ``runs/signoff.csv``. The goal itself passed (10.28 mW against 10.7
mW). ``RECORD_CHECKS`` now includes goals, and ``make record-top`` on P24
recorded the figure (10.278 mW, commit a32c7ee). Every other recorded figure stayed as it was. The whole run was not repeated, because it
takes five hours, so P24 has no whole run that ends in SIGNOFF PASS. Every
other item of it passed: the bench's twelve runs, coverage (99.85% of lines
and 99.88% of branches, the crossing's wait for a busy channel unreached),
mutants (26 of 30 and 16 of 20), gatesim (24 of 24 on both netlists), the
crossings, the RTL and equivalence checks, slack (setup +29.7 ps, hold +9.9
ps), power (188.5 mW), ir, drc, lvs, levels and faults.

Memory
------

Used memory was read every 5 to 10 s. The peak during the top's whole run
was 40.8 GB at 18:40, when the faults item built four testbenches of the whole top, with no swap. The run took 4 h 55 min, most of it in the drc item. CI ran beside it from 15:54 to 16:26 (a fresh clone of 3f10b7a,
nine steps passed in 1,935 s), and the peak then was 40.3 GB at 16:10, with
no swap.

Own checks
----------

Each target of ``make own-checks`` was run on P24 and T18 between 14:58 and
15:30, beside the top's whole run, and each passed.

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

``make handoff`` wrote the 25 views of T18 and P24, and ``make
handoff-check-tile`` passed every part against the tile's whole run.
``make handoff-check-top`` passed every part against the top's whole run (whose DEF hash matches), with a note that the run's verdict is FAIL. The committed ``runs/handoff_manifest.rst`` stays release 1.1's,
the release that the integration notes describe.

Not run
-------

* One ``make signoff`` from an empty build, which a release needs.
* CI on an idle machine.
