=========================
Mrigal-FRM specification
=========================

Mrigal-FRM is the receive framer bank of a 1,344-channel DS1/E1 framer, placed
between the demapper and the channel switch in equipment for outdoor remote
terminals. It takes four lanes of channel-tagged bytes from a channelized OC-48
or STM-16 line at 103.68 MHz, finds the frame of each DS1 and E1 carried in
them, checks their CRC, extracts their signaling and hands timeslot-aligned
bytes with frame and multiframe markers to the channel switch. Four identical
framer engines each serve one lane with up to 336 DS1 or 252 E1 channels.
Shared logic carries the register ring, the memory BIST and the event stream to
the performance monitor. The block is built flat in IHP SG13G2 as one level,
``mrigal_frm``, with about 36,000 cells and 16 two-port SRAM macros.

This document gives the function of the block and derives its main sizes and
margins. What is seen at the ports and registers, the ring packets included, is
specified in Mrigal-FRM interface.

Bits of a byte are numbered so that bit 7 is the earliest in time. Frames,
timeslots and multiframe positions are counted from 0 here and in the
registers. DS1 frame k is frame k+1 of ANSI T1.403 and ITU-T G.704, DS1
timeslot t is their timeslot t+1, and E1 timeslot t is TS t.


Operation
=========

The demapper gives each engine at most one byte per core cycle, tagged with a
9-bit channel number, and has no backpressure. For each byte the engine reads
the channel's 48-bit context, walks the byte's 8 bits through the channel's
frame, writes the context back and forwards at most one completed timeslot
byte. An engine sustains one byte per cycle, which is 829 Mb/s, against a line
load of at most 519 Mb/s (336 DS1 at 1.544 Mb/s, or 252 E1 at 2.048 Mb/s,
which is 516 Mb/s).

A channel is in one of four states:

- OOF. The channel has no frame alignment. Its bytes go to a hunt slot, which
  tests all bit offsets of the channel's stream in parallel for the framing
  pattern, and nothing is forwarded.
- CONFIRM. The hunt has handed over a single candidate offset, and the engine
  confirms it with the next framing bits before it trusts it. Nothing is
  forwarded.
- FRAMED. Basic frame alignment holds. E1 bytes are forwarded.
- MFRAMED. Multiframe alignment holds as well (DS1 superframe or extended
  superframe, E1 CRC-4 multiframe). DS1 bytes are forwarded only in this state.

DS1 channels go from CONFIRM straight to MFRAMED and never use FRAMED. E1
channels without the CRC-4 option never reach MFRAMED.

Channels and groups
-------------------

Channel numbers follow the VT group (TUG-2) structure. Channel c = 4g + m has
group g = c[8:2], from 0 to 83, and member m = c[1:0]. A DS1 group has members
0 to 3 and an E1 group members 0 to 2, so an engine carries 336 DS1, 252 E1 or
any mix by group. Each engine keeps a group line-type register of 84 bits
(0 for DS1, 1 for E1), which the core reset sets to DS1 and the GROUP_WRITE
ring access changes. The framing option is per channel.

- A byte with a channel number of 336 or more, or for member 3 of an E1 group,
  is illegal. It is dropped and counted.
- A byte for a disabled channel is dropped without a count.
- A context whose enable is set but whose line type differs from its group's
  is stale. A visit or ring access that finds a stale context treats the
  channel as disabled, writes the context back as all zeros and frees the
  channel's hunt slot. A group write that changes the line type therefore
  reinitializes each member at its next visit. The group write itself frees
  the hunt slots of all members at once (section Slots freed without their
  owner), because a member whose bytes have become illegal never visits
  again.

A GROUP_WRITE changes the type when the written bit differs from the group's
register in the cycle the engine serves it. The node holds one access at a
time, so that register holds the result of every group write accepted since
the last core reset, which sets every group to DS1.
A write of the type in force ends DONE and does nothing else: it frees no hunt
slot and ends no ESF reservation, so the hunts of the members go on in their
own windows. Release 1.1 freed the slots of all members on every group write,
whatever the type, so software that wrote its group types again restarted
every hunt in those groups. Release 1.2 changes this one rule, and a write
that changes the type behaves as in release 1.1.

A GROUP_WRITE takes its group from argument bits 6:0 and ignores bits 8:7. A
group of 84 to 127 is illegal, and a write of it ends ERROR, writes no type
and opens no window in the hunt, in release 1.2 as in release 1.1.

A mode write (MODE_WRITE) sets the enable, line type and option of one channel
and clears the other context fields (all of them when it disables the channel),
so the channel restarts in OOF and gives up its hunt slot. A mode write that
would enable a channel of the other line type than its group is rejected and
counted.

Engine pipeline
---------------

Each engine processes one item a cycle in a fixed pipeline with no stall. An
item is an ingress byte, a ring access injected on a cycle without ingress, or
an ingress byte that also carries the pending access for its channel.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work
   * - I
     - 0
     - Ingress register. Legality check against the group type register, compare
       of the channel with the hunt slot owners, channel compares with the
       items in stages A, R and U for the bypass selects.
   * - A
     - 1
     - The context macros and the hunt macro take their read addresses on
       port B.
   * - R
     - 2
     - Read data captured in registers at the macro pins, with no logic in
       front of them.
   * - U
     - 3
     - Context selected through the bypass, then the update. Hunt, CRC,
       multiframe alignment and realignment run here, and the result is
       registered. Port A writes the result in the next cycle.
   * - F
     - 3
     - Egress fields and the signaling request, registered at the same edge as
       the result of stage U. The signaling macro takes its read address from
       this register when the item carries signaling.
   * - E
     - 4
     - Egress register at the north edge, which drives the ports. The plan
       placed stage F one edge later and allowed a transport register after E.
       The build merges F into the edge of stage U and has no transport
       register, since the F fields need no more than the update's own cycle.

The context read of an item, taken one edge after stage I, misses the writes
of the three items before it, because the result register drives the write
port one cycle after the update. Stage U
therefore selects, by priority, the result of the previous item when it had the
same channel, then the two results still waiting to be written (the younger
first), then the R register. The selects come from channel compares registered
one cycle early, so the loop through stage U holds a 4:1 multiplexer and the
update logic alone. The effect is that bytes of one channel, on consecutive
cycles or not, see each other's updates exactly as if processed one at a time.
The hunt macro uses the same scheme for items of one slot.

The pipeline gives a fixed ingress-to-egress latency of 4 cycles against the
channel switch's 7. Mrigal-FRM interface, section Egress, states how it is
counted.

Context
=======

The context of a channel is 48 bits. ``u_ctx_ram_b`` (512x16) holds bits 47:32
and ``u_ctx_ram_a`` (512x32) bits 31:0, one word per channel number. All zeros
is a disabled channel. The initialization sweep and a stale visit write zeros.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 47
     - en
     - Channel enabled.
   * - 46
     - type
     - Line type, 0 DS1 and 1 E1. It must equal the group's type, or the
       context is stale.
   * - 45
     - opt
     - DS1 0 SF, 1 ESF. E1 0 basic frame, 1 CRC-4 multiframe.
   * - 44:43
     - state
     - 0 OOF, 1 CONFIRM, 2 FRAMED, 3 MFRAMED.
   * - 42:38
     - frame
     - Frame number of the next bit (SF 0 to 11, ESF 0 to 23, E1 0 to 15).
   * - 37:30
     - bitpos
     - Position of the next bit in its frame (DS1 0 to 192, E1 0 to 255).
   * - 29:26
     - errhist
     - DS1 in CONFIRM (SF) and MFRAMED, history of the last four framing-bit
       checks, newest in bit 26, 1 for an error. E1 in FRAMED and MFRAMED,
       bits 27:26 count consecutive FAS errors and bit 29 marks that a
       submultiframe boundary has passed since MFRAMED was entered. E1 in
       CONFIRM, bit 26 is the confirmation step. In OOF, bit 29 is the
       backoff flag of the hunt.
   * - 25:20
     - crc_run
     - Running CRC-6 (ESF, bits 25:20) or CRC-4 (E1, bits 23:20).
   * - 19:14
     - crc_prev
     - ESF, remainder of the previous extended superframe with the received
       C bits XORed in (bits 19:14). E1 in MFRAMED, remainder of the previous
       submultiframe with its C bits XORed in (bits 17:14). E1 CRC-4 in FRAMED,
       shift register of the last six NFAS bit 1 values. SF in CONFIRM, bit 14
       holds the previous Fs bit, set to 1 by the handover.
   * - 13:7
     - resid
     - Bits of the partly received timeslot, right-aligned, newest in bit 7.
   * - 6:3
     - cas_pos
     - E1 CAS multiframe position of the next frame (0 to 15).
   * - 2
     - cas_ok
     - E1 CAS multiframe aligned.
   * - 1
     - primed
     - A whole signaling multiframe has been seen since alignment, so
       signaling changes raise events. It also enables the ESF CRC-6
       check.
   * - 0
     - crc_ok
     - DS1, a multiframe wrap has passed in MFRAMED. E1, crc_prev holds the
       remainder of a submultiframe received wholly in MFRAMED, so its check
       counts.

The number of bits already received of the current timeslot is derived, not
stored. It is bitpos mod 8 for E1. For DS1 it is 0 at bitpos 0 and
(bitpos - 1) mod 8 otherwise.

When a channel drops to OOF, by loss of frame or a failed confirmation, all
fields but en, type and opt are cleared, as at a mode write. The backoff flag is
then 0.


Framing
=======

Bits in frame and realignment
-----------------------------

In CONFIRM, FRAMED and MFRAMED the 8 bits of a byte are taken in order at
positions bitpos, bitpos+1 and so on. The position wraps at the frame length
(193 bits for DS1, 256 for E1), and each wrap advances the frame number modulo
12 (SF), 24 (ESF) or 16 (E1). In E1 each wrap also advances cas_pos modulo 16.

Realignment assembles timeslot bytes from the bit positions:

- DS1 position 0 is the F bit, which belongs to no timeslot. Timeslot t takes
  positions 1+8t to 8+8t, for t from 0 to 23.
- E1 timeslot t takes positions 8t to 8t+7, for t from 0 to 31. TS0 and TS16
  are forwarded like the others.

Each timeslot bit shifts into resid, and the eighth completes a timeslot byte
whose bit 7 is the earliest. Because a timeslot is 8 bits long, one ingress
byte completes at most one timeslot byte, so egress needs no queue.

A completed timeslot byte is forwarded when the channel is in MFRAMED (DS1), or
in FRAMED or MFRAMED (E1). The egress word carries the channel, the timeslot
number t, the byte, a frame marker on timeslot 0 and a multiframe marker on
timeslot 0 of frame 0 in MFRAMED. The multiframe is the superframe for SF, the
extended superframe for ESF and the CRC-4 multiframe for E1. E1 without the
CRC-4 option never sets the multiframe marker.

DS1 SF
------

The even frames 0, 2, 4, 6, 8 and 10 carry the terminal framing bits Ft = 1, 0,
1, 0, 1, 0, so Ft is 1 when k/2 is even. The odd frames 1, 3, 5, 7, 9 and 11
carry the signaling framing bits Fs = 0, 0, 1, 1, 1, 0.

- CONFIRM. The hunt knows the frame number modulo 4 (section Hunt). Each Ft
  is checked against its frame and the result enters errhist, and two errors
  among the last four send the channel back to OOF. The superframe is found at
  the first Fs of 1 that follows an Fs of 0 (held in crc_prev bit 14). The
  handover sets that bit to 1, so the Fs of 0 must be received after the
  handover. Fs steps from 0 to 1 only from frame 3 to frame 5, so that Fs is
  frame 5. The frame number is set to 5, the state to MFRAMED and errhist and
  crc_prev are cleared, with an alignment-change event.
- MFRAMED. Each Ft and each Fs is checked against the pattern at its frame
  number. Two errors among the last four F bits are a loss of frame, and the
  channel returns to OOF with a loss-of-frame event.

DS1 ESF and CRC-6
-----------------

Frames 3, 7, 11, 15, 19 and 23 carry the framing pattern sequence FPS = 0, 0,
1, 0, 1, 1. Frames 1, 5, 9, 13, 17 and 21 carry C1 to C6, the CRC-6 of the
previous extended superframe. The even frames carry the data link, which the
block ignores.

- CONFIRM. The hunt hands over the full frame number. The next FPS bit is
  checked. If it is right the channel enters MFRAMED with an
  alignment-change event, otherwise it returns to OOF.
- MFRAMED. Each FPS bit enters errhist, and two errors among the last four are
  a loss of frame with a loss-of-frame event.

The CRC-6 uses the generator x^6 + x + 1 with an initial value of 0 over all
4,632 bits of the extended superframe in order, each F-bit position taken as 1.
crc_run is cleared at the handover and at each multiframe boundary. At a
boundary in MFRAMED (frame 23 wrapping to 0) the remainder goes to crc_prev,
primed takes the value of crc_ok and crc_ok is set. crc_ok therefore marks the
first boundary in MFRAMED, and primed is set at the second, when the
superframe that ended was received wholly in MFRAMED. Each Ck bit then XORs
into crc_prev bit 20-k, so C1 lands on the x^5 coefficient in bit 19. After C6
in frame 21, a non-zero crc_prev with primed set raises a CRC error event.

E1 basic frame and CRC-4
------------------------

The even frames carry the frame alignment signal (FAS) 0011011 in TS0 bits 2
to 8 (positions 1 to 7). The odd frames carry the NFAS, whose bit 2
(position 1) is 1. Bit 1 of TS0 (position 0) carries the C bits in the FAS
frames. In the NFAS frames it carries the CRC-4 multiframe alignment signal
001011 in frames 1, 3, 5, 7, 9 and 11, and the E bits in frames 13 and 15.
Without the CRC-4 option bit 1 is ignored. The engine takes bit 1 when the TS0
byte completes, not when the bit arrives: when TS0 is split over two ingress
bytes, its multiframe alignment, C bits and the events that follow from them
come with the second byte. The context read between the two bytes does not yet
hold that bit.

- CONFIRM. The hunt has found one FAS. At step 0 the next NFAS frame must have
  bit 2 set, or the channel returns to OOF, and the step becomes 1. At step 1
  the next FAS must be right. The channel then enters FRAMED with an
  alignment-change event, or else returns to OOF. This is the recovery
  sequence of ITU-T G.706.
- FRAMED and MFRAMED. A FAS with any of its 7 bits wrong increments the
  consecutive error count, and a right FAS clears it. Three consecutive wrong
  FAS are a loss of frame, with a loss-of-frame event. NFAS bit 2 is no longer
  checked.
- CRC-4 option in FRAMED. The NFAS bit 1 values shift into crc_prev. When the
  last six read 001011, the frame being received is frame 11 of the CRC-4
  multiframe. The frame number is set to 11, the state to MFRAMED, and crc_run,
  crc_prev, crc_ok and errhist bit 29 are cleared, with an alignment-change
  event.
- MFRAMED. Bit 1 of each NFAS frame 1 to 11 is checked against 001011. One
  wrong bit returns the channel to FRAMED with an alignment-change event, and
  crc_prev, crc_ok and errhist bit 29 are cleared.

