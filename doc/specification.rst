RPC link board specification
============================

The link board takes hits from four front-end (FE) boards of the barrel RPC, calibrates the fine time of
every hit with a table that the board builds itself, sorts the hits into crossing windows, joins adjacent
strips into clusters, assigns each cluster to a bunch crossing and sends the clusters on eight LVDS lanes
exactly 64 crossings after their crossing. It is one SystemVerilog source built in two variants on an
LFE5U-85F, speed grade 8, in the CABGA554 package.

* Variant A reads 128 strips at one end.
* Variant B reads 64 strips at both ends and pairs the two ends of each strip.

The receivers, the calibration units, the packet builder and the host logic form the shell. The shell is
the same netlist in both variants and is placed once. The crossing-window builders, the strip cluster array
and the bunch splitters form the core, which differs between the variants.

This page defines the data formats and the behaviour that the RTL and the bit-exact model share. The
clocks and resets are described in :doc:`clocks_resets`, the ports and registers in :doc:`interface` and
the pins in :doc:`pinout`.


Units and names
---------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - crossing
     - 25 ns (40 MHz)
     - bunch crossing period, one array step
   * - tick
     - 3.125 ns, 8 per crossing
     - FE coarse count
   * - table unit
     - tick / 4096 (0.763 ps)
     - calibration table entries
   * - time unit *u*
     - 25 ns / 16384 (1.526 ps)
     - calibrated hit word
   * - array unit *a*
     - 25 ns / 4096 (6.10 ps), 4 *u*
     - window builder slots, array and splitter
   * - window unit *w*
     - 16 *a* (97.7 ps)
     - link window W and pairing window P
   * - step
     - two clk_core cycles
     - the core advances one crossing per step

The core crossing counter ``bx`` is 12 bits wide and counts crossings since the last resync. All crossing
arithmetic below is modulo 4096. "Step *k*" is the step in which ``bx`` equals *k*, and its two clk_core cycles
are cycles 2 *k* and 2 *k* + 1.

The default close delay *D* is 44 crossings and the largest cluster has *C* strips, with *C* = 8 in variant A
and *C* = 4 in variant B. The number of bins per strip end *S* is a build parameter of the core (``BINS`` of
``core_top``). Release 1.1 builds both variants with *S* = 3, so a cluster may span three crossings; the core
of release 1.0 has *S* = 2. Where this page gives a figure for one value of *S* it says which, and the rules
hold for both. The read-only CORE_CONFIG register reports *S*, *C* and the core revision (:doc:`interface`).


Data formats
------------

FE hit word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:27
     - channel in board, 0 to 31
   * - 26
     - calibration flag (1 for a test pulse)
   * - 25:8
     - coarse count in ticks since the last resync, modulo 2\ :sup:`18`
   * - 7:0
     - raw fine code of the carry-chain TDC, code 0 at the start of the tick

The crossing number of a hit is coarse[14:3] and its tick in the crossing is coarse[2:0]. The FE counts
crossings in the same way as the board, so both number the same crossing 0 after a resync.

Lane protocol
~~~~~~~~~~~~~

Each FE board sends four lanes and a forwarded 240 MHz clock. Channel *c* of a board travels on lane
*c* mod 4. A lane carries 8b/10b characters at 480 Mb/s, double data rate on the forwarded clock, with
running disparity and bit *a* of each character first.

.. list-table::
   :header-rows: 1

   * - Characters
     - Meaning
   * - K28.5
     - idle and comma
   * - four data characters
     - one FE hit word, most significant byte first
   * - K28.1
     - resync marker, sent once after the last word that carries a crossing number from before a resync

Words can follow each other without idle, but the FE sends at least one K28.5 after every 16 words. Any
other K character, a character that is not in the code and a disparity error are invalid characters. A
K28.5, K28.1 or invalid character that arrives after one to three bytes of a word discards that partial
word, which is counted as a framing error.

The receiver searches the bit stream for the comma and locks the character boundary after four K28.5 at
the same boundary with no invalid character between them. A comma at another boundary moves the boundary
there and counts as the first of the four. While the lane is locked, an invalid character adds 4 to an
error score and a valid one subtracts 1, down to 0. When the score reaches 16 the lane is declared misaligned,
the loss is counted and the search starts again. Only words received while the lane is locked are kept.
Before the first lock and after every loss the lane trains its input delay. It measures invalid characters
at each DELAYF tap and sets the tap to the centre of the widest error-free run. The other lanes are never
affected.

Each character is decoded by the module ``dec8b10b``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - code[9:0]
     - in
     - the character, with bit *a*, the first on the line, in code[9]
   * - rd_in
     - in
     - running disparity before the character, 1 for positive
   * - data[7:0], k
     - out
     - the byte HGFEDCBA, and k high for a K character
   * - code_err, disp_err
     - out
     - one or both are raised for a character that is not valid at rd_in. Which one is free, because the
       lane counts both alike as an invalid character
   * - rd_out
     - out
     - running disparity after the character, 1 for positive

