Interface
=========

cfp_top prices slices of European calls. A slice arrives as six 128-bit beats on
a valid/ready input, and its prices leave in order on a 64-bit valid/ready
output. Both run on clk_core. Grid size and truncation are set, and status and
errors are read, through a 32-bit AHB-Lite slave on clk_fabric. The two clocks
are asynchronous, and each has its own reset.

This document describes what is seen at the ports and registers of cfp_top.
Everything in it applies to the RTL and to every netlist of the design.

Ports
-----

All ports are active high except the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, 0.9375 ns to 10 ns in func
   * - clk_fabric
     - in
     - 1
     -
     - fabric clock, 2.5 ns to 10 ns in func, asynchronous to clk_core and at
       any ratio to it
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, asserted low
   * - rst_fabric_n
     - in
     - 1
     - async
     - fabric reset, asserted low
   * - slice_valid
     - in
     - 1
     - clk_core
     - slice beat present
   * - slice_ready
     - out
     - 1
     - clk_core
     - slice beat taken when slice_valid is also 1
   * - slice_data
     - in
     - 128
     - clk_core
     - beat contents, four FP32 lanes
   * - slice_last
     - in
     - 1
     - clk_core
     - marks beat 5
   * - slice_tag
     - in
     - 8
     - clk_core
     - slice tag, sampled with beat 0
   * - slice_strikes
     - in
     - 5
     - clk_core
     - number of strikes n (1 to 16), sampled with beat 0
   * - price_valid
     - out
     - 1
     - clk_core
     - price present
   * - price_ready
     - in
     - 1
     - clk_core
     - price taken when price_valid is also 1
   * - price_data
     - out
     - 64
     - clk_core
     - tag, strike index, flags and FP32 price
   * - ahb_hsel
     - in
     - 1
     - clk_fabric
     - slave select
   * - ahb_haddr
     - in
     - 12
     - clk_fabric
     - byte address
   * - ahb_htrans
     - in
     - 2
     - clk_fabric
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - clk_fabric
     - 1 for a write
   * - ahb_hsize
     - in
     - 3
     - clk_fabric
     - transfer size, only 3'b010 (32 bits) is supported
   * - ahb_hburst
     - in
     - 3
     - clk_fabric
     - ignored
   * - ahb_hprot
     - in
     - 4
     - clk_fabric
     - ignored
   * - ahb_hmastlock
     - in
     - 1
     - clk_fabric
     - ignored
   * - ahb_hready
     - in
     - 1
     - clk_fabric
     - bus ready, the address phase is sampled when it is 1
   * - ahb_hwdata
     - in
     - 32
     - clk_fabric
     - write data
   * - ahb_hrdata
     - out
     - 32
     - clk_fabric
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - clk_fabric
     - data phase ends when 1
   * - ahb_hresp
     - out
     - 1
     - clk_fabric
     - 1 for an ERROR response
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - 1 during test, 0 in functional mode
   * - scan_in
     - in
     - 17
     -
     - scan chain inputs
   * - scan_out
     - out
     - 17
     -
     - scan chain outputs

scan_en and test_mode must be held at 0 in functional operation.

Slice input
-----------

A beat is transferred at a rising edge of clk_core where slice_valid and
slice_ready are both 1. slice_ready is driven from a register and does not
depend on slice_valid in the same cycle. slice_valid may rise or fall at any
edge. The inputs are sampled only at a transfer.

A slice is six beats. The lanes are slice_data[31:0] (lane 0), [63:32] (lane 1),
[95:64] (lane 2) and [127:96] (lane 3), and every value is FP32.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Beat
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Also sampled
   * - 0
     - kappa
     - theta
     - sigma
     - rho
     - slice_tag, slice_strikes
   * - 1
     - v0
     - tau
     - F
     - D
     -
   * - 2 to 5
     - K\ :sub:`4(b-2)`
     - K\ :sub:`4(b-2)+1`
     - K\ :sub:`4(b-2)+2`
     - K\ :sub:`4(b-2)+3`
     -

slice_last must be 1 on beat 5 and 0 on beats 0 to 4. Strikes at or above n are
carried but not priced. slice_tag and slice_strikes are ignored on beats 1 to 5.

Beat 1 of a slice waits until the slice before has sent its prefactors, at
most 268 clk_core cycles after that slice's beat 5, and the other beats 0 to 4
are taken within 5 cycles. Beat 5 of a slice with
a valid strike count is held (slice_ready stays 0) until the slice is admitted.
Slice X is admitted when all of the following hold:

1. every tile has begun to unload slice X-1 (its strike accumulators are free
   before the first accumulation of X), or holds no slice;
2. at most 16 prices of earlier slices have not yet been transferred at the
   price output, so the 16-entry price queue has room for every price of slice
   X-1 and its unload never waits for price_ready;