The CRC-4 uses the generator x^4 + x + 1 with an initial value of 0 over each
submultiframe (frames 0 to 7 and 8 to 15, 2,048 bits each), the C-bit
positions taken as 0. In MFRAMED, at each submultiframe boundary the remainder
goes to crc_prev bits 17:14, crc_ok takes errhist bit 29, errhist bit 29 is
set and crc_run is cleared. The first boundary after MFRAMED is entered
therefore leaves crc_ok at 0. C1 to C4 of the following submultiframe XOR into
crc_prev, C1 into bit 17. After C4 (frame 6 or 14), a non-zero crc_prev with
crc_ok set raises a CRC error event.

E1 channels carry channel associated signaling in TS16 with either option
(section Signaling).


Hunt
====

Slots
-----

Each engine has ``HUNT_SLOTS`` hunt slots (8 in this build, an even number
from 8 to 16 accepted). Slot s owns words 32s to 32s+31 of ``u_hunt_ram``
(512x32). The slot owner, state, pass counter and window position live in
registers, so the hunt address is known at stage I. A slot tests a window of W bit offsets of its
channel's stream, counted from the first bit of the first byte of the channel
that enters stage I after the cycle of the grant. The byte that took the slot,
and bytes that follow it by one or two cycles, are not hunted (E1 keeps their
bits as the last 7 bits). Offset o is visited once per pass, when the stream
passes window position o, and its state in the macro is updated then.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 28 20

   * - Format
     - Window
     - State per offset
     - Survives a pass if
     - Random offset survives
   * - DS1 SF, one slot
     - 386 offsets (two frames), 16 a word in 24 words, offsets 384 and 385
       in slot registers
     - cand, hist (the bit seen at the last pass)
     - cand is set and the bit differs from hist. Pass 0 writes cand 1 and hist
       to the bit at each offset, whatever the macro held.
     - 1/2 a pass
   * - DS1 ESF, pair p of slots 2p and 2p+1, words 64p to 64p+63
     - 772 offsets hunted as two halves of 386 (stream position mod 772 below
       386 first), 8 offsets a word in 48 words, offsets 384 and 385 of each
       half in slot registers
     - cand, h2, h1, h0 (the last three bits seen at the offset)
     - Passes 0 to 2 fill the history with cand set. From pass 3, cand is set
       and h2 h1 h0 and the bit form 4 bits of the repeating 001011 (0010,
       0101, 1011, 0110, 1100 or 1001).
     - 3/8 on pass 3, then 1/2 a pass
   * - E1, one slot
     - 512 offsets (two frames), 16 a word in 32 words
     - cand. Offset o stands for "bit o is the last bit of a FAS".
     - The 7 bits ending at o read 0011011 (the slot keeps the channel's last
       7 bits). Pass 0 writes cand to that match.
     - 1/128 a pass

The true offset survives each pass. In SF the Ft bit alternates each 386
bits. In ESF the FPS bits form the 001011 cycle. In E1 the FAS recurs every
512 bits. The Fs offset of an SF window survives at most one pass in a row,
because Fs changes at only two of its six steps and never at two in a row.

A byte covers window offsets pos to pos+7, modulo W. In ESF the count runs
modulo 772 and bits that fall in the inactive half are ignored. One hunt word is
read per byte, the word of the first offset the byte covers in the window. Bits
of the byte that fall in the next word are carried in slot registers to the
slot's next byte, which starts in that word. Offsets 384 and 385 (SF, and each
ESF half) are held in registers, so the byte that wraps the window touches one
word plus registers. This is needed because 386 = 48 x 16 + 2, so byte starts
move by two offsets a pass and a byte can span two words.

Passes, found and release
-------------------------

A pass is one walk over the W offsets (for ESF, over the 386 offsets of the
active half), and the pass counter advances when offset 0 is updated. The slot
counts the survivors of each pass (none, one or more) and keeps the offset of
the last. At the end of a pass, which is the update of offset 0 of the next
(in SF, when offset 0 is the fifth bit of a byte or later, the owner's next
byte, with the counts of the pass that ended):

- One survivor, at the end of pass 1 or later (SF and E1) or pass 16 or later
  (ESF), is FOUND. The handover happens at the channel's next byte, and the
  slot is freed then.
- No survivor releases an SF or E1 slot with the backoff flag set. In ESF the
  first half switches to the second with the pass counter at 0, and the second
  half releases the pair with the backoff flag set.
- A pass counter reaching ``HOLD_PASSES`` = 32 without FOUND releases the slot
  with the backoff flag set. In ESF the counter restarts at the switch of
  halves, so a pair is held for at most 64 passes.

ESF waits for pass 16 because a half without the FPS bit thins its false
survivors down through one before none is left. A false offset must pass the
14 checks of passes 3 to 16, with a probability of 3/8 x 2^-13, so about 2% of
such halves still end a pass with a single false survivor (section
Weaknesses).

An all-ones (AIS) or all-zeros channel releases its slot after pass 1 in SF,
after pass 0 in E1 and after pass 3 of each half in ESF, because no offset
passes the check. The hunt unit bench measured these releases at 776 bits
(SF), 512 bits (E1) and 6,560 bits (ESF) from the start of the window.

Handover position
-----------------

The hunt works out the position when it decides FOUND, at the byte that ends
the pass, and loads it at the channel's next byte, the handover byte. It sets
the frame number and bit position and the state CONFIRM. errhist, resid, the
CRC fields, the CAS fields, primed and crc_ok are cleared, except that an SF
handover sets crc_prev bit 14 (section DS1 SF). The handover byte itself is
processed from the loaded position, and its bits before the next timeslot
boundary fill resid.

Let p be the window position of the handover byte's first bit and f the found
offset, both counted in the active half for ESF. When f lies above p, the
framing bit nearest before p is the one at f in the pass that ended,
d = p - f + W bits back (W = 386 for SF, 772 for ESF). When f lies at or below
p, the byte that ended the pass has already carried the bit at f of the new
pass, and that bit, p - f bits back, is the nearest.

- SF. f is an Ft bit of an even frame, and the hist bit written at f in the
  pass that ended gives its value. An Ft of 1 is taken as frame 0 and an Ft of
  0 as frame 2, which makes the frame number right modulo 4. When f lies above
  p, the frame is the one of the recorded value with bitpos d for d below 193,
  and the next frame with bitpos d - 193 otherwise. When f lies at or below p,
  the bit of the new pass carries the complement of the recorded value, so the
  frame is the one of the complement and bitpos is p - f.
- ESF. f is an FPS bit whose phase j in 001011 follows from h2 h1 h0 and the
  bit at the last pass, so it lies in frame 4j+3. When f lies above p, the
  frame is (4j + 3 + d / 193) mod 24 and bitpos is d mod 193. When f lies at
  or below p, the nearest FPS bit has the next phase, (j + 1) mod 6, so the
  frame is 4 (j + 1) + 3 modulo 24 and bitpos is p - f.
- E1. f is the last FAS bit, so the FAS frame starts at f - 7. The FAS recurs
  with the window, so with d = (p - f + 7) mod 512, the frame is 0 with bitpos
  d for d below 256, and 1 with bitpos d - 256 otherwise. cas_pos is 0 and
  cas_ok 0.

Reframe time
------------

The handover times below were measured by the hunt unit bench
(``make unit-hunt``: ``tests/unit/frm_hunt_tb.sv`` with ``HUNT_SLOTS`` = 8, seed 1) on channels with
random payload and no line errors, counted in line bits from the first bit of
the slot's window to the handover byte. The times in ms follow at the line
rate, with a DS1 bit of 0.648 us and an E1 bit of 0.488 us. The confirmation
times follow from the framing rules.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Item
     - DS1 SF
     - DS1 ESF
     - E1
     - Note
   * - One pass
     - 386 bits, 0.25 ms
     - 772 bits, 0.5 ms
     - 512 bits, 0.25 ms
     - ESF skips the inactive half
   * - Fewest passes to FOUND
     - 2 (772 bits, 0.5 ms)
     - 17 (13,124 bits, 8.5 ms)
     - 2 (1,024 bits, 0.5 ms)
     - Fill passes included
   * - Window start to handover, measured
     - 3,096 / 4,241 / 6,568 bits, 8.0 / 11.0 / 17.0 passes, 2.0 / 2.7 /
       4.3 ms
     - 13,128 / 18,036 / 25,096 bits, 17.0 / 23.4 / 32.5 passes, 8.5 / 11.7
       / 16.3 ms
     - 1,032 / 1,061 / 1,544 bits, 2.0 / 2.1 / 3.0 passes, 0.50 / 0.52 /
       0.75 ms
     - Minimum / mean / maximum
   * - Passes a slot is held at most
     - 32 (12,352 bits, 8.0 ms)
     - 64 (49,408 bits, 32 ms)
     - 32 (16,384 bits, 8.0 ms)
     - Then released with backoff
   * - Confirmation after the handover
     - Up to 14 frames for the Fs 0 to 1 step (1.75 ms), 1.0 ms expected
     - Next FPS bit, up to 4 frames (0.5 ms), 0.25 ms expected
     - Next NFAS bit 2 and the FAS after it, up to 3 frames (0.38 ms),
       0.25 ms expected
     -
   * - Mean reframe time
     - 3.7 ms
     - 12.0 ms
     - 0.77 ms
     - From the grant of a free slot, measured handover and expected
       confirmation

The ESF spread comes from the half that holds the FPS bit. When it is the
first, the handover ends pass 16 of that half. When it is the second, the
first half must lose all its false survivors before the pair moves on. The SF
confirmation waits for the Fs of frame 5 with a received Fs of 0 before it,
which takes up to a superframe more when the handover falls after the Fs of
frame 3. An E1 channel with the CRC-4 option reaches MFRAMED 10 to 26 frames
after FRAMED (1.25 to 3.25 ms), since it needs the six alignment bits of one
multiframe received in FRAMED.

Slot grant
----------

- An OOF channel without a slot and with its backoff flag clear takes the
  lowest free slot at its visit (SF and E1), or the lowest free aligned pair
  (ESF). There is no queue. The first eligible channel to visit after a slot
  frees takes it.
- A channel with its backoff flag set takes a slot only once a free-slot age
  counter has counted 1,024 core cycles (9.9 us). The counter restarts
  whenever a slot is taken and in every cycle in which no slot is free. Taking
  a slot clears the flag.
  Channels that recently failed a hunt, such as AIS channels, therefore use
  only slots that nobody else wants.
- ESF pair reservation. An ESF channel with its backoff flag clear that finds
  no free aligned pair reserves one, if no reservation exists, and the engine
  register holds its channel. While a reservation exists no other channel is
  granted any slot. The reserving channel takes the first aligned pair that is
  free at one of its visits, and the reservation ends. It also ends when the
  reserving channel is seen in a state other than OOF with ESF, when the
  reserving channel is mode-written, when the type of its group is changed,
  when the channel sends no byte for the idle bound, and after 2^20 core
  cycles (10.1 ms). Without it, SF and E1 channels with unframed payload,
  which take single slots as they free, could keep all pairs broken so that
  ESF channels wait forever.
- A slot is freed at the FOUND handover, at a release, when its owner is
  mode-written or found stale or disabled at a byte or ring access, when the
  type of its owner's group is changed, when its owner has sent no byte for
  the idle bound, and by the initialization sweep and BIST.

Slots freed without their owner
-------------------------------

A group write that changes the type and the idle bound free slots without an
item of the owner, so that no slot is lost outside reset. Both use the release
path. The slot is free from the next cycle, and an item of the owner that has
already passed stage I is handled as after a release: it owns no slot, and a
mode write in it frees nothing. The context is not touched. Should the channel
send again, its next byte finds it OOF with its backoff flag clear (taking a
slot cleared it) and without a slot, so it takes a free slot like any hunting
channel and starts a new window.

- Group write. Let W be the core cycle in which the engine serves a
  GROUP_WRITE. A write that changes the type frees the slots of all four
  members of its group and ends a reservation held by one of them. Bytes of
  the group that passed stage I before the write carry the old type, and the
  last of them can be granted a slot two cycles after the write, so the slots
  of the group are freed in each of the cycles W+1 to W+3, the window of the
  write. A write of the type in force opens no window. Release 1.1 opened it
  on every group write, so a member whose type had not changed took a slot
  again at its next byte and started a new window.
- Reservation of a group whose type changes. A reservation held by a member
  is ended in each cycle of the window. A byte of the old type that reaches
  stage U while the reservation still stands finds it in place and does not
  reserve. The last byte of the old type, in stage I in the cycle of the
  write, can reserve two cycles after the write once the reservation has
  ended, and the third cycle of the window ends that reservation too. So no
  reservation made by a byte of the old type outlives the window. A
  reservation made in W+3 or later comes from a byte that saw the new type. A
  member whose context still has the old type is then stale or illegal and
  reserves nothing, so such a reservation belongs to a channel of another
  group, or to a member whose context already has the new type (section
  Weaknesses, Context kept across two type changes), and it stands.
- Idle bound. A prescaler in each engine's hunt ticks once every 16,384 core
  cycles (158.0 us). Each slot has a 2-bit age, cleared at its grant and at
  each byte of its owner in stage I, that counts ticks and stops at 3. The tick
  that finds the age at 3 frees the slot, unless a byte of the owner is in
  stage I in that cycle. A slot whose owner sends nothing is therefore freed
  between 3 and 4 ticks after the owner's last byte, or after the grant if no
  byte followed it: 49,153 to 65,536 core cycles (474 to 632 us) later. An ESF
  pair goes with its first slot. The reservation ends by the same rule, with
  an age cleared at each byte of the reserving channel in stage U.
- Grant at a tick. The age of a free slot goes on counting and can stand at 3.
  A tick frees only a slot that is busy before the cycle's edge, and a grant
  clears the age ahead of the tick. So a slot granted at stage U in the cycle
  of a tick is held after it with its age at 0.

The idle bound must lie above the longest gap between two bytes of a live
channel. On average a DS1 byte comes every 5.18 us (537 core cycles) and an E1
byte every 3.91 us (405 core cycles). The demapper takes them from a VT1.5
(VC-11) or VT2 (VC-12), which gets 3 or 4 bytes in each 13.9 us row of the
125 us frame, and it delivers them in bursts around the path and tributary
overhead (V1 to V4, V5, J2, N2, K4 and the fixed stuff of the mapping). A
pointer justification moves a tributary by one byte, and a channel's bytes can
be absent for a few row times. We allow a gap of 4 row times, 56 us, which is
11 DS1 or 14 E1 byte intervals. The least bound, 474 us, is 8.5 times that, or
91 DS1 and 121 E1 byte intervals, nearly a whole 500 us multiframe of the
tributary. A channel that misses that many bytes carries no signal the framer
could use. The greatest bound, 632 us, is the longest that a stopped channel
keeps its slot (section Weaknesses). A power of two keeps the prescaler a plain
counter.

