=====================
Mrigal-FRM interface
=====================

Mrigal-FRM, the receive framer bank, meets the demapper on its south edge, the
channel switch and the performance monitor on its north edge, and the host's
register ring on its east edge. This document specifies what is seen at those
ports and through the registers of the ring, fully enough to verify the block
from its ports. The framing, hunt and signaling rules behind them are in the
Mrigal-FRM specification, and the numbering of bits, frames and timeslots is
the one given there (bit 7 of a byte is the earliest, frames and timeslots
count from 0).


Ports
=====

Port budgets count from the mean clock arrival at the registers, with
``sg13g2_buf_4`` as the driver of each input and 20 fF as the load of each
output. Minimum input and output delays are 0 ns. Lane n, from 0 to 3, serves
engine n, and engine 0 is at the west end.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 22 26

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - core_clk
     - 1
     - in
     - 103.68 MHz
     - north, centre
     -
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - north, centre
     - Release reaches its synchronizers within 9.645 ns
   * - ingress<n>_valid
     - 1
     - in
     - core_clk
     - south, below engine n
     - Input 4.0 ns
   * - ingress<n>_chan
     - 9
     - in
     - core_clk
     - south, below engine n
     - Input 4.0 ns
   * - ingress<n>_data
     - 8
     - in
     - core_clk
     - south, below engine n
     - Input 4.0 ns
   * - egress<n>_valid
     - 1
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - egress<n>_chan
     - 9
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - egress<n>_timeslot
     - 5
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - egress<n>_data
     - 8
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - egress<n>_frame
     - 1
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - egress<n>_mframe
     - 1
     - out
     - core_clk
     - north, above engine n
     - Output 4.6 ns
   * - event_valid
     - 1
     - out
     - core_clk
     - north, centre
     - Output 5.0 ns
   * - event_data
     - 32
     - out
     - core_clk
     - north, centre
     - Output 5.0 ns
   * - event_ready
     - 1
     - in
     - core_clk
     - north, centre
     - Input 5.0 ns
   * - ring_clk
     - 1
     - in
     - 50 MHz
     - east
     -
   * - ring_rst_n
     - 1
     - in
     - asynchronous
     - east
     - Release reaches its synchronizer within 9.645 ns
   * - ring_in_valid
     - 1
     - in
     - ring_clk
     - east
     - Input 9.0 ns
   * - ring_in_data
     - 16
     - in
     - ring_clk
     - east
     - Input 9.0 ns
   * - ring_out_valid
     - 1
     - out
     - ring_clk
     - east
     - Output 9.0 ns
   * - ring_out_data
     - 16
     - out
     - ring_clk
     - east
     - Output 9.0 ns
   * - scan_mode
     - 1
     - in
     - static
     - south
     - Held by mode
   * - scan_en
     - 1
     - in
     - static
     - south
     - Held by mode
   * - scan_in
     - 8
     - in
     - core_clk in shift
     - south
     - Input 10 ns at 40 ns in shift, 4.0 ns in func and bist
   * - scan_out
     - 8
     - out
     - core_clk in shift
     - south
     - Output 10 ns at 40 ns in shift, 4.6 ns in func and bist

The block has 262 signal pins. core_clk and ring_clk are asynchronous outside
scan shift. Both resets are active low, asserted asynchronously and released
through two-flop synchronizers in their own clock domain. core_rst_n has one
synchronizer in each engine and one for the shared logic, so the engines can
leave reset up to a cycle apart.


Ingress
=======

Each lane is sampled at each rising edge of core_clk. A cycle with
ingress<n>_valid at 1 delivers one byte of channel ingress<n>_chan, bit 7 first
in line order. The block has no backpressure and can take a byte in each cycle.
The bytes of one channel must arrive in line order without gaps, each carrying
the next 8 bits of that channel's stream. Lanes are independent.

A channel that holds a hunt slot loses it when none of its bytes reaches the
engine for 49,153 to 65,536 core cycles (the idle bound of the Mrigal-FRM
specification, section Slots freed without their owner). Engine register 0
then counts the slot as free. The next byte of the channel, if one comes,
finds it out of frame without a slot, and its hunt starts again.