3. the start of slice X-1 has been sent to the tiles at least 24 clk_core
   cycles before.

Condition 2 is the one that can be observed directly: with price_ready held at
0, beat 5 of a slice is never accepted while more than 16 earlier prices are
undelivered. After a core reset none of the conditions waits on an earlier
slice.

The grid pair (N, U) that the core holds is sampled with beat 0, and the slice
keeps it to its last price. See `Grid configuration`_.

Price output
------------

A price is transferred at a rising edge of clk_core where price_valid and
price_ready are both 1. price_valid and price_data come from registers. Once
price_valid is 1, it stays 1 and price_data stays unchanged until the transfer,
except when rst_core_n is asserted. price_ready may change at any edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:56]
     - slice tag
   * - [55:52]
     - strike index s
   * - [51:33]
     - 0
   * - [32]
     - input invalid (the slice had an input that the specification classes as invalid)
   * - [31:0]
     - price C\ :sub:`s`, FP32

Every admitted slice gives exactly n prices, strike 0 to n-1 in that order. The
slices leave in the order in which their beat 5 was accepted. A slice that is
discarded (see `Errors`_) gives no price. The price queue holds 16 prices.
When price_ready is held at 0, the queue fills, the tiles stop unloading, and
later slices wait at beat 5 as set out above. No price is lost or reordered by
a stall of any length at any point of an unload.

Number formats
--------------

The conversion of the FP32 slice inputs to the fixed-point words that are
broadcast to the tiles, the grid step du = U/N, the prefactor, the classes of
invalid inputs and the FP32 arithmetic of the price (rounded to nearest even)
are defined bit for bit in the section Number formats of the specification.
The bit-exact model gives the expected price_data for every slice, and the RTL
matches it in every bit.

Grid configuration
------------------

The grid size N and truncation U are written to GRID_N and TRUNC_U, which are
staged in clk_fabric and do not affect the core. A write of 1 to CTRL.COMMIT
copies the staged pair into a committed pair and sends it to the core by a
request and acknowledge handshake across the clock domains, with the pair held
stable until the acknowledge returns. STATUS.CFG_PENDING reads 1 from the end
of the data phase of the COMMIT write until the acknowledge has returned. With
no handshake in flight and the core out of reset, this takes at most 6
clk_fabric plus 4 clk_core cycles.

The core replaces its pair before it acknowledges. Every slice whose beat 0 is
accepted after a read has returned CFG_PENDING = 0 uses the new pair, and
every slice whose beat 0 was accepted before the COMMIT write uses the old
pair. A slice whose beat 0 is accepted in between uses one of the two, and it
keeps that pair whole (never N from one and U from the other).

After reset the pair is N = 256 and U = 48.0. The core holds slice_ready at 0
until it has received a pair (see `Resets`_).

AHB-Lite slave
--------------

The slave takes a transfer when ahb_hsel is 1, ahb_htrans is NONSEQ or SEQ and
ahb_hready is 1 at a rising edge of clk_fabric. IDLE and BUSY transfers get a
zero-wait OKAY response and have no effect. Every transfer of a burst is
handled as a single one, so ahb_hburst, ahb_hprot and ahb_hmastlock are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Data phase
   * - write, mapped address
     - one cycle, hreadyout = 1, hresp = 0; the register is written at the end
       of the data phase
   * - read, mapped address
     - two cycles: hreadyout = 0 then 1, hresp = 0; hrdata is valid in the
       second cycle and holds the register as it stood at the end of the first
   * - unsupported size or unmapped address
     - two cycles: hreadyout = 0 then 1, hresp = 1 in both; no effect, hrdata
       is undefined

A transfer is unsupported when ahb_hsize is not 3'b010 or ahb_haddr[1:0] is not
0. The mapped addresses are those of the register map below, and every other
address in the 4 KB space is unmapped. Writes to read-only registers are
ignored with an OKAY response. Because a read samples its register one cycle
after its address phase, it always sees the write of the transfer before it.
hrdata is undefined outside the last cycle of a read.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4346_0001
     - design identifier
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] COMMIT: writing 1 commits the staged pair; reads return 0
   * - 0x008
     - STATUS
     - RO
     - see below
     - configuration and activity
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - sticky error flags; writing 1 to a bit clears it
   * - 0x010
     - GRID_N
     - RW
     - 0x0000_0100
     - [8:0] staged grid size N
   * - 0x014
     - TRUNC_U
     - RW
     - 0x0030_0000
     - [21:0] staged truncation U, unsigned with 16 fraction bits
   * - 0x018
     - SLICE_COUNT
     - RO
     - 0
     - slices started, modulo 2\ :sup:`32`
   * - 0x01C
     - PRICE_COUNT
     - RO
     - 0
     - prices transferred at the price output, modulo 2\ :sup:`32`