The window is all that a group write does to the hunt, so a write of the type
in force meets nothing there, and each case below comes out as if it had not
been sent. For a write that changes the type, the outcome where its window
meets other requests on the group or its slots follows. A byte in stage I in
cycle n reaches stage U in cycle n+2. The outcomes at the ring and the
registers, the MODE_WRITE and status cases included, are in Mrigal-FRM
interface, section Group write and the hunt.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case, for a write that changes the type
     - Outcome
   * - Byte of a member in stage I in cycle W
     - It carries the old type and is processed with it. A slot granted to it
       at stage U, in W+2, is freed in W+3, and a reservation it makes in W+2
       is ended in W+3.
   * - Byte of a member in stage I in W+1, W+2 or W+3
     - It carries the new type. The member is stale and its context is cleared
       at stage U, or for member 3 of a group now E1 the byte is illegal,
       dropped and counted. A slot that the member still holds is freed by the
       window, and none is granted to it. A member whose context already has
       the new type (section Weaknesses, Context kept across two type changes)
       is live instead, and a slot it takes from W+3 on stands.
   * - Idle tick or release at stage U freeing a member's slot in W+1, W+2 or
       W+3
     - Both drive the same release of the slot, which is freed once and is
       free from the next cycle. An ESF pair goes with its first slot. A
       release also sets the member's backoff flag, which its next stale visit
       clears with the context.
   * - BIST start
     - The type was written in W and BIST keeps it. The engines leave ready in
       W+3 at the earliest, when the host cuts the GROUP_WRITE packet to engine
       0 after word 1 and sends the start in the next packet, and in W+5 or
       later otherwise. From that cycle BIST frees every slot and the
       reservation, while the window runs out. A start that reaches the
       engines before W leaves the write unserved.
   * - Core reset alone in W to W+3
     - The reset clears the window, the slots, the reservation and the group
       types, so nothing of the write is left.
   * - Ring reset alone in W to W+3
     - No effect on the window, which runs out and frees as usual. A ring
       reset asserted in W-4 or earlier stops the write before the engine
       serves it, because the core half's synchronizer shows the reset by
       W-1, the cycle in which the core half would hand the access to the
       engine. One asserted in W-3 normally stops it too, but near the edge
       that ends W-3 the synchronizer can resolve an edge late and show the
       reset only in W, and the write is then served (order free). One
       asserted in W-2 or later never stops it.
   * - A second GROUP_WRITE of the group
     - The node takes it only after the first has been acknowledged through
       both synchronizers and polled, which takes at least 10 ring cycles, so
       the engine serves it more than 20 core cycles after W, when the window
       has closed. It is judged against the type that the first left.

The frees add about 290 cells to each engine, counted from the logic added and
not synthesized: 41 flip-flops (14 in the prescaler, 2 per slot, 9 for the
group window and 2 for the reservation), 8 compares of a 7-bit group number,
and the gates of the ages, the frees and the correction of items in flight.
That is about 1,160 cells in the block, 3% of the first synthesis. The context
update and its bypass are unchanged. Release 1.2 adds the compare of the
written bit with the group's type bit, and to reach that type bit it rebuilds
the select of the access legality tree, all from spare cells (section Spare
cells).

Recovery after a mass loss of frame
-----------------------------------

After a protection switch all channels of an engine can be OOF at once. The
slots then work through the channels in batches of ``HUNT_SLOTS`` (pairs for
ESF), and the recovery time is about the number of batches times the mean
slot tenure T, which is the measured mean from window start to handover above
(4,241, 18,036 and 1,061 bits).
AIS channels do not delay it, because they hold a slot for one pass (E1), two
(SF) or four in each ESF half, and then wait behind the channels with their
backoff flag clear. A slot held by a channel that is no longer sent returns to
the pool within the idle bound.

For a test with N channels out of frame and S slots (S/2 pairs for ESF), a
framed channel must be back in FRAMED or MFRAMED within 2 x ceil(N / S) x T
plus its confirmation time, with T the tenure below. The bound is counted from
the channel's loss of frame and holds under these conditions:

- N counts the channels of the engine that are out of frame and sent. A
  channel that the demapper no longer sends is not counted.
- When a slot or the reservation may be held by a channel that is no longer
  sent, the bound grows by the greatest idle bound, 632 us, once for any number
  of such holders, because they are all freed within 632 us of their last
  byte.
- No GROUP_WRITE that changes a type and no mode write reaches the engine
  during the interval. Either one frees slots and restarts hunts. A
  GROUP_WRITE of the type in force does neither, so it may come at any time
  (in release 1.1 it freed slots too).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Engine load
     - Tenure
     - 8 slots (4 pairs)
   * - 336 DS1 SF
     - 2.7 ms
     - 42 batches, about 115 ms
   * - 336 DS1 ESF
     - 11.7 ms
     - 84 batches, about 0.98 s
   * - 252 E1
     - 0.52 ms
     - 32 batches, about 17 ms

At 16 slots these times would halve, at the cost in cells given in section
Cell budget.


Signaling
=========

The current ABCD of each timeslot of the engine sits in ``u_sig_ram``
(1024x32), 8 nibbles a word with A in the top bit of each nibble. Group g owns
words 12g to 12g+11, which gives 1,008 words in all.

- DS1 member m uses 3 words from 12g + 3m. Timeslot t is nibble t mod 8 of
  word 12g + 3m + t/8.
- E1 member m uses 4 words from 12g + 4m. Timeslot n is nibble
  (n mod 4) + 4 (n / 16) of word 12g + 4m + (n mod 16) / 4. Timeslots n and
  n+16 therefore share a word, and one TS16 byte is one write.

Robbed-bit signaling (DS1) is taken in MFRAMED from the last bit of every
timeslot byte of frame 5 (A) and frame 11 (B), and in ESF also of frame 17 (C)
and frame 23 (D). SF leaves C and D at 0. Each such byte writes one bit of its
timeslot's nibble.

Channel associated signaling (E1) is taken from TS16 in FRAMED or MFRAMED with
either option:

- Without CAS alignment, a TS16 byte whose bits 1 to 4 (byte bits 7:4) are 0000
  marks CAS frame 0. cas_pos is set so that the next frame is 1 and cas_ok is
  set, without an event.
- With CAS alignment, TS16 of CAS frame 0 must read 0000 in bits 1 to 4, or
  cas_ok and primed are cleared.
- In CAS frames 1 to 15, TS16 carries the ABCD of timeslot n = cas_pos in byte
  bits 7:4 and of timeslot n+16 in bits 3:0.

Each signaling byte is a read-modify-write of its word, read from the stage F
register, compared two edges later and written through port A, with a bypass of its own for the
same word. The new value is always written. A signaling-change event is raised
when primed, as it stands when the timeslot completes, is set and the written
nibble or nibbles differ from the stored ones. So the write in the byte whose
wrap sets primed raises none, and a write in a byte that then loses frame is
reported in the word of the loss of frame.

For DS1, each wrap of the frame number to 0 in MFRAMED (from 11 in SF, from 23
in ESF) copies crc_ok into primed and sets crc_ok, so primed is set at the
second wrap, once a whole multiframe has been received in MFRAMED. For E1,
primed is set when cas_pos wraps from 15 to 0 with cas_ok set. It is cleared
when a DS1 channel leaves MFRAMED, and when an E1 channel loses cas_ok or
leaves FRAMED and MFRAMED. The initialization sweep writes the whole macro
with zeros.


Events
======

Events are formed at the signaling compare, two cycles after stage F, with the
frame and CRC flags delayed to meet it. Each item gives at most one event word
of 26 bits, with a bit for each kind that occurred in its byte:

- loss of frame (FRAMED or MFRAMED to OOF),
- CRC error,
- alignment change (to FRAMED, to MFRAMED, or E1 MFRAMED back to FRAMED),
- signaling change, with the timeslot and the new ABCD.

One byte can carry more than one kind. An E1 byte over TS0 of frame 6 or 14 can
end a CRC-4 check with its C4 bit and a third wrong FAS with its last bits, and
an SF byte can complete a signaling timeslot of frame 5 or 11 and then hold a
wrong Ft. A mode write, a stale visit and a failed confirmation raise no event.

The event merge keeps one 8-entry FIFO per engine and serves the four round
robin onto the 32-bit valid/ready stream, adding the engine number. A word that
meets a full FIFO is dropped and counted, and the count reaches the stream in
an overflow word. Freed entries go to real events first, so a sustained
overload still delivers events. Channels whose frames are in phase can raise a
word per cycle in all four engines for thousands of cycles, four times what the
stream takes, so drops at that rate are expected and counted. The word formats
and counters are in Mrigal-FRM interface, section Event stream.


Register ring
=============

The register ring is 16 bits wide plus a valid bit, on its own 50 MHz clock
asynchronous to the core, with no backpressure. It enters at the east edge,
passes a node at engine 3, engine 2, the shared node at the centre, engine 1
and engine 0, and returns to the east edge. Each word passes each node
through one register. Nodes never insert words. The host sends packets of four
words, and a node answers only by rewriting the packet addressed to it, so the
answers of two nodes cannot collide.

Each node crosses into core_clk with a four-phase request and acknowledge
handshake through two-flop synchronizers. The request and response data
registers have no reset. The receiving side copies them when its synchronized
request or acknowledge arrives and uses only the copy. A node holds one
outstanding access at a time, and the host collects its result with a poll.

An engine serves a context access (read or mode write) on its first cycle
without ingress or at the next byte of that channel, whichever comes first.
When the lane brings a byte in every cycle, only the channel's next byte can
serve it, so the access has a wait limit after which it ends busy. The access
rules, packet format, operations, status codes and registers are in Mrigal-FRM
interface, section Register ring.


Memory BIST
===========

The BIST controller sits at the centre of the north channel and tests all 16
macros in parallel at core speed. It is started and read over the ring through
the shared node. BIST is an engine state, like the initialization sweep.

1. A start puts all engines into the BIST state. Ingress is dropped and
   counted, egress and new events stay low, and ring accesses to the engines
   get the busy status. An outstanding engine access ends busy. Items already
   in the pipeline finish.
2. After 8 cycles of drain the functional MEN pins stay low. BIST_EN rises 10
   cycles after bist_mode at the controller and reaches the macros a cycle
   later through the engine's bus register, so MEN and BIST_MEN are low on
   both ports for at least two cycles before ``*_BIST_EN`` rises. Two cycles
   of idle follow, as the macro datasheet requires around an enable change.
3. March C- runs over addresses 0 to 1023 with data backgrounds of all zeros
   and all ones: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0.
   Writes use port A and reads port B, the ports used in operation. An element
   with a read and a write reads address a in one cycle and writes it in the
   next, so it takes two cycles an address, and the March takes 10,240
   cycles.
4. The 512-word macros take MEN and compare only while address bit 9 is 0, so
   each macro sees each of its own words once per element. Without this a
   sweep of 1024 addresses would reach their words twice and fail good
   macros.
5. Each wrapper compares its capture register with the expected background and
   sets a sticky fail flag.
6. Two idle cycles, ``*_BIST_EN`` falls, two more cycles, and each engine runs
   its initialization sweep. bist_mode falls 3 cycles after BIST_EN at the
   controller, because bist_mode does not pass the engine's bus register, and
   the controller's done flag is set with it. The channel modes must then be
   written again. The group type registers keep their values.

The controller broadcasts bist_mode, BIST_EN, the address, read and write
strobes, the data bit and a clear of the fail flags. Every signal but
bist_mode passes one register in each engine. The data bit is the background
of a write or the value expected of a read, and each wrapper delays the read
strobe and the data bit to meet its capture register as the compare strobe and
the expected bit. The BIST unit bench measured 10,258 core cycles from the
start to done, and the sweep adds 1,024, so a run takes about 11,300 cycles
(about 109 us). ``*_DLY`` is tied to 1 on all macros, and each
``*_BIST_CLK`` is on the net of its ``*_CLK`` because ``*_BIST_EN`` also
switches the macro's clock.


Resets and initialization
=========================

core_rst_n and ring_rst_n are active low, asserted asynchronously and released
through two-flop synchronizers in their own domain. Each may be asserted alone
while the other domain runs. The raw core reset reaches only synchronizers.
Each engine releases it through its own (``u_engineN/u_reset_sync``), so the
released reset crosses only that engine's quarter of the die, and the shared
logic through ``u_core_reset_sync``. The ring logic uses ``u_ring_reset_sync``.
The five core synchronizers resolve independently, so the engines and the
shared logic can leave reset up to a cycle apart.

A core reset alone:

- resets the engines, the event merge, the BIST controller, the group type
  registers (to DS1), the counters and the core halves of the ring nodes,
- drops ingress while it is asserted (the drop counter is itself in reset, so
  these bytes are not counted) and holds egress and event_valid low,
- lets the ring run on. Each node's ring half sees the core unavailable
  through a synchronizer, answers new requests busy and ends an
  outstanding access busy.

After its release, each engine writes zeros to all 512 context words and all
1,024 signaling words and clears its hunt slots and reservation, in 1,024
cycles. Ingress during the sweep is dropped and counted, egress and events stay
low and engine accesses get busy. The engine then takes ingress. All channels
are disabled, and their modes must be written.

A ring reset alone resets the ring nodes and the ring halves of the crossings.
Words in the ring are lost and ring_out_valid is low until the reset ends, and
the nodes answer requests busy for 7 ring cycles after the release so that
every core half has seen the reset. The core halves see the ring reset through
a synchronizer and drop a request they have copied but not yet handed to their
engine. An access already handed to the engine is served as usual, a mode
write taking effect at its channel's byte or an idle cycle within the wait
limit, and its result is discarded. Framing, egress, events and a running BIST
go on unchanged. What a reset at each phase of a handshake leaves is tabulated
in Mrigal-FRM interface, section Resets at the ports.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Held values
   * - func
     - core_clk 9.645 ns, ring_clk 20 ns
     - scan_mode and scan_en at 0. ``*_BIST_EN`` at 0, so only the functional
       macro inputs are timed.
   * - shift
     - Both clocks driven together by the tester at 40 ns
     - scan_mode and scan_en at 1. Full scan on 8 chains balanced to within
       one flop, two per engine region, stitched by location after global
       placement. A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain
       passes from one clock's flops to the other's. No chain ends on the first
       stage of a synchronizer. The reset synchronizers are bypassed while
       scan_mode is 1.
   * - bist
     - core_clk 9.645 ns, ring_clk 20 ns
     - scan_mode and scan_en at 0. ``*_BIST_EN`` at 1, so only the BIST macro
       inputs are timed.

Clock gates (``sg13g2_slgcp_1`` behind ``frm_clock_gate``, with scan_en as test
enable) serve register banks with an enable, such as the hunt slot registers,
the event FIFO storage and the BIST controller.


Simplifications of the standards
================================

Most of these follow from the 48-bit context, which has no room for the
counters the standards use. Each is listed with its effect.

- CRC-4 multiframe alignment is taken on one whole alignment word, six NFAS
  bit 1 values reading 001011. ITU-T G.706 section 4.2 asks for two alignment
  signals within 8 ms. An errored line can therefore align falsely more often,
  and the next wrong alignment bit drops it again.
