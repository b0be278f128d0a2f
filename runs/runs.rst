====
Runs
====

Every layout run, timed at SS with the locked uncertainty and 5% OCV. Runs
T1 to T11 and P1 to P11 stopped after detailed placement and were timed with
ideal clocks and placement parasitics. The routed runs give the flow's slack
with propagated clocks: at global routing for T12 and T13, after the clock
tree for P12, from the extracted layout ahead of the last repair stage for T14,
T15 and P14 to P18, and from the sign-off command's slack check for P13. Overflow is the
count of routing-grid edges over the global router's adjusted capacity at its
end, with free tracks left unless the row says otherwise; DRC is the detailed router's count at
its end. n.r. marks a figure that the run did not record. Area is the cell
area (taps and fill aside) in µm², or its share of the core. "edits" are
uncommitted steps between the commits named. The records below give the
failing paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 13 9 8 9 6 6 5 14 24

   * - run
     - level, RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - change
   * - T1
     - tile, a4a9c52
     - placement
     - −117.5
     - −19,098
     - −5.3
     - —
     - —
     - 10,632 in 18,063
     - first placement; ripple carry chains
   * - T2
     - tile, 62ca083
     - placement
     - −115.0
     - −28,089
     - n.r.
     - —
     - —
     - 61,652 cells
     - prefix adder in the CORDIC stages
   * - T3
     - tile, edits
     - placement
     - −87.2
     - −7,153
     - n.r.
     - —
     - —
     - 64,014 cells
     - carry-save and prefix adders in multipliers
   * - T4
     - tile, edits
     - placement
     - −54.2
     - −914
     - n.r.
     - —
     - —
     - 63,311 cells
     - Booth multiply-add; front-end decode registered
   * - T5
     - tile, edits
     - placement
     - −97.2
     - −10,826
     - n.r.
     - —
     - —
     - 62,482 cells
     - read-address copies; synthesis relaxed the tile
   * - T6
     - tile, edits
     - placement
     - −47.5
     - −1,758
     - n.r.
     - —
     - —
     - 62,544 cells
     - node and queue flags a cycle ahead
   * - T7
     - tile, edits
     - placement
     - −99.1
     - −7,148
     - n.r.
     - —
     - —
     - 63,471 cells
     - scale term over two cycles; deeper read mux
   * - T8
     - tile, edits
     - placement
     - −53.6
     - −795
     - n.r.
     - —
     - —
     - 63,735 cells
     - result tags decoded a cycle ahead
   * - T9
     - tile, edits
     - placement
     - −75.4
     - −4,246
     - n.r.
     - —
     - —
     - 63,087 cells
     - carry-select in the multiply-add sums
   * - T10
     - tile, 9932334
     - placement
     - −33.1
     - −750.5
     - −6.7
     - —
     - —
     - 64,266 cells
     - angle product a cycle earlier; raw read data
   * - T11
     - tile, 9932334
     - placement
     - −33.4
     - −754.5
     - −6.7
     - —
     - —
     - 11,193 in 18,972
     - 17-row M6 bands (35.6% of the tracks)
   * - P1
     - top, a4a9c52
     - placement
     - −345
     - −10,375
     - +25.4
     - —
     - —
     - 5,286 in the spine
     - first placement
   * - P2
     - top, edits
     - placement
     - −597
     - −3,211
     - n.r.
     - —
     - —
     - —
     - reset exceptions; east synchronizer moved
   * - P3
     - top, edits
     - placement
     - −275
     - −10,935
     - n.r.
     - —
     - —
     - —
     - one-hot heads; spine-end blockages
   * - P4
     - top, edits
     - placement
     - −133
     - −4,329
     - n.r.
     - —
     - —
     - —
     - east synchronizer held; 15 reset repeaters
   * - P5
     - top, edits
     - placement
     - −635
     - n.r.
     - n.r.
     - —
     - —
     - —
     - egress in a region (dropped)
   * - P6
     - top, edits
     - placement
     - −1,435
     - n.r.
     - n.r.
     - —
     - —
     - —
     - egress in a region (dropped)
   * - P7
     - top, edits
     - placement
     - −70
     - −1,137
     - n.r.
     - —
     - —
     - —
     - register spreading off
   * - P8
     - top, edits
     - placement
     - −115
     - −5,043
     - n.r.
     - —
     - —
     - —
     - Booth egress multiplier
   * - P9
     - top, edits
     - placement
     - −42
     - −202
     - n.r.
     - —
     - —
     - —
     - placement density 0.70; scan end failed
   * - P10
     - top, fbed09f
     - placement
     - −41.9
     - −202.3
     - +30
     - —
     - —
     - —
     - scan chain end fixed; check passes
   * - P11
     - top, 3248b91
     - placement
     - −46.4
     - −254.7
     - +33.3
     - —
     - —
     - 5,644 in the spine
     - crossing bounds read again after the scan swap
   * - T12
     - tile, ce79937
     - GDS
     - +10.1
     - 0.0
     - +10.0
     - 3
     - 0
     - 11,764
     - clock tree, routing, GDS; sign-off slack met
   * - T13
     - tile, 23536e9
     - GDS
     - +10.9
     - 0.0
     - +10.0
     - 2
     - 0
     - n.r.
     - scan outputs buffered; second whole sign-off run
   * - T14
     - tile, 322a9d0
     - GDS
     - +17.4
     - 0.0
     - +5.7
     - 2
     - 0
     - 11,691
     - clock tree in SLVT buffers, 229 to 258 ps; last repair stage finds nothing
   * - P12
     - top, ce79937
     - global route
     - +14.8
     - 0.0
     - n.r.
     - —
     - —
     - —
     - stopped: no access point on 1,040 tile pins
   * - P13
     - top, ce79937
     - GDS
     - −4.4
     - −15.4
     - −71.1
     - n.r.
     - 0
     - n.r.
     - routed; slice inputs miss hold at every corner
   * - P14
     - top, 322a9d0
     - GDS
     - +26.9
     - 0.0
     - +8.1
     - 234
     - 0
     - 6,733 in the spine
     - clock trees in SLVT buffers, 340 to 600 ps; sign-off slack met
   * - T15
     - tile, 023366c
     - GDS
     - +17.9
     - 0.0
     - +4.8
     - 101
     - 0
     - 11,714
     - first node's product in carry-save rows; RTL freeze
   * - P15
     - top, dec63ab
     - GDS
     - −4.9
     - −4.9
     - +8.1
     - 0
     - 0
     - 7,162 in the spine
     - on T15; top flip-flops behind each tile's chain; the last repair stage reroutes 395 nets; sign-off setup +6.1, hold +9.5
   * - P16
     - top, 9254d3c
     - GDS
     - +40.5
     - 0.0
     - +8.2
     - 1,500
     - 0
     - 6,938 in the spine
     - reset bypass as a gate of its own; sign-off crossings pass, three reset bounds match no path
   * - P17
     - top, 75912c0
     - GDS
     - +5.8
     - 0.0
     - +10.3
     - 2
     - 0
     - 6,901 in the spine
     - reset bounds dropped; last repair stage at a 30 ps margin; sign-off setup +12.7, hold +10.1; the 2 overflowing edges had no free track, and detailed routing ended clean
   * - P18
     - top, 3d5c453
     - GDS
     - −7.8
     - −2,455
     - −3.1
     - 1
     - 0
     - 6,880 in the spine
     - sink clusters of 30 and 60 µm in the top's tree; 490 hold buffers in the last repair stage; sign-off setup +1.6, hold +1.8; the overflowing edge had no free track, and detailed routing ended clean
   * - T16
     - tile, a61600d
     - GDS
     - +17.2
     - 0.0
     - +4.7
     - 89
     - 0
     - n.r.
     - each gated clock's root sized for its sinks (262 of 263 smaller than BUFx24); no last repair needed; sign-off setup +24.5, hold +2.7
   * - T17
     - tile, edits
     - global route
     - —
     - —
     - —
     - failed
     - —
     - —
     - on T16; register file and multiply-add held in their floorplan boxes in global placement; 18% of the die over capacity, 165% at the register file's band
   * - P19
     - top, a61600d
     - GDS
     - −11.3
     - −9,562
     - +0.9
     - 10,850
     - 0
     - n.r.
     - on T16; gated roots sized as in T16 (95 of 95 smaller); 472 cells resized in the last repair stage; sign-off setup +29.8, hold +6.0, but the clocks check failed: the port registers' arrivals spread to 53.2 ps from their mean (limit 46.9 ps); 2 of the overflowing edges had no free track, and detailed routing ended clean
   * - P20
     - top, edits
     - global route
     - —
     - —
     - —
     - failed
     - —
     - —
     - on P19; head units in the west head and the egress in the east tail; 538% where the head meets the spine
   * - P21
     - top, edits
     - global route
     - —
     - —
     - —
     - failed
     - —
     - —
     - on P19; the egress alone in the east tail; 523% where the tail meets the spine
   * - P22
     - top, fa5f51a
     - GDS
     - +18.0
     - −90.6
     - +1.2
     - 10,854
     - 0
     - n.r.
     - on T16; the top's gated roots as the tree builder sized them; 13 cells resized in the last repair stage; sign-off setup +31.0, hold +8.3; 2 of the overflowing edges had no free track, and detailed routing ended clean

