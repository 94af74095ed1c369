Melilla-SWZ interface specification
===================================

Melilla-SWZ takes texel requests on eight lanes, swizzles each into a byte
address inside its resource's 64 KB tiles, translates the virtual page through
a two-way mapping cache in the slice that owns the lane, and sends the physical
address to one of eight L2 lanes. Everything that can be seen at the ports
and registers of ``swz_top`` and of the hardened slice ``swz_slice`` is given
here, and this specification is the reference for the testbench and the
reference model. Bit ranges are written high to low. Reserved fields read as
zero and are ignored on input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``sclk``
     - 1.0 ns (10 ns in shift mode)
     - everything except the AHB half of the bridge and the interrupt
   * - ``hclk``
     - 2.0 ns (10 ns in shift mode), asynchronous to ``sclk``
     - the AHB half of the bridge, the interrupt flop

Either clock may run slower than its rated period, in any ratio to the other.

``srst_n`` resets the ``sclk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low and asynchronous at the pins. Each goes through a two-flop
synchronizer clocked by its domain, for assertion and for release, so that
each internal reset edge is a timed flop output. In shift mode
(``scan_mode`` = 1) the synchronizers are bypassed and the pin drives the
internal reset directly. Valid and ready outputs and ``irq`` are low at every
edge from the fifth after the pin falls in functional mode, and from the third
in shift mode. ``ahb_hreadyout`` is the exception and stays high (see
``hrst_n`` below).

The synchronized reset reaches the design in two steps. On assertion the
first flop after the synchronizer (the port reset) forces every valid and
ready output of the top except ``ahb_hreadyout`` low in the cycle after it is
seen, and clears the port
skid buffers at the following edge. The logic behind the ports, the slices
included, is reset one cycle later still. On release the order is reversed.
The logic behind the ports, the registered reset of the slices included,
leaves reset first, and the port reset falls only after that. The first cycle
in which a port can raise ready or valid is therefore one in which everything
behind it is running, and no port can complete a handshake at an edge at
which any part of the logic behind it is in reset. After ``srst_n`` rises,
a handshake can first complete at the eighth ``sclk`` edge on the AXI R
channel and at the ninth on the request ports, two edges earlier in shift
mode. Output edges all come from flops, which keeps their timing
inside the port budgets.

Both clocks must run during a reset. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``srst_n``
     - 16 ``sclk`` cycles and 6 ``hclk`` cycles (16 ns at the functional clocks)
     - two synchronizer stages, port reset, core reset, the slice's registered
       reset pin and its internal reset flop, and the two ``hclk`` flops that
       bring the ``sclk`` reset state to the bridge
   * - ``hrst_n``
     - 6 ``hclk`` cycles
     - two synchronizer stages, the bridge and interrupt flops, and one
       ``hclk`` cycle for the request flop to fall before the release

The testbench applies each reset at its minimum length. A shorter reset is
outside the specification.

A reset of one domain alone has these effects:

* ``srst_n`` alone clears the request ports, slices, crossbar, miss arbiter,
  fault queue and registers (page-table base, control, staged descriptor) and
  takes ``axi_arvalid`` and ``axi_rready`` low, which is the AXI reset of this
  master. Cache contents are lost because every valid flop is cleared. The
  descriptor SRAMs keep their words and must be rewritten before use. The
  ``hclk`` half of the bridge sees the reset through its synchronizer and
  answers every address phase with ERROR until the release has reached it.
  Every access whose address phase is at least 4 ``sclk`` and 4 ``hclk``
  cycles after ``srst_n`` falls, until it rises, gets ERROR, and every access
  whose address phase is 7 ``sclk`` and 4 ``hclk`` cycles or more after it
  rises gets OKAY. An AHB access that is in the handshake when ``srst_n``
  falls ends with either OKAY or ERROR, and the registers are reset in
  either case.