- There is no 8 ms limit on the CRC-4 multiframe search and no fall-back to a
  new basic frame search or to interworking with equipment without CRC-4. A
  CRC-4 channel whose far end sends no CRC-4 stays in FRAMED, forwarding bytes
  without the multiframe marker and without CRC checks.
- The CRC-4 false-alignment criterion of G.706 section 4.3.2 (915 or more
  errored submultiframes out of 1,000) is not kept, because its counters do not
  fit the context. A false basic frame alignment is caught by FAS errors alone.
- E1 loss of frame uses the FAS alone (three consecutive wrong FAS, G.706
  section 4.1.1). NFAS bit 2 is checked only while confirming.
- CRC-4 multiframe alignment is dropped at the first wrong multiframe alignment
  bit, which is our own criterion.
- CAS multiframe alignment is taken at the first 0000 in bits 1 to 4 of TS16,
  without the check of ITU-T G.732 section 5.2 that the TS16 before it was not
  all zeros, and is lost at one errored alignment signal instead of two
  consecutive ones. The all-zeros TS16 loss criterion is not kept. A timeslot
  whose ABCD is 0000 can therefore misalign CAS, and one bit error in the
  alignment signal costs up to two CAS multiframes (4 ms) without signaling
  events.
- SF carries A and B only, and C and D stay 0.
- DS1 loss of frame is two errors among the last four framing bits checked,
  Ft and Fs together in SF and FPS in ESF. The superframe is taken at one Fs
  step, and ESF is confirmed on one FPS bit.
- The CRC-6 is used for error counting only, not for the false-alignment check
  of G.706 section 2.2.2.
- Signaling is extracted from every DS1 timeslot and from TS16 of every E1
  channel, with no enable per timeslot or channel. Data timeslots and a TS16
  that carries common-channel signaling produce signaling-change events that
  the host must ignore.
- The DS1 data link, the E1 Sa, A and E bits, AIS and remote alarm indications
  are not decoded.


Weaknesses
==========

These follow from the rules above and are listed so that tests and users can
allow for them.

- ESF hunt in the half without the FPS bit. With no true offset, about 2% of
  such halves still end a pass from pass 16 on with exactly one false
  survivor, which is a FOUND on a false offset. The hunt unit bench
  (``make unit-hunt``) saw one in 53 ESF handovers, against 20 in 73 with an
  earlier minimum of pass 3. The confirmation rejects a false handover at the
  next FPS bit with probability 1/2. Otherwise the FPS checks drop the
  channel within a few FPS bits (about 2 ms), with an alignment-change and a
  loss-of-frame event, and it hunts again.
- Stopped channel. A channel that the demapper stops sending while it hunts
  keeps its slot, or its pair for ESF, for up to 632 us, the idle bound. A
  recovery after a mass loss of frame that starts in that time can therefore
  end up to 632 us later, against about 17 ms for 252 E1 channels with 8
  slots. A reserving ESF channel that stops sending holds up every grant of
  its engine for as long.
- Long pause. A live channel whose bytes pause for more than 474 us while it
  hunts, which the mapping does not produce, loses its slot and starts its
  hunt again at its next byte.
- Context kept across two type changes. Only a visit or an access finds a
  context stale, so a member that none reaches while its group has the other
  type keeps its context when the type returns. This is certain for member 3
  of a DS1 group written to E1 and back, because its bytes and accesses are
  refused while the group is E1. A framed member 3 then resumes framed at its
  old position and forwards bytes until its framing checks drop it. Software
  must write the mode of every member after it changes a group's type back.
  We saw this in a simulation of the top-level bench with an SF channel, in a
  run that is not kept.
- Group write ended busy by BIST. A GROUP_WRITE served just before a BIST
  start can end RESULT_BUSY with its type written, since BIST keeps the group
  types. The engine ends every group write at the edge that closes W, of
  either kind, and the core half raises the acknowledge in W+2. RESULT_BUSY
  needs the engines to leave ready in W+3, the earliest a start can stop
  them, so that the loss of the engine follows the acknowledge by less than
  one ring period, and the node to see both on the same ring edge. It follows
  from the ring node's logic, and no bench run produced it. The host writes
  the group again after BIST, which frees nothing when the first write took
  effect.

Release 1.1 also freed the hunt slots of every member on a GROUP_WRITE of the
type in force. Release 1.2 removes that weakness (section Slots freed without
their owner).


Verification
============

The top-level testbench drives the four lanes, the register ring and the
event stream, and checks egress bytes, event words and ring answers against
its reference model. It has twelve runs: ``workload`` (the peak load),
``framing_ds1``, ``framing_e1``, ``bypass``, ``core_reset``, ``ring_reset``,
``bist``, ``ring``, ``events``, ``mass_lof``, ``modes`` and ``slot_leak`` (DS1
group 0 written to E1, a change of type, while its member 3 holds a hunt slot,
then every slot taken by channels that stop, each case followed by a mass loss
of frame). Each unit also has a testbench of its own.

The bench of release 1.2 is built from the patches in
``eco/group_write_same_type``, applied to a copy of ``rtl/`` and ``tb/``. Its
model lets a group write free slots only when the write may change the type.
Sign-off allows twelve runs, so the run ``group_write_same_type`` takes the
place of ``slot_leak``. It first runs every case of ``slot_leak`` with its
checks, then resets the block and starts new models, and then covers the cases
of section
Slots freed without their owner and of Mrigal-FRM interface, section Group
write and the hunt: members that hunt, confirm or hold the reservation, mode
writes before and after the write, two writes in a row, the idle tick and an
AIS release in W+1 to W+3, a ring reset in W+2 (and in W-4, W-2, W and W+2
for writes that change the type), a BIST start that stops the engines in W+3
and a core reset in W+2, each reset followed by a write in its first ring
cycle. Release 1.3 adds three cases to the same run, in stretches where it
waited idle before, so its length does not change: writes of groups 84 to 127
with argument bits 8:7 at 0 and set, which end ERROR with the argument as sent
and change no slot or type; mode writes with en at 0 of either type bit after
a write of either kind, which end DONE and free the member's slot, and one of
member 3 of a group written to E1, which ends ERROR; and a mode write that
ends RESULT_BUSY at its wait limit while the member holds a slot, which keeps
the slot through a later write of the type in force and frees it at a write
that changes the type.

With the patched testbench on the release 1.1 RTL the run passes its
``slot_leak`` part and fails at its first check after a write of the type in
force. That check reads engine register 0 right after DS1 group 10 is written
DS1 again, while its paused members hold their slots and send no byte that
could take a slot again. The first error is::

   ERROR cycle 112833: group 10 written DS1 again while its members hold slots: engine 0 has 0 hunt slots in use and ESF reservation 0, expected 4 and 0

The bench cannot see the cycle in which an engine serves an access, so it
sends each timed write at the ring edge that its model of the crossing gives
and prints the cycles it planned. We checked those cycles once against the
engines' own signals, in a simulation outside the bench. A change of the
crossing that moved a write by one cycle would not be seen by the run itself.

In the second case of ``slot_leak`` the last slot is held by an E1 channel that
pauses as long as the others, and its next byte is in stage I in exactly the
cycle of the tick that frees them. The bench finds that cycle from the release
of the core reset, because the prescaler leaves reset two cycles later with the
engine's synchronizer and first ticks 16,385 cycles after the release. The
channel must keep its slot and its window, so the model holds it to the
handover byte of that window, computed from its stream as for the placed DS1
hunts. A new window would move the handover by at least two passes.

The bench of release 1.5 adds the patches in ``eco/signaling_primed`` to
those of release 1.2. Its model takes primed at the signaling write, in bit
order. The run ``events`` gains a second part, after a reset and with new
models: each lane carries one SF and one ESF channel, and the SF channel's
Ft after frame 5 or 11 is the second error of the last four F bits (the Ft
of frame 4 or 10 is inverted first), while A of timeslot 23 in frame 5 or B
in frame 11 changes. Over the four lanes the Ft meets all eight bit positions
of a byte after both frames. Each such byte must give one word with bits 25
and 22 set, timeslot 23 and the new ABCD, or, where the Ft starts the next
byte, a signaling word and then a loss-of-frame word. A changed robbed bit in
the byte whose wrap sets primed must raise nothing, in SF and in ESF. The
bench checks these words against the model and, separately, word by word.
On release 1.4's RTL the run fails in both parts.

Besides the per-word checks, the bench requires at least 3 event words of an
engine between two of its overflow words. This follows from the FIFO rules in
Mrigal-FRM interface, section Event stream, because an overflow word enters a
FIFO of 4 words or fewer and the next one needs a drop at a full FIFO.

Project faults
--------------

Four patches in ``tests/faults`` each plant one hazard of this design. The
sign-off faults check applies each patch to a copy of the project and requires
the named run to fail. The last column lists every run that failed in that
check.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 22

   * - Patch
     - Hazard planted
     - Must fail
     - Failed
   * - ``bypass_removed``
     - Same-channel bypass of the context update removed, so a channel visited
       on consecutive cycles reads a stale context
     - ``bypass``
     - ``bypass``, ``mass_lof``, ``modes``
   * - ``bist_bit9_guard_removed``
     - BIST address bit 9 guard of the 512-word macros removed (design review
       row R3)
     - ``bist``
     - ``bist``
   * - ``overflow_before_event``
     - Freed event FIFO entry given to the overflow word before an arriving
       event (design review row R16)
     - ``events``
     - ``events``
   * - ``poll_wrong_node``
     - Ring node answering a POLL addressed to another node (design review row
       R14)
     - ``ring``
     - all eleven

The ``events`` run caught ``overflow_before_event`` only once the overflow
word spacing was checked. Before that, the words still added up and every run
passed.

The sign-off configuration of release 1.2 has a fault of its own,
``type_compare_removed`` in ``eco/group_write_same_type/faults``. It takes the
type compare out of the patched RTL, so that every group write frees its
members' slots again, and the run ``group_write_same_type`` must fail. Three
more faults there break one release 1.3 case each, and each makes the same run
fail: ``group_legality_from_channel_field`` judges a group's legality on
argument bits 8:2, ``mode_type_check_without_enable`` checks a mode write with
en at 0 against the group's type, and ``wait_limit_removed`` lets a mode write
wait past its limit. The second also fails ``modes`` and the third ``ring``.
The four faults above patch ``rtl/`` and stay with the release 1.1
configuration.

The configuration of release 1.5 adds ``primed_after_byte`` in
``eco/signaling_primed/faults``, which takes primed from the byte's result
again, and the run ``events`` must fail. It also applies release 1.2's four
faults, which make rewrites for its own copy.

Mutant survivors
----------------

The sign-off mutants check on the bench above caught 27 of the 30 mutants
drawn over all modules and 20 of the 20 in control logic. Each mutant that
survived the bench at some point is listed here with its answer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - Idle free of a hunt slot taken even with a byte of its owner in stage I
       (``frm_hunt``, ``!slot_advance[s]`` forced to 1 in ``slot_expire``)
     - Killed by ``slot_leak``. The slot is freed and the byte takes a slot
       again at stage U, so the count of slots in use does not change, but
       the hunt starts a new window. The model then expects forwarding from
       the handover byte of the first window while the engine still hunts.
       The drawn mutant sits in slot 7 of engine 1, the last slot, which the
       kept channel holds in every engine. The same fault in another slot is
       not tested, because only the last slot has an owner that sends at the
       tick.
   * - Active mask of the hunt word forced on when no search runs
       (``frm_hunt``, ``searching && r_geometry.ram`` forced to 1 in
       ``active_mask``)
     - Not visible. The mask reaches state only through the survivor count,
       which the slot state takes only while ``searching`` is set, and through
       the updated word, which the result register takes only with
       ``searching && r_read``. ``r_read`` is the stage I read enable, which
       implies ``i_lanes.ram``, carried down beside ``r_geometry.ram``, so the
       condition is already 1 in every cycle whose mask is used. This holds
       while ``scan_en`` is 0, since at 1 it opens the clock gate of the
       result register in every cycle.
   * - Bit 7 of the signaling word address inverted (``frm_sig``, ``f_addr``)
     - Not visible. The same address feeds the read, the write and the
       same-word bypass, so words swap in pairs and every timeslot reads back
       its own signaling.
   * - Write flag of the hunt bypass forced in ``select_older`` (``frm_hunt``,
       ``result_write`` forced to 1)
     - Not visible. Without a write in flight, the result register holds the
       last word written at its address, which the memory also holds, so the
       bypass returns the same word.
   * - An access that ended RESULT_BUSY at its wait limit kept pending until
       its poll (a probe of release 1.3 on the patched RTL of release 1.2,
       not a drawn mutant)
     - Survives every run. The engine holds an ended access for one cycle
       only, so the difference shows only if the lane is idle in exactly the
       cycle after the limit, which the interface does not state and no case
       arranges. Listed.


Floorplan
=========

Cell budget
-----------

The plan put the block at about 29,000 cells, with ``HUNT_SLOTS`` set to come
nearest. The first synthesis (run place-8) gave 41,552 cells at 16 slots and
35,934 at 8, so ``HUNT_SLOTS`` is 8. Its split against the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Unit
     - Plan
     - 8 slots
     - Note
   * - Engine
     - 6,300
     - 7,673
     - Each. Planned as context pipeline 1,600, hunt 2,400, CRC and
       multiframe alignment 700, signaling 800 and realignment 800
   * - Hunt
     - 2,400
     - 3,441
     - In each engine, planned at 16 slots
   * - Register ring
     - 1,200
     - 1,895
     - Shared
   * - Memory BIST
     - 1,300
     - 199
     - Shared controller. The compare and fail flag sit in each SRAM
       wrapper, inside the engines
   * - Event merge
     - 1,500
     - 3,106
     - Shared, four 8-entry FIFOs of 26 bits
   * - All
     - 29,200
     - 35,934
     - 7,673 per engine and 5,242 outside the engines

The event merge and the ring exceed the plan because their FIFO entries and
copied responses are flops with wide read multiplexers. The hunt costs about
170 cells a slot, so 16 slots would add 5,618 cells. The frees of section
Slots freed without their owner came after the first full pass and are not in
these counts. By our count of the added logic they cost about 290 cells an
engine.

Outline
-------

The macros set the size. Their areas come from the kit's macro views:

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 16 16

   * - Macro
     - Size (um)
     - Per engine
     - Area (um2)
     - Width in all (um)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 2
     - 150,650
     - 5,483.9
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 1
     - 88,482
     - 1,610.4
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 1
     - 264,167
     - 2,742.0
   * - All 16
     -
     -
     - 2,615,797
     - 9,836.3

Utilization is counted as macros plus placed standard cells (fill and decap
excluded) over the core, and its target is 52%. With 0.60 to 0.70 mm2 of cells
after scan, clock tree and repair, the core is 6.18 to 6.38 mm2, which at 4:1 is
4,970 to 5,050 um by 1,243 to 1,263 um. The plan was 5,000 by 1,250 um, which
leaves 0.634 mm2 for cells at 52%. The layout flow derives the outline from the
synthesized area instead: the cells of the 8-slot netlist, plus the scan flops
and 20% for the clock tree and repair, give 0.96 mm2 of cells and a core of
5,244 by 1,311.66 um (run ci1 in the run table), on which placement reached
50.5%.