A byte is dropped, and has no other effect, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Count
   * - The engine is in reset (core_rst_n low, or the engine's synchronizer
       not yet released)
     - None
   * - The engine runs its initialization sweep or BIST
     - Engine register 1
   * - Channel 336 or above, or member 3 (chan[1:0] = 3) of a group whose
       line type is E1
     - Engine register 2
   * - The channel is disabled, or its context is stale (it is then cleared)
     - None
   * - The byte serves a pending mode write for its channel
     - None


Egress
======

egress<n>_valid is 1 for one cycle for each timeslot byte that engine n
forwards, and the other egress fields of lane n are meaningful only in that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - egress<n>_chan
     - Channel of the byte.
   * - egress<n>_timeslot
     - Timeslot t, 0 to 23 for DS1 (line timeslots 1 to 24) and 0 to 31 for E1.
   * - egress<n>_data
     - The timeslot byte, bit 7 received first. E1 TS0 and TS16 are
       forwarded as well.
   * - egress<n>_frame
     - 1 on timeslot 0.
   * - egress<n>_mframe
     - 1 on timeslot 0 of frame 0 while the channel is in MFRAMED (DS1
       superframe or extended superframe, E1 CRC-4 multiframe).

A byte is forwarded when the channel is in MFRAMED (DS1) or in FRAMED or
MFRAMED (E1). Each ingress byte completes at most one timeslot byte, so the
egress words of a lane follow the order of their ingress bytes, each a fixed
number of cycles after the ingress byte that completes it. That latency is 4
cycles, counted from the core_clk edge that samples the ingress byte to the
edge that launches the egress word, and it is the same for all bytes. The
channel switch allows 7.
egress<n>_valid is 0 in core reset and during the initialization sweep, and in
BIST once the items taken before its start have left the pipeline.


Event stream
============

event_valid and event_data form a valid/ready stream on core_clk. A word
transfers at a rising edge where event_valid and event_ready are both 1. Once
event_valid is 1, it and event_data hold until that transfer. event_valid is
0 in core reset, and event_ready is ignored then.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Bits
     - Event word
     - Overflow word
   * - 31:30
     - Engine
     - Engine
   * - 29
     - 0
     - 1
   * - 28:26
     - 0
     - 0
   * - 25
     - Loss of frame (FRAMED or MFRAMED to OOF)
     - 0
   * - 24
     - CRC error
     - 0
   * - 23
     - Alignment change (to FRAMED or MFRAMED, or E1 MFRAMED to FRAMED)
     - 0
   * - 22
     - Signaling change
     - 0
   * - 21:16
     - Channel bits 8:3
     - 0
   * - 15:13
     - Channel bits 2:0
     - Count bits 15:13
   * - 12:8
     - Signaling timeslot, t for DS1, n (the CAS frame) for E1
     - Count bits 12:8
   * - 7:4
     - New ABCD of timeslot t (DS1) or n (E1), A in bit 7
     - Count bits 7:4
   * - 3:0
     - New ABCD of timeslot n+16 (E1), 0 for DS1
     - Count bits 3:0

The count of an overflow word is the number of that engine's event words
dropped since its previous overflow word, saturating at 65,535. In an event
word with bit 22 at 0, bits 12:0 carry no information, and a checker ignores
them. An SF channel reports C and D as 0.

Each engine item (ingress byte) gives at most one event word, with a bit set
for each kind that occurred in its byte. Events are formed two cycles after
stage F and enter the engine's FIFO, which holds 8 words.

- A word that arrives while the FIFO is full is dropped. Full means 8 words
  held at the start of the cycle, so the word is dropped even when the merge
  takes a word from that FIFO in the same cycle. It adds 1 to the engine's
  pending drop count (16 bits, saturating) and to the engine's cumulative count
  in shared registers 3 to 6.
- An overflow word is written into the FIFO in a cycle where the pending count
  is not 0, no event word arrives from the engine, and the FIFO holds 4 or
  fewer words at the start of the cycle. It carries the pending count, which
  restarts from 0. Freed entries therefore go to real events first, and an
  overload never turns the stream into overflow words alone.
