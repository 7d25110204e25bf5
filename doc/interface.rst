Interface
=========

This is the behaviour of ``mgw`` as seen at its ports and registers. The
testbench and the reference model are written from it. Flit conventions follow
"The system node" (sections "What it owns" and "The problem the memory half
solves"): responses are self-describing and write acks are fire-and-forget.

Four revisions exist. Revision 1 is release 1.0, built from ``rtl/``. Revision 2
is release 1.1, made from revision 1 by the patch in ``eco/``, and releases 2.0
and 2.0.1 are new layouts of it. Revision 1 and 2 differ only in the E4M3 code of
an infinite element (see Transform) and in the value of ``ID``. Revision 3 is
release 2.1, made from revision 2 by the patch in ``eco/rev3/``. It differs from
revision 2 in the scale byte of a pair with an error (see Transform), in the
count of a replaced part 0 (see Mover) and in the value of ``ID``. Revision 4 is
release 2.2, made from revision 3 by the patch in ``eco/rev4/`` and laid out
anew. It keeps five rules of this document that revisions 1 to 3 break, as the
table shows, and differs from revision 3 otherwise only in the value of ``ID``.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
     - Revision 3
     - Revision 4
   * - E4M3 code of an infinite element
     - 0x7F with the sign bit
     - 0x7E with the sign bit
     - 0x7E with the sign bit
     - 0x7E with the sign bit
   * - Scale byte of a pair with an error on either beat
     - 0x00
     - 0x00
     - 0xFF
     - 0xFF
   * - Taken part 0 replaced by a newer part 0
     - discarded, not counted
     - discarded, not counted
     - discarded and counted in ``DROP_COUNT``
     - discarded and counted in ``DROP_COUNT``
   * - Flits behind a memory read that waits for a tag (see Reads)
     - taken until three reads wait
     - taken until three reads wait
     - taken until three reads wait
     - held in the input FIFO
   * - Aperture and memory state of a read (see Addresses and Resets)
     - decided after the read has left the input FIFO
     - decided after the read has left the input FIFO
     - decided after the read has left the input FIFO
     - decided as the read leaves the input FIFO
   * - Part 0 followed by another flit of its source (see Mover)
     - paired with its part 1
     - paired with its part 1
     - paired with its part 1
     - discarded, its part 1 dropped and counted
   * - Register access while the noc side is in reset (see Registers)
     - waits until the noc side is out of reset
     - waits until the noc side is out of reset
     - waits until the noc side is out of reset
     - completes from the control side's copy
   * - One-granule mover record after a memory reset (see Resets)
     - may be acknowledged ABORT without a write
     - may be acknowledged ABORT without a write
     - may be acknowledged ABORT without a write
     - written
   * - ``ID``
     - 0x4D475701
     - 0x4D475702
     - 0x4D475703
     - 0x4D475704

Ports
-----

All inputs are sampled and all outputs driven on the rising edge of the clock
named in the table. Resets are active low and asynchronous at the pin. Each is
synchronized inside, so a reset must stay low for at least 8 cycles of its
clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``noc_clk``, ``mem_clk``, ``apb_clk``
     - in
     - 1
     -
     - 1.125 GHz NoC clock, 1.0 GHz memory clock, 200 MHz control clock, asynchronous to each other
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock, selected at every root while ``scan_mode`` is 1
   * - ``noc_rst_n``, ``mem_rst_n``, ``apb_rst_n``
     - in
     - 1
     - own
     - domain resets
   * - ``noc_in_flit``, ``noc_in_valid``
     - in
     - 288, 1
     - noc
     - inbound flit, one per cycle with valid
   * - ``noc_in_credit``
     - out
     - 1
     - noc
     - one pulse per freed input FIFO entry
   * - ``noc_out_flit``, ``noc_out_valid``
     - out
     - 288, 1
     - noc
     - outbound flit
   * - ``noc_out_credit``
     - in
     - 1
     - noc
     - one pulse per flit the router has removed
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - mem
     - AXI4 write channels, ID 6 bits, address 40 bits, data 256 bits
   * - ``axi_ar*``, ``axi_r*``
     -
     -
     - mem
     - AXI4 read channels
   * - ``apb_p*``
     -
     -
     - apb
     - APB4 completer, address 12 bits, data 32 bits
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - scan
     - test mode and shift enable, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - scan chains, inserted after synthesis

The AXI master issues only INCR bursts of 32-byte beats (``AxSIZE`` = 5,
``AxBURST`` = 1) that never cross a 4 KB boundary. Mesh reads use ARID 0 to
15 (16 tags) and the mover uses ARID 63. Writes use AWID 0 for
every mesh write and AWID 1 for the mover. R beats of different IDs may be
interleaved and may return in any order between IDs. B responses must return in
order per ID.

Flits
-----

A flit is 288 bits. The header is ``flit[287:256]`` and the payload is
``flit[255:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 287:284
     - type
   * - 283:276
     - destination node
   * - 275:268
     - source node
   * - 267:256
     - field, whose meaning depends on the type

.. list-table::
   :header-rows: 1

   * - Code
     - Type
     - Dir
     - Field
     - Payload
   * - 0x1
     - ``RD_REQ``
     - in
     - [11:8] request id, [7:0] length - 1
     - [39:0] address, [47:40] return node
   * - 0x2
     - ``RD_DATA``
     - out
     - [11:8] request id, [7:0] granule index
     - one granule
   * - 0x3
     - ``RD_ERR``
     - out
     - as ``RD_DATA``
     - [2:0] status, other bits zero
   * - 0x4
     - ``WR_REQ``
     - in
     - [11:0] write id
     - [39:0] address, [41:40] length - 1, [46:42] first byte, [51:47] last byte, [59:52] ack node
   * - 0x5
     - ``WR_DATA``
     - in
     - [1:0] granule index within the write
     - one granule
   * - 0x6
     - ``WR_ACK``
     - out
     - [11:0] write id
     - [2:0] status, other bits zero
   * - 0x7
     - ``MV_CMD``
     - in
     - [11] part, [3:0] descriptor id
     - one part of a descriptor
   * - 0x8
     - ``MV_RUN``
     - out
     - [11:8] descriptor id
     - [39:0] destination address in the node, [47:40] run length - 1
   * - 0x9
     - ``MV_DATA``
     - out
     - [11:8] descriptor id, [7:0] granule index within the run
     - one granule
   * - 0xA
     - ``MV_DONE``
     - out
     - [11:8] descriptor id
     - [2:0] status, other bits zero

A granule is 32 bytes, byte ``k`` in bits ``8k+7:8k``. Unused header and
payload bits of inbound flits are ignored. Outbound flits carry the gateway's
``NODE_ID`` as source node and zero in every unused bit.

An inbound flit of a type not marked in, outbound types included, or addressed
to a node other than ``NODE_ID``, is dropped and counted in ``DROP_COUNT``.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     -
   * - 1
     - BAD_ADDR
     - disabled or unknown aperture, staging offset out of range, write past its 128-byte block, malformed descriptor
   * - 2
     - SLVERR
     - AXI response SLVERR
   * - 3
     - DECERR
     - AXI response DECERR
   * - 4
     - ABORT
     - the memory side was reset, or is in reset
   * - 5
     - QUEUE_FULL
     - mover command refused

Addresses
---------

Addresses are 40-bit byte addresses. Bits [4:0] of every request address are
ignored. With bit 39 clear the address is an AXI address and is used as it
is. With bit 39 set, bits [35:32] name an aperture and bits [38:36] are
ignored.

* Aperture 0 is the 8 KB staging store. Bits [31:13] must be zero and the
  granule index is bits [12:5].
* Apertures 1 to 7 map to the AXI address ``{APER_n.UPPER, address[31:0]}``
  while ``APER_n.EN`` is 1.
* A disabled aperture and apertures 8 to 15 give BAD_ADDR.

Apertures are applied once, when a request is taken from the head of the input
FIFO, and when a descriptor starts. A change of an ``APER_n`` register never
affects a request that has already been taken.

Reads
-----

A read request of ``L`` granules (1 to 256) is answered with exactly ``L``
flits to the return node, one for each granule index 0 to ``L`` - 1, each either
``RD_DATA`` or ``RD_ERR``. The aperture and the status are decided from the
first address. A read runs on linearly from its translated first address, past
the end of its aperture's window, and from the top of the 40-bit space to
address 0. A memory read is split at every 4 KB boundary and into bursts of
at most 16 beats. The flits of different bursts may arrive in any order. Within
a burst they follow the R beats. A beat with SLVERR or DECERR gives an
``RD_ERR`` flit for that granule only. A staging read whose range passes
granule 255 is BAD_ADDR for every granule.

A request that waits for a tag holds the head of the input FIFO: no flit
behind it leaves the FIFO, and none has its credit returned, until the request
has its tag. Each tag is freed when the last beat of its burst has been read
out of the return buffer.

Writes
------

A write request names 1 to 4 granules within one 128-byte block. Its first
granule is address[6:5], and address[6:5] plus the length must not exceed 4,
else the write is BAD_ADDR. The bytes written run from the first byte of the
first granule through the last byte of the last granule, with every byte of the
granules between. For a single granule the range is first byte to last byte,
and a first byte above the last byte writes nothing but is still acknowledged.

The data flits of a write carry its granule index and may arrive in any order,
but always after their request, since flits from one source arrive in order.
Each source has at most one write collecting data. A second ``WR_REQ`` from a
source whose write is still collecting data is an error of the sender and its
outcome is undefined. A ``WR_DATA`` flit that matches no open write of its
source, whose index is not below the length, or that repeats a granule, is
dropped and counted in ``DROP_COUNT``.

A memory write is issued as one AXI burst once all its data has arrived. Its
``WR_ACK`` is sent after the B response, with SLVERR or DECERR as status. A
staging write is acknowledged once the store has accepted all its granules. A
BAD_ADDR write still consumes its data and is then acknowledged with BAD_ADDR.
Mesh writes are issued in the order their last granule arrives and all use
AWID 0, so they complete at the memory in that order. A W beat may reach the
port before its AW. A single granule with its first byte above its last byte is
issued with ``WSTRB`` 0. EXOKAY counts as OK. At most 32 mesh bursts and 32
mover bursts wait for their B responses at a time.

The acks of one source leave in the order its writes arrived, ABORT acks
included.

A write request is taken when it enters the write records, and its aperture,
range and the state of the memory side are decided there. The mover borrows a
free record only while no write request is waiting there.

Mover
-----

A descriptor arrives as two ``MV_CMD`` flits from one source, part 0 then part
1, with the same descriptor id and nothing from that source between them.

.. list-table::
   :header-rows: 1

   * - Part
     - Bits
     - Field
   * - 0
     - 39:0
     - source address
   * - 0
     - 79:40
     - destination address
   * - 0
     - 95:80
     - run length in granules, 1 to 65535 (0 is malformed)
   * - 0
     - 111:96, 127:112, 143:128
     - outer counts 1 to 3 (0 is taken as 1)
   * - 0
     - 147:144
     - mode: 0 copy, 5 transform (others are malformed)
   * - 0
     - 155:148
     - completion node
   * - 0
     - 163:156
     - destination node
   * - 0
     - 164
     - destination is a node
   * - 0
     - 204:165
     - scale address (mode 5, ignored in mode 0)
   * - 1
     - 31:0, 63:32, 95:64
     - source strides 1 to 3, in granules, two's complement
   * - 1
     - 127:96, 159:128, 191:160
     - destination strides 1 to 3, in granules, two's complement

The walk copies, for ``i3`` from 0 to count3 - 1, ``i2`` from 0 to count2 - 1
and ``i1`` from 0 to count1 - 1, the run of granules starting at source
granule ``src + i1*ss1 + i2*ss2 + i3*ss3`` to the run starting at destination
granule ``dst + i1*ds1 + i2*ds2 + i3*ds3``. The source is memory or staging,
chosen by its address. The destination is memory, staging or, with bit 164
set, a node. A copy to a node sends an ``MV_RUN`` flit before every run of the
walk, with runs split at 256 granules, followed by the run's ``MV_DATA`` flits
with granule index 0 upward. The destination node must have
room for them, and the gateway waits only for its outbound credits.

The queue holds eight descriptors, and the running descriptor has left it.
Fullness is judged when part 0 arrives. A descriptor that arrives while the
queue is full is refused with ``MV_DONE`` QUEUE_FULL to its completion node, and its
part 1 is consumed without a count. One descriptor is assembled at a time. A part 1
that does not directly follow its part 0 is dropped and counted in
``DROP_COUNT``. A part 0 not directly followed by its part 1 from the same
source, or replaced by a newer part 0, is discarded without a completion. Any
other flit of that source that leaves the input FIFO between them breaks the
pair, whatever its type, also one that the hub drops for its type or
destination and counts on its own. A refused part 0 is discarded in the same
way, and its part 1 is then dropped and counted. A flit from another source
does not disturb a part 0 that waits for its own part 1. A refusal may be sent between an ``MV_RUN`` and its ``MV_DATA`` flits.

In revisions 1 and 2 a discarded part 0 is not counted. In revision 3 a taken
part 0 that waits for its part 1 and is replaced by a newer part 0, from the
same source or another, is counted once in ``DROP_COUNT``, so that software
learns of a descriptor that will never complete. While a taken part 0 waits the
queue cannot be full, because its count grows only when a part 1 is taken, so
the newer part 0 is always taken. The count may come one or more cycles after
the newer part 0 is taken. A refused part 0 has had its ``MV_DONE`` with
QUEUE_FULL and is not counted when it is replaced. A part 1 that matches no
waiting part 0 is counted as before, and the part 0 that it clears is not
counted again. The counter saturates at 0xFFFF in every revision.

Apertures of the source, destination and scale addresses are decoded once, when
the descriptor starts, and the walk adds its strides to the translated address.
An AXI walk may therefore leave the aperture's 4 GB window, and a staging walk
wraps at 256 granules. BAD_ADDR takes precedence over ABORT. A descriptor with
BAD_ADDR moves nothing and completes at once. In mode 0 a record also closes at
the end of every run of the walk.

Descriptors run one at a time, in queue order. A descriptor's first read waits
until the previous descriptor's last write has its B response or has been
accepted by the store, so a descriptor that reads what the previous one wrote
sees the new data. ``MV_DONE`` is sent after the descriptor's own last write
is complete or its last flit has been sent. The next descriptor may start
while that ``MV_DONE`` waits for an outbound credit, so a node matches
completions by descriptor id. The status is the first error that the mover
meets, in the order in which it takes read beats from the return buffer and B
responses.
A granule whose read failed is written with every byte strobe off, or sent to a
node as zeros, and the walk goes on.

When the memory side goes down, a running descriptor that touches memory stops
its reads, writes the beats it already holds, closes an open record with one
granule of strobes off, completes an open node run with zero ``MV_DATA`` flits,
sends no further runs, except the scale run that a filled scale granule owes,
and completes with ABORT. A descriptor that touches
memory neither as source nor as destination carries on. The mover keeps at
most 128 beats issued and not yet taken from the return buffer. Its beats may
fill the buffer while it waits for a record or an outbound credit. Neither wait
needs inbound traffic or R data, so this cannot deadlock. A descriptor whose source and destination
overlap gives an undefined result.

Transform
~~~~~~~~~

Mode 5 converts BF16 data to FP8 E4M3 with one power-of-two scale per 32
elements. The run length must be even. Source granules ``2j`` and ``2j+1``,
counted over the whole walk, form group ``j`` of 32 elements, element ``k`` of
a granule being bits ``16k+15:16k``. For each group:

#. ``X`` is the largest biased exponent (bits 14:7) among elements whose
   exponent is not 255, or 0 if there is none.
#. The scale byte is ``S = X - 8`` if ``X`` is at least 8, else 0 (E8M0,
   scale ``2^(S-127)``).
#. Each element ``v`` becomes the E4M3 code of ``v / 2^(S-127)``. BF16
   subnormals count as zero. Zero keeps its sign (0x00, 0x80). NaN (exponent
   255, mantissa not 0) gives 0x7F with the sign bit. Infinity (exponent 255,
   mantissa 0) gives 0x7E with the sign bit in revision 2 and 0x7F with the
   sign bit in revision 1. Other values are rounded to nearest, ties to even,
   at E4M3 precision (bias 7, subnormals ``m/8 * 2^-6``), and values above 448
   saturate to 0x7E with the sign bit. A value that rounds to zero keeps its
   sign.

Revision 2 gives the codes of the mesh's compute units, which convert with
saturation to finite values. Revision 1 differs only for infinite elements. In
both revisions an element with exponent 255 is left out of ``X``. Software reads
the revision in ``ID``.

Output granule ``j`` holds the 32 codes in element order, and is written
contiguously from the destination address (destination strides are ignored).
Scale byte ``j`` goes to the scale address plus ``j``. Scale bytes are gathered
32 to a granule and written when the granule is full or the descriptor ends,
with byte strobes for a partial granule. To a node, each scale granule is sent
as its own run of one granule at the scale address plus 32 times its number. A
data run also ends at the end of each run of the walk and where a scale granule
fills, and that scale run follows at once. An error on either beat of a pair gives an output granule with every
strobe off (zeros to a node). Its scale byte is 0x00 in revisions 1 and 2 and
0xFF in revision 3. Revision 3 marks the group with the E8M0 NaN, which a
consumer decodes to 32 NaN elements, where a scale of ``2^-127`` read as a
group of zeros that could not be told from data. A computed scale byte is at
most 246, because ``X`` is at most 254, so 0xFF marks only an error. The scale
byte's strobe is on in every revision, in a partial scale granule and in a
scale run to a node alike.

Flow control
------------

The router holds six inbound credits. Its counter resets to zero with
``noc_rst_n``. After every reset of the noc side the gateway returns six pulses
on ``noc_in_credit``, one per cycle, with at most one gap of up to four
``apb_clk`` cycles when ``apb_rst_n`` rises while they are being returned. It
then returns one for each flit it removes from its input FIFO, dropped ones
included. Each flit on ``noc_in_valid`` spends one credit. The router may send
a flit on each of the six credits as it arrives.

The gateway's outbound counter resets to eight. The router sends no initial
credits, only one pulse on ``noc_out_credit`` for each flit it removes. The
gateway sends a flit only when it holds a credit.

A flit that its unit cannot take yet waits at the head of the input FIFO and
holds the flits behind it. Each such wait ends without inbound help: a read for
a tag, a write request for a record, a staging request for the store, a mover
command for an outbound credit.

Registers
---------

Registers are 32 bits at word-aligned byte offsets. ``PSTRB`` selects the bytes
written. ``PPROT`` and ``PADDR[1:0]`` are ignored. An offset not in the table
reads 0 and completes with ``PSLVERR``. Bits outside the listed fields read 0
and ignore writes. A write to ``ID`` or ``STATUS`` is ignored and completes
without ``PSLVERR``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D475703
     - [7:0] revision: 0x03 for revision 3, 0x02 for revision 2, 0x01 for revision 1
   * - 0x004
     - ``NODE_ID``
     - RW
     - 0
     - [7:0] node id of the gateway
   * - 0x008
     - ``GATE_FORCE``
     - RW
     - 0
     - [5:0] hold a region's clock on: read, write, mover, staging, mem read, mem write
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [5:0] region busy (a region is busy while it holds work, also while that work waits for R or B), [8] noc side in reset, [9] memory side down, [12] mover queue full, [20:16] mover queue count
   * - 0x010
     - ``DROP_COUNT``
     - RW
     - 0
     - [15:0] dropped inbound flits and, in revision 3, replaced part 0s (see Mover), saturating; any write clears it
   * - 0x014
     - ``ERR_COUNT``
     - RW
     - 0
     - [15:0] outbound flits with a status other than OK, QUEUE_FULL included, saturating; any write clears it
   * - 0x044 + 4(n-1)
     - ``APER_n``, n = 1 to 7
     - RW
     - 0
     - [0] EN, [15:8] UPPER

A configuration write completes (``PREADY``) once the noc side has taken the
new value, so a flit that arrives after that edge sees it. A flit arriving
before ``PREADY`` sees the old or the new value, and once a flit has seen the
new value every later flit does. A read of ``STATUS`` or a counter completes
once the noc side has given a snapshot. While the noc side is in reset every
access completes from the control side's own copy without waiting for the noc
side. ``STATUS`` then reads 0x100 (bit 8 alone), the counters read 0, and the
noc side takes the configuration when it leaves reset.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The ports
fall quiet by the fourth edge of the domain's clock after the pin falls.
``noc_in_credit`` and ``noc_out_valid`` stay 0 while the noc side is in reset,
every AXI valid, ``axi_rready`` and ``axi_bready`` stay 0 while the memory side
is, and ``apb_pready`` stays 0 while the control side is.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Within its domain
     - Seen elsewhere
   * - ``noc_rst_n``
     - Hub, tags, records, mover and staging state are cleared. Staging
       contents are kept but undefined. The noc side stays in reset after the
       release until the memory side reports that it has drained, and then
       returns its six credits. While ``mem_rst_n`` is low, the noc side stays
       in reset after ``noc_rst_n`` rises until the memory side is out of
       reset and has drained.
     - The memory side completes every burst whose data it holds, drops the R
       beats of every AR already issued, takes their B responses, drops ARs not
       yet issued, and reports drained. No flit is ever sent for traffic from
       before the reset.
   * - ``mem_rst_n``
     - AXI outputs idle.
     - Every outstanding read granule not yet sent gives ``RD_ERR`` ABORT,
       except that an ``RD_DATA`` flit can still leave for a beat already
       received up to 10 ``noc_clk`` cycles after the pin falls, when no other
       flit waits at the output. Writes to memory are acknowledged with ABORT
       once their data has arrived, also those issued and not yet
       acknowledged, and also those whose data arrives after the memory side
       is back. A running descriptor completes with ABORT. Memory requests get
       ABORT until the memory side is back: a request taken up to 17
       ``noc_clk`` cycles after the pin rises can still get ABORT. Staging
       keeps working.
   * - ``apb_rst_n``
     - Registers take their reset values, except ``DROP_COUNT`` and
       ``ERR_COUNT``, which only ``noc_rst_n`` clears.
     - The noc side takes the reset values through the update handshake.
       Traffic continues.

Every clock gate is held on while its domain is in reset, so every register is
cleared from any start state. The six inbound credits are returned only once
the noc copies of the configuration have been loaded from the control side, a
few ``noc_clk`` cycles plus up to four ``apb_clk`` cycles after the drain, so
the first flit after a noc reset alone sees ``NODE_ID``. A configuration
transfer that was under way when ``noc_rst_n`` fell is made again, and the
credits then come up to nine ``apb_clk`` cycles after the drain.

First access after a reset. The first flit sent after the sixth returned
credit is served as after power-up. An AR or AW is issued no earlier than the
first ``mem_clk`` edge after the memory side is linked again, and a request
taken before then gets ABORT. Nothing taken later is affected by the reset: a
record or descriptor that starts after it writes every granule. An APB access in the first cycle after
``apb_rst_n`` rises waits for ``PREADY`` like any other.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - read after the write ack of the same address
     - returns the new data
   * - read and write of one address both in flight
     - either the old or the new data, per granule
   * - two writes of one source
     - complete in arrival order
   * - writes of different sources to one address
     - the later-issued burst wins; issue order follows data completion
   * - staging requests from the read intake, the write records and the mover
     - served in the order the store's arbiter grants them; a read granted after a write sees it
   * - two descriptors
     - run in queue order; the second starts after the first's last write
   * - a descriptor whose source and destination overlap
     - undefined
   * - responses of different requests
     - order free
   * - configuration write and a flit
     - a flit arriving after ``PREADY`` sees the new value, one arriving before it the old or the new

Latency and throughput
----------------------

Read latency is counted from the ``mem_clk`` edge that takes an R beat at the
AXI port to the ``noc_clk`` edge that drives its flit on ``noc_out_flit``, with
no other traffic. It is at most 12 ``noc_clk`` cycles. Through the transform it
is counted from the first beat of a pair to the ``MV_DATA`` flit of its output
granule, and is at most 16.

A read stream sustains 0.9998 granule per ``mem_clk`` cycle with 16 tags and
100 cycles of memory latency (testbench ``workload``, sign-off bench check of
run 023). A memory-to-memory copy moves one granule per ``mem_clk`` cycle each
way. A staging-to-staging copy moves 0.5 granule per ``noc_clk`` cycle.
