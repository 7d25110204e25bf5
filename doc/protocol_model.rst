Protocol models
===============

The write slots, read tags, credits and per-domain resets of ``mgw`` are
checked with two Murphi models before the write-slot and read RTL is written.
``model/mgw_messages.m`` describes the messages between the mesh, the
gateway's units, the crossings and the memory. ``model/mgw_slots.m``
describes the write-slot pipeline edge by edge with all of its tables. Both
are explicit-state models checked by rumur, whose C output is compiled with
``cc -O2 -mcx16`` and run with two threads.

``make model`` runs the three passing configurations below, and
``make model-negative`` runs the rejected design alternatives, each of which
must stop on its own check. Both build in ``build/model/``.
``model/run_model.sh`` sets a configuration's constants in a copy of the
model, so the committed files hold the design as specified. A run fails on
any failed assertion or invariant, a liveness violation, a cover that is never
hit, a verifier that does not build, or a run longer than 300 s.

Message model
-------------

Nodes 0 and 1 are mesh sources. Node 2 is the control processor, which sends
mover descriptors and receives their completions and the runs of a copy to a
node. A source sends a request once the flits of its previous one have entered
the router, so a source can have several requests open. Each request is a read
of one granule or a write of one granule, and every read and write goes to one
memory address. The model keeps, for every request, whether it is unsent, in
the mesh, inside the gateway, lost in a noc reset or completed, and checks
every outbound flit against that record when the router delivers it.

.. list-table:: Message model contents
   :header-rows: 1

   * - part
     - model
   * - inbound
     - the router delivers the head flit of any node while it holds a credit,
       flits of one node in order; a hub FIFO with as many entries as credits
   * - hub head
     - RD_REQ waits for a tag and room in the AR FIFO; WR_REQ waits for a
       shared record; WR_DATA is matched by source or dropped; MV_CMD is
       queued, or refused with MV_DONE QUEUE_FULL once an outbound credit is
       free
   * - outbound
     - every sender spends a credit; the router delivers in order and returns
       the credit in the same step; destinations always have room
   * - read engine
     - one tag per request, ARID equal to the tag, RD_DATA with the data
       version that the beat carried, RD_ERR ABORT while the mem side is down
   * - write slots
     - records with owner, write id and abort flag; record 0 belongs to the
       mover, which borrows a shared record only while no WR_REQ is at the
       hub head; WR_ACK after the B response
   * - mover
     - a queue of one descriptor, one running descriptor and a completion
       register; mode 5 reads two beats and writes one FP8 granule and then
       one scale granule through records; mode 0 to a node sends MV_RUN and
       MV_DATA; a descriptor reads only after the previous one's writes have
       completed
   * - crossings
     - AR FIFO, burst command FIFO, B response FIFO and return buffer; all are
       emptied by either domain's reset
   * - mem side
     - AR issue, AW issue, W beats (AXI may stall them), R beats in order per
       ARID and in any order across ARIDs, B in order per AWID (mesh 0,
       mover 1), a write takes effect when its B is produced
   * - resets
     - one ``noc_rst_n`` and one ``mem_rst_n`` at any point, together or
       apart; the router is reset with the noc side and the memory station
       with the mem side

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - mesh sources and requests
     - 2 sources, up to 2 requests each, one granule each
   * - descriptors
     - up to 2, mode 5 memory to memory or mode 0 memory to node
   * - hub FIFO and inbound credits
     - 2
   * - outbound credits
     - 2
   * - read tags
     - 2, mover on its own ARID
   * - write records
     - 3, record 0 the mover's
   * - AR FIFO, return buffer
     - 2 and 2
   * - memory
     - 3 reads and 3 writes outstanding