* ``hrst_n`` alone returns the bridge's ``hclk`` half to idle and takes
  ``irq`` low. Outside the data phase of an access to the bridge,
  ``ahb_hreadyout`` is high and ``ahb_hresp`` low at every ``hclk`` edge,
  through the reset as well, so IDLE transfers get a zero-wait OKAY and the
  bus is never held. After power-up this holds once the first reset has
  lasted its minimum length. An access whose address phase comes while
  ``hrst_n`` is low or at one of the first six ``hclk`` edges after it
  rises ends with ERROR, so the first access served is one whose address
  phase is at the seventh edge or later. From the fourth edge after the
  fall, such an access raises no request. An access in its wait states when
  ``hrst_n`` falls ends with OKAY by the fourth ``hclk`` edge after the
  fall, or else with the two-cycle ERROR at the fifth and sixth. A register
  write that has already been seen by the ``sclk`` half completes intact
  even when its access ends with ERROR, because the address, data and
  direction flops of the bridge have no reset and change only when a new
  access is loaded. After the release the bridge waits for the ``sclk``
  acknowledge to be low before it raises a new request.

Ports of swz_top
----------------

All ports are registered, with a flop behind each input and a flop driving
each output. Reserved output bits are tied low, and reserved input bits are
not connected. Valid and ready signals follow the usual rule that a transfer
happens at a rising edge of its clock at which both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``req{i}_valid``, i = 0..7
     - in
     - 1
     - sclk
     - north
     - request lane i carries a request
   * - ``req{i}_ready``
     - out
     - 1
     - sclk
     - north
     - lane i can take a request
   * - ``req{i}_data``
     - in
     - 96
     - sclk
     - north
     - request word
   * - ``l2{i}_valid``
     - out
     - 1
     - sclk
     - south
     - L2 lane i carries an L2 word
   * - ``l2{i}_ready``
     - in
     - 1
     - sclk
     - south
     - the L2 channel pair i can take a word
   * - ``l2{i}_data``
     - out
     - 80
     - sclk
     - south
     - L2 word
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - sclk
     - south
     - AXI4 read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - sclk
     - south
     - page-table entry address
   * - ``axi_arid``
     - out
     - 7
     - sclk
     - south
     - {slice[2:0], MSHR[3:0]}
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - sclk
     - south
     - AXI4 read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - sclk
     - south
     - read data beat
   * - ``axi_rid``
     - in
     - 7
     - sclk
     - south
     - ID of the beat
   * - ``axi_rresp``
     - in
     - 2
     - sclk
     - south
     - OKAY or EXOKAY is a good entry, SLVERR or DECERR a read error
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1
     - hclk
     - west
     - AHB-Lite slave select, bus ready, direction
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - west
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - west
     - only 3'b010 (word) is supported, and other sizes get ERROR
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - west
     - register byte address, bits [1:0] ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - west
     - write data, in the data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - west
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - hclk
     - west
     - slave ready, ERROR response
   * - ``irq``
     - out
     - 1
     - hclk
     - west
     - level interrupt, fault pending
   * - ``sclk``, ``hclk``, ``srst_n``, ``hrst_n``
     - in
     - 1
     -
     - sclk north centre, the rest west
     - clocks and resets
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - both
     - west
     - scan shift enable (also the clock gates' test enable), test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - both
     - west
     - scan chains, with bits 4i to 4i+3 for the four chains of slice i,
       bits 32 to 38 for the top's ``sclk`` chains and bit 39 for the top's
       ``hclk`` chain

The AXI master issues single-beat reads only. It has no ``arlen``, ``arsize``,
``arburst`` or ``rlast`` port, so the interconnect takes the AXI4 defaults (one
beat of the full 16-byte width, incrementing). Read data is always accepted
(``axi_rready`` is high whenever the ``sclk`` domain is out of reset).

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``x``
     - texel column in the addressed mip
   * - [31:16]
     - ``y``
     - texel row in the addressed mip
   * - [42:32]
     - ``layer``
     - array slice
   * - [46:43]
     - ``mip``
     - mip level
   * - [51:47]
     - ``desc``
     - resource descriptor index, 0 to 31
   * - [54:52]
     - ``opcode``
     - passed to the L2 word unchanged
   * - [72:55]
     - ``tag``
     - passed to the L2 word unchanged
   * - [95:73]
     - reserved
     - ignored

The tag and opcode together are 21 bits, so that a translated entry of the
replay queue (64 bits) holds the whole L2 word of the slice.

L2 word
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``offset``
     - byte offset in the 64 KB physical page
   * - [39:16]
     - ``ppn``
     - physical page number, so [39:0] is the physical byte address
   * - [41:40]
     - ``status``
     - 0 translated, 1 page not resident, 2 page-table read error, 3 range
       error
   * - [44:42]
     - ``opcode``
     - from the request
   * - [62:45]
     - ``tag``
     - from the request
   * - [65:63]
     - ``source``
     - index of the request lane (and slice) that the word came from
   * - [79:66]
     - reserved
     - zero

With a nonzero status (1, 2 or 3) the ``ppn`` and ``offset`` fields are zero.
Such a word still goes to the L2 lane chosen by its (zero) address, which is
lane 0. The L2 therefore sees each request exactly once and can return a
fault to the requester in order.

The L2 lane of a word is chosen from the physical address::

   lane = PA[8:6] ^ PA[18:16]

PA[8:6] are the low line-address bits and PA[18:16] the low page bits, so
consecutive lines of a page and the same line of consecutive pages go to
different lanes. The words of one slice keep their order on each lane.
Words from different slices to one lane are interleaved in round-robin order,
and the order between them is free.

Resource descriptor
-------------------

A descriptor is 92 bits held as two 46-bit words in the slices' descriptor
SRAMs. All 32 descriptors are identical in every slice.

Word A:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``base_vpn``
     - virtual page number of the resource's first page (48-bit virtual space)
   * - [34:32]
     - ``bpp``
     - log2 of bytes per texel, 0 to 4 for 8 to 128 bits per texel (5 to 7
       are invalid)
   * - [38:35]
     - ``width_log2``
     - log2 of the mip 0 width in texels, 0 to 15
   * - [42:39]
     - ``height_log2``
     - log2 of the mip 0 height in texels, 0 to 15
   * - [43]
     - ``valid``
     - the descriptor is in use
   * - [45:44]
     - reserved
     -

Word B:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``last_layer``
     - highest array slice
   * - [14:11]
     - ``last_mip``
     - highest mip level
   * - [18:15]
     - ``tail_mip``
     - first mip stored in the mip tail, chosen by software as below
   * - [38:19]
     - ``slice_pitch``
     - pages between consecutive array slices
   * - [45:39]
     - reserved
     -

Address generation
------------------

Resources are power-of-two sized. With ``b`` = ``bpp``, a 64 KB tile holds
2^(16-b) texels and is ``2^tw`` texels wide and ``2^th`` high, where
``tw = ceil((16-b)/2)`` and ``th = floor((16-b)/2)``:

.. list-table::
   :header-rows: 1

   * - Bits per texel
     - ``b``
     - Tile (texels)
     - ``tw``, ``th``
   * - 8
     - 0
     - 256 x 256
     - 8, 8
   * - 16
     - 1
     - 256 x 128
     - 8, 7
   * - 32
     - 2
     - 128 x 128
     - 7, 7
   * - 64
     - 3
     - 128 x 64
     - 7, 6
   * - 128
     - 4
     - 64 x 64
     - 6, 6

Mip ``m`` is ``2^wm`` by ``2^hm`` texels with ``wm = max(0, width_log2 - m)``
and ``hm = max(0, height_log2 - m)``. A mip below the tail is stored in whole
tiles, ``2^txl`` tiles per row and ``2^tyl`` rows, with
``txl = max(0, wm - tw)`` and ``tyl = max(0, hm - th)``, so it takes
``pages(m) = 2^(txl + tyl)`` pages. Mips 0 to ``tail_mip - 1`` follow one
another in each array slice, and the tail page follows them::

   mip_base(m) = sum of pages(i) for i < min(m, tail_mip)

A request is a range error (status 3) when the descriptor is not valid,
``bpp`` > 4, ``layer`` > ``last_layer``, ``mip`` > ``last_mip``,
``x >= 2^wm`` or ``y >= 2^hm``. A range error is not translated and does not
look up the cache, so it leaves the valid and LRU flops as they were.

The standard swizzle orders texels inside a tile by interleaving the bits of
``x`` and ``y``, starting with ``x``::

   morton(x, y) = x0 y0 x1 y1 ... x(th-1) y(th-1) [x(tw-1) when tw = th + 1]

with ``x0`` the least significant bit of the result. For a mip below the
tail::

   page   = layer * slice_pitch + mip_base(mip) + (y >> th) * 2^txl + (x >> tw)
   offset = morton(x mod 2^tw, y mod 2^th) << b

For a mip in the tail, with ``k = mip - tail_mip``::

   page   = layer * slice_pitch + mip_base(tail_mip)
   offset = (tail_base(k) + (morton(x, y) << b)) mod 2^16
   tail_base(k) = sum of max(2^(14 - 2j), 16) for j < k

Finally ``vpn = (base_vpn + page) mod 2^32``.

In the mip tail, level ``k`` is given a slot of 2^(14-2k) bytes. This is a
quarter of a tile for ``k`` = 0 and a quarter of the slot before it for each
later level, with 16 bytes (one texel of the widest format) as the smallest
slot. Software chooses ``tail_mip`` as the first mip with ``wm <= tw - 1`` and
``hm <= th - 1``. Mip ``tail_mip + k`` then has at most
``2^(tw-1-k)`` by ``2^(th-1-k)`` texels, which is 2^(14-2k) bytes, so it fits
its slot. Because ``morton`` of such coordinates is below 2^(tw+th-2-2k),
its texels stay inside the slot. The slots of all sixteen possible levels add
up to 16384 + 4096 + 1024 + 256 + 64 + 16 + 10 x 16 = 22,000 bytes, which is
a third of the page, so the whole tail always fits one page. A descriptor
whose ``tail_mip`` is smaller than this rule gives wrapped offsets, and the
result is still given by the formula above.

Worked examples (``base_vpn`` = 0x1000, ``layer`` = 0 unless stated):

.. list-table::
   :header-rows: 1

   * - Texture
     - Request
     - Page, offset
   * - 8 bpp, 1024 x 1024, one layer
     - mip 0, x = 300, y = 5
     - tiles per row 4; tile (1, 0), page 1; in-tile (44, 5):
       morton = 0x472, offset 0x0472; vpn 0x1001
   * - 16 bpp, 512 x 512
     - mip 0, x = 3, y = 130
     - tile 256 x 128, tiles per row 2; tile (0, 1), page 2; in-tile (3, 2):
       morton = 0b1101 = 13, offset 26 = 0x001A
   * - 32 bpp, 512 x 512
     - mip 1, x = 129, y = 0
     - mip 0 takes 16 pages; mip 1 is 256 x 256, 2 tiles per row, tile
       (1, 0): page 16 + 1 = 17; in-tile (1, 0): morton 1, offset 4
   * - 64 bpp, 256 x 128, ``slice_pitch`` 6, layer 2
     - mip 0, x = 130, y = 70
     - tile 128 x 64, 2 tiles per row: tile (1, 1), page 2 x 6 + 3 = 15;
       in-tile (2, 6): morton = 0b101100 = 44, offset 352 = 0x0160
   * - 128 bpp, 64 x 64, ``tail_mip`` 1
     - mip 2, x = 1, y = 1
     - ``k`` = 1, page = mip_base(1) = 1; offset = 16384 + (3 << 4) =
       0x4030

Mapping cache
-------------

The virtual page number indexes a two-way cache of 256 sets, with the set
given by ``vpn[7:0]`` and the tag by ``vpn[31:8]``. Each way entry contains
the tag, the physical page and the resident bit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - tag (``vpn[31:8]``)
   * - [47:24]
     - ``ppn``
   * - [48]
     - resident
   * - [63:49]
     - zero

Valid bits (two per set) and the LRU bit (one per set) are flops. A fill goes
to an invalid way of its set, way 0 first, or else to the least recently
used way. Both a hit and a fill make the way they use the most recent.

Page-table entry
----------------

The page table is one flat array of 64-bit entries indexed by virtual page
number::

   axi_araddr = {pt_base[39:12], 12'h000} + (vpn << 3)

Since ``pt_base`` is 4 KB aligned, ``axi_araddr[3]`` equals ``vpn[0]``, and
the entry is ``axi_rdata[63:0]`` when it is 0 and ``axi_rdata[127:64]`` when it
is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - resident
   * - [15:1]
     - ignored
   * - [39:16]
     - ``ppn``
   * - [63:40]
     - ignored

Replay queue entry
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Translated entry (kind 0)
     - Pending entry (kind 1)
   * - [63]
     - kind = 0
     - kind = 1
   * - [62:61]
     - status
     - zero
   * - [60:37]
     - ``ppn``
     - [40:37] MSHR index, rest zero
   * - [36:21]
     - ``offset``
     - ``offset``
   * - [20:18]
     - ``opcode``
     - ``opcode``
   * - [17:0]
     - ``tag``
     - ``tag``

A pending entry becomes a translated L2 word when it reaches the queue head
and its MSHR holds its fill. With a resident entry the status is 0 and the
page is taken from the fill. A non-resident entry gives status 1 and a read
error status 2, and in both fault cases ``ppn`` and ``offset`` become zero.

Latency
-------

Without contention a request that hits leaves on its L2 lane 12 ``sclk``
cycles after the edge at which it was accepted. It passes the top input
register, S1 to S8 in the slice, X1 and X2 in the crossbar and the L2 port
register. A request that goes through the replay queue takes one more cycle
for the queue's head stage, plus one cycle for each entry ahead of it in the
queue, plus the wait for its MSHR's fill. The hit latency limit is 13
cycles.

The 12-cycle figure, and the return to it once Stall E has drained a backlog,
hold for traffic in which no two slices' words meet at one lane's arbiter, for
example a fixed lane for each slice. Where the lane depends on the cycle, as
in a rotating permutation, a word that was delayed meets another slice's word
at its lane, the loser inherits the delay, and the delay can pass from slice
to slice for as long as the rotation lasts. That is contention, and the
crossbar's round-robin keeps it fair but does not remove it.

A refused ``l2{i}_ready`` edge costs the slice that feeds lane i one
accepted slot. For example, with hits at full rate on a fixed lane and one
refused edge every N cycles, the slice delivers N - 1 words every N cycles.
The blocked hit and those behind it pass through the replay queue, which
holds one entry, and Stall E refuses one request so that the queue empties
again.

Throughput and the crossbar
---------------------------

Each slice accepts one request per cycle while its requests hit. Eight lanes at
one 64-byte line a cycle at 1 GHz give 512 GB/s, as long as each cycle's eight
words go to eight different L2 lanes, which the lane function gives for
streaming. With uniformly random lanes a crossbar with one queue per input
blocks at the head, and the expected delivery is about 62% of the peak (4.95
words a cycle, or about 317 GB/s).

Stalls, bypasses and ordering
-----------------------------

Each slice has 12 MSHRs (the parameter ``MISS_SLOTS``, numbered 0 to 11, the
same in every slice), so at most 12 page-table reads are outstanding per slice
and ``axi_arid[3:0]`` is below 12. The replay queue holds 64 entries, its
two-entry head stage included.

The slice issues in order. It has the following stalls and bypasses, and no
others:

1. A request goes from S7 to the output register S8 only if it hits (or is a
   range error), the replay queue is empty and S8 can take it. Otherwise it is
   written to the queue.
2. The queue head moves to S8 when it is translated or its MSHR holds its fill.
   The queue has a two-entry flop head stage in front of the register file,
   which new entries use while the register-file part is empty.
3. A miss at S7 compares its virtual page with every busy MSHR that is not
   stale, filled ones included. A match joins that MSHR. Otherwise it takes a
   free MSHR, which sends one page-table request.
4. Stall A: S5 issues only while free MSHRs outnumber the requests in S6 and
   S7, so a miss at S7 always finds an MSHR.
5. Stall B: S1 accepts only while free queue entries outnumber the requests in
   S1 to S7.
6. Stall C: a fill is written into its way in the cycle after it arrives. The
   write takes the port of the way SRAMs, so S5 does not issue in that cycle.
7. Stall D: a descriptor write takes the descriptor SRAMs' port, so S1 does
   not read in that cycle. Both words of a descriptor are written in the same
   cycle in all eight slices.
8. Stall E: S1 accepts no request while the queue holds no pending entry and
   holds more entries than there are empty stages in S1 to S7. Each entry of a
   backlog then costs one bubble, and the hit latency returns to 12 cycles.
9. An MSHR is freed when its fill has returned (written to the cache, or
   dropped for an error or a stale mark), no waiter of it is in the queue, no
   miss at S7 matches it in that cycle, and no request that read the cache
   before the fill was written is still in S6 or S7. A miss at S7 that joins an
   MSHR counts as its waiter from that cycle.
10. A non-resident entry is cached with resident clear. Its waiters, and later
    hits on it, leave with status 1. A read error gives status 2 to the
    waiters and is not cached.
11. A fault record is formed for each fill that returns non-resident or with
    an error, in the cycle it arrives, whether or not its MSHR is stale.
12. Invalidate-all clears the valid flops in one cycle and marks every busy
    MSHR stale. Requests that read the cache before it keep their result. A
    stale MSHR still serves its own waiters, never writes the cache, and takes
    no new waiters.

The rules above use the state at the start of the cycle. A queue whose only
entry is leaving still counts as not empty, and an MSHR that is being freed in
that cycle does not count as free. The cache and the MSHRs are updated as
follows:

* A request reads the way SRAMs and the valid and LRU flops at the edge at
  which S5 issues it into S6, and a hit updates LRU at that edge. When a hit
  and a fill write touch one set in one cycle, the fill's LRU update wins.
* An MSHR holds its fill from the end of the cycle in which the fill arrives.
  Its head waiter can move to S8 in the next cycle, which is also the cache
  write cycle. An MSHR is not freed in its cache write cycle.
* An invalidate-all in a fill's arrival cycle cancels that fill's cache write.
  One in the write cycle wins over the written valid bit, and Stall C still
  applies. A read-error fill and a stale fill write nothing and do not stall.
* An MSHR allocated at S7 in the invalidate cycle is not marked stale.
* Stalls A and C hold S1 to S5 together without closing bubbles. Stalls B and
  E only stop S1 from accepting. A request held in S1 across a descriptor
  write reads its descriptor again and sees all of the new one. At the slice
  ports every request accepted after the edge at which ``cfg_desc_we`` is
  high sees the new descriptor, and of those accepted at or before it only
  the last two can.
* The lowest-numbered free MSHR is allocated, and a slice's waiting MSHRs may
  go out on the miss port in any order.

Where requests meet on one resource the outcome is:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two misses to one page in one slice
     - the second joins the first's MSHR, and one page-table read is made
   * - a miss to a page whose MSHR is filled but not yet freed
     - it joins and leaves with that fill's result. After a read-error fill a
       later request to the page gets status 2 if it joins, or the result of a
       new page-table read if the MSHR was freed first, and either is correct.
   * - a miss at S7 in the cycle that the matching MSHR would be freed
     - the MSHR is kept and the miss joins it (rule 9)
   * - two misses to one page in different slices
     - each slice reads the page table and caches its own copy
   * - a hit and a fill to one set in one cycle
     - the hit reads the old contents, and the fill is written after it
   * - a request and a descriptor write to one descriptor
     - the request sees all of the old or all of the new descriptor
   * - invalidate-all during misses
     - waiters of the stale MSHRs get their fill's result, and later misses
       to the same page take a new MSHR
   * - two slices on one L2 lane
     - round-robin at the lane's arbiter, and the order between slices is
       free
   * - requests of one slice on different L2 lanes
     - each lane keeps the slice's order, and the order across lanes is
       free
   * - fills for several slices
     - at most one a cycle for the whole block, so fault records never
       collide on the shared bus
   * - a fault record when the fault queue is full
     - dropped, the overflow bit set and the dropped count incremented
   * - a fault record at a full queue in the cycle of a ``FAULT_POP``
     - dropped
   * - a ``FAULT_DROP`` clear in the cycle of a drop
     - that drop is counted after the clear (overflow set, count 1)
   * - a ``FAULT_POP`` of an empty queue in the cycle a record arrives
     - the pop does nothing and the record is queued
   * - AHB write and ``srst_n`` or ``hrst_n``
     - the write is done intact or not at all, and ends with OKAY only when
       done

The ``sclk`` cycle in which an AHB write acts cannot be seen at the ports, so
either order of the three fault queue meetings above can be seen there.

Slice ports
-----------

Every signal pin of ``swz_slice`` is on its north edge and registered inside
the slice. Valid and ready outputs are forced low by the slice's internal reset
flop as soon as it is set.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``sclk``, ``srst_n``
     - in
     - 1
     - clock, synchronous reset from the top
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 73
     - request word bits [72:0]
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 63
     - L2 word bits [62:0]
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - page-table request handshake
   * - ``miss_mshr``, ``miss_vpn``
     - out
     - 4, 32
     - MSHR index and virtual page
   * - ``fill_valid``
     - in
     - 1
     - a fill for this slice (decoded by the top from ``axi_rid[6:4]``)
   * - ``fill_mshr``, ``fill_ppn``, ``fill_resident``, ``fill_error``
     - in
     - 4, 24, 1, 1
     - the fill's MSHR index, entry, and read error
   * - ``cfg_desc_we``, ``cfg_desc_idx``
     - in
     - 1, 5
     - descriptor write strobe and index
   * - ``cfg_desc_a``, ``cfg_desc_b``
     - in
     - 46, 46
     - descriptor words
   * - ``cfg_inval``
     - in
     - 1
     - invalidate-all, one cycle
   * - ``flt_valid``, ``flt_vpn``, ``flt_error``
     - out
     - 1, 32, 1
     - fault record with the virtual page and read error (1) or not
       resident (0)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and four chains

Register map
------------

Registers are 32 bits, on the ``sclk`` side of the bridge, and only word
accesses are supported. Unlisted addresses read as zero and ignore writes.
WO registers read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5357_0001
   * - 0x004
     - ``CTRL``
     - RW
     - [0] interrupt enable
   * - 0x008
     - ``STATUS``
     - RO
     - [0] fault queue not empty, [1] overflow, [8:4] fault queue count
   * - 0x00C
     - ``INVALIDATE``
     - WO
     - any write starts invalidate-all in every slice
   * - 0x010
     - ``PT_BASE_LO``
     - RW
     - [31:12] page-table base bits [31:12], [11:0] read as zero
   * - 0x014
     - ``PT_BASE_HI``
     - RW
     - [7:0] page-table base bits [39:32]
   * - 0x020
     - ``DESC_A_LO``
     - RW
     - staged word A [31:0]
   * - 0x024
     - ``DESC_A_HI``
     - RW
     - [13:0] staged word A [45:32], all 14 bits read back as written
   * - 0x028
     - ``DESC_B_LO``
     - RW
     - staged word B [31:0]
   * - 0x02C
     - ``DESC_B_HI``
     - RW
     - [13:0] staged word B [45:32], all 14 bits read back as written
   * - 0x030
     - ``DESC_COMMIT``
     - WO
     - [4:0] index. A write stores both staged words into that descriptor
       of every slice in one cycle.
   * - 0x040
     - ``FAULT_VPN``
     - RO
     - virtual page of the oldest fault record, zero when empty
   * - 0x044
     - ``FAULT_INFO``
     - RO
     - [0] record valid, [1] read error (1) or not resident (0), [6:4] slice
   * - 0x048
     - ``FAULT_POP``
     - WO
     - any write removes the oldest record
   * - 0x04C
     - ``FAULT_DROP``
     - RW
     - [31] overflow (sticky), [15:0] dropped records (saturating). A write
       with bit 31 set clears both. Other writes are ignored.

The fault queue holds 16 records. ``irq`` is high while ``CTRL[0]`` is set and
the queue is not empty or the overflow bit is set. The level is formed by an
``sclk`` flop and brought to ``hclk`` by a two-flop synchronizer, so ``irq``
follows the register state two to three ``hclk`` cycles later.

AHB bridge
----------

The bridge is an AHB-Lite slave with wait states. An access is taken in its
address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
In the data phase ``ahb_hreadyout`` stays low while the access crosses to
``sclk`` by a four-phase request and acknowledge handshake:

#. The ``hclk`` half raises its request.
#. The ``sclk`` half sees it through two flops, performs the read or write and
   raises its acknowledge.
#. The ``hclk`` half sees that through two flops, ends the transfer with OKAY
   and lowers its request.
#. The ``sclk`` half lowers its acknowledge.

Address, direction and write data are held in flops without reset for the
whole handshake, and the read data is held the same way on the ``sclk`` side.
A new access waits in its data phase until the acknowledge of the previous
one is low. An access takes about ten ``hclk`` cycles.

The bridge answers with the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) when the access is not a word access,
or when the ``hclk`` port reset or the ``sclk`` reset state, brought to
``hclk`` by a two-flop synchronizer, shows reset. In that case it raises no
request. An access in its wait states when either of them starts to show
reset also ends with ERROR (see Clocks and resets).

Fills and page-table reads
--------------------------

Each slice offers at most one page-table request at a time on its miss port.
The top holds the offer of each slice in a separate register and samples the
page-table base when an offer wins the round-robin. It passes the winner to a
two-entry register in front of the AR channel and issues ``axi_araddr`` and
``axi_arid`` = {slice, MSHR}. A returned beat is reduced to the addressed
64-bit entry and sent as a fill, in the next cycle, to the slice named by
``axi_rid[6:4]``. A fill with ``axi_rresp[1]`` set is a read error. Beats
may return in any order, and at most one arrives per cycle.