The outline is frozen at RTL freeze from the first full pass: a core of 5,244
by 1,311.66 um (6.878 mm2, 4:1), with margins of 9.6 um east and west and
7.56 um north and south, so a die of 5,263.2 by 1,326.78 um, 6,983,108 um2.
The flow's settings fix the core (``OUTLINE_CORE_SIZE``); the limits bound
the die at 6,990,000 um2 (goal ``die_area_um2``). On it, the macros take
2.616 mm2 (38.0%) and the placed cells of layout run 11 took the rest of
51.43% utilization, within a point of the 52% target. The release layout
R1, with the hunt slot frees, fills it to 51.76%. An RTL change after
freeze keeps this outline; utilization is then measured on it, not sized
from it.

Rows
----

The 16 macros are 9,836 um wide in all. Two rows of 5,000 um cannot hold them
with their side halos and a centre gap for the clock trunk, so they stand in
three rows, each with its pin edge facing a channel.

.. list-table::
   :header-rows: 1
   :widths: 28 14 38 20

   * - Row, from the south
     - Height (um)
     - Contents per engine
     - Orientation
   * - South row, on the core edge
     - 219.77
     - ``u_ctx_ram_a`` and ``u_ctx_ram_b`` side by side, 1,088 um
     - MX, pins north
   * - South channel
     - about 260
     - Context pipeline, hunt, CRC, realignment
     -
   * - Middle row
     - 219.77
     - ``u_hunt_ram``, 685 um
     - R0, pins south
   * - North channel
     - about 165
     - Signaling, egress, ring nodes, events, BIST
     -
   * - North row, on the core edge
     - 385.37
     - ``u_sig_ram``, 685 um
     - R0, pins south

The three macro rows take 824.9 um of the 1,250 um height, which leaves 425 um
for the two channels. The south channel gets the larger share because the
context loop, the stage R registers and the hunt sit there, between the pin
edges of the context and hunt macros, with the R registers within a few tens
of um of the pins. The south row is the fullest, with 4,352 um of macros in
5,000 um, and its remaining 648 um hold the side halos, the ingress gap beside
each context pair and the centre gap. The middle and north rows use 2,742 um
each and leave room for cells beside the macros.

Each engine owns a quarter of the length, engine 0 at the west end. Engines 0
and 1 mirror engines 2 and 3 about the centre line, and each row leaves a gap at
the centre for the clock trunk and the shared logic. Macros get a halo of at
least 20 um, 40 um on the pin edge. No macro is turned by 90 degrees, because
their supply pins run north to south on Metal4 and must be crossed by Metal5.
Signals route on Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
and carries nothing of the block. Vertical signal crossings use the row gaps,
not TopMetal1 over the macros.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 14

   * - Edge
     - Interfaces
     - Pins
   * - South
     - Ingress lane n below engine n (18 pins a lane), scan
     - 90
   * - North
     - Egress lane n above engine n (25 pins a lane), event stream, core_clk
       and core_rst_n at the centre
     - 136
   * - East
     - Register ring
     - 36

Ingress enters through the gap beside each engine's context pair in the south
row. Egress, the event stream and the clock pass through the gaps in the north
row.

Reset and scan enable trees
---------------------------

Each engine's reset synchronizer drives 1,713 pins (register resets and the
logic that holds ports in reset), the shared core and ring synchronizers 306
and 162, and scan_en reaches 8,921 scan enables and clock gate test enables
across the whole die. In release 1.0 these nets were left to the flow's repair.
With the Liberty fanout limit of 8 it built trees of its own, but it also cuts
every long net ahead of a reset pin into pieces of about 125 um against
crosstalk, and setup repair later strung more buffers onto the recovery paths.
The result was 3,065 buffers on these nets with up to 31 on one path (core_rst_n
and the ring reset), 27 in an engine tree and 23 on scan_en.

Release 1.1 plans the trees after global placement
(``flow/fanout_trees.tcl``), before any repair:

- Each synchronizer moves to the register nearest the middle of its sinks.
- Sinks are split by location into groups of at most 8 pins, and a group wider
  than 600 um is split again. Each group gets a buffer at its centre, and
  the buffers are grouped the same way, level by level, until a root buffer
  beside the synchronizer (or the port) drives 8 or fewer.
- A sink far from all others, such as a register that placement pulled into
  the next engine's quarter, gets repeaters half way to the root until it is
  within 600 um of it.
- Each buffer is sized to the span of its net (buf_2 to 150 um, buf_4 to
  400 um, buf_8 to 1,000 um, buf_16 beyond), nets longer than 250 um get double
  spacing, and the whole tree is held from repair.

scan_en gets the same tree, which replaces the split that the scan stitching
step did in release 1.0. The trees are timed like any other path: recovery and
removal in every mode at both corners, and shift-mode setup and hold on
scan_en. On the release 1.1 layout they hold 2,643 buffers, with at most 10 on
an engine's path and 13 on scan_en.

Tie cells
---------

Every flop of the kit has a reset pin, so each flop without a reset has its
reset tied high, and the unused write port and BIST inputs of the macros are
tied too: 4,235 pins in all. The floorplan step gives each its own tie cell,
and repair split any shared one again, so release 1.0 had 3,028 tie cells
(some behind buffer chains that placement had added). After global placement
``flow/tie_share.tcl`` removes those buffers and shares one tie cell among the
pins of one polarity inside each 40 um square, up to the Liberty fanout limit
of 8, with the cell at the middle of its pins. The shared cells are held from
repair.

Spare cells
-----------

The next change planned for the block is a metal-only fix of the hunt slot
frees, the group write of release 1.2 (section Slots freed without their
owner). We size the spare set for a fix of that kind in any
one unit of an engine: about 100 gates and 8 flops of the hunt, the context
pipeline with its CRC, the signaling or the engine control, reachable within
150 um of the registers that the fix touches. Longer wires would cost the fix
more delay than a typical engine path has in hand.

A cluster holds 12 gates and one flop:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - sg13g2_inv_2
     - 2
     - Inversion and local buffering
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - Qualifying terms, such as a type compare
   * - sg13g2_xnor2_1, sg13g2_xor2_1
     - 1 each
     - Compares and CRC terms
   * - sg13g2_mux2_1
     - 2
     - Select and bypass
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - Set and clear terms of a state bit
   * - sg13g2_sdfrbpq_1
     - 1
     - A state bit, with scan inputs for a later splice into a chain

Eight clusters give the 96 gates and 8 flops of one fix. The clusters are
placed after global placement (``flow/spares.tcl``). In each engine a cluster
is added where the most registers of the four units still see fewer than eight
clusters within reach, at the register nearest the middle of those it serves,
until nearly every register of each unit sees eight. The plan uses 130 um and
96%, so that the final layout holds 150 um and 90% after placement has spread
the clusters and moved the registers. The set therefore follows the registers'
density and not a grid. The shared event merge, ring and BIST units get
clusters by the area that their registers cover, eight to a circle of 150 um
and at least four.

All inputs of a cluster are tied low through tie cells of its own, the flop's
reset included, so that the flop holds a known 0 in every simulation and only
its clock pin toggles. The flop's clock is core_clk of its quarter: the trunk
script hangs it on the tap of that quarter like any other register. Spare flops
are out of the scan chains, with SCD and SCE tied low, and a fix that uses one
can splice it into its chain in metal. They are on core_clk alone and take
constant data, so they add no crossing. Gates and ties are held from repair;
the flops stay free, because the tree builder stops on a held flop.

Spare cells are counted apart from the design's cells: utilization and the
cell table leave them out, and ``check-util`` and ``cell_kinds.tcl`` print
what they add. ``check-spares`` measures the reach in the final layout. On the
release 1.1 layout the set is 579 clusters (488 in the engines), 9,843 cells
with their ties and 127,115 um2, which adds 1.85 points to the 51.75% of the
design's cells, and at least 96.8% of each unit's registers see 96 gates and 8
flops within 150 um.