Records:

* ``tile_adders.rst``: runs T1 to T11.
* ``top_reset_and_egress.rst``: runs P1 to P11.
* ``first_routing.rst``: runs T12 to T15 and P12 to P15.
* ``reset_crossing.rst``: runs P16 to P18.
* ``floorplan_guides.rst``: runs T17, P20 and P21.
* ``closing.rst``: runs T16, P19 and P22, and the whole sign-off runs of T16 and P22.
* ``handoff_scan_out.rst``: the tile model's arc at scan_out[0] against the sign-off, and the hand-off check's fix.
* ``release_1_1.rst``: the one ``make signoff`` of release 1.1, which built T16 and P22 again.
* ``power_breakdown_1_1.rst``: the tile's power by unit and class on T16's layout, built again at 8bd8024.
* ``power_breakdown_1_2.rst``: the tile's power by unit and class on revision 1.2's layout, against release 1.1's.
* ``crossing_timing.rst``: the configuration crossing's figures on the RTL at eight clock period pairs.
* ``crossing_mend.rst``: run P24, the top after the configuration crossing's fix, and the gatesim race.
* ``revision_1_3.rst``: the whole sign-off runs of T18 and P24.

T15 and P18 were built again at commit 558f5c7, whose RTL change is a
simulator directive: both synthesized netlists are byte-identical to those
before it, the tile's routed DEF has the hash that its sign-off report gave
before (e78bc9e8…), and the project's own checks of the rebuilt top give
P18's figures again. Their sign-off figures are compared with those of T16
and P22 in ``closing.rst``. The whole sign-off runs of T16 and P22 in the release 1.1 run, with the
release bars, are in ``signoff_cfp_tile.txt`` and ``signoff_cfp_top.txt``,
with their reports in ``signoff_cfp_tile.json`` and ``signoff_cfp_top.json``.