- The merge serves the four FIFOs round robin, one word per transfer. Words of
  one engine leave in the order they entered its FIFO. The order between
  engines is free, but an engine with a waiting word gets a transfer before
  any other engine gets a second one.

For each engine, the counts of its overflow words plus its pending count equal
its dropped words, until a count saturates.


Register ring
=============

Words and packets
-----------------

At each rising edge of ring_clk the block samples ring_in_valid and
ring_in_data. Each word passes five nodes, each through one register, in this
order from ring_in: engine 3, engine 2, the shared node, engine 1, engine 0.
ring_out therefore carries the input stream 5 ring_clk cycles later, with the
words of packets addressed to a node rewritten by that node. No node inserts,
removes or delays a word, so the host need not leave gaps for answers.

A packet is four consecutive valid words: header, word 1, word 2 and word 3. A
header is the first valid word after an invalid word or after the ring reset,
or the word after the fourth word of a packet. An invalid word inside a packet
abandons it, and the nodes then wait for a new header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Header bits
     - Meaning
   * - 15:13
     - Node. 0 to 3 for engines 0 to 3, 4 for the shared node. Packets for 5
       to 7 pass unchanged.
   * - 12:9
     - Op
   * - 8:0
     - Argument

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 8 18 26 26 22

   * - Op
     - Name
     - Argument
     - Word 1
     - Nodes
   * - 1
     - CTX_READ
     - Channel
     -
     - Engines
   * - 2
     - MODE_WRITE
     - Channel
     - Bits 2:0 = en, type, opt
     - Engines
   * - 3
     - GROUP_WRITE
     - Bits 6:0 = group, bits 8:7 ignored
     - Bit 0 = type (0 DS1, 1 E1)
     - Engines
   * - 4
     - REG_READ
     - Bits 3:0 = register
     -
     - All
   * - 5
     - REG_WRITE
     - Bits 3:0 = register
     - Data
     - All
   * - 6
     - POLL
     -
     -
     - All

Headers with any other op (0, 7 to 15) pass unchanged, response codes
included. Word 1 of a request is ignored where the table has no entry, and
words 2 and 3 always are.

Answers
-------

The addressed node answers by rewriting the op field of the header. A poll
answered DONE, RESULT_BUSY or ERROR also gets the argument of the access, all
nine bits as the request carried them, including bits that the access ignores,
and a DONE poll of a read gets the data words. Fields not named here pass
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Op
     - Code
     - Meaning
   * - 8
     - ACCEPTED
     - The request was taken. Its result is collected with POLL.
   * - 9
     - BUSY
     - The request was not taken, because the node holds an access, or the
       logic behind it is unavailable (an engine node in core reset,
       initialization sweep or BIST, the shared node in core reset), or the
       node is still settling after a reset (section Reset during a
       handshake).
   * - 10
     - NONE
     - Poll answer. No access is held.
   * - 11
     - PENDING
     - Poll answer. The access has not finished.
   * - 12
     - DONE
     - Poll answer. The access finished. The argument is the access's
       channel, group or register. CTX_READ returns ctx[47:32], ctx[31:16]
       and ctx[15:0] in words 1, 2 and 3. REG_READ returns the value in
       word 1. Writes leave the words unchanged.
   * - 13
     - RESULT_BUSY
     - Poll answer. The access ended busy, because its wait limit ran out
       (it had no effect, and it is not served later, even if the lane idles
       or a byte of its channel arrives before the poll) or a core reset or
       BIST came during it (the sweep
       that follows wipes any effect, but not the type that a GROUP_WRITE
       may have written before BIST, section Group write and the hunt).
   * - 14
     - ERROR
     - Poll answer. The access was refused (section Errors).

A poll answered DONE, RESULT_BUSY or ERROR frees the node at its header, so a
poll packet cut short after its header loses that result. A request packet
answered ACCEPTED is committed when its word 1 passes the node, and a cut
after word 1 no longer stops it. If the packet is cut before word 1, nothing
is started and a poll answers NONE.

Engine accesses
---------------

Each engine node holds one access at a time, from ACCEPTED until the poll that
collects its result. Its core half takes the request through the handshake
(roughly 150 to 200 ns) and then serves it:

