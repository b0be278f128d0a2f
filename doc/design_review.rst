=============
Design review
=============

The architecture was reviewed against the requirements, before any design
work, by reviewers who had no part in it. Each finding below was shown with a
concrete failing case, and the specification carries the fix. Rows 1 to 11
come from that review. Rows 12 to 15 come from a second review of the
top-level protocol and resets. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - N = 256, 16 strikes, 8 contexts: the strike rotations of the first wave
       queue on the one CORDIC, the second wave starts late, and the slice
       takes about 784 cycles against 720.
     - high
     - Strike rotations run on their own rotator fed by a four-entry strike
       queue. A context is freed when its FIN issues. LOG and EXP re-enter the
       CORDIC without a write-back. NODE_CONTEXTS is chosen within 8 to 12 and
       must reach 684 cycles in the schedule model: 12 give 668 and 11 give
       689, so 12 are chosen.
     - model/cfp_schedule.py; +test=workload
   * - 2
     - Back-to-back slices with one slice of ingress buffering: slice B's last
       beat is taken early, but its nodes start only when slice A's end, so its
       last price comes about 1,275 cycles after its last beat.
     - high
     - Beat 5 of a slice is held until every tile has sent the first unload
       word of the previous slice, so every tile takes the new start word
       within the conversion lead.
     - +test=workload, with slice_valid held high and every slice measured
   * - 3
     - rst_core_n asserted just after an edge during beat 3 with slice_ready
       high: the source retires the beat while the ingress resets, and the
       beat is lost. The same holds for an AHB write under rst_fabric_n.
     - medium
     - slice_ready, price_valid and the AHB acceptance are gated by the
       synchronized reset after the last flip-flop.
     - +test=reset_core, +test=reset_fabric, +test=reset_both
   * - 4
     - price_ready held low fills the price queue. A column drops psum_ready
       while its tiles present strike 9, the tile's registered copy still
       reads 1, and strike 9 is lost.
     - medium
     - A skid buffer at each tile input of a column stage, with psum_ready
       registered on both sides. Its depth was corrected by row 13.
     - +test=stall
   * - 5
     - rst_core_n asserted while accumulators 5 to 15 still hold a slice: the
       clock-gate enables are low in reset, those flip-flops see no edge, and
       the next slice adds onto stale sums.
     - medium
     - Clock-gate enables are forced on during reset. Registers without a
       reset are written before they are read in every slice, and an
       accumulator loads on its slice's first rotation.
     - +test=reset_core in mid-unload followed by a full slice, on RTL and
       netlist
   * - 6
     - At 72 × 108 µm and 57%, the scan flip-flops and the CORDIC adders
       leave about 0.07 µm² for each of the other 20,600 cells, less than an
       AOI22xp5.
     - medium
     - The outline is derived from the kit's cell areas at about
       80 × 120 µm, with the die at about 780 × 260 µm.
     - first synthesis; floorplan check at the first placement
   * - 7
     - A tile above about 30,800 cells at 8 contexts makes "nearest to 30,000"
       pick 7 contexts, and three waves take about 980 cycles.
     - medium
     - NODE_CONTEXTS is chosen only among counts that reach 684 cycles, which
       leaves 12. If the choice leaves the tile off 30,000 cells, the planned size is
       corrected.
     - model/cfp_schedule.py; first synthesis
   * - 8
     - The locked cell ceilings (60,000 and 32,000) let a tile of twice the
       planned size pass the size check.
     - medium
     - None. The ceiling is set at twice each level's estimate because
       synthesis settings alone move the count by half. The project's own size
       report holds the planned 30,000 and 16,000.
     - first synthesis, cell counts recorded in the specification
   * - 9
     - 58 straight columns of 1.35 µm scan flip-flops need 78 µm, more than the
       tile is wide.
     - medium
     - Columns at about 0.45 µm pitch, each stage's registers staggered over
       three rows, about 26 µm wide. Stages run away from the register file
       and return in the pass's back-end cycles.
     - placement report: every scripted register within 1 µm of its site
       after detailed placement and after routing
   * - 10
     - F = 100 and K = 4 · 10³⁶: F·K exceeds the FP32 range, the prefactor is
       infinite and the price is NaN where the true price is about 0.
     - low
     - The prefactor is formed as D · (√F · √K_s)/π, so F·K_s is never
       formed.
     - +test=extreme; model/check_accuracy.py (extreme strikes)
   * - 11
     - The reset synchronizer in the west head drives rst_n about 610 µm to
       column 7 in one cycle, about 0.47 ns of wire.
     - low
     - rst_n is re-registered in each column's spine segment, and the minimum
       reset length counts those stages.
     - sign-off timing of the reset paths; +test=reset_core at the minimum
       length
   * - 12
     - price_ready held low stalls the unload of slice B, and slice C's first
       accumulation loads over B's sums before they leave the tiles.
     - high
     - Beat 5 of a slice is accepted only when the price queue has a place
       reserved for every price of the previous slice.
     - +test=stall
   * - 13
     - With psum_ready registered on both sides, a tile sends two more words
       after the column stage lowers ready, and a two-entry buffer overflows.
     - medium
     - Four entries, psum_ready lowered when the next occupancy reaches two.
       psum_valid marks one new word a cycle and is always captured.
     - +test=stall
   * - 14
     - rst_core_n alone clears the core's N and U while the AHB registers
       still read back the old values, and the next slice runs on the reset
       grid.
     - medium
     - Both lone resets are specified. After either, the handshake restarts,
       the fabric side resends N and U, and slice_ready stays low until the
       core has them.
     - +test=reset_core, +test=reset_fabric, +test=reset_both, and the
       first reset of every other run
   * - 15
     - A write of N followed by a write of U, with slices in flight, leaves it
       undefined which slice uses which grid, and one slice could see a new N
       with the old U.
     - medium
     - N and U move together on a commit write. The pair is sampled with beat
       0 and kept with the slice. STATUS.CFG_PENDING shows when the commit has
       reached clk_core.
     - +test=config