T18 and P23 are revision 1.2's layouts, built at commit 0e82d89 with the
gated RTL and the tile's core frozen at T16's size. T18's whole sign-off run
with the release bars passed every item but record, whose figures were then
recorded: setup +26.7 ps, hold +8.0 ps, 11.14 mW and 20.92 nJ in the
workload. P23, on T18's views, recorded setup +28.5 ps, hold +10.1 ps and
188.5 mW (10.23 mW of its own). Of the other items run on it in partial
runs, all passed but gatesim (``README.rst``, Open) and levels, which read
T18's whole run from before its figures were recorded. Its drc passed (6,127 s
at 8 jobs). Their pictures are
``tile_routed_1_2.png`` and ``top_routed_1_2.png``.

P24 is the top after the configuration crossing's fix, built at commit cf1e2e1
on T18's views, with the spine frozen at release 1.1's height so that the die
keeps its goal. It recorded setup +29.7 ps, hold +9.9 ps and 188.5 mW (10.28 mW
of its own). Its whole sign-off run at commit 3f71ce7 ended in SIGNOFF PASS,
as did T18's, and both layouts were built again identically from an empty
build (``revision_1_3.rst``). Its picture is ``top_routed_p24.png``.

Pictures: ``tile_placed.png`` (T16) and ``top_placed.png`` (P22, placed as P19), cells
coloured by unit; ``tile_routed.png`` (T16, M3 to M6) and ``top_routed.png``
(P22, M4 to M7), the metal of the GDS. The guided placements of T17 and P20 are ``tile_placed_guided.png`` and ``top_placed_guided.png``.