The metal-only ECO of release 1.2 turns 21 spare gates in each engine into
logic, 84 in all: 1 XNOR2, 7 MUX2, 7 INV, 4 NOR2, 1 XOR2 and 1 NAND2. Besides
the compare of the written type it rebuilds the select of the access legality
tree, which picks the type bit of a channel's group for the checks of a read
or mode write. The new select steers the request's group field into the tree
for a group write, so the reads and mode writes are now checked through the
new multiplexers. After the ECO at least 91.0% of each engine unit's
registers still see 96 free gates and 8 flops within 150 um (``check-spares``
on layout L12-c, worst engine 0's control unit), against 96.8% in release
1.1.

Clock trunk clearance
---------------------

Spare clusters, tree buffers and their tie nets crowded the trunk taps so
closely that the wide trunk reached the tap inputs only through narrow jogs of
up to 0.86 um. Soft blockages of 60 by 30 um at the two branch points and 40
by 15 um under the root keep placement away, the root and taps keep ten free
sites on each side, and decap stays 6 um away from them.


Power grid
==========

The block has one supply, VDD and VSS, with the macros' VDDARRAY on VDD. The
chip feeds each rail at five taps from its TopMetal2 straps, at mid-height and
at x = (2i+1)/10 of the die width (526.3, 1,579.0, 2,631.6, 3,684.2 and
4,736.9 um on the frozen outline). The grid has Metal1 rails, Metal4 stripes in
the channels, Metal5 stripes along the full length crossing the macros' Metal4
supply pins, and TopMetal1 stripes across the height, with a wide VDD and VSS
stripe at each tap. Sign-off takes the five taps of each rail as the power
sources.

Budgets
-------

- Static drop must stay within 2% per rail at 1.25 times peak power, which is
  1.6% (17 mV at 1.08 V) per rail at peak, since the drop scales with current.
- Every supply wire and via must carry less than 70% of the technology LEF's
  DC limit derated to 60% at peak. That is 0.42 mA/um on Metal1, 0.84 mA/um on
  Metal2 to Metal5, 6.3 mA/um on TopMetal1, 0.168 mA per cut on Via1 to Via4
  and 0.588 mA per cut on TopVia1.

Sizing
------

The grid was first sized for an estimated 150 to 200 mW. It is kept as built,
and its margins are derived here again from the measured peak. Figures marked
R1 come from the release layout R1 (``make layout`` with the RTL and layout
scripts of f595ad8, run record Closure after the first full pass, and the
sign-off record), from the power and ir checks of the whole sign-off run on it
and from ``make handoff-reports`` on that run. Figures marked estimate rest on
the glitch allowance below.

The grid as built:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Layer
     - Shapes
     - Per rail
   * - Metal1
     - Rails of 0.44 um along every cell row, east to west
     - One rail every 7.56 um
   * - Metal4
     - Stripes of 1.6 um in the channels, north to south
     - One every 40 um
   * - Metal5
     - Stripes of 3.0 um along the full length, east to west
     - One every 20 um, 65 in all
   * - TopMetal1
     - One stripe of 30 um at each tap, over the full height
     - 5
   * - Vias
     - Via1 to Via3 stacks of 4 cuts at each Metal1 and Metal4 crossing,
       Via4 arrays of 18 to 54 cuts at each Metal4 and Metal5 crossing
       (macro pins included), TopVia1 arrays of 105 cuts at each Metal5 and
       TopMetal1 crossing
     -

1. Peak load. Sign-off measured 73.75 mW at the peak workload on R1 (72.86 mW
   on layout run 11 in the whole run S2), 37.79 mW of it in the macros and
   35.96 mW in the standard cells, at the slow corner. That is 68.28 mA per
   rail at 1.08 V.
2. Glitch allowance. The power check takes its activity from a simulation
   without cell delays, so glitches are not counted. They add switching on
   combinational nets and in the cells those nets drive. The combinational
   power of the run was 3.66 mW on the development layout D1 and was not
   measured on R1. We allow 30% on all standard-cell power, 10.8 mW, which is
   almost three times that combinational power and covers the XOR trees of the
   CRC and the compares of stage U, where glitches are most likely. The macros'
   power comes from their Liberty per access and has no glitch term. Because we
   do not know where the glitches fall, the allowance is applied to every grid
   current, a factor of 1.30 (estimate). Applied to the cells alone it would
   give 84.5 mW for the block.
3. Load of each target. EM is judged at peak, so at 1.30 times the measured
   currents. Static drop is judged at 1.25 times peak, so at 1.25 x 1.30 =
   1.625 times the measured drop. Both scale linearly, because the grid is a
   fixed resistor network fed at fixed voltages, with the cells drawing fixed
   currents.

The EM figures are the worst of the two rails, in percent of the LEF's DC
limit derated to 60%, against the specification's 70%. Drops are against the
1.08 V of the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 14 22

   * - Item
     - Measured at peak (R1)
     - With the allowance (estimate)
     - Limit
     - Margin
   * - Static drop, VDD
     - 3.58 mV
     - 5.8 mV at 1.25 x peak
     - 21.6 mV
     - 3.7 times
   * - Static drop, VSS
     - 3.85 mV
     - 6.3 mV at 1.25 x peak
     - 21.6 mV
     - 3.5 times
   * - Metal1
     - 20.1%
     - 26.1%
     - 70%
     - 2.7 times
   * - Via1, Via2, Via3
     - 3.0%
     - 3.9%
     - 70%
     - 18 times
   * - Metal4
     - 14.2%
     - 18.5%
     - 70%
     - 3.8 times
   * - Via4
     - 6.8%
     - 8.8%
     - 70%
     - 8 times
   * - Metal5
     - 18.8%
     - 24.4%
     - 70%
     - 2.9 times
   * - TopVia1
     - 3.5%
     - 4.6%
     - 70%
     - 15 times
   * - TopMetal1
     - 3.8%
     - 4.9%
     - 70%
     - 14 times

The worst vias of each stack and array are judged per part of the array, as
the grid solver splits it. Metal2 and Metal3 hold only the landings of the Via1
to Via3 stacks. The worst Metal1 load lies in a cell's pin stub, not in the
rail, which section Worst supply shapes explains.

4. Taps. Each rail draws 11.5 to 14.7 mA at a tap at peak (R1). The centre taps
   carry the least, because the centre gap holds no macro. With the allowance
   the largest tap (VDD, 14.71 mA) draws 19.1 mA at peak and 23.9 mA at 1.25
   times peak (estimate).
5. TopVia2. A cut of the chip's TopVia2 landing may carry 70% of the LEF's
   10 mA derated to 60%, which is 4.2 mA. The largest tap then needs 5 cuts at
   peak, and 6 cover 1.25 times peak as well. The chip's landing on each tap
   must hold at least 6 cuts. A landing of 30 by 30 um holds 15 by 15 cuts at
   the LEF's spacing.
6. Macro pins. Each macro has 32 VDD straps (16 on the 512x16) only 47 um tall
   at its pin edge. The 20 um pitch of Metal5 puts two VDD stripes across that
   band, and the Via4 arrays there carry at most 6.8%, the worst Via4 load of
   the grid (R1).

The grid therefore holds every target with at least 2.7 times margin, and it
stays as built. Metal5 takes 30% of its tracks for the two rails. At twice the
pitch its stripes would carry about 49% with the allowance, and the drop would
at most double, to about 12.5 mV, even if all of it were in Metal5 (estimate).
Metal5 is therefore where tracks can be returned to signals if routing ever
needs them. Of the 2% at 1.25 times peak, the block's own drop with the
allowance uses 0.58% (VSS, 6.3 mV). We reserve 0.6% for the block, which leaves
1.4% (15.1 mV) for the chip's grid down to the TopVia2 landings.

Worst supply shapes
-------------------

The EM check judges every resistor of the grid solver's model, with the
currents of sign-off's ir check at the peak workload. The EM report
(``make handoff-reports``) and the log of ``check-em`` now name, for each
layer and rail, the layout shape that holds the worst resistor, the cell whose
pin it is, and what the shape feeds: for a Metal1 resistor the rail segment
between its two via stacks and the cells along it, for a via stack the rail
it lands on, for a stripe or macro pin the nearest tap stripe and macro. The
currents of the cells come from the instance power of the same sign-off run.

The worst shapes on L12-c (``check-em`` with the ECO's settings, on the
currents of release 1.2's sign-off run), in percent of the LEF's DC limit
against the specification's 42%:

.. list-table::
   :header-rows: 1
   :widths: 10 6 7 17 24 36

   * - Layer
     - Rail
     - Load
     - Place (um)
     - Shape and cell
     - What it feeds, and why
   * - Metal1
     - VDD
     - 19.2%
     - 4,636.03, 798.25
     - Stub of the VDD pin of ``decap_30765`` (``sg13g2_decap_8``), 0.26 um
       wide
     - Rail at y 797.58 between the stacks at x 4,599.60 and 4,639.60,
       which feeds 28 cells drawing 10.0 uA in all. The resistor carries
       49.9 uA, so most of it is not the segment's load. Solver artefact, see
       below
   * - Metal1
     - VSS
     - 17.8%
     - 3,388.12, 786.24
     - Stub of the VSS pin of ``rebuffer12982`` (``sg13g2_buf_1``), 0.25 um
       wide
     - Rail at y 786.24 between the stacks at x 3,379.60 and 3,419.60,
       26 cells drawing 12.7 uA. The resistor carries 44.4 uA. Same artefact
   * - Via1 to Via3
     - VDD
     - 1.5%
     - 3,679.60, 487.62
     - Stack of 4 cuts under tap stripe 3, south channel
     - The cells within 20 um draw 3.4 uA and the stack carries 23.4 uA.
       Under the tap stripe the grid stands highest, so the stack passes
       current into the rail, which carries it to the next stacks alongside
       the upper layers (16.4 uA in the diagnostic solve with rail pieces
       only, below)
   * - Via1 to Via3
     - VSS
     - 1.8%
     - 539.60, 483.84
     - Stack of 4 cuts, south channel of engine 0
     - Feeds ``clkbuf_leaf_0_core_clk_tap_0_net`` (``sg13g2_buf_16``,
       44.6 uA) and 12 other cells, 54.0 uA, of which this stack carries
       28.4 uA. A real load
   * - Metal4
     - VDD
     - 8.8%
     - 4,239.60, 532.98
     - Stripe of 1.6 um, 16 um west of engine 3's ``u_hunt_ram``
     - Carries 0.28 mA north from the channel's Metal5 stripes (y 500.56 and
       520.56) to those over the macro's pin band (y 540.56 and 560.56),
       which feed the macro's pins from its west end
   * - Metal4
     - VSS
     - 8.5%
     - 4,763.27, 110.56
     - VSS pin of engine 3's ``u_ctx_ram_a`` (2.81 um), 9 um east of tap
       stripe 4
     - The macro draws 5.48 mA, the most of any macro. Its pin takes the
       current of tap stripe 4 from the Metal5 stripe at y 110.56 and
       spreads it along the macro
   * - Via4
     - VDD
     - 4.2%
     - 507.71, 659.36
     - Array of 54 cuts onto a VDD pin of engine 0's ``u_hunt_ram``, under
       the middle of tap stripe 0
     - The macro draws 0.23 mA, but its Metal4 pins run under the tap, so
       they carry the tap's current north and south like a grid stripe
   * - Via4
     - VSS
     - 2.8%
     - 1,588.08, 109.36
     - Array of 54 cuts onto a VSS pin of engine 1's ``u_ctx_ram_a``, 8 um
       west of tap stripe 1
     - Feeds the macro, 5.49 mA, from the tap
   * - Metal5
     - VDD
     - 11.3%
     - 522.26, 220.56
     - Stripe at y 220.56, along the pin edge of the south row, 17 um east
       of tap stripe 0
     - Carries 0.68 mA from the tap's TopVia1 east into the pins of engine
       0's ``u_ctx_ram_a`` (5.49 mA)
   * - Metal5
     - VSS
     - 6.3%
     - 4,767.82, 110.56
     - Stripe at y 110.56, 16 um east of tap stripe 4
     - Carries 0.38 mA from the tap stripe into engine 3's ``u_ctx_ram_a``
   * - TopVia1
     - VDD
     - 2.0%
     - 4,705.10, 660.56
     - Array of 105 cuts at tap 4, 3 um from the tap
     - The tap's current enters Metal5 at the tap
   * - TopVia1
     - VSS
     - 2.1%
     - 4,740.10, 110.56
     - Array of 105 cuts on tap stripe 4, 553 um south of the tap
     - Feeds the Metal5 stripe over engine 3's ``u_ctx_ram_a``
   * - TopMetal1
     - VDD
     - 2.3%
     - 3,676.82, 639.72
     - Tap stripe 3, 14 um south of the tap
     - 10.5 mA leave the tap southwards, towards the context macros
   * - TopMetal1
     - VSS
     - 2.4%
     - 3,711.82, 629.72
     - Tap stripe 3, 24 um south of the tap
     - 10.6 mA, the same path on VSS

Every load except Metal1 is a current that the layout explains: the
``u_ctx_ram_a`` macros draw 5.48 mA each and stand under four of the five
taps, so the TopMetal1 stripes, the Metal5 stripes along the pin edges and the
macros' own Metal4 pins carry the most. The worst Via1 to Via3 load on VSS feeds a leaf buffer of the clock
tree.

The Metal1 figure is not a rail current. The grid solver merges each cell's
pin shapes with the rail and cuts the merged metal into slices at every pin
edge. A slice where a pin stub crosses the rail is taller than it is wide, so
the solver treats it as a wire running across the rail, and it ties all shapes
of one pin together through the pin's terminal at 1 mOhm each. A decap cell
draws no current, yet its VDD pin then joins points of the rail up to 2.8 um
apart (0.85 Ohm of Metal1) at 2 mOhm, and current that flows along the rail
takes that path and crosses the stub slices on its way. The evidence:

- The solver's node in the stub of ``decap_30765`` joins two listed
  resistors, of 1.5 uA and 49.9 uA. The rest arrives through the pin's
  terminal, which the current file does not list.
- The whole rail segment between its two via stacks feeds 10.0 uA, a fifth of
  the resistor's current.
- The check divides the current by the stub's width of 0.26 um, because the
  resistor runs between two slice edges at different heights, while the
  metal that carries it there is the rail, 0.44 um, merged with the stub.
- A diagnostic solve in a scratch copy during release 1.3, with the grid
  solver, the same currents, sources and layer resistances, and not kept as a
  project script, gave 12.6% on VDD Metal1 with the 98,730 decap cells
  removed from a copy of the layout, with the worst in the VDD pin stub of the
  flop ``u_engine0.u_sig.older_data[15]``. Every other layer moved by at most
  0.1 point.
- With every standard cell's supply pins cut down to their rail piece, which
  is how the rail carries current past a cell, the same diagnostic solve gave
  9.4% on VDD and 9.7% on VSS Metal1, on the 0.44 um rail beside
  ``clkbuf_0_core_clk_tap_1_net``, the 62.8 uA root buffer of engine 1's
  clock tree. The other layers stayed within 0.4 point of the table, Metal4
  VDD rising to 9.2% and Via1 to Via3 to 1.8% (VDD) and 1.9% (VSS).

The Metal1 load at peak is therefore about 10% of the LEF limit (estimate
from the diagnostic solve), at the rails that feed the clock tree's root
buffers, and the check's 19.2% errs high because of the solver's pin model.
That figure moves with the cells that happen to sit on a steep part of a rail
rather than with the load, so it can change between releases far more than
the power does. The check keeps judging the solver's figure, and the report
names the shape, so that the figure can be read against the segment's own
load.

Decoupling
----------

The charge that a region draws in one core clock cycle must come, within the
supply droop that the timing margin allows, either from capacitance between
VDD and VSS in that region or through the five taps within the cycle. We
count four kinds of local capacitance: the placed decap, the cells that do not
switch in the cycle, the nets that those cells hold high, and the grid itself.
Where they fall short of the cycle's charge, the taps must deliver the rest
within the cycle, which is a demand on the chip's supply.

Figures are from layout L12-c and release 1.2's sign-off run on it (power
check and extraction), computed by ``scripts/decap_need.py``, which runs the
ngspice decks through ``scripts/decap_figures.sh``.

1. Regions. Each engine owns a quarter of the core's length, and the shared
   logic, the clock root and the trunk stand in the centre gap between the
   macros of engines 1 and 2. A cell belongs to the region that holds its
   centre.

   .. list-table::
      :header-rows: 1
      :widths: 16 60 12 12

      * - Region
        - Boxes (um)
        - Area (mm2)
        - Decap cells
      * - Engine 0
        - x 9.60 to 1,320.60, full height
        - 1.720
        - 30,590
      * - Engine 1
        - x 1,320.60 to 2,522.34 below y 227.33 (south macro row), to
          2,318.93 above
        - 1.354
        - 9,501
      * - Shared
        - x 2,522.34 to 2,740.86 below y 227.33, 2,318.93 to 2,944.27 above
        - 0.731
        - 19,714
      * - Engine 2
        - x 2,740.86 to 3,942.60 below y 227.33, from 2,944.27 above
        - 1.354
        - 17,908
      * - Engine 3
        - x 3,942.60 to 5,253.60, full height
        - 1.720
        - 21,017

2. Charge. The power check reports each instance's power at the slow corner
   (1.08 V, 125 C) with the peak workload's activity and the extracted
   parasitics, 76.51 mW in all, 37.79 mW of it in the macros. At 1.08 V and
   103.68 MHz that is 0.683 nC a cycle for the block, 0.165 nC for engine 0
   and 0.041 nC for the shared area.
3. Droop. The worst setup slack of release 1.0 was 0.693 ns at the slow
   corner, 8.0% of the 8.65 ns that the rest of the cycle gives the path. An
   inverter chain at the slow corner (``sg13g2_inv_1``, fanout 4, 125 C)
   slows by 12.4% when its supply drops by 5%, a sensitivity of 2.47. The
   margin therefore allows 3.24% of 1.08 V, 35.0 mV, and after the static
   drop of 3.85 mV at peak, 31 mV.
4. Need. The need of a region is its charge over 31 mV, 22.04 nF for the
   block. It assumes that the taps deliver nothing within the cycle, so it
   is an upper bound.
5. Cell capacitance. The decks measure the small-signal capacitance between
   VDD and VSS at 1.2 V with typical models, with each input held high on the
   cell's own supply or low on ground, in every input state. The flop is
   measured holding 0 and 1 at both clock levels and both data levels, with
   Q checked after each operating point.

   .. list-table::
      :header-rows: 1
      :widths: 40 12 24 24

      * - Cell
        - States
        - Mean (fF)
        - Range (fF)
      * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
        - 1
        - 35.46, 17.92
        -
      * - ``sg13g2_sdfrbpq_1``
        - 8
        - 30.84
        - 29.91 to 32.21
      * - ``sg13g2_inv_1``, ``inv_2``
        - 2
        - 2.34, 4.05
        - 2.22 to 4.34
      * - ``sg13g2_buf_1``, ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``
        - 2
        - 4.09, 6.11, 10.45, 21.01, 41.00
        - 4.06 to 42.55
      * - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``
        - 4
        - 3.77, 3.74, 5.29
        - 2.27 to 6.14
      * - ``sg13g2_xnor2_1``, ``xor2_1``
        - 4
        - 8.14, 8.33
        - 6.71 to 10.11
      * - ``sg13g2_o21ai_1``, ``a21oi_1``, ``mux2_1``
        - 8
        - 6.21, 5.51, 10.84
        - 3.84 to 11.71
      * - ``sg13g2_a22oi_1``
        - 16
        - 6.98
        - 4.53 to 8.59
      * - ``sg13g2_tielo``, ``tiehi``
        - 1
        - 3.70, 3.76
        -

   The measured cells hold 90% of the logic cells' area. The others count
   at the measured combinational cells' mean of 0.685 fF per um2 (estimate,
   0.068 nF of the block's total).
6. Idle cells. A cell counts at its mean capacitance times the part of the
   cycles in which its output does not change, one minus its transitions per
   cycle in the peak workload's activity, which sign-off's power check also
   uses. The clock input and the two clock inverters of a flop drive 28.8% of
   its gate width and switch whenever its clock runs, so that part is left
   out in the cycles in which it runs. On average 92.7% of the logic cells
   keep their output in a cycle, and a flop's clock runs in 59% of the
   cycles, the rest being gated.
7. Held nets. A net held high hangs its wire capacitance between the rails
   through its driver's pull-up. Each net of the typical-corner extraction
   counts with its driver's share of time high and its idle part.
8. Grid. The supply nets are not extracted, so the grid's own capacitance is
   estimated as parallel plates from the kit's interconnect stack: VDD and
   VSS stripes that cross on adjacent layers, and the VDD stripes of Metal4,
   Metal5 and TopMetal1 over the silicon, which is tied to VSS (estimate).
   The Metal1 rails lie over the well or substrate of their own rail and add
   nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 10 9 9 9 10 9 14

   * - Region
     - Charge (nC)
     - Need (nF)
     - Idle cells (nF)
     - Held nets (nF)
     - Decap (nF)
     - Grid (nF)
     - Supply (nF)
     - Supply / need
     - Short (nF)
   * - Engine 0
     - 0.165
     - 5.32
     - 0.108
     - 0.034
     - 1.051
     - 0.003
     - 1.195
     - 22.5%
     - 4.13
   * - Engine 1
     - 0.156
     - 5.02
     - 0.098
     - 0.038
     - 0.309
     - 0.002
     - 0.446
     - 8.9%
     - 4.57
   * - Shared
     - 0.041
     - 1.31
     - 0.075
     - 0.018
     - 0.678
     - 0.002
     - 0.773
     - 58.8%
     - 0.54
   * - Engine 2
     - 0.158
     - 5.10
     - 0.099
     - 0.036
     - 0.607
     - 0.002
     - 0.743
     - 14.6%
     - 4.36
   * - Engine 3
     - 0.164
     - 5.29
     - 0.115
     - 0.038
     - 0.711
     - 0.003
     - 0.866
     - 16.4%
     - 4.42
   * - Block
     - 0.683
     - 22.04
     - 0.494
     - 0.163
     - 3.355
     - 0.010
     - 4.023
     - 18.3%
     - 18.02