For rows 12 to 15, each fix undone is a fault of the top's sign-off
configuration (``signoff/cfp_top.toml``), with its patch in ``tests/faults/``.
The sign-off faults check applies each patch to a copy of the project, and the
fault counts as caught only when the bench, which passes on the design as it
stands, fails there. Row 14 is undone in three ways: the pair is sent only
after a reset of both domains, slice_ready does not wait for the pair, and the
same with a core reset that clears the core's pair. The cleared pair itself is
never priced, because after a lone core reset the resent pair reaches the core
before slice_ready can rise.

Rows 16 to 24 come from a review of revision 1.2's clock gating (section Clock
gating of the specification and the power targets), made by a reviewer who had
no part in it and read only those sections and the requirements. Row 16's
failing case rests on a fact that the reviewed text did not give, and the
design already had it. The wording faults of rows 21 to 24 were fixed in the
text alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 16
     - If FIN could issue without a CORDIC issue, fin_issue would stay set
       behind a closed issue gate once no candidate was ready, and the strike
       queue would take the same node in every cycle.
     - high, if the case existed
     - None needed in the RTL: lu_issue and fin_issue are picks of the CORDIC
       and d2s_issue a pick of the multiply-add, so cordic_issue or cma_issue
       is set with each of them and opens the gate in the next cycle. The
       specification now says so, and that readiness counts the prologue and
       KLOG candidates.
     - every tile and top run, in which a repeated FIN would add a node twice
       to every price
   * - 17
     - Sixteen tiles at 15.68 mW and the top's own logic at 10.7 mW give
       261.58 mW, above the top's 261.5 mW.
     - low
     - The targets stand as set. The tile's binding figure is its energy,
       29.43 nJ (15.68 mW over the 1,877.4 ns run), and revision 1.2 lies far
       below it, so the top's target is met with room.
     - the power goals of both levels' sign-off
   * - 18
     - A gate's enable is timed at the gate's clock pin, ahead of the clock
       tree below it, so an enable from the sequencer's readiness could fail
       setup at SS.
     - medium
     - The enables use readiness, not the pick. The sign-off times every gate
       enable at its own clock pin at every corner, and the routed tile meets
       them.
     - the slack item of the tile's sign-off
   * - 19
     - u_flight_gate is open in nearly every cycle of the workload, so it
       saves nothing and costs a gate.
     - low
     - Measured: the flight gate is open in 79% and the issue gate in 56% of
       the workload's cycles, so both still remove edges from 83 and 115
       registers for one gate each. They stay.
     - the record Power of the tile by unit, revision 1.2 (gate duties)
   * - 20
     - The node generator's lane counters and flags, about 45 bits, stay on
       the free-running clock though a lane works in a few cycles of forty.
     - low
     - Left ungated. At about 1.2 uW a clocked register, they cost about
       0.05 mW, less than their share of a gate and its enable logic repays
       in this revision.
     - the record Power of the tile by unit, revision 1.2 (register
       clock edges)
   * - 21
     - The register file's text said that every word loads 0 in reset and
       that no word has a reset value.
     - clarity
     - Reworded: the words have no reset, load whatever the masked write data
       holds while their gates are open in reset, and are undefined until
       written.
     - make four-state-tile
   * - 22
     - The sequencer's text said that its gates change no register's contents,
       then named two that change, and that a waiting candidate opens its
       gates for one cycle.
     - clarity
     - Reworded: the word hits are the stated exception, and a waiting
       candidate keeps its gates open in every cycle that it waits.
     - text only
   * - 23
     - The enables were said to be registered valid bits with at most a few
       more bits, while the capture gate takes the sequencer's issue and the
       queue gate ORs four events, and r, start and fin_valid were undefined
       in the rotator's text.
     - clarity
     - Reworded: the enables are registered valid bits or shallow logic on
       registered bits, with the sequencer's readiness as the one exception,
       and the sign-off times each one. The rotator's events are named with
       their signals.
     - text only
   * - 24
     - The enables were written with rst_n while the tile's gates are driven
       from its reset register, and two gates share the name u_product_gate.
     - clarity
     - The text names reset_n_q as the source of every unit's rst_n. The two
       gates differ by their unit (u_cma.u_product_gate,
       u_node_gen.u_product_gate), and no script finds a gate by its
       instance name alone.
     - text only
