====
Runs
====

Every layout run so far, all stopped after detailed placement, timed at SS
with the locked uncertainty and 5% OCV, ideal clocks and placement
parasitics (no clock tree yet). Overflow and DRC count belong to routing,
which no run has reached, so those columns are empty; n.r. marks a figure
that the run did not record. Area is the cell area (taps and fill aside) in
the core, in µm², where it was recorded. "edits" are uncommitted steps
between the commits named. The records below give the failing paths, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 9 6 7 5 16 29

   * - run
     - level, RTL
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - change
   * - T1
     - tile, a4a9c52
     - −117.5
     - −19,098
     - −5.3
     - —
     - —
     - 10,632 in 18,063
     - first placement; ripple carry chains
   * - T2
     - tile, 62ca083
     - −115.0
     - −28,089
     - n.r.
     - —
     - —
     - 61,652 cells
     - prefix adder in the CORDIC stages
   * - T3
     - tile, edits
     - −87.2
     - −7,153
     - n.r.
     - —
     - —
     - 64,014 cells
     - carry-save and prefix adders in multipliers
   * - T4
     - tile, edits
     - −54.2
     - −914
     - n.r.
     - —
     - —
     - 63,311 cells
     - Booth multiply-add; front-end decode registered
   * - T5
     - tile, edits
     - −97.2
     - −10,826
     - n.r.
     - —
     - —
     - 62,482 cells
     - read-address copies; synthesis relaxed the tile
   * - T6
     - tile, edits
     - −47.5
     - −1,758
     - n.r.
     - —
     - —
     - 62,544 cells
     - node and queue flags a cycle ahead
   * - T7
     - tile, edits
     - −99.1
     - −7,148
     - n.r.
     - —
     - —
     - 63,471 cells
     - scale term over two cycles; deeper read mux
   * - T8
     - tile, edits
     - −53.6
     - −795
     - n.r.
     - —
     - —
     - 63,735 cells
     - result tags decoded a cycle ahead
   * - T9
     - tile, edits
     - −75.4
     - −4,246
     - n.r.
     - —
     - —
     - 63,087 cells
     - carry-select in the multiply-add sums
   * - T10
     - tile, 9932334
     - −33.1
     - −750.5
     - −6.7
     - —
     - —
     - 64,266 cells
     - angle product a cycle earlier; raw read data
   * - T11
     - tile, 9932334
     - −33.4
     - −754.5
     - −6.7
     - —
     - —
     - 11,193 in 18,972
     - 17-row M6 bands (35.6% of the tracks)
   * - P1
     - top, a4a9c52
     - −345
     - −10,375
     - +25.4
     - —
     - —
     - 5,286 in the spine
     - first placement
   * - P2
     - top, edits
     - −597
     - −3,211
     - n.r.
     - —
     - —
     - —
     - reset exceptions; east synchronizer moved
   * - P3
     - top, edits
     - −275
     - −10,935
     - n.r.
     - —
     - —
     - —
     - one-hot heads; spine-end blockages
   * - P4
     - top, edits
     - −133
     - −4,329
     - n.r.
     - —
     - —
     - —
     - east synchronizer held; 15 reset repeaters
   * - P5
     - top, edits
     - −635
     - n.r.
     - n.r.
     - —
     - —
     - —
     - egress in a region (dropped)
   * - P6
     - top, edits
     - −1,435
     - n.r.
     - n.r.
     - —
     - —
     - —
     - egress in a region (dropped)
   * - P7
     - top, edits
     - −70
     - −1,137
     - n.r.
     - —
     - —
     - —
     - register spreading off
   * - P8
     - top, edits
     - −115
     - −5,043
     - n.r.
     - —
     - —
     - —
     - Booth egress multiplier
   * - P9
     - top, edits
     - −42
     - −202
     - n.r.
     - —
     - —
     - —
     - placement density 0.70; scan end failed
   * - P10
     - top, fbed09f
     - −41.9
     - −202.3
     - +30
     - —
     - —
     - —
     - scan chain end fixed; check passes
   * - P11
     - top, 3248b91
     - −46.4
     - −254.7
     - +33.3
     - —
     - —
     - 5,644 in the spine
     - crossing bounds read again after the scan swap

Records:

* ``tile_adders.rst``: runs T1 to T11.
* ``top_reset_and_egress.rst``: runs P1 to P11.

Pictures: ``tile_placed.png`` (T11) and ``top_placed.png`` (P11), cells
coloured by unit.