The model leaves out reads longer than one granule and their 4 KB and
16-beat split, staging, SLVERR and DECERR, BAD_ADDR requests and discard
records, two-flit descriptors and orphan second flits, APB, the clock gates
and wake logic, and the transform's arithmetic. A descriptor is one message,
so the pairing of its two parts is not modelled, and neither is revision 3's
count of a taken part 0 that a newer part 0 replaces or the scale byte 0xFF of
a pair with a read error. The unit bench of the descriptor queue
(``tests/queue/``) and the ``errors``, ``apb`` and ``transform`` runs of the
revision 3 testbench cover them. The mover reads and writes
addresses that the mesh does not use. A credit pulse is returned in the step
that frees the entry, and the noc side sees a mem reset in the step in which it
happens.

Slot pipeline model
-------------------

The write slots take one offer per ``noc_clk`` edge, either a WR_REQ or
WR_DATA flit from the hub or a granule from the mover, and handle it in two
stages.

.. list-table:: Write-slot pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - WR_REQ pops a record from the free FIFO and stalls while it is empty.
       WR_DATA looks up the source match table and reads the record's length
       and granule mask. A flit that would complete its record stalls while
       the ack information FIFO is full. A mover granule goes to the mover's
       open record, else to record 0 when it is free, else to a shared record
       from the free FIFO while no WR_REQ is offered.
   * - 2
     - WR_REQ writes the record and the source match. WR_DATA and mover
       granules write the buffer entry (record r, granule g at entry 4r + g)
       and the mask. A complete record pushes its burst command, the ack
       information (mesh) or a pending count (mover), and clears the source
       match.
   * - every edge
     - one slot free from the mem side returns its record to the free FIFO;
       one B response moves the oldest ack information into the ack register
       or counts a mover completion; the ack register goes to the hub when
       the outbound arbiter grants it.

Stage 1 reads the tables as they were before the edge, so the pipeline
forwards from stage 2 to stage 1 a record that WR_REQ has just opened for the
same source and a granule just written into the same record. The mem side is
modelled one action per step: AW from the burst command FIFO, one W beat read
from the write buffer per step, the slot free after the last W beat, and the
memory's B responses in order per AWID. A record is free again after its slot
free, and the write id waits for the B response in the ack information FIFO.

.. list-table:: Slot pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - source 0
     - a two-granule write with its data in either order, then a one-granule
       write
   * - source 1
     - a one-granule write
   * - mover
     - one mode 5 descriptor: three FP8 granules, then the scale granule
   * - records
     - 3 of 2 granules, record 0 the mover's
   * - ack information FIFO
     - 2 entries
   * - memory
     - 2 writes outstanding
   * - resets
     - one ``noc_rst_n`` at any edge

The pipeline model leaves out ``mem_rst_n`` (the message model covers it),
staging writes, discard records, byte strobes, the register-file read latency
and the depth of the crossing synchronizers, whose delay is left free by the
interleaving of the two clocks.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a record or tag is taken only when free and when no burst command, W
       beat, memory write, B response, AR or R beat still names it; one record
       and one tag per request; a buffer entry is not written while its W
       beats are read; a W beat carries the data of its own write
   * - data
     - a read sent after a WR_ACK OK returns data at least as new as that
       write; an R beat or B response that no tag or record expects is an
       error, so a stale beat replayed after a reset is caught
   * - order
     - WR_ACKs of one source arrive in request order and the memory applies a
       source's writes in that order; a descriptor's first AR waits until the
       writes of every earlier descriptor have completed; a run's MV_DATA
       follows its MV_RUN, and MV_DONE follows the run
   * - completion
     - every completion finds its request inside the gateway and completes it
       once; from every reachable state a state is reachable in which every
       request is complete or lost in a noc reset and every table, FIFO and
       crossing is empty
   * - credits
     - inbound credits plus hub entries, and outbound credits plus flits in
       the router, always equal their maximum
   * - mover records
     - the mover borrows a shared record only while no WR_REQ is offered;
       FP8 data and scale bytes never share a record; a mover record is closed
       when full

Every model also carries covers, and a run fails when one is not hit. They
show that the runs reach the cases of interest: a WR_REQ waiting with every
shared record taken, the mover holding a borrowed record, the noc side held
while the mem side finishes a burst or drops R beats, write data dropped after
a noc reset, a refused descriptor, WR_DATA in the edge after its WR_REQ, the
last two granules of a write on consecutive edges, and a scale granule after a
partial FP8 record.