- CTX_READ and MODE_WRITE are served at the engine's first cycle with
  ingress<n>_valid at 0, or at the next ingress byte of that channel,
  whichever comes first. An access not served within 4,096 core cycles of
  reaching the engine ends RESULT_BUSY.
- A CTX_READ served with a byte returns the context after that byte's update.
  One served on an idle cycle returns the context after all earlier items.
  A stale context is cleared and read as zeros.
- A MODE_WRITE sets en, type and opt, clears the rest of the context and frees
  the channel's hunt slot. With en at 0 the whole context is cleared, so a
  CTX_READ of a disabled channel returns zeros. When it is served with a byte,
  that byte is dropped. Later bytes of the channel see the new context.
- GROUP_WRITE sets the line type of one group in one core cycle. The group is
  argument bits 6:0, and bits 8:7 are ignored. It changes the type when word 1
  bit 0 differs from the group's type in that cycle, which is the type that
  the writes since the last core reset left (DS1 for a group not written
  since). Enabled members whose type now differs become stale and are cleared
  at their next byte or access, without an event. A write that changes the
  type frees the hunt slots of all members of the group within the next three
  core cycles and ends an ESF reservation held by one of them (engine register
  0 bits 12:8 and 13). A write of the type in force ends DONE as well, but
  frees no slot and ends no reservation, so the members' hunts go on. Release
  1.1 freed the slots and ended the reservation on every group write. Section
  Group write and the hunt gives the outcome where a group write meets other
  requests.
- REG_READ and REG_WRITE are served at once.

Errors
------

An access ends ERROR, without effect, when:

- CTX_READ or MODE_WRITE names channel 336 or above, or member 3 of an E1 group,
- MODE_WRITE enables a channel with a type other than its group's,
- GROUP_WRITE names a group of 84 to 127 (argument bits 6:0),
- CTX_READ, MODE_WRITE or GROUP_WRITE is sent to the shared node,
- REG_READ names a register without an entry in the tables below.

A GROUP_WRITE of an illegal group writes no type, frees no hunt slot and ends
no reservation, whatever argument bits 8:7 hold, in release 1.2 as in release
1.1. Every MODE_WRITE that ends ERROR is counted in engine register 3. A
MODE_WRITE with en at 0 is not checked against the group type. REG_READ and
REG_WRITE use argument bits 3:0 and ignore bits 8:4. A REG_WRITE to any
register other than shared register 1 ends DONE without effect.

Engine registers
----------------

Counters are 16 bits, saturate at 65,535 and are cleared by the read that
returns them. A count that arrives in the cycle of that read is kept for the
next read, so no count is lost.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Reg
     - Name
     - Content
   * - 0
     - Status
     - Bit 0 ready (out of reset, sweep and BIST), bit 1 initialization sweep,
       bit 2 BIST, bits 12:8 hunt slots in use (an ESF pair counts 2), bit 13
       ESF reservation active. Other bits 0.
   * - 1
     - Ingress drops
     - Bytes dropped during the initialization sweep and BIST.
   * - 2
     - Illegal bytes
     - Bytes dropped for an illegal channel number.
   * - 3
     - Rejected mode writes
     - MODE_WRITE accesses that ended ERROR.

Because an engine node answers BUSY during the sweep and BIST, a read of
register 0 that completes always shows bit 0 at 1 and bits 1 and 2 at 0.
Progress of BIST is read from the shared node.

Shared registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Reg
     - Name
     - Content
   * - 0
     - ID
     - 16'h4652.
   * - 1
     - BIST
     - Read bit 0 running, bit 1 done, bit 2 pass (no fail flag set, valid
       with done). Writing 1 to bit 0 starts BIST, clears the fail flags,
       done and pass, and sets running. A start while running has no effect,
       and a write with bit 0 at 0 has none either. done is set when the
       engines leave the BIST state, and each engine then runs its 1,024-cycle
       initialization sweep, during which its node answers BUSY. All bits are
       0 after a core reset.
   * - 2
     - BIST fail flags
     - Bit 4n+k for engine n and macro k (0 ``u_ctx_ram_a``, 1
       ``u_ctx_ram_b``, 2 ``u_hunt_ram``, 3 ``u_sig_ram``). Sticky until the
       next start or core reset.
   * - 3 to 6
     - Event drops, engines 0 to 3
     - Event words dropped at the engine's full FIFO. Counter as above.
   * - 7
     - Hunt slots
     - ``HUNT_SLOTS`` of the build.