Unused bits read 0 and are ignored on write.

GRID_N accepts a value v with 16 <= v <= 256 and v a multiple of 16. TRUNC_U
accepts 0 < v < 0x0040_0000 (0 < U < 64). A write of any other value leaves
the register unchanged and sets the matching ERROR bit, and the transfer still
gets an OKAY response. The range is checked on the whole written word, unused
bits included. A read of GRID_N or TRUNC_U returns the staged value,
not the pair that the core holds.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - CFG_PENDING
     - a committed pair is on its way to the core, or a COMMIT waits for the
       handshake in flight (also 1 during the resend after a reset)
   * - 1
     - CFG_VALID
     - the core holds a pair and can take slices
   * - 2
     - BUSY
     - a slice is in the core, from the acceptance of its beat 0 until its last
       price is transferred, or until it is discarded. A slice with a bad
       strike count does not set BUSY.

CFG_VALID, BUSY and the two counters are kept in clk_core and read through
synchronizers. A read shows a change in the core at most 16 clk_core plus 4
clk_fabric cycles after it. SLICE_COUNT counts a slice when its start is sent to
the tiles, at most 8 clk_core cycles after its beat 5 is accepted, and counts no discarded slice.
After a reset of both domains STATUS reads CFG_PENDING = 1, CFG_VALID = 0 and
BUSY = 0 until the first pair has reached the core.

.. list-table:: ERROR
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Set when
   * - 0
     - FRAMING
     - slice_last was 1 on a beat other than beat 5, or 0 on beat 5
   * - 1
     - STRIKES
     - beat 0 was accepted with slice_strikes = 0 or above 16
   * - 2
     - INPUT_INVALID
     - a slice was started with the input-invalid flag
   * - 3
     - GRID_N
     - a write to GRID_N had a value outside its range
   * - 4
     - TRUNC_U
     - a write to TRUNC_U had a value outside its range

Bits 0 to 2 are set from clk_core and reach the register within 32 clk_core
plus 12 clk_fabric cycles of the beat that causes them. Several events in that
time set a bit once. When an event and a write of 1 meet on the same bit at the same edge, the
bit stays set.

Errors
------

Framing is checked on every accepted beat. When slice_last is 1 on a beat 0 to
4, or 0 on beat 5, the slice is discarded and FRAMING is set. The ingress then
drops beats up to and including the next beat with slice_last = 1, counting the
beat that caused the error, and the beat after that is beat 0 of a new slice.
An early slice_last therefore ends the dropped slice on that beat, and a missing
one drops beats until a beat with slice_last arrives. Dropped beats are taken
without waiting for admission. A beat 5 with slice_last = 0 waits for
admission like any beat 5, and the beats dropped after it do not.

A slice whose beat 0 has slice_strikes = 0 or above 16 is taken in full
(beats 1 to 5, checked for framing as usual) and discarded, and STRIKES is set.
Its beat 5 does not wait for admission.

A slice with an invalid input is priced as usual. INPUT_INVALID is set, and
every price of the slice has price_data[32] = 1.

A discarded slice gives no price and is not counted in SLICE_COUNT.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain, so the logic leaves reset 2 or 3 rising edges
after the input rises. The tile columns leave reset up to 8 clk_core cycles
after the head of the spine, which no port can observe. Both clocks must run
while either reset is asserted.

Each reset must be held asserted for at least 24 clk_core cycles and at least 8
clk_fabric cycles, whichever is longer (22.5 ns at the nominal clocks). This
lets the reset pass along the spine to every tile column, and lets each domain
see the other's handshake signals fall before the reset ends.

