Unit guides for the specified floorplan
=======================================

The section Floorplan of the specification puts the tile's context register file across the middle,
with the CORDIC on one side beyond it and the multiply-add and strike rotator on the other, and the
top's egress in the east tail by the price pins. The placer, left free, puts the tile's register file
north-east of the middle and spreads the top's egress along the spine over columns 5 to 7 (P18), or
5 and 6 (P19, runs/top_placed.png). Each arrangement was tried with region guides, as run T17 on the
tile and runs P20 and P21 on the top, with the clock tree script of T16 and P19 (commit a61600d), and
judged at global route against T15 and P18 and the unguided T16 and P19.

Trial
-----

The guides were regions of the layout database that held a unit's cells during global placement only,
and were removed before detailed placement. The placer closes a region to every cell that is not in
it, so each box was sized for its own unit's cells rather than for the whole floorplan region.

* Tile: the register file (6,161 cells) in a band 106.8 um wide and 33.8 um tall across the middle
  (x = 3.9 to 110.6 um, y = 56.4 to 90.2 um), and the multiply-add and strike rotator (16,823 cells)
  in the north-east box (x = 55.1 to 113.5 um, y = 90.2 to 165.5 um), each at 60% of its box. The CORDIC, whose stage registers stand on
  their sites, and the units by the pins were left free.
* Top, first run: the AHB slave, the crossings, the reset synchronizers, the slice control and the
  ingress (1,968 cells) in the west head, and the egress (2,002 cells) in the east tail, each in a
  box 20 um wide between the core edge and the tiles, 72 um tall and centred on the spine, at 50%.
* Top, second run: the egress alone in the east tail, since the first run's worst congestion lay at
  the head.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - layout
     - global route
     - wire length (um)
     - worst congestion
   * - tile T15 (unguided)
     - routed, 104 tracks over on 101 gcell edges, each with free tracks
     - 546,366
     - under 100%
   * - tile T16 (unguided)
     - routed, 90 tracks over on 89 gcell edges, each with free tracks
     - 545,829
     - under 100%
   * - tile T17, guided
     - failed (GRT-0116), 18% of the die above capacity
     - 751,083
     - 165% at (74.1, 53.6) um, the south edge of the register file's band
   * - top P18 (unguided)
     - routed, 725 tracks over on 700 gcell edges, each with free tracks
     - 524,670
     - under 100%
   * - top P19 (unguided)
     - routed, 12,600 tracks over on 10,850 gcell edges, 2 of them without a free track
     - 579,048
     - 141% at (710.2, 165.3) um, in the spine of column 6
   * - top P20, head and tail guided
     - failed (GRT-0116), 1.8% of the die above capacity
     - 842,417
     - 538% at (21.7, 150.5) um, where the head meets the spine
   * - top P21, tail guided
     - failed (GRT-0116), 1.1% of the die above capacity
     - 671,067
     - 523% at (1004.3, 150.5) um, where the tail meets the spine

Neither level routed with the guides, so timing was not compared. The pictures of the guided
placements are runs/tile_placed_guided.png and runs/top_placed_guided.png.

Cause
-----

In the tile, the register file's band cut the die in two. The logic between the units by the pins
and the units in the north, which belongs to no guided unit, was pushed against the band's south edge
(the grey rows under it in the picture), and every read bus and every path north crossed the band
there. The free placement puts the register file beside the multiply-add, which reads it most, and
the strike rotator next to the accumulators that it feeds.

At the top, the head and the tail are 20 um wide and the tiles beside them are closed to the top's
cells up to M6, so a unit in the head or the tail spreads about 35 um above and below the spine. Every
wire between it and the spine then passes the 10 um gap at the corner of the first or last tile
column, and that corner is where both runs overflowed. Along the spine, the egress sits next to the
reduction stages of the columns that feed it, and its output registers stood 201.6 um from the
east edge in P19 (213.3 um in P18).

Outcome
-------

The guides were dropped at both levels, and their scripts are not kept. The section Floorplan of the
specification describes the placement as built.