Where requests meet
===================

Same channel on consecutive cycles
----------------------------------

Bytes of one channel may follow each other on consecutive cycles or at any
spacing. Each sees the context, the hunt slot state and the signaling word as
left by the bytes before it, so the result equals processing them one at a
time in arrival order. The same holds for a ring access injected between them.
The one exception is the start of a hunt window: a byte that follows the byte
which took the slot by one or two cycles is not hunted, and the window starts
at the next byte of the channel.

Ring access and a byte of the same channel
------------------------------------------

A context access is an item in the engine's stream. When it merges with a byte
of its channel, a CTX_READ sees that byte's update and a MODE_WRITE replaces
the byte. On an idle cycle it is ordered after all bytes that entered before
it and before those after it.

Two event kinds from one byte
-----------------------------

They share one event word with both bits set. For example, an E1 byte over TS0
of frame 6 or 14 can end a CRC-4 check and a third wrong FAS, and gives one word
with bits 25 and 24 set.

Event words of several engines
------------------------------

The stream takes one word per transfer. The order between engines is free
within the round-robin bound of section Event stream, and an overflow word
never takes the place of an arriving event word.

Hunt slots wanted by several channels
-------------------------------------

The first eligible channel to send a byte after a slot frees takes it, and the
lowest free slot (or aligned pair for ESF) is used. While an ESF reservation
is held, only the reserving channel is granted a slot. A slot freed by a group
write that changes the type or by the idle bound is free from the next core
cycle, as after a release. A mode write of its former owner that is already in
the pipeline when the idle bound frees the slot frees nothing more. No mode
write is in the pipeline when a group write is served, because the node holds
one access at a time.

BIST started in traffic
-----------------------

A BIST start written to shared register 1 puts all engines into the BIST
state. From then on ingress is dropped and counted in engine register 1,
requests to engine nodes get BUSY and an outstanding engine access ends
RESULT_BUSY, unless it had already finished and its result had reached the
ring side, in which case it ends DONE. Items already in the pipeline finish
within 8 cycles, with their egress words and events. Event words already in
the FIFOs are still delivered. When BIST ends, each engine runs its
initialization sweep, so all channels are disabled, while the group types
keep their values. A GROUP_WRITE is therefore not undone by BIST, and one that
ends RESULT_BUSY at a BIST start may have written its type. A start during an
initialization sweep ends that sweep, and a full sweep runs after BIST.

Mode write and group write for one group
----------------------------------------

Both go through the node of their engine, which holds one access at a time, so
the second gets BUSY until the first has been polled and they take effect in
the order they were accepted. A MODE_WRITE after a GROUP_WRITE is checked
against the new type. A GROUP_WRITE that changes the group's type after a
MODE_WRITE that enabled a channel makes that channel stale, and it is cleared
at its next byte or access. For bytes of the group already past stage I when
the group type changes, the order is free. Each is processed either with the
old type or as stale. Bytes that enter stage I after the change see the new
type. A GROUP_WRITE of the type in force after a MODE_WRITE leaves that
channel as the mode write left it.

Group write and the hunt
------------------------