A port that belongs to a domain in reset takes no transfer. ahb_hreadyout is
forced to 0 as soon as rst_fabric_n is asserted, before any clock edge, and
ahb_hresp is forced to 0. slice_ready and price_valid fall within two clk_core
cycles of rst_core_n falling, without waiting for a clock edge. The ingress and
egress enter reset on the same internal signal that forces these two ports to
0, so a transfer at an edge in that window is handled as if the reset had been
asserted just after it: a beat is lost with its slice, and a price counts as
delivered.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_core_n alone
     - Every slice in the core is lost, including a partly received one, those
       in the tiles and the prices in the queue. No price of a slice accepted
       before the reset appears after it. After the reset the next beat
       accepted is beat 0 of a new slice, so the source must restart a slice
       that it had begun. slice_ready stays 0 until the core has received a
       pair again: the fabric side notices that the core lost its pair and
       resends its committed pair (not the staged values) without a COMMIT.
       SLICE_COUNT and PRICE_COUNT read 0 from 34 clk_core plus 4 clk_fabric
       cycles after the assertion, and BUSY returns to 0. From 2 clk_core
       plus 3 clk_fabric cycles after the assertion until the resend has
       arrived, STATUS reads CFG_VALID = 0 and CFG_PENDING = 1.
       The AHB slave stays available. GRID_N, TRUNC_U and ERROR keep their
       values, and an error event not yet in ERROR when the reset is asserted
       may be lost. A COMMIT written during the core reset is delivered after
       it.
   * - rst_fabric_n alone
     - Every register of the AHB slave returns to its reset value, and a
       COMMIT in flight is abandoned. CFG_VALID, BUSY, SLICE_COUNT and
       PRICE_COUNT go on showing the core's state. After the reset the fabric side resends
       its committed pair, now N = 256 and U = 48.0, and CFG_PENDING reads 1
       until it has arrived. The core keeps its old pair and goes on taking
       slices until the new one arrives, and slices keep the pair that they
       sampled. Slice input and price output see no stall. A transfer whose
       data phase is in progress when the reset is asserted ends after the
       reset with an OKAY response: a write has no effect and a read returns
       0. An error event of the core during the reset, or at most 2 clk_core
       plus 3 clk_fabric cycles before it, may set its ERROR bit after the
       reset ends. The event of FRAMING and STRIKES is the acceptance of the
       beat that causes it.
   * - both
     - Both sets of effects. The core holds slice_ready at 0 until the reset
       pair has arrived, whichever reset ends first.
   * - either or both
     - The resend arrives, and CFG_PENDING returns to 0, at most 5 clk_core
       plus 7 clk_fabric cycles after the reset ends (the later end where
       both are asserted). Where a COMMIT written during the reset is kept,
       this takes one more handshake, at most 7 clk_core plus 7 clk_fabric
       cycles.

The first access after a reset needs no extra delay. An AHB transfer whose
address phase is sampled at the first edge at which ahb_hreadyout is 1 after
rst_fabric_n rises is served normally. The slave samples no address phase
while it is in reset, so the system must not start a transfer to it while its
ahb_hreadyout is 0 after reset (a system that forms ahb_hready from this
slave's ahb_hreadyout meets this by itself). A slice beat held on the input
during a core reset is taken as beat 0 at the first edge at which slice_ready is 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - COMMIT while CFG_PENDING = 1
     - The COMMIT is kept and carried out when the handshake in flight ends.
       It takes the staged pair as it stands then, and CFG_PENDING stays 1
       until its own acknowledge returns. Several such COMMITs count as one.
       Where neither reset is asserted from the start of the handshake in
       flight, CFG_PENDING returns to 0 at most 7 clk_fabric plus 6 clk_core
       cycles after the kept COMMIT's write.
   * - write of GRID_N or TRUNC_U while CFG_PENDING = 1
     - The staged register changes at once, and the pair in flight does not.
       Whether a write after a kept COMMIT goes with that COMMIT is free, so
       software that needs to know waits for CFG_PENDING = 0.
   * - read of STATUS during a COMMIT
     - Returns the state at the end of the first data-phase cycle. A read that
       directly follows the COMMIT write returns CFG_PENDING = 1, and
       CFG_VALID stays 1 throughout unless the core is reset.
   * - COMMIT against beat 0 of a slice
     - See `Grid configuration`_: before the write the old pair, after
       CFG_PENDING = 0 the new one, in between either.
   * - ERROR event and W1C on the same bit at one edge
     - The bit stays set.
   * - two errors of one slice
     - A slice with a bad strike count and a framing error sets both STRIKES
       and FRAMING.
   * - price_ready held at 0 during an unload
     - The queue fills, the reduction chain and the tiles stall, and nothing
       is lost. Later slices wait at beat 5. Prices resume in order when
       price_ready returns to 1.
   * - beat 5 waiting while a price stall ends
     - Beat 5 is accepted once the admission conditions hold; the order of
       beat 5 against any price transfer is otherwise free.
   * - rst_core_n during a handshake in either direction
     - The pair is delivered after the reset (resend), and no stale
       acknowledge is taken as a new one.
   * - rst_fabric_n during a COMMIT
     - The COMMIT is lost and the reset pair is sent instead, unless the core
       took the COMMIT's pair before the assertion or takes it within 3
       clk_core cycles after it. Slices then use that pair until the reset
       pair arrives.
   * - reset asserted during a transfer
     - The transfer does not complete at or after the edge at which its logic
       is reset (slice beat, price, AHB data phase).

Scan
----

In the RTL scan_in[k] enters tile k's chain 0, tile k's chains are joined in
order 0 to 3, and scan_out[k] leaves tile k's chain 3, for k = 0 to 15.
scan_in[16] and scan_out[16] form the clk_fabric chain. In the RTL it is a
direct connection, and the chain through the fabric registers is stitched after
synthesis. The sixteen clk_core chains also take in the top's own clk_core
registers after synthesis. In test_mode the reset synchronizers pass their reset
input straight through, and scan_en enables every clock gate.