Results
-------

Figures from one ``make model`` run (two threads).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``messages_mesh``
     - 2 requests per source, no descriptors
     - 2,655,377
     - 8,972,645
     - 66 s
     - no error
   * - ``messages_mover``
     - 2 requests from source 0, 2 descriptors
     - 3,706,066
     - 14,341,029
     - 104 s
     - no error
   * - ``slots``
     - as in the sizes table
     - 1,148,549
     - 4,765,301
     - 30 s
     - no error

The message model with one request from each source and two descriptors at
once is left out of ``make model`` to keep the target short. It was run once
with ``model/run_model.sh messages_both messages SOURCE0_OPS=1
SOURCE1_OPS=1`` and gave no error in 7,449,234 states, 29,469,104 rules
fired, 210 s.

Findings
--------

The message model stopped on one fault of the protocol as first specified. After
``mem_rst_n`` two writes of one source that were both waiting for B were
acknowledged ABORT in record order rather than in arrival order. Acks of one
source now leave in arrival order, the aborted ones included.

``make model-negative`` keeps each alternative that the models rejected as a
run that must stop on its check. Each has a testbench case in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - run
     - alternative
     - stopped by
     - testbench case
   * - ``messages_no_drain``
     - the noc side leaves reset without waiting for the mem side to drain
     - an R beat for a tag that expects none
     - ``model_noc_reset_stale_beat.txt``
   * - ``messages_abort_ack_order``
     - ABORT acks in record order
     - writes of one source acknowledged out of order
     - ``model_abort_ack_order.txt``
   * - ``messages_one_shared_record``
     - fewer shared records than writing sources
     - liveness: a WR_REQ waits for a record whose data is behind it in the
       hub FIFO
     - ``model_records_per_source.txt``
   * - ``slots_no_match_forward``
     - no forwarding of a just-opened record to WR_DATA in the next edge
     - the data is dropped, the source's next write is acknowledged first
     - ``model_data_after_request.txt``
   * - ``slots_no_mask_forward``
     - no forwarding of the granule mask
     - the record's completion is missed
     - ``model_last_granules_back_to_back.txt``
   * - ``slots_no_drain``
     - records reused after a noc reset before the mem side drains
     - a record reused while its W beats are read
     - ``model_slot_reuse_after_noc_reset.txt``
   * - ``slots_no_stream_close``
     - the mover does not close a partial record when it switches streams
     - FP8 data and scale bytes in one record
     - ``model_mode5_stream_switch.txt``
   * - ``slots_eager_borrow``
     - the mover borrows while a WR_REQ is offered
     - the borrowing check
     - ``model_borrow_waits_for_request.txt``

Rules fixed by the models
-------------------------

The specification states these rules, which the models assume or confirm:

- Write acks of one source leave in arrival order, ABORT acks after a
  ``mem_rst_n`` included.
- A write whose record was open when the mem side went down is acknowledged
  ABORT when its data has arrived, even if the mem side is back by then.
- After ``mem_rst_n`` the mover sends an MV_DATA flit of zeros for every
  granule still owed to a run that it has announced, then MV_DONE ABORT. A run
  that has not been announced is not sent.
- The next descriptor may issue its first read while the previous MV_DONE
  waits for an outbound credit, so a destination node matches MV_DONE by
  descriptor id.
- There are at least as many shared records as mesh sources that may write
  to the gateway.
- Stage 2 of the write slots forwards a just-opened record and a just-written
  granule to stage 1 on the next edge.
- A record is released by the slot free after its last W beat. The write id
  and ack node wait for the B response in an ack information FIFO, and a flit
  that would complete a record waits while that FIFO is full.
- The mover uses its own record first and borrows a shared record only while
  no WR_REQ is offered to the write slots.
- During the drain after ``noc_rst_n`` the mem side finishes the bursts that
  it has taken, drops the bursts still in the crossing, and drops R beats and
  B responses. The noc side leaves reset when no AR, W beat or B response is
  outstanding.