A GROUP_WRITE meets the hunt slots of its group's members and the ESF
reservation. The table gives what is seen at the ports and registers for a
write of the type in force and for one that changes the type. The second is
as in release 1.1. The cycles of the write window are in Mrigal-FRM
specification, section Slots freed without their owner.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Write of the type in force
     - Write that changes the type
   * - Member hunting with a slot (a pair for ESF)
     - Keeps the slot and its window, and the write changes no slot count in
       register 0 bits 12:8. The handover comes at the byte it would have
       come at without the write. A member whose hunt has found its offset
       hands over at its next byte.
     - The write frees the member's slot within three core cycles, and the
       slot is open to any eligible channel from the next cycle. A found
       offset not yet handed over is lost. The member is stale at its next
       byte or access. Member 3 of a group written to E1 is never found
       stale. Its bytes are dropped and counted in register 2, its accesses
       end ERROR, and its context is kept (Mrigal-FRM specification, section
       Weaknesses).
   * - Member in CONFIRM, or framed
     - Holds no slot. Confirmation, egress and events go on as without the
       write.
     - Holds no slot. Stale at its next byte or access: cleared without an
       event, and its egress stops. Member 3 of a group written to E1 is
       illegal and keeps its context, as in the row above.
   * - Member holding the ESF reservation (register 0 bit 13)
     - The reservation stands, and the member takes the first aligned pair
       free at one of its visits.
     - The write ends the reservation within three core cycles. Another ESF
       channel can reserve from the next cycle, so bit 13 may be set again
       when it is read.
   * - Bytes of members sent around the write
     - Processed as without the write.
     - Order free for bytes already past stage I, as in section Mode write and
       group write for one group.
   * - Idle bound or a release (no survivor, hold limit) freeing a member's
       slot at the same time
     - Freed as without the write.
     - Freed once. Bits 12:8 count it once.
   * - MODE_WRITE of a member after the write
     - Checked against the unchanged type. A mode that enables the member
       with that type ends DONE, clears the context and frees the member's
       slot, so its hunt starts again. One that enables it with the other
       type ends ERROR, is counted in register 3 and leaves the slot and the
       hunt as they are. A mode with en at 0 is not checked against the type,
       so it ends DONE, disables the member and frees its slot, and the
       member's bytes are then dropped without a count.
     - Checked against the new type, with the same outcomes. Member 3 of a
       group written to E1 ends ERROR whatever the mode (section Errors).
   * - MODE_WRITE with en at 0 before the write
     - A mode write that ended DONE has freed the member's slot before the
       node can take the group write. The member stays disabled, since en at
       0 is never stale, and its bytes are dropped without a count. One that
       ended RESULT_BUSY at its wait limit had no effect, so the member stays
       enabled and keeps its slot, and the write leaves it so (release 1.1
       freed it).
     - After a mode write that ended DONE, as at left. After one that ended
       RESULT_BUSY at its wait limit, the member still holds its slot, and
       the write frees it as for a member hunting with a slot.
   * - A second GROUP_WRITE of the group: the type in force and then a change,
       or the reverse
     - Each takes effect in the order accepted, and the engine serves the
       second more than 20 core cycles after the first, when nothing of the
       first is still going on. A change after a write of the type in force
       frees as any change. A write of the new type after a change frees
       nothing more.
     - As at left.
   * - BIST started right after the write
     - The write ends DONE or RESULT_BUSY (order free), with the type
       unchanged either way. BIST frees every slot and the reservation.
     - The type is written and BIST keeps it. The write ends DONE or
       RESULT_BUSY (order free), and RESULT_BUSY does not mean that the type
       was left alone, so the host writes the group again. BIST frees every
       slot and the reservation.
   * - Core reset alone right after the write
     - The write ends DONE or RESULT_BUSY (order free, section Reset during a
       handshake). Every group is DS1 and every slot free after the reset.
     - As at left.
   * - Ring reset alone right after the write
     - The write is performed or dropped, depending on how far the core half
       had taken it (order free), with the same state either way. No result
       is returned, and a poll after the reset answers NONE.
     - Performed or dropped (order free). Once performed its frees complete
       as usual. No result is returned, and a poll after the reset answers
       NONE.
   * - GROUP_WRITE in the first ring cycle after a reset
     - BUSY without effect, as every request in the first 7 ring cycles
       after a ring reset and in the sweep after a core reset. A request
       that reaches a node in the first ring cycles of a core reset can still
       be ACCEPTED, and it then ends RESULT_BUSY (section Reset during a
       handshake). After a core reset every group is DS1, so the first DS1
       write accepted is one of the type in force.
     - As at left.

A write of the type in force that was lost in a ring reset or ended
RESULT_BUSY at a BIST start needs no repeat, since either outcome leaves the
same state. A core reset sets every group to DS1, so after it the host writes
every E1 group again, a write that the reset cut included. For a write that
changes the type, the host repeats it, which frees nothing if the first took
effect.