Every region falls short of the bound. The block's own capacitance holds
18.3% of a cycle's charge within 31 mV, against the 15.9% that the decap alone
gave in release 1.1. The idle cells and held nets add 0.66 nF to the decap's
3.36 nF and the grid adds 0.01 nF. The rest, 0.558 nC a cycle (82%), must come
through the taps within the cycle, so the droop depends on the chip's supply
at the TopVia2 landings as much as on the block. Engine 1 is the worst region
at 8.9%, with the least decap, 9,501 cells against 17,908 in engine 2, whose
region is the same size. Engine 2 follows at 14.6%. The shared area meets
58.8% of a small charge.

Two capacitances are not counted, so the supply errs low: the capacitance
inside the macros, and the junction between the n-wells and the substrate.
The kit gives no value for that junction, since its cell netlists hold no such
device and its extraction rules leave the n-well open. The cell capacitances
are at 1.2 V and typical models, while the charge and the droop are at the
slow corner.

Shortfalls, and what a later release changes:

- Engine 1 and engine 2 (8.9% and 14.6%). Decap in all of their remaining
  fill sites would add at most 0.69 and 0.38 nF and raise both to about 22%.
  That gives up the half of each gap that hold and spare fixes keep, so it
  suits a release with no metal-only change planned.
- Engine 0 and engine 3 (22.5% and 16.4%). Their remaining fill sites would
  add at most 0.82 and 1.13 nF.
- Block. Decap in every remaining fill site would add 3.78 nF and bring the
  block to 7.8 nF, 35% of the bound, so no amount of decap in this outline
  meets it. The bound must give way to a droop measured with the current's
  profile within the cycle and the chip's supply impedance at the five taps.
  Neither sign-off nor the project's own checks run a transient analysis of
  the grid today. Until one does, the integration notes must state, per tap,
  the charge that the chip's supply delivers within a cycle with no more than
  31 mV of droop at the landings.

``flow/decap.tcl`` places decap after global routing and ahead of detailed
routing, where it leaves Metal1 clean, and the ECO rounds keep it. It fills at
most half of each gap in the rows, so that hold and spare fixes still find room
beside any cell, gaps beside clock tree cells first and then those where the
registers stand densest. Decap counts as fill, not as utilization. On L12-c it
is 90,401 ``sg13g2_decap_8`` and 8,329 ``sg13g2_decap_4``, 3.36 nF.


Clock
=====

core_clk enters at the centre of the north edge. The root buffer is the port's
own buffer, just inside the edge in the centre gap of the north row, and it is
the first buffer level. The trunk runs from the pin through the root buffer
south to the die centre and then east and west to one tap per engine. It has a
double-width, double-spacing rule over its whole length, pin to root segment
included, which is at least 0.40 um on Metal5 and 3.28 um on TopMetal1. The
east and west runs use Metal5, because the TopMetal1 supply stripes run north
to south. The local trees below the taps are built by the tree builder with
those tap nets listed. ring_clk enters at the east edge and gets a plain tree.

The targets at the slow corner are an insertion delay of at most 3.0 ns and a
skew within 0.6 ns over all sinks, macro clock pins included. Macro clock pins
are balanced with the flops. They may be set up to 0.2 ns early only where a
measured path calls for it. The trunk taps sit 625 um (engines 1 and 2) and
1,875 um (engines 0 and 3) from the centre, so the tap buffers must match the
two trunk lengths. We allot 0.1 ns of the skew to that mismatch, which leaves
0.5 ns for the local trees, their gated and free branches included.

SRAM read path
--------------

Each SRAM read ends in a register at the macro pins, with no logic in front of
it, because the macros are slow at the slow corner. Functional and BIST reads
share these capture registers.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (ns)
     - 1024x32
     - 512 words
   * - Period
     - 9.645
     - 9.645
   * - Setup uncertainty
     - -0.30
     - -0.30
   * - Clock to data at the slow corner
     - -7.4 to -7.6
     - -6.4 to -6.7
   * - 5% late derate on it, worst case
     - -0.38
     - -0.34
   * - Capture register setup (estimate)
     - -0.20
     - -0.20
   * - Pin to register wire, a few tens of um (estimate)
     - -0.05
     - -0.05
   * - Clock derate on the unshared tree (estimate)
     - -0.10
     - -0.10
   * - Slack, worst case
     - about 1.0
     - about 2.0

The 1024x32 path therefore keeps about 1.0 ns without useful skew, which is why
the macro clocks stay balanced with the flops. Hold at the macro inputs needs
up to 1.0 ns at the slow corner, so repair adds delay cells there, and the
area budget allows for them.


Peak load
=========

The IR and EM targets hold at peak load, which is each engine at full visit
rate with all hunt slots busy and signaling changing in every timeslot. The
workload run of the testbench produces that load, for these reasons:

- Each engine takes one byte in each cycle, 829 Mb/s, while a real line
  brings at most 519 Mb/s. Both context macros are read and written on every
  cycle.
- The run keeps channels out of frame so that all hunt slots are busy. The
  hunt macro is then read and written on each byte of those channels, and the
  slot registers toggle.
- Signaling changes in every timeslot at each signaling frame (DS1) or
  multiframe (E1). Each signaling byte then writes its word, each compare
  differs, and the event path runs at the rate where the FIFOs fill and drop.

No mode of operation reaches a higher rate of macro accesses or register
activity, because the pipeline takes at most one item a cycle and the run
already fills each cycle. Sign-off measured the power of this run on the
release layout R1 (slow corner, extracted parasitics, activity of the final
netlist) at 73.75 mW, 37.79 mW of it in the 16 macros (72.9 mW on layout run
11). That is well under the 150 to 200 mW the grid was first sized for: the
static drop came out at 0.331% on VDD and 0.356% on VSS against 1.6%, and the
project's EM check found the worst supply wire at 12.1% of the LEF's DC limit
against 42% (70% of the 60% derating). Section Sizing derives the grid's
margins from the measured load.


Signal integrity
================

Crosstalk is judged on the final layout in two ways: the glitch that switching
neighbours couple onto a net that holds its value, and the change of a path's
delay when neighbours switch with or against it. Both read the layout's
extraction at sign-off's RC corners. Neither is a sign-off check, so both are
the project's own scripts, run after layout by ``make`` with the other own
checks.

Victims
-------

Every signal net of the block is a victim. The nets whose glitch the design
cannot recover from are held nets. They are judged with every aggressor
switching together at the same instant and in the same direction, and with no
timing window.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Class
     - Nets
     - What a glitch does
   * - A
     - core_rst_n and ring_rst_n, every reset synchronizer's stages and
       output, the bypass multiplexers, and both reset trees down to every
       asynchronous set or reset pin
     - Clears registers in mid-traffic, or starts a synchronizer's release
       sequence
   * - B
     - scan_en and scan_mode with their trees, the BIST enables, the outputs
       of tie cells, and every other net that the timer finds constant in a
       mode
     - Turns a shift into a capture or the reverse (scan_en), switches the
       reset bypass (scan_mode), switches a macro between BIST and
       functional inputs, or flips a held input
   * - C
     - Every clock net: core_clk from the pin through the trunk, the tap
       buffers and the local trees to every register, latch, clock gate and
       macro clock pin, the gated clocks, and the ring_clk tree
     - An extra edge while the clock is high or low
   * - E
     - Every net into the first stage of a synchronizer, and the request,
       acknowledge and data nets of the handshakes between core_clk and
       ring_clk
     - A false request or acknowledge, or a word the ring never sent, since
       the capturing clock is asynchronous to the aggressors
   * - D
     - Every other net
     - A wrong value at a register only if the glitch is still there at the
       capture edge

Classes A and B are judged in each mode (func, shift and bist) at the value
that the mode holds: reset released in every mode, scan_en and scan_mode at 0
in func and bist and at 1 in shift, the BIST enables at 0 in func and shift
and at 1 in bist. Classes C and E are judged at both levels. In shift the
tester drives core_clk and ring_clk from one edge, so a class E net that is
launched by one of them and captured by the other is judged there as class D.

A receiver pin is not judged in a mode where the timer's constants hold
another input of its cell at a value that keeps the cell from following the
pin, as the cell's Liberty function shows. Examples are the scan data pin of a
scan flop while its scan enable is held at 0 in func and bist, its D pin while
the scan enable is held at 1 in shift, and a multiplexer input that a held
select leaves out. An input held on the pin's own net blocks nothing, because
the glitch moves it too. Clock, set and reset pins are always judged.

Noise model
-----------

The peak of each victim is computed on its extracted RC network, with the
driver holding it at its rail through the driver's resistance, every
coupling capacitance driven by its aggressor's ramp, and each receiver's pin
capacitance at its node. The peak is taken at every receiver pin and judged
against that receiver's margin. A lumped model with one resistance and one
capacitance errs low where the coupling sits far from the driver, by up to
half on the scan_mode net into the reset bypass multiplexers, so it is not
used.

- Holding resistance is the driver's resistance from the Liberty of the cell
  at the corner, the slope of the cell delay over load at the smallest input
  slew divided by ln 2, from the rise table for a net held high and from the
  fall table for a net held low. It is the resistance of a switching
  transistor, which exceeds that of a transistor held fully on, so it errs
  high. Examples at the slow and fast corners (rise table):
  ``sg13g2_buf_1`` 6.29 and 2.57 kohm, ``sg13g2_buf_2`` 3.16 and 1.29,
  ``sg13g2_buf_8`` 0.79 and 0.32, ``sg13g2_buf_16`` 0.39 and 0.16. Tie cells
  have no timing arc, so their resistance is measured in ngspice with the
  kit's models. A macro output uses its own Liberty's tables.
- Coupling. The kit's extraction rules give coupling between wires on one
  layer only at the minimum spacing of Metal2 to Metal5 and at the spacings
  that TopMetal1's table lists. A neighbour at a wider spacing is counted in
  the wire's ground term, so sign-off's extraction shows the double-spaced
  reset and scan_en trees with no coupling at all. Each row of the rules
  gives the side terms of one neighbour: at the minimum spacing of Metal2 the
  coupling and ground terms add to 0.134 fF/um, which matches Metal1's all
  ground term of 0.133 fF/um at its own minimum. The noise script therefore
  runs the same extraction a second time with a run-time copy of the rules in
  which each row without coupling at spacing s gets a coupling of
  Cf(s) - Cf(min), Cf(s) being that row's ground term and Cf(min) the ground
  term of the table's rows with coupling, where the neighbour shields the
  ground most. This bounds the coupling from above. Rows that have coupling
  keep it. Metal1's tables have no row with coupling, so their far-spacing
  ground term stands in for Cf(min), an estimate, and the report gives the
  Metal1 length of signal wiring to show its weight. Each net keeps the total
  capacitance of sign-off's extraction, its coupling comes from the second
  extraction, and its ground capacitance is the rest (never below zero).
  Summed over the nets of the release 1.2 layout at nominal RC, the coupling
  rises from 122 pF in sign-off's extraction to 332 pF of 541 pF.
- Aggressors. Each coupled neighbour switches as a full-swing ramp with the
  fastest slew that the timer gives that net at the corner over its pins and
  both edges, converted to a full swing by its library's slew thresholds
  (20% to 80% for the cells, so t = slew / 0.6, and the macros' own
  thresholds and derate for their outputs).