Lane FIFO entry
~~~~~~~~~~~~~~~

Each lane writes 33-bit entries into its own dual-clock FIFO. Bit 32 is set for a resync marker, whose bits
31:0 are zero, and clear for an FE hit word in bits 31:0.

Calibrated hit and spy word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:27
     - channel in board
   * - 26
     - calibration flag
   * - 25:14
     - crossing number, modulo 4096
   * - 13:0
     - time in crossing in units of *u*

Bits 25:0 are computed as one 26-bit sum, modulo 2\ :sup:`26`::

    t26 = {crossing, tick, 11'b0} + (entry >> 1) + sign_extend(offset[channel])

where *entry* is the 13-bit table entry of the hit's code and *offset* is the channel's signed 14-bit offset
register in units of *u*. An entry of 4096 or a positive offset can carry the hit into the next tick and
into the next crossing, and a negative offset can borrow from the previous crossing. This is intended: the
crossing number of the calibrated word is the one that the window builder uses.

Window builder slot
~~~~~~~~~~~~~~~~~~~

A slot is 17 bits: channel in board [16:12] and array time [11:0], which is bits 13:2 of the calibrated time.
Two slots share a 36-bit word, each in one 18-bit half, with bit 17 of the half as its valid bit.

Cluster records
~~~~~~~~~~~~~~~

Records are 12 bits. The shell stores, counts and sends them without decoding them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Bits 11:5 or 11:6
     - Middle bits
     - Low bits
   * - A
     - first strip [11:5], 0 to 127
     - size minus one [4:2], 1 to 8 strips
     - time quarter [1:0]
   * - B
     - first strip [11:6], 0 to 63
     - size minus one [5:4], 1 to 4 strips
     - position along the strip [3:0]

The time quarter is bits 11:10 of the cluster's array time within its assigned crossing. The position is
defined under `Variant B pairing`_.

The idle word is 0xFE4. In variant A it would mean strip 127 with two strips, and in variant B strip 63
with three strips, so it is never a record. Its single run of seven ones lets the concentrator find the word
boundary.

Output frame
~~~~~~~~~~~~

Each crossing slot carries a 96-bit frame, one 12-bit lane word on each of the eight output lanes. The
records of one crossing fill lanes 0, 1, 2 and upward in the order in which they were written to the
latency buffer, and the remaining lanes carry the idle word, so a frame holds *K* = 8 records. A frame has
no header. Each lane runs at 480 Mb/s and sends bit 11 of its word first, four bits per clk_out cycle, so
one word takes three clk_out cycles. The output clock is a 240 MHz clock from an ODDRX2F sending 1010 per
cycle, edge-aligned with the data.


Calibration
-----------

Each FE board has one calibration unit in clk_core. It reads the four lane FIFOs of its board in
round-robin order, one entry per cycle, and for each hit looks up the table, adds the coarse time and the
channel offset, and forms the calibrated hit word.

* A hit with the calibration flag clear goes to the board's window builder.
* A hit with the calibration flag set is a test pulse. It is histogrammed while the unit accumulates and
  goes to the spy path with its flag, but never to the window builder.
* A resync marker goes to the window builder as a marker of its lane.
* Every calibrated hit, flagged or not, goes to the spy path when its board is the spy board.

A physics hit is histogrammed only while the HIST_PHYSICS bit of the unit is set, for a dedicated run.

Tables and banks
~~~~~~~~~~~~~~~~

The table holds two banks of 32 channels by 256 codes. An entry is a 13-bit bin-centre time in table units
and an empty flag. Each channel has its own bank bit, which selects the bank that its hits use. At power-up
both banks of every channel hold the uniform table, entry 16 *k* + 8 for code *k*, with empty flags clear,
and every bank bit is 0. The tables, the bank bits and the offsets keep their contents through a reset of
clk_core, so a reset never leaves a board uncalibrated.

Code-density histogram
~~~~~~~~~~~~~~~~~~~~~~

The histogram holds 32 channels by 256 codes of 18-bit counts. The target count is 2\ :sup:`n` hits per
channel, where *n* is the CAL_EXPONENT field, 17 by default and 11 to 17 for short commissioning runs.
The unit accepts one hit per cycle. Back-to-back hits on the same code are forwarded inside the
read-modify-write pipeline, so no count is lost.

A calibration run goes through these states:

#. START (written by the host) clears the histogram and every channel's hit count. The clear takes 8192
   cycles, and hits that arrive meanwhile are not histogrammed.
#. While the unit accumulates, each histogrammed hit of an enabled channel that is not frozen adds one to
   its code and to the channel's count. When the count reaches 2\ :sup:`n` the channel freezes.
#. The build starts when every enabled channel has frozen, or when CAL_TIMEOUT steps have passed since the
   clear ended (0 disables the timeout). A channel that is enabled but not frozen keeps its table and is
   flagged in CAL_STALE.
#. The build writes the idle bank of every frozen channel, in channel order, code 0 to 255, and then waits
   for the swap. It walks all 8192 entries, so it takes 8192 cycles and a few more, whatever the number of
   frozen channels.

The histogram of a channel therefore holds the first 2\ :sup:`n` histogrammed hits of that channel that
arrive while the unit accumulates. All hits of a channel travel on one lane, so this set does not depend on
the phase of the lanes.

The entry for code *k* is::

    entry(k) = (2 * C(k) + H(k)) >> (n - 11)

where H(k) is the count of code *k* and C(k) the sum of the counts below code *k*. With 2\ :sup:`17` hits
this is (2 C + H) >> 6, the bin centre in table units. No multiplier or divider is needed. Codes above
the last populated one give 4096, which the 13-bit entry keeps, so a hit on them carries into the next tick
instead of wrapping to the start of its own. The empty flag of code *k* is set when H(k) is 0. Every hit
whose table entry has the empty flag set is counted in EMPTY_CODE_HITS of its unit.

Swap
~~~~

After the build the unit swaps at crossing *M*. In automatic mode (CAL_AUTO_SWAP set) *M* is ``bx`` + *D* at
the end of the build. Otherwise the unit waits until the host writes *M* to CAL_SWAP_XING. A written *M* must
lie between *D* + 1 and 2047 crossings ahead of ``bx``, or the write is refused and counted in CAL_REFUSED.

From then on every hit of a channel in the swap set selects its bank by its own crossing number *X*, which is
coarse[14:3] of its FE word, not by its arrival time:

* the new bank when (*X* - *M*) mod 4096 is below 2048,
* the old bank otherwise.

All hits of one crossing therefore use one table, whatever their lane and arrival time. The old bank stays
read-only until bin *M* - 1 has closed. At step *M* + *D* the unit flips the bank bit of every channel in the
swap set and returns to idle, and only then may a new build write the other bank. The model applies the same
rule. A resync during a pending swap completes the swap at once, because the window builder drops every hit
from before the resync.

Details of a run
~~~~~~~~~~~~~~~~

* START clears CAL_FROZEN and every channel count. CAL_STALE is written when the build starts, and the build
  writes one entry per cycle.
* A CAL_CONTROL write that carries START during a build or a pending swap is refused as a whole, so none of
  its fields take effect. An exponent outside 11 to 17 acts and reads back as 17.
* A written *M* is checked against ``bx`` in the cycle of the write, and both ends of the window are allowed.
* A resync while a swap is pending, including a swap that still waits for its *M*, flips the bank bits of the
  swap set at once.
* EMPTY_CODE_HITS counts flagged and physics hits alike. HITS_IN counts every hit word and TEST_PULSES the
  flagged ones.
* Hits of one lane leave the unit in their lane order, and a lane that alone has entries is read in every
  cycle.

Host access to tables
~~~~~~~~~~~~~~~~~~~~~

The host can read both banks and the histogram at any time. It can write a table entry while the unit is
idle or accumulating. A table write during a build or a pending swap is acknowledged but not performed, and
it is counted in CAL_REFUSED, so a build never mixes host entries and built entries. A host write to CAL_START
during a build or a pending swap is refused in the same way.


Crossing-window builder
-----------------------

Each board has one window builder in clk_core. It sorts the calibrated physics hits of its board into a ring
of 64 bins by their crossing number *X* and releases each bin to the array when its close delay has passed.

Storing a hit
~~~~~~~~~~~~~

When a hit arrives, its age is (``bx`` - *X*) mod 4096.

* A hit whose age is *D* or more is late. It is dropped and counted in WB_LATE. This includes garbage
  crossing numbers from the future.
* A hit whose bin already holds 8 hits is dropped and counted in WB_OVERFLOW.
* Otherwise the hit is stored in the next free slot of bin *X* mod 64.

Bin *X* is released to the array in step *X* + *D*, so every hit that arrives in step *X* + *D* - 1 or earlier
reaches the array. The two EBRs of the builder each deliver two 36-bit words in the two cycles of a step, so
all 8 slots of a bin reach the array within one step. Slots are kept in arrival order. Which hits survive an
overflow depends on the arrival order across lanes, but the number dropped does not. Two words of different
lanes of one board reach the calibration unit in the order of their last bits at the pins when these are
more than 70.8 ns apart, which is the difference between the longest and the shortest receive path (see
`Latency`_). Closer words can arrive in either order.

Resync
~~~~~~

A resync reloads ``bx`` to 0 and empties every bin. It also empties the array, the extraction planes, the
splitters and the record queue, so no record of a crossing from before the resync reaches the latency
buffer. A cluster extracted before the resync stays counted in CLUSTERS, and in SPLITS when it was split,
even though its records are dropped.

Hits from before a resync cannot be told from new ones by their crossing number, but the FE sends a marker
on every lane at every resync, behind every word that carries a crossing number from before it. The builder
therefore counts, for each lane, the markers that the lane still owes. A resync raises every count by one,
and each marker lowers the count of its lane by one. A marker in the first cycle of the resync step pays an
earlier resync, and a marker that arrives when its lane owes none is ignored. A count holds 0, 1, 2 or
"three or more". A resync while a lane owes two sets the last value, which no marker lowers, and the lane
stays stale until the window ends.

A hit is stale when it arrives in the first cycle of a resync step, or in the stale window while its lane
owes a marker. It is dropped and counted in WB_STALE, also when it is late. The stale window covers the steps
with ``bx`` from 0 to 43, and every count is held at 0 in the steps with ``bx`` of 44 or more. A word or
marker from before the resync reaches the builder by step 43 after it, because the FE sends the last bit of a
word within 36 crossings of its hit and that of a marker within 36 crossings of its resync (see `FE latency
bound`_), and the receive path takes at most 8.33 crossings, behind a host access (see `Latency`_). Every step
boundary of the builder lies 12.5 ns after its crossing edge, so that arrival falls in step 43 at the latest.
A resync inside the window starts a new window, and the counts carry over into it.

The FE knows nothing of the board's resets, so it sends its marker for a resync during a reset of the
clk_core data path as for any other. That reset therefore leaves the counts alone. A resync during it raises
them and the window end clears them, as at any other time. Apart from the window end, only the clk_core bus
reset clears them, and it also stops ``bx``. A marker can still be lost, in a lane FIFO that a reset has closed (:doc:`clocks_resets`,
Dual-clock FIFO reset) or in a lane that has lost its lock. Its count then stays raised, and the hits of
that lane are dropped as stale until the window ends, at most 44 crossings after the last resync. No word
from before the last resync is stored in either case.

The close delay *D* is set by the CLOSE_DELAY register and takes effect at the next resync, in the first
cycle of its step. A write that reaches the core in that cycle or later in the resync step is used from the
resync after it. Bits 31:6 of a write are ignored, so 0x6C writes 44. The register accepts 16 to
*D*\ :sub:`max` = floor((120 - *L*) / 2) - *S*, where *L* = 9 is the latency from extraction to the
port (see `Record timing`_): 52 at *S* = 3 and 53 at *S* = 2. A write of any other value is refused, and the
register keeps its value. A cluster emitted with its crossing *N* as the oldest bin is written no earlier
than step *N* + *D* + *S* + *L* / 2 (see `Latency`_) and no later than *N* + 60 (see `Packet builder`_),
so *D*\ :sub:`max` is the largest close delay at which every record can meet its deadline. The core of
release 1.0 accepted 16 to 60, and above 54 nearly every record missed its deadline.


Strip cluster array
-------------------

Mapping
~~~~~~~

In variant A, strip *s* = 32 *b* + *c* for channel *c* of board *b*. In variant B, board 2 *k* + *e* reads end
*e* (0 for end A, 1 for end B) of strips 32 *k* to 32 *k* + 31, and channel *c* of the board reads strip
*s* = 32 *k* + *c*. Both ends of strips 0 to 31 therefore arrive on boards 0 and 1 on the left side of the
die, and both ends of strips 32 to 63 on boards 2 and 3 on the right side. Only the link between strips 31
and 32 crosses the middle, as the link between strips 63 and 64 does in variant A.

Bins
~~~~

In step *k* the window builders release bin *N* = *k* - *D*. After loading, the array holds bins *N* - *S* + 1 to
*N* for every strip, and the oldest bin is *O* = *N* - *S* + 1. Each strip keeps at most one hit per bin and end.
When a bin delivers a second hit for one strip, the first slot in arrival order wins and the other is counted
in ARRAY_DUPLICATE. Both hits of one channel travel on one lane, so this choice is deterministic.

The relative time of a hit in bin *O* + *j* with array time *t* is *r* = 4096 *j* + *t*, with *j* from 0 to
*S* - 1. It has 12 + ceil(log2 *S*) bits, 14 at *S* = 3 and 13 at *S* = 2.

Candidates and links
~~~~~~~~~~~~~~~~~~~~

In each step each strip offers at most one candidate. In variant A the candidate is the strip's hit in the
earliest bin that holds one. Variant B forms its candidates as described under `Variant B pairing`_.

Neighbouring strips *i* and *i* + 1 are linked when both have a candidate and::

    | (r_i >> 4) - (r_{i+1} >> 4) |  <=  W

where W is the LINK_WINDOW register in window units (8 bits, default 86, which is 8.40 ns). The comparison
uses the truncated times so that a cell needs only a comparator of the relative time less four bits: 10 bits
at *S* = 3 and 9 at *S* = 2.

Emission
~~~~~~~~

A candidate in bin *O* must leave the array in this step, so it is always emitted. A candidate in a later
bin (*O* + 1 to *O* + *S* - 1) is emitted when a candidate in bin *O* lies within *C* - 1 strips of it and
every link between the two is present. Emitted hits leave the array, and the others stay for the next step. The bounded reach keeps the
logic local and does not change any cluster of *C* strips or fewer.

A cluster is a run of emitted strips in which every neighbouring pair is linked. A run longer than *C* strips
is cut into clusters of *C* strips from its lowest strip, and the last cluster takes the rest. The clusters of
one step are ordered by their first strip.

Every hit reaches exactly one cluster, unless it was dropped. In variant A a cluster has its strips, and for
each strip the candidate's relative time *r* and bin.

Extraction
~~~~~~~~~~

The clusters of step *k* are written into a ring of 16 planes at the end of the step. The extractor takes one
cluster per clk_core cycle, starting in the first cycle of step *k* + 1, from the oldest plane that still holds
clusters, lowest first strip first. The plane of step *k* is overwritten at the end of step *k* + 16, whether or not that step has
clusters, so a cluster of step *k* must be extracted by cycle 2 *k* + 33 of the step count. The clusters that
the plane still holds then are lost, and EXTRACT_OVERRUN adds their number, the plane's total less the
clusters taken from it. The extractor hands its clusters to the six splitters in
turn.

A plane also expires when its oldest crossing *O* can no longer be written. A cluster extracted in cycle *x*
reaches the port in cycle *x* + *L* at the earliest (see `Record timing`_), and the core gives a record
of crossing *O* the port no later than the first cycle of step *O* + 60, so the last cycle from which such
a record can be written is::

    x_last = 2 (O + 60) - L

A cluster of the plane that is still there after cycle *x*\ :sub:`last` is dropped without being extracted
and counted in EXTRACT_LATE, and the extractor goes on with the next plane in the next cycle, so an expired
plane costs no extraction cycle. The extractor and the port each take one cluster or record a cycle, so a
late cluster that was still extracted would hold back every cluster behind it. The rule also drops a cluster
of the plane whose record is assigned to *O* + 1 or *O* + 2, which could still have met its later
deadline; such clusters hold hits of more than one crossing and are rare. With *D* + *S* of 40 or less the
plane is overwritten before it expires, and EXTRACT_OVERRUN counts its clusters instead. The core of release
1.0 had no expiry.


Bunch splitter
--------------

Weighted median
~~~~~~~~~~~~~~~

The splitter sorts the cluster's hits by relative time, and by strip for equal times. The two edge strips of
a cluster of three or more strips have weight 1 and every inner strip has weight 2. In a cluster of one or
two strips every strip has weight 1. The weighted median is the first hit in sorted order whose cumulative
weight, doubled, reaches the total weight. The edge strips are the ones most often hit by crosstalk and
late signals, so they count less.

Crossing assignment and split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spread of a cluster is its largest relative time minus its smallest.

* A cluster whose spread is at most SPLIT_LIMIT, or whose relative times all fall into one crossing, stays
  whole. It is
  assigned to crossing *O* + (*r*\ :sub:`med` >> 12), where *r*\ :sub:`med` is the relative time of its
  weighted median.
* A wider cluster whose relative times fall into two or more crossings (*r* >> 12) is split into one part
  per crossing, in crossing order, so into at most *S* parts. Each part is assigned to its crossing and is treated as a cluster of its
  own for its first strip, size, weights and median. The edge hits of a part are its lowest and highest
  strips, even where the part has gaps between its strips.

SPLIT_LIMIT is 14 bits in array units, with a default of 1366 (8.34 ns, a third of a crossing). A cluster of
one particle whose strips spread up to a third of a crossing near a crossing boundary is therefore never cut
into a false second cluster. The spread is below 3 x 4096 at *S* = 3, so a limit of 12287 or more keeps
every cluster whole. Bits 31:14 of a write are ignored. The size of a cluster or part is its highest strip minus its lowest plus one.

Record timing
~~~~~~~~~~~~~

Each splitter has a fixed latency: the records of a cluster extracted in cycle *x* could take the packet
builder's port in cycle *x* + *L* at the earliest, with *L* = 9 (8 in the core of release 1.0). The
record queue takes the records of each splitter into an input register of its own first, because the six
splitters lie across the core and neither the queue's decision nor a merge of the six fits behind that route
in one cycle. The six registers are merged in the decision cycle. A split cluster gives one record per part,
so up to *S* records in one cycle. The records enter a 32-entry record queue in extraction order, and the
queue gives the port one record per cycle. The port cycle of record *j* would be::

    w_j = max(x_j + L, w_{j-1} + 1)

where *x*\ :sub:`j` is the extraction cycle of its cluster and *w*\ :sub:`j-1` the port cycle of the last
record before it that took the port. Record *j* then has *w*\ :sub:`j` - (*x*\ :sub:`j` + *L*) records
ahead of it in the queue. The queue decides its fate in this order:

#. If cycle *w*\ :sub:`j` lies after the first cycle of step *N* + 60, where *N* is the crossing that the
   record is assigned to, the record can no longer meet its deadline (see `Packet builder`_). The queue drops it and counts it
   in LATE_DROPPED. Because of the plane expiry under `Extraction`_, this happens only to a record of a
   split cluster or of a cluster assigned to a later crossing than its oldest bin, or behind the parts of
   split clusters in the queue.
#. Otherwise, if 32 or more records are ahead of it, it is dropped and counted in RECORD_QUEUE_FULL.
#. Otherwise it takes the port in cycle *w*\ :sub:`j`.

A dropped record takes no port cycle and moves no later record. The packet builder still checks every
record at the port, so LATE_RECORDS counts only a record that reached the port after its deadline, which
the rule above never lets through. In the core of release 1.0 the queue had no first rule: a late record
took its port cycle, and the packet builder dropped it there and counted it in LATE_RECORDS.

The queue drops a record as soon as it arrives, from the number of records ahead of it. A record that
arrives in cycle *c* with *p* records ahead of it takes the port in cycle *c* + 1 + *p*, which is the first
cycle of step *N* + 60 or earlier exactly when::

    p  <=  119 - 2 (bx_c - N) - phase_c

where bx\ :sub:`c` is the step of cycle *c* and phase\ :sub:`c` is 0 in the first cycle of a step and 1 in
the second. The age bx\ :sub:`c` - *N* is taken modulo 4096, and an age above 60 drops the record at
once.


Variant B pairing
-----------------

Each strip holds *S* bins for end A and *S* bins for end B. In each step the strip takes the hit of end A in
the earliest bin that holds one, and likewise for end B. When both exist and::

    | (r_A >> 4) - (r_B >> 4) |  <=  P

with P the PAIR_WINDOW register in window units (8 bits, default 90, 8.79 ns, which covers the 7.5 ns
end difference of a 1.5 m strip with timing jitter), the strip's candidate is the
pair, with relative time *r* = (*r*\ :sub:`A` + *r*\ :sub:`B`) >> 1 and difference *d* = *r*\ :sub:`A` -
*r*\ :sub:`B`. The pair counts as a candidate in bin *O* when either of its hits is in bin *O*. An emitted pair
consumes both hits. Otherwise a hit in bin *O* that has no pair is dropped and counted in UNPAIRED, and
unpaired hits in later bins stay.

Clusters, extraction and splitting then work as in variant A on the pairs' mean times, with *C* = 4. The
position field of a record is::

    position = clamp((d_med >>> POS_SHIFT) + 8, 0, 15)

where *d*\ :sub:`med` is the difference of the weighted median pair and POS_SHIFT is a 4-bit register with a
default of 7, so each position step is 128 *a* (0.78 ns).

The default is the largest shift at which every position can occur. A pair meets the window only when its
truncated end times differ by at most P, so its difference *d* lies within ±(16 P + 15), which is ±1455 *a*
at the default P of 90. With a shift *s*, position 15 needs *d* >= 7 · 2\ :sup:`s` and position 0 needs
*d* < -7 · 2\ :sup:`s`, so both occur when 7 · 2\ :sup:`s` < 16 P + 15. A shift of 7 gives 896 *a* and
passes. A shift of 8 gives 1792 *a*, and positions 0, 1, 14 and 15 then never occur. If you widen or narrow
PAIR_WINDOW, choose POS_SHIFT again by the same rule.

The 7.5 ns end difference of a 1.5 m strip spans ±1229 *a*. Positions 1 to 14 each cover one step of it, and
positions 0 and 15 cover the remaining 333 *a* at either end, where *d* is clamped.

The adder of the pair mean and the link compare do not fit in one clk_core cycle together. A variant B cell
therefore registers the mean time *r* >> 4 of its pair and the limit (*r* >> 4) + W in the cycle in which a
variant A cell compares, and forms the link from these registers and those of its right neighbour in the
next cycle, in which the emission also runs. The link is present when each mean is at most the other's
limit, which is the same rule as above. The array still takes one step per bin, so no stage of the latency
table moves.


Packet builder
--------------

The latency buffer holds 64 crossing slots of 8 records each. It is written in clk_core and read in clk_out.

* A record assigned to crossing *N* is written in a step no later than *N* + 60. A later record is dropped and
  counted in LATE_RECORDS. The record queue of the core already drops every record that would reach the port
  later (see `Record timing`_), so LATE_RECORDS stays 0 with the core of release 1.1. The core also keeps
  every record out of the second cycle of step *N* + 60, because the read side would take a record written
  then five clk_out cycles later, one less than the write-to-read distance of two crossings that the
  latency buffer is checked for in simulation.
* A record for a crossing that already holds 8 records is dropped and counted in FRAME_FULL. The deadline is
  checked first, so a late record is counted only as late and takes no place in the frame.
* In step *k* the write side copies the record count of crossing *k* - 61 to the read side and clears it for
  crossing *k* + 3.
* The read side reads crossing *N* in its own crossing *N* + 63 and sends it in slot *N* + 64.

The write and the read of one crossing are therefore at least three crossings apart, which is the whole
clock-crossing mechanism of the latency buffer. Both crossing counters are reloaded by the same resync. A
record is never delayed, so the latency never moves.

After a resync the outputs send idle frames for the 64 slots that would carry crossings from before it.
While the clk_core data path or the clk_out read path is in reset, the latency buffer is not written and
the outputs send idle frames. The start of either reset clears the primed state of the read side, so frames
resume only after the next resync, from 64 slots after it and no earlier than 4 slots after the reset ends,
because the record counts copied before the reset may be stale. The output timebase is not reset with the
read path, so that resync may come while the reset lasts. After a loss of the crossing clock, for example,
the output timebase takes a resync as soon as PLL A has locked again, the read side keeps it through the
rest of the hold, and the core loads its crossing count from the output timebase when it is released
(:doc:`clocks_resets`, Loss of the crossing clock).


Rates and latency
-----------------

Rates
~~~~~

At 500 kHz per channel a board delivers 16 Mhit/s. A lane carries 12 Mword/s, so at 4 Mhit/s it is a third
loaded. The calibration unit takes one entry per cycle, 80 Mhit/s. The array sees 1.6 hits per crossing on
average, about 0.8 clusters when clusters have two strips, and 1.6 when every hit is a cluster of its own.
The extractor takes two clusters per step, and each splitter gets one cluster every six cycles, which is
its service time.

Frame capacity
~~~~~~~~~~~~~~

With a Poisson number of records per crossing of mean λ, the fraction lost to a full frame of *K* = 8 is
E[(N - 8)\ :sup:`+`] / λ, which is 3.4e-5 at λ = 1.6 and far smaller at λ = 0.8. The model reports the
measured figure for both variants (see the run records).

Latency
~~~~~~~

The table gives each stage in crossings after the crossing *N* of the hit, at *D* = 44 and *S* = 3, with the
figure at *S* = 2 beside it where it differs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Crossing
     - Derivation
   * - Hit word received, FE queue included
     - up to 36
     - assumed FE figure, later words discarded by the FE
   * - Gearbox, decode, FIFO, four-lane merge, table read
     - up to 43.83
     - 7.83 crossings (see below)
   * - Bin *N* released to the array
     - 44
     - *D*
   * - Cluster emitted, bin *N* oldest
     - 46 (45 at *S* = 2)
     - *D* + *S* - 1
   * - Earliest extraction
     - 47 (46)
     - next step
   * - Earliest record write
     - 51 (50)
     - *L* = 9 cycles later, in the second cycle of the step (50 at *S* = 2 in release 1.0, with *L* = 8)
   * - Last record write
     - 60
     - deadline, in its first cycle, so the records of crossing *N* have 18 write cycles from their earliest
       (22 at *S* = 2 in release 1.0, whose core also used the second cycle)
   * - Count copied to the read side
     - 61
     -
   * - Latency buffer read
     - 63
     - 3 crossings after the last write
   * - Frame leaves the board
     - exactly 64
     -

The receive path is counted from the end of the last bit of a word at the pins to the clk_core edge that
writes it into the window builder. The rows count the whole cycles that the design takes.

.. list-table::
   :header-rows: 1

   * - Step
     - Longest, cycles
     - ns
     - Shortest, cycles
     - ns
   * - gearbox, decode and word assembly, FIFO write
     - 7 of clk_rx
     - 58.3
     - 6 of clk_rx
     - 50.0
   * - Gray pointer synchronizer and first-word-fall-through read
     - 3 of clk_core
     - 37.5
     - 2 of clk_core
     - 25
   * - four-lane round robin, longest when all four lanes deliver at once
     - 3 of clk_core
     - 37.5
     - 0
     - 0
   * - table read, sum and output register
     - 3 of clk_core
     - 37.5
     - 3 of clk_core
     - 37.5
   * - window builder write
     - 1 of clk_core
     - 12.5
     - 1 of clk_core
     - 12.5
   * - total of the cycles
     -
     - 183.3, 7.33 crossings
     -
     - 125.0, 5.00 crossings
   * - margin for the input delay and the capture of the last bit
     - 1 of clk_core
     - 12.5
     - 0
     - 0
   * - budget
     -
     - 195.8, 7.83 crossings
     -
     - 125.0, 5.00 crossings

The input delay of the lane and the IDDRX2F capture put the last bit into its group a little after it ends at
the pins, which the cycle counts leave out. The full-length runs of release 1.0 saw 184.8 ns at worst
(``runs/release/make_release_907008c.md``), 1.5 ns above the total of the cycles, so the budget keeps one
clk_core cycle as margin for it. The decoder registers the
sub-block classes of each character before the disparity check, which costs the seventh clk_rx cycle. Each
host access to a calibration unit can delay one pop by one cycle, so a word behind a host access has a budget
of 208.3 ns (8.33 crossings).

The builders see each step one clk_core cycle after its crossing edge (:doc:`clocks_resets`, Crossing phase
and resync), so every step boundary of a builder lies 12.5 ns after the crossing edge at the pins. A hit
written at the clk_core edge that ends step *N* + *D* - 1 is stored, and bin *N* therefore closes 12.5 ns after
the crossing edge that begins crossing *N* + *D*, at *N* + 44.5 for *D* = 44. The same offset holds for the
first cycle of a resync step. A word whose last bit arrives by crossing *N* + 36, the assumed FE figure,
reaches its window builder by *N* + 43.83, 16.7 ns before bin *N* closes, and by *N* + 44.33 behind a host
access, 4.2 ns before the close.

A word is in time when its last bit arrives at least its budget before its bin closes, which is 183.3 ns
before the crossing edge of crossing *N* + *D*, or 195.8 ns behind a host access. It is late when its last bit
arrives less than the shortest path before the close, which is 112.5 ns before that crossing edge. In between
either can happen, depending on the bit position in the IDDRX2F group, the phase of clk_rx against clk_core
and the other lanes in the merge. The shortest path is taken by a word whose last bit ends a four-bit group of
the IDDRX2F, whose FIFO write pointer is taken by the first clk_core edge after the write, and which finds no
other lane ahead of it in the merge.

Each bin that the array holds adds a step before the emission, and so takes two write cycles from every
crossing. The deadline, the port and the receive path behind *D* = 44 lie in the shell, which release 1.1
keeps as released, so at *S* = 3 only a shorter *L* could give those cycles back (see the known issues of
the README).

FE latency bound
~~~~~~~~~~~~~~~~

The board needs the last bit of every word by *N* + 36. A word one crossing later can reach its window
builder at *N* + 44.83, after bin *N* has closed at *N* + 44.5, and is then dropped and counted in WB_LATE. The
FE figure covers the FE as a whole: 8 crossings from the hit to a word ready for its lane, the wait behind the
words still queued or on the wire, and 3.3 crossings for the word itself. The FE also sends the marker of a
resync within 36 crossings of the resync, behind the last word from before it (see `Resync`_).

A lane is a third loaded at the rated rate, but its queue has no fixed bound, because hits arrive at random.
A word that finds eight words ahead of it on its lane can arrive after *N* + 36. The FE therefore discards a
word whose last character it cannot send within 36 crossings of its hit, rather than send it late. With that
rule the latency table holds for every word that the board receives, and a nonzero WB_LATE points to a fault
of a lane or an FE instead of a long queue. The model applies the same rule, and its rated-rate runs record
how many words the FE discards (``runs/model/figures.md``, FE lane queue).

Losses at the rated rate
~~~~~~~~~~~~~~~~~~~~~~~~

The extractor serves two clusters per step and the port takes two records per step, against a mean of 1.6
when every hit is its own cluster. At *S* = 3 a cluster emitted in step *N* + 46 and assigned to crossing *N*
is written in time when it is extracted by the second cycle of step *N* + 55, so it may wait 17 cycles
behind the clusters ahead of it. While the queue is backed up each record follows the last by one cycle, so the loss
depends on the write cycles a crossing has, not on the speed of the extractor or the number of splitters.

Late records come in bursts from one busy period, so a run of 10\ :sup:`6` crossings can miss the
long-run loss by a factor of three either way. The model therefore measures the loss with every hit its
own cluster over 20 independent runs of 10\ :sup:`6` crossings and gives it with its one-sided 95 % upper
bound (``python3 -m model.loss``), against the bar of 10\ :sup:`-4`. The run records in ``runs/model/``
give the figures for both variants at *S* = 3 and for the core of release 1.0 at *S* = 2.


Spy capture
-----------

The spy path takes every calibrated hit of the board selected by SPY_BOARD as a 32-bit spy word and writes it
into the SDRAM at 100 MHz as two 16-bit halves. The 8 Mi words of the 256 Mbit device hold 0.52 s at the rated
16 Mword/s. Capture stops when the memory is full or on command, and the host reads it back over UDP.


Fixed shell
-----------

The shell (receivers, calibration units, packet builder and host logic) is synthesized once as its own
netlist and placed once. Its cell-to-BEL map and its pin assignment are then committed as the shell
reference, and every later run of either variant, on any seed and after the later change to *S* = 3, is
placed with the shell cells locked to that reference. A flow check compares the shell netlist, every shell
cell's BEL and every pin of each run with the committed reference, not with the other variant, and fails on
any difference. A new reference is made only by a deliberate release of the shell, never by a run of a core.