Two nodes' accesses in flight
-----------------------------

Each node runs its own handshake, and accesses at different nodes are
independent. They may finish in any order, and each result waits at its own
node for a poll addressed to it. Two engines never share a context, a slot or
a register. A BIST start at the shared node ends the engine accesses as in
section BIST started in traffic.

Counter read and count in one cycle
-----------------------------------

The count is kept for the next read, as stated for the counters.


Resets at the ports
===================

Core reset
----------

While core_rst_n is low, and until the synchronizers release (the second or,
near a clock edge, the third rising edge of core_clk after core_rst_n rises),
ingress is dropped without a count, egress and event_valid are 0 and
event_ready is ignored. The ring keeps running, and its nodes answer BUSY.
Each engine and the shared logic release through their own synchronizer, so
they can leave reset up to a cycle apart. After its release, each engine runs
its initialization sweep in the next 1,024 core cycles and takes ingress from
the first edge after them. The byte sampled at the release edge is dropped
without a count, so a byte in every cycle adds 1,023 to engine register 1. The
group types are DS1 and all channels are disabled.

Ring reset
----------

While ring_rst_n is low, and until its synchronizer releases, ring_in is
ignored, ring_out_valid is 0 and the words that were in the ring are lost. The
first valid word after the release is a header. Framing, egress, events and a
running BIST are not affected.

Reset during a handshake
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Phase of the access
     - Core reset alone
     - Ring reset alone
   * - None held
     - Requests get BUSY until the logic behind the node is available again.
     - Nothing changes in the core.
   * - Accepted, request not yet seen by the core half
     - Ends RESULT_BUSY, not performed.
     - Not performed, or performed with its own data if the core half saw the
       request just before the reset (order free). No result is returned.
   * - Request taken by the core half, waiting for an idle cycle or the
       channel's byte
     - Ends RESULT_BUSY, not performed.
     - Served as usual if an idle cycle or the channel's byte comes within the
       wait limit (a mode write takes effect). No result is returned.
   * - In the engine pipeline
     - Ends RESULT_BUSY. Its effect is wiped by the sweep.
     - Completes (a mode write takes effect). No result is returned.
   * - Finished, acknowledge raised, result not yet taken by the ring half
     - Ends DONE with the right data if the ring half takes the result before
       it sees the core unavailable, otherwise RESULT_BUSY (order free).
     - No result is returned. The core half closes the handshake alone.
   * - Result taken by the ring half, not yet polled
     - Ends DONE with the right data at the next poll.
     - Lost. A poll after the reset answers NONE.

A ring reset stops only the requests that the core half has not yet handed to
the engine. Under either reset, no access writes data
other than its own into a context, and no DONE carries data read during or
after a core reset. After a ring reset the node holds no access.

A request gets BUSY when its header reaches a node in the first 7 ring_clk
cycles after the ring reset synchronizer releases. It can also get BUSY within
5 ring_clk cycles after the logic behind the node becomes available again (the
end of the sweep for an engine node, the release of the shared logic's core
reset for the shared node), and while the node still closes a handshake cut by
a ring reset. For an access already handed to the engine that lasts until the
engine serves it or its wait limit of 4,096 core cycles runs out. A request
that reaches a node in the first ring cycles of a core reset, before the ring
half has seen the core unavailable, can still be ACCEPTED. It then ends
RESULT_BUSY, unless the node answers it by itself, as it does every REG_WRITE
but the one to shared register 1, a REG_READ of a register that does not exist
and a context access at the shared node. Later requests are answered as
usual.


Test ports and modes
====================

scan_mode and scan_en are held at 0 in the functional and BIST modes and at 1
in scan shift, where the tester drives core_clk and ring_clk together at 40 ns.
Full scan uses 8 chains from scan_in[i] to scan_out[i], balanced to within one
flop. Until the chains are stitched, scan_out is tied to 0. With scan_mode at 1
the reset synchronizers pass core_rst_n and ring_rst_n straight through. BIST
is started and read over the ring (shared registers 1 and 2) and runs in the
functional clocking.