- Corners. Slow is the kit's slow models at 1.08 V and 125 C, the slow
  Liberty and maximum RC (sign-off's 1.12). Fast is the fast models at 1.32 V
  and -40 C, the fast Liberty and minimum RC (0.88). Driver and aggressors are
  taken at the same corner, because they share one die. The receiver's margin
  at each corner is the smallest over the kit's ss, ff, sf and fs models at
  that corner's voltage and temperature, because an nMOS and pMOS skew moves
  a cell's switching point by up to 47 mV.

On the engine 0 reset tree's root net, which the router's own estimate put at
0.66 of the supply before detailed routing, the largest driver-to-receiver
wire resistance is 1.72 kohm, the driver (``sg13g2_buf_16``) 0.39 kohm, and the
net 243 fF at the slow corner with 68 fF of coupling by the bound above. A
charge share alone gives 0.28 of the supply. The router's estimate is made on
its global routing, before the double spacing is drawn, and the noise check
replaces it.

Receiver margin
---------------

The margin of each receiving pin comes from ngspice with the kit's transistor
models and the cells' netlists. For each kind of cell and each input pin, the
other inputs take every state in which the output follows the pin:

- A combinational input is swept from its held rail towards the other, and
  its margin is the excursion at which the DC transfer first reaches a gain
  of -1 (or +1 for a non-inverting cell). Below that point a glitch is
  attenuated by the cell, so noise that passes one receiver does not grow
  along a path.
- An input of a register, latch or clock gate is held at a level for 2 ns,
  long against any glitch here, with the other inputs in the state where the
  pin acts, and its margin is the smallest excursion that changes the stored
  value or the output. Every such pin is also judged with a clock edge inside
  the pulse and the data opposite the stored value, since a partial reset or
  scan enable during the transfer from master to slave can flip a register
  at a lower level. Clock pins are judged from both levels.
- A macro input is judged at the first stage that the pin drives in the
  macro's netlist from the kit.

The smaller of the two directions is the pin's margin for a net that can be
held at either value. A receiver that the script cannot pair with a margin
fails the check.

Pass bars
---------

The margin is first reduced by what the glitch does not cause but adds to:

- 35 mV of supply difference between driver and receiver, the 31 mV droop and
  3.85 mV static drop that section Decoupling allows.
- Three standard deviations of the receiver's threshold under local
  mismatch, from an ngspice Monte Carlo run with the kit's mismatch models on
  ``sg13g2_inv_1``, the select pin of ``sg13g2_mux2_1`` and the reset pin of
  ``sg13g2_sdfrbpq_1``, the largest of the three applied to every cell.

Then:

- Classes A, B, C and E: the peak must stay within 0.8 of the reduced margin
  of every receiver. The fifth left over covers the extraction, whose
  capacitance the kit's rules give to about a tenth, and the ramp shape of
  the aggressors.
- Class D: the peak must stay within the reduced margin of every receiver. A
  net that misses it is judged by timing windows, because a glitch on a
  synchronous data net does no harm unless it reaches a register at its
  capture edge. The glitch starts no earlier than the earliest arrival of its
  aggressors and has decayed below the bar by the time that the network
  simulation gives after their latest arrival. That interval must lie between
  the victim's hold and setup required times from the timer at the same
  corner. A receiver whose paths end at an output port is captured by the
  clock of that port's output delay. The window is only granted where every
  aggressor is launched by the clock that captures the victim's receivers, and
  in shift either clock counts as the other, because the tester drives both
  from one edge.

Circuit-level judgement
~~~~~~~~~~~~~~~~~~~~~~~

The peak in these bars is first the network estimate of the noise model. Its
holding resistance is that of a switching transistor, so the estimate errs
high, most of all for weak cells with several inputs. A net whose estimate
passes, window included, is not judged further. A net that misses is
simulated in ngspice in every mode, corner and held level where it misses,
with:

- its extracted RC network, with the ground and coupling capacitance of the
  noise model;
- the driver cell's transistors from the kit's netlist, holding the net at
  the judged level (a register is clocked and cleared into its state first,
  and a macro output keeps its Liberty resistance);
- every aggressor that switches in the mode as a ramp through its coupling
  capacitances at its fastest slew;
- each receiver as its pin capacitance;
- the corner's models, supply and temperature.

A combinational driver can often hold one level in several input states,
through different transistors. Each state's current back towards the rail is
found with a DC sweep of the output over 0.6 of the supply, and every state
that holds less current than the others somewhere in the sweep is simulated.
A state that holds at least as much current as another over the whole sweep
is left out, because its glitch cannot be the larger one.

The simulated peak at every receiver is judged against the same bar. In class
D, a receiver above its bar is then given the same window test, with the
decay below the bar taken from the simulated waveform. A net passes only if
its simulated peaks pass at every receiver in every case where the estimate
missed. A deck that does not run or gives no peak means the check could not
run, and the estimate is never used in its place. A deck whose run stalls
under the trapezoidal rule ("Timestep too small") is run once more with Gear
integration, and the report counts such decks; a second failure stands.

The worst victims of each class by the estimate are also simulated in the
same way, in every kept holding state. No simulated peak may exceed the
estimate by more than 5%, because that would show the estimate erring low,
and the nets that it passes could then not be trusted.


Crosstalk delay bound
---------------------

Sign-off times every path with the coupling capacitance counted once to
ground. An aggressor switching against a victim slows it, and one switching
with it speeds it up. The bound times the final netlist with sign-off's
extraction, libraries and constraints in every mode (func, shift and bist),
with the parasitics read twice, once for late and once for early timing, at
different coupling factors (the timer's coupling reduction factor):

- Setup at the slow corner: data and launch clock late with the coupling
  counted twice, capture clock early with the coupling counted zero times.
- Hold at the fast corner: data and launch clock early with the coupling
  counted zero times, capture clock late with the coupling counted twice.

The part of the clock path shared by launch and capture is credited back by
the timer's common path pessimism removal, as it is at sign-off. Both must
keep non-negative slack. The parasitics are read with their coupling kept
(``-keep_capacitive_coupling``), because without it the timer takes any
factor other than zero as one. An aggressor much faster than its victim can
push the factors towards 3 and -1, so the bound is also timed with 3, and
with the noise extraction in place of sign-off's, whose coupling is an upper
bound. The timer refuses a negative factor, so the early side of that run
stays at zero. Misses of these two are listed with their paths and judged
against the slews of the nets that carry them.

Fixes
-----

Every fix must be metal-only, because the base layers of release 1.2 are
kept. A net or path that misses its bar is fixed where the cause is:

1. Spacing. The victim is rerouted with a non-default rule of double
   spacing, or the dominant aggressor is moved away from it.
2. A quieter layer for the victim, where the coupling comes from a long
   parallel run on one layer.
3. A repeater from the spare gates, where the wire's resistance is the cause,
   or a delay from the spare gates on a hold path.
4. A stronger driver from the spare gates: a pair of ``sg13g2_inv_2`` at the
   spares nearest a weak driver (a cell of drive 1) takes over its far loads,
   where the worst aggressor is already a track away and the noise
   extraction's bound of wider gaps leaves little to gain from more spacing.

The spare clusters hold nothing stronger than ``sg13g2_inv_2``, so a driver
of drive 2 or more cannot be made stronger in metal. The router has no
shielding command, so no shield is drawn. The nets that a reroute moves are judged again. Each
fix is a metal-only ECO on the routed database of release 1.2, with its own
sign-off configuration and targets set before its first routed run.


Fill
====

Release 1.4 fills release 1.3's routed layout L13-b so that the block meets
the kit's density rules on the layers it owns, and signs the filled layout off
again. The fill moves no cell and changes no signal or supply wire: it is
drawn only where the layer is empty, by a scripted stage on the routed
database, and streamed into the design's top cell of the GDS. The plan below
was reviewed before the stage was written (Mrigal-FRM design review, Review
of the fill plan).

Layers and shapes
-----------------

The block fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2
belongs to the chip, and the chip fills it over the block. All fill is drawn
on the kit's filler data type (22). The limits come from the kit's rule
tables (main and extra rules). Tiles are as large as the rules allow, and
smaller tiles take the gaps that the large ones leave.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 22 22

   * - Layer
     - Tiles, in the order drawn
     - Fill to fill
     - Fill to other shapes
     - Kit's rules
   * - Activ
     - 5.0 x 5.0 on a 5.6 um grid, then 2.0 x 2.0 and 1.2 x 1.2 fitted to
       each gap
     - 0.6 um
     - 0.5 um outside every cell outline, 1.1 um from NWell, GatPoly, Cont,
       pSD, nSD:block and SalBlock, 0.42 um from Activ
     - AFil.a 5.0 max, AFil.a1 1.0 min width, AFil.b 0.42, AFil.c 1.1,
       AFil.c1 0.42, AFil.d 1.0
   * - GatPoly
     - 5.0 x 1.4 where Activ fill left room
     - 3.6 um
     - as Activ, and 1.1 um from Activ fill
     - GFil.a 5.0 max, GFil.b 0.7 min width, GFil.c 0.8, GFil.d 1.1,
       GFil.e 1.1, AFil.c 1.1
   * - Metal1 to Metal5
     - 5.0 x 5.0 on a 5.6 um grid, then 5.0 x 2.0, 2.0 x 5.0, 2.0 x 2.0 and
       1.2 x 1.2 fitted to each gap
     - 0.6 um
     - 1.0 um
     - MFil.a1 1.0 min width, MFil.a2 5.0 max, MFil.b 0.42, MFil.c 0.42
   * - TopMetal1
     - 8.0 x 8.0 on an 11.0 um grid, then 5.0 x 5.0 fitted to each gap
     - 3.0 um
     - 3.0 um
     - TM1Fil.a 5.0 min width, TM1Fil.a1 10.0 max, TM1Fil.b 3.0,
       TM1Fil.c 3.0

The grids start at the die origin, the tiles are drawn in the order of the
table, and the stage gives the same GDS on every run. The spacing of metal
fill to other metal, 1.0 um, is over twice the rule's 0.42 um, to hold down
the capacitance that fill adds to the routed nets. A first trial with the
kit's own pattern sizes (4.0 um tiles with 1.2 um between them, Activ tiles
of 3.4 um with 1.6 um) left Activ at 34.9%, Metal2 at 31.0% and Metal3 at
32.9%, so the tiles were made as large and as close as the rules allow.
GatPoly fill never lies on or near Activ fill, so no fill shape reads as a
gate. The block's GatPoly is already at 21.1% against the kit's minimum of
15%, and the little room that Activ fill leaves takes only a few tiles.

Keep-outs
---------

Every keep-out is found by querying the routed database. Fill is kept out
of:

1. The macros: each SRAM outline grown by 2.0 um on Activ, GatPoly and
   Metal1 to Metal4, the layers the SRAMs use. Over them, Metal5 and
   TopMetal1 hold the block's own grid, and fill there keeps the spacing of
   the table to it.
2. The die edge: a band of 3.0 um inside the outline on every layer, where
   the chip's own fill and wiring meet the block.
3. The pins: each pin shape grown by 5.0 um, on its layer and on the layers
   above and below it, where the chip's router lands.
4. The clock trunk: each wire of the core clock from its pin to the tap
   buffers, grown by 5.0 um on its layer and 3.0 um on the layers above and
   below. Its width target is at least twice minimum, and its insertion and
   skew were balanced without fill.
5. The macro clock nets: every net into a macro clock pin and the net
   before it, traced back through the cell that drives it (40 nets on
   L13-b), each wire grown by 5.0 um on its own layer and on the two layers
   above and the two below. The macros' clock delay gates drive these nets
   weakly, the macros' hold time grows with the slew at the clock pin, and
   the hold into the macros has the block's thinnest margin under the
   crosstalk delay bound. With only the keep-out of item 6 on them, the
   fill of L14-a took the hold into engine 0's context macro B from
   +0.005 ns to -0.001 ns under the bound (release 1.4 record).
6. Kept nets: every net of glitch classes A, B, C and E (held, clock and
   crossing nets), and every net that the glitch check on L13-b simulated at
   circuit level with a peak within a fifth of its bar (class D nets,
   ``xtalk_repeat_9`` among them). Each wire is grown by 2.0 um on its own
   layer and by 1.0 um on the two layers above and the two below. The nets
   whose L13-b peak came within a fifth of their bar, at circuit level or
   among the worst victims by the estimate (``u_engine0.bus_en`` and
   ``xtalk_repeat_9`` among them), are grown by 5.0 um on all five layers,
   since through a floating tile a victim can gain as coupling up to the
   capacitance that the tile adds to it. A floating tile between a held net
   and an aggressor couples the two; the clock's skew was balanced without
   fill; a crossing net is judged with no timing window. The data nets of
   the thinnest hold paths gain fill only on the late side of the bound.
   The net list comes from the glitch check's classes and report on L13-b,
   written to a generated file by ``make fill-nets``; the stage takes their
   wires from the database.
7. The cells, for Activ and GatPoly: each cell outline grown by 0.5 um,
   with the cells' own shapes kept at the spacings of the table. No device
   layer is drawn over a cell.

Every other shape of a layer, cells' Metal1 and supply wires included,
keeps the spacing in the table above.

Density
-------

The kit's minimum and maximum are 35% and 55% globally for Activ, 35% and
60% for Metal1 to Metal5, 25% and 70% for TopMetal1, 15% minimum for
GatPoly, and 25% to 65% (Activ) or 25% to 75% (metal) in every window of
800 um. The targets leave a margin to each. The filled layout L14-b reaches
Activ 37.4%, Metal1 36.1%, Metal2 36.3%, Metal3 37.6%, Metal4 39.6%, Metal5
52.7% and TopMetal1 38.1% globally (the kit's deck), with no 800 um window
under 28.2% or over 56.2% on any metal layer (release 1.4 record): the kept
nets' keep-outs leave Metal2 and Metal3 short of their 38% target, 1.3 and
2.6 points over the kit's minimum.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 20 22

   * - Layer
     - L13-b
     - Global target
     - Window target
     - Margin to the kit
   * - Activ
     - 33.0%
     - 35.5% to 50%
     - 28% to 60%
     - 0.5 points over the minimum: only the 0.71 mm2 outside cells and
       macros can take Activ
   * - GatPoly
     - 21.1%
     - 15% or more
     - none
     - 6 points
   * - Metal1
     - 31.4%
     - 36% to 55%
     - 28% to 70%
     - 1 point: Metal1 inside the rows is cell metal and rails
   * - Metal2 to Metal5
     - 17.9% to 32.2%
     - 38% to 55%
     - 28% to 70%
     - 3 points over the minimum, 5 under the maximum
   * - TopMetal1
     - 6.2%
     - 28% to 60%
     - none in the kit
     - 3 points over the minimum

Floating fill
-------------

The fill is floating. Tying each tile to VSS would need a via and a wire to
the grid for every tile, which changes the supply wiring that release 1.3
freezes and adds the grid's resistance to the tiles. The kit's LVS deck
joins the filler data type into its layers, so the filled GDS is held to
the database by sign-off's LVS like any other.

Fill in timing
--------------

Sign-off extracts the database, and fill in the database is not read by its
extraction (three small cases in tests/cases/fill, ``make fill-cases``), so
the database of release 1.4 carries no fill and its fill is in the GDS. The
project times the filled layout with its own fill-aware extraction: a copy
of sign-off's database in which every metal fill tile is a shape of one
grounded net, extracted with sign-off's command, rules and cut resistances.
The extraction folds each tile's capacitance into the ground capacitance of
the nodes beside it, and the SPEF lists no fill net.

A floating tile f with capacitance C_vf to a victim v and C_f to everything
else adds C_vf C_f / (C_vf + C_f) to the victim where its neighbours are
quiet, less than the C_vf of a grounded tile. Where neighbours switch, the
tile follows them: against the victim it adds up to
C_vf (1 + C_af / (C_vf + C_af)), under 2 C_vf, and with the victim it adds
more than nothing. Timing therefore uses three files:

- The fill model (each tile grounded): setup and hold in every mode at both
  corners, power, the hand-off SPEF and Liberty views, clock insertion and
  skew.
- The delay bound: late paths with the sign-off coupling counted twice and
  the fill's capacitance counted twice (the extraction without fill plus
  twice the difference), early paths with the coupling and the fill counted
  zero times (the extraction without fill). This bounds the switching case
  above and the mixed case of hold, early data against a late capture clock.
- The extraction without fill, which is sign-off's own of the same layout.

The glitch check is run with the fill model and, as on release 1.3, with
the extraction without fill. Through a floating tile a victim gains at most
the tile's own capacitance to it as coupling, so the bridge onto each kept
net is bounded by the capacitance that the fill adds to it; the keep-outs
keep that small, and the record states it per class and for the nets of
review row U2.

The README and the record say that sign-off's own timing leaves the fill
out.

References
==========

- ANSI T1.403, Network and Customer Installation Interfaces, DS1 Electrical
  Interface. Its definitions of the superframe (SF) and extended superframe
  (ESF) formats and of the robbed-bit signaling frames.
- ITU-T G.704, Synchronous frame structures used at 1544, 6312, 2048, 8448 and
  44 736 kbit/s hierarchical levels. Section 2.1, Basic frame structure at
  1544 kbit/s, for the CRC-6 procedure, and its section 2.1.3, Allocation of
  F-bit, for the SF and ESF framing bits. Section 2.3, Basic frame structure
  at 2048 kbit/s, with section 2.3.2, Allocation of bits number 1 to 8 of the
  frame, and section 2.3.3, Description of the CRC-4 procedure in bit 1 of the
  frame. Section 3.1.3, Signalling (1544 kbit/s). Section 5.1.3, Signalling
  (2048 kbit/s), for channel associated signaling in time slot 16.
- ITU-T G.706, Frame alignment and cyclic redundancy check (CRC) procedures
  relating to basic frame structures defined in Recommendation G.704. Section
  2.1, Loss and recovery of frame alignment, and section 2.2, CRC bit
  monitoring, at 1544 kbit/s. Section 4.1.1, Loss of frame alignment, section
  4.1.2, Strategy for frame alignment recovery, section 4.2, CRC multiframe
  alignment using information in bit 1 of the basic frame, and section 4.3.2,
  Monitoring for false frame alignment, at 2048 kbit/s.
- ITU-T G.732, Characteristics of primary PCM multiplex equipment operating at
  2048 kbit/s. Section 5.2, for the recovery and loss of the time slot 16
  multiframe alignment.
