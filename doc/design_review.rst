=========================
Mrigal-FRM design review
=========================

Before any design work, the plan of Mrigal-FRM, now the Mrigal-FRM
specification, was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits with errors and mode changes, resets,
and the area, timing, clock and power budgets. Only faults shown with a failing
case were kept. Rows R1 to R12 come from that review. Rows R13 to R16 are cases
found later by reading the plan. Each fix is in the specification or in
Mrigal-FRM interface. The state column gives the last result of the covering
test or run. Every unit bench named there passed in its last run. The runs of
the top-level bench all passed in the whole sign-off run on layout run 11, on
the RTL and on the synthesized and final netlists (gate simulation), and the
project's own checks ran on that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - ESF framing bits recur every 772 bits, more than the 512 offsets of a
       slot. Folded at 386, every other sample of the true offset is a CRC-6
       bit, so the true candidate dies as readily as a false one.
     - An ESF hunt takes an aligned pair of slots (1,024 offsets) and searches
       two halves of 386 offsets with 4 bits per offset against the 001011
       cycle. The specification, section Hunt, gives the check, the state per
       offset and the reframe time.
     - Bench run reframing ESF channels from random bit offsets, with the
       reframe time checked against the specification.
     - Passes in the hunt unit bench (``frm_hunt_tb``): ESF channels from
       random starts handed over at the right position within the hold
       limit, reframe times measured. Top-level bench run passes, also on the final netlist.
   * - R2
     - high
     - The SF window is 386 = 48 x 16 + 2 offsets, so byte starts move by two
       offsets a pass. Hunt byte 96 covers offsets 382 to 385 and 0 to 3 in
       three words, while one word is read per byte.
     - Offsets 384 and 385 are held in slot registers, and bits that spill
       into the next word are carried to the slot's next byte.
     - Bench run with SF and ESF channels at all eight byte phases, and an
       assertion of at most one hunt read per item.
     - Passes in the hunt unit bench: framing bits at word edges and at
       offsets 384 and 385, random starts, with the assertion of one hunt
       read per item. Top-level bench run passes, also on the final netlist.
   * - R3
     - high
     - One BIST sweep of addresses 0 to 1023 reaches a 512-word macro's words
       twice. After an ascending w1 element, address 512 reads word 0,
       expects 0 and finds 1, so all twelve 512-word macros fail on a good
       netlist.
     - The 512-word macros take MEN and compare only while address bit 9 is 0.
     - BIST run passing on RTL and on the final netlist, and a run with a
       faulty macro model that sets the fail flag of each macro type.
     - Passes in the BIST unit bench (``frm_mbist_tb``) with the kit's
       models, and with one stuck cell in each macro type, which sets exactly
       the flags of the faulty macros. The bench's ``bist`` run passes on the
       RTL and, in gate simulation, on the synthesized and final netlists of
       layout run 11.
   * - R4
     - high
     - BIST started over the ring in traffic raises ``*_BIST_EN`` with MEN
       high on both ports, which the macro datasheet forbids, and the enable
       also switches the macro clock. March data then reads as contexts, with
       egress and events for all channels, and all modes hold March data
       afterwards.
     - BIST is an engine state like the initialization sweep (ingress dropped
       and counted, egress and events low, ring accesses busy). MEN and
       BIST_MEN are low two cycles around each ``*_BIST_EN`` change,
       ``*_BIST_CLK`` is on the ``*_CLK`` net, and the sweep runs on exit, after
       which the modes are written again.
     - Bench run starting BIST in traffic, then reconfiguring and reframing.
       Assertion in the wrappers that MEN is low around every ``*_BIST_EN``
       edge.
     - Passes in the engine unit bench (``frm_engine_tb``): BIST state, March
       run in traffic, sweep and reframing, with the wrapper assertions on.
       Top-level bench run passes, also on the final netlist.
   * - R5
     - medium
     - Events formed at stage F had no old ABCD, which the signaling read
       issued at F returns only later. An E1 TS16 byte changing two timeslots,
       with a CRC error two cycles later, put three events into a FIFO that
       takes one a cycle.
     - All events are formed at the signaling compare, as one 26-bit word per
       byte with a bit per kind and both TS16 nibbles.
     - Bench run with a TS16 change, a CRC error and a loss of frame close
       together, checked word by word by the scoreboard.
     - Passes in the signaling unit bench (``frm_sig_tb``): every event word
       and its cycle for random items back to back. Top-level bench run passes, also on the final netlist.
   * - R6
     - high
     - ring_rst_n cleared the request fields while the core side still saw
       the request for up to 29 ns, and a byte's visit then wrote a cleared
       word into a live channel. core_rst_n during a state read returned zeros
       as good data.
     - Request and response data have no reset. The receiving side copies
       them at its synchronized request or acknowledge and uses only the
       copy. The ring side synchronizes the core's availability and answers
       busy by itself.
     - Bench runs asserting each reset alone, in traffic, at each phase of the
       handshake, with an access in the first cycle after the release.
     - Passes in the ring unit bench (``frm_ring_tb``) at both clock ratios:
       60 ring and 60 core resets across the handshake, each followed by an
       access. Top-level bench run passes, also on the final netlist.
   * - R7
     - medium
     - At one byte per cycle on all lanes no idle cycle comes, so an access
       to a channel absent from the stream was never served. A handshake
       takes 150 to 200 ns, longer than the gap between two packets, so a
       second access overran the node.
     - One access per node. Busy when the node holds one, after a wait limit,
       and in reset, sweep and BIST. An access for a channel in the stream is
       served with its next byte.
     - Bench run at full ingress on all lanes with reads and writes to
       channels in and out of the stream.
     - Passes in the engine unit bench (accesses merged with bytes at full
       ingress, busy after 4,096 cycles) and the ring unit bench (busy from
       occupied nodes). Top-level bench run passes, also on the final netlist.
   * - R8
     - medium
     - With signaling bases at 3c (DS1) and 4c (E1), changing E1 channel 120
       to DS1 overlapped E1 channel 90, and DS1 channel 400 wrapped to word 176
       inside channel 58.
     - Channels follow the VT group (c = 4g + m) with bases 12g + 3m (DS1) and
       12g + 4m (E1) and one line type per group. Other numbers are rejected
       and counted. A mode change reinitializes the channel and frees its
       slot.
     - Bench run with mode changes in traffic, illegal channel numbers and a
       mode write of the wrong line type.
     - Passes in the engine unit bench (mode writes, rejected writes, illegal
       bytes counted) and the signaling unit bench (word and nibble of every
       item). Top-level bench run passes, also on the final netlist.
   * - R9
     - medium
     - Sixteen all-ones channels took all slots. Their candidates all died,
       the hunt restarted and nothing freed the slot, so after a protection
       switch the other 320 channels never reframed.
     - A slot is released when no candidate survives a pass or after 32
       passes, and the channel gets a backoff flag that lets it take only a
       slot that has been free for 1,024 cycles.
     - Bench run with 16 AIS channels and a mass loss of frame, in which every
       framed channel recovers within the specification's time.
     - Passes in the hunt unit bench: AIS channels released after SF pass 1,
       E1 pass 0 and ESF pass 3 of each half, AIS channels holding every slot
       while framed channels wait, and the hold limit. Mass loss of frame:
       top-level bench run passes, also on the final netlist.
   * - R10
     - medium
     - Four 16-entry FIFOs of 20-bit events need about 1,300 flops, near
       2,000 cells against 800 planned for the event merge, which would have
       pushed ``HUNT_SLOTS`` down to balance the count.
     - 8-entry FIFOs of 26-bit words. The event merge is planned at 1,500
       cells, the ring at 1,200 and BIST at 1,300.
     - First synthesis, cells by unit against the planned split.
     - Synthesis, run place-8: event merge 3,106 cells, ring 1,895 and BIST
       controller 199, against 1,500, 1,200 and 1,300 planned. Merge and ring
       over plan. ``HUNT_SLOTS`` is 8 (35,934 cells in all).
   * - R11
     - medium
     - Useful skew of 0.4 ns on the macro clocks left 0.2 ns for all flops in
       four gated local trees, less than gated and free branches of one tree
       can differ. The read path does not need it, with about 1.0 ns of slack
       on the 1024x32 at the slow corner.
     - Macro clocks are balanced with the flops, at most 0.2 ns early where a
       measured path needs it. Hold delay cells at the macro inputs (up to
       1.0 ns at the slow corner) are in the area budget.
     - The project's insertion and skew script over every sink at the slow
       corner, and the sign-off slack checks.
     - Layout run 11: skew 0.369 ns and insertion 2.066 ns over registers and
       macro clock pins with sign-off's slow parasitics; slack passes in every
       mode and corner. Macro clock pins come up to 0.21 ns before their
       tree's flop mean, which the tree builder chose and no path asked for:
       open.
   * - R12
     - medium
     - The double-width rule started at the root buffer's output, which left
       the net from the core_clk pin to the root at default width, the very
       segment the requirement names.
     - The rule covers the pin, the root buffer (the port's own buffer, the
       first level) and the trunk to the taps.
     - The project's trunk-width script on the routed database, and its
       floorplan check in CI.
     - Layout run 11: every trunk segment 0.40 um on Metal4 and Metal5, pin
       drawn 0.40 um wide down to the root buffer. Passes.
   * - R13
     - high
     - SF and E1 channels with unframed payload take single slots as soon as
       they free and release them again, so two aligned slots are never free
       together and ESF channels wait for a pair forever.
     - ESF pair reservation. The first ESF channel that finds no free pair
       reserves, and no other channel gets a slot until it takes a pair, leaves
       OOF with ESF, or 2^20 cycles pass.
     - Bench run in which SF and E1 channels with unframed payload keep the
       slots busy while ESF channels lose frame, and each ESF channel must
       reframe.
     - Passes in the hunt unit bench: an ESF channel behind SF and E1
       channels with random bits takes a pair, and a reservation runs out
       after 2^20 cycles. Top-level bench run passes, also on the final netlist.
   * - R14
     - high
     - Nodes that answered by inserting words collided on a ring without
       backpressure. Answers from two nodes reached the same ring cycle, and
       one of them was lost or corrupted.
     - Nodes never insert words. A node answers only by rewriting the words
       of a packet addressed to it, and returns a result in the words of a
       poll packet.
     - Bench run with accesses at several nodes in flight and interleaved
       polls, each answer checked word by word.
     - Passes in the ring unit bench at both clock ratios: all five nodes in
       flight, polls and requests back to back, every answer checked.
       Top-level bench run passes, also on the final netlist.
   * - R15
     - medium
     - The line type of a group lived only in its members' contexts. A mode
       write mixing types could be rejected only by reading the other
       members, and a configured group could not be changed between DS1 and
       E1.
     - A group line-type register per engine, the GROUP_WRITE access, and
       stale contexts cleared at their next byte or access.
     - Bench run changing groups between DS1 and E1 in traffic, with reads of
       the stale members.
     - Passes in the engine unit bench: group writes, stale members read as
       zeros and cleared at their next byte. Top-level bench run passes, also on the final netlist.
   * - R16
     - medium
     - Under sustained event overload each entry freed in a full FIFO went to
       the overflow word, so the stream delivered only overflow words and no
       real event while the overload lasted.
     - Freed entries go to real events first. The overflow word is written
       only in a cycle without an arriving event and with the FIFO half full
       or less.
     - Bench run with in-phase events on all engines for thousands of cycles,
       checking that real events keep arriving and that the overflow counts
       add up to the drop registers.
     - Passes in the event merge unit bench (``frm_event_merge_tb``): 4,000
       cycles with an event from every engine in every cycle deliver at least
       990 real words per engine, and the drop counters equal the reported
       drops. Top-level bench run passes, also on the final netlist.

Two figures of the plan were corrected in the same review. The 16 macros are
9,836 um wide in all, and the north channel is about 160 um high.


Review of the first full pass
=============================

The signed-off layout of the first full pass (layout run 11) and its records
were read again after RTL freeze. Rows here are numbered P, and each fix came
after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - P1
     - high
     - A hunt slot held by a channel that the demapper stops sending stays
       taken until the next core reset or BIST, because the hold limit counts
       passes and a pass needs the channel's bytes. So does the slot of member
       3 when its DS1 group is written to E1, since its bytes and accesses are
       illegal from then on. Each such slot is lost to the pool, and with 8
       slots each one lengthens every later recovery from a mass loss of frame
       by an eighth (a quarter for an ESF pair).
     - A GROUP_WRITE frees the slots of all members of the group and ends a
       reservation held by one of them. A slot whose owner sends no byte for
       4 ticks of a 16,384-cycle prescaler (474 to 632 us) is freed, and so
       is a reservation. Both use the release path, and items of the owner
       already in the pipeline are handled as after a release. The
       specification, section Slots freed without their owner, derives the
       bound from the DS1 and E1 byte intervals.
     - Bench run ``slot_leak``: member 3 of DS1 group 0 hunting when the
       group is written to E1, and a hunting channel no longer sent, each
       followed by a mass loss of frame that must fill all 8 slots and
       recover within the specification's bound, with the slot count read
       from engine register 0. Hunt unit bench, idle and group runs.
     - The run fails on the RTL before the fix, with 2 slots in use after
       the group write where the model allows none, and passes after it. The
       hunt unit bench passes with its idle and group runs. Both ran on the
       RTL only. The netlists of layout run 11 predate the fix.
   * - P1a
     - medium
     - ESF member 3 of group g holds the reservation while single slots of
       other channels break every pair, and g is written to E1. Its bytes in
       stage I one and two cycles before the write reach stage U in the
       window with the old type. The case claimed that such a byte reserves
       again after the write has ended the reservation, that nothing ends the
       new one, and that no channel of the engine is granted a slot until its
       idle bound (up to 632 us).
     - None needed in the RTL. The write ends the reservation at the edge of
       the first window cycle, so a byte in that cycle still finds it and
       does not reserve. The last byte of the old type (in stage I in the
       cycle of the write) can reserve in the second cycle, and the third
       cycle ends that reservation. The specification, section Slots freed
       without their owner, now states this.
     - Hunt unit bench, run group reservation: the case as given, and with
       bytes one cycle before and in the cycle of the write, where a second
       reservation is seen in the window. No reservation may be left after
       it, and a waiting channel must take the free slot.
     - Passes on the RTL as it was. A probe with a window of 2 cycles fails
       the run.
   * - P1b
     - low
     - A free slot whose age has counted to 3 is granted at stage U in the
       cycle of a tick, and the case claimed the tick frees it in that cycle.
     - None needed in the RTL. A tick frees only a slot that was busy before
       the edge, and the grant clears the age ahead of the tick. The
       specification now states the order.
     - Hunt unit bench, run tick grant: a slot and an ESF pair, each free for
       more than three ticks, granted in the cycle of a tick, then held until
       the fourth tick after their owners' last bytes.
     - Passes on the RTL as it was. Probes with the release winning over the
       grant, and with the tick winning over the grant's clear of the age,
       each fail the run.
   * - P1c
     - low
     - The recovery bound 2 x ceil(N / S) x T plus confirmation had no term
       for a holder that stops sending. With a stopped ESF channel holding the
       reservation, an E1 channel that loses frame then waits up to 632 us
       before its hunt can start.
     - The specification, section Recovery after a mass loss of frame, adds
       632 us when a slot or the reservation may be held by a channel no
       longer sent, counts in N only the channels that are sent, and excludes
       group and mode writes on the engine during the interval.
     - Bench runs ``slot_leak`` and ``framing_e1``, whose mass losses of frame
       start with every slot free and no write in the interval, so the bound
       without the idle term applies.
     - Specification and bench comment changed. No RTL change.
   * - P1d
     - low
     - The recovery table gave the ESF tenure as 12.1 ms and the E1 tenure as
       0.50 ms (the minimum), against its own definition as the measured mean
       from window start to handover (18,036 bits, 11.7 ms, and 1,061 bits,
       0.52 ms).
     - The table takes 11.7 and 0.52 ms, and the batch times follow (about
       0.98 s for 336 ESF channels and 17 ms for 252 E1 channels at 8 slots).
       The bench's E1 bound takes 1,061 bits in place of 1,024.
     - Bench runs ``slot_leak`` and ``framing_e1`` with the new E1 bound.
     - Passes at seeds 1 and 2.

   * - P2
     - low
     - Macro clock pins arrived up to 0.21 ns before the mean of their tree's
       registers at the slow corner, which no measured path asked for (row
       R11 allows 0.2 ns early only where a path needs it).
     - After the taps are balanced, each early macro gets a buffer of its own
       ahead of each leaf net of its clock pins, sized to bring the macro's
       mean arrival nearest its tree's register mean. The tree's skew bound
       is unchanged.
     - The project's clock check, which prints every macro's offset and fails
       beyond 0.1 ns, with a self-test that shows the failure.
     - Development layout D1: -0.041 to +0.064 ns with sign-off's slow
       parasitics, skew 0.294 ns. Release layout R1: -0.077 to +0.068 ns,
       skew 0.231 ns, insertion 2.041 ns.
   * - P3
     - medium
     - The sign-off record gave no worst paths and no account of 35,934 cells
       growing to 47,202, and the grid sizing rested on 150 to 200 mW against
       72.9 mW measured.
     - Worst setup and hold path per mode, cell growth by kind and the own
       checks' table in the sign-off record; the specification's Sizing
       section re-derived from the measured peak.
     - ``scripts/worst_paths.py`` and ``scripts/cell_kinds.tcl`` on the
       release run; the Sizing section.
     - Done on R1 (sign-off record) and in the Sizing section.
   * - P4
     - medium
     - The constraints source the sign-off command's helper for the mean
       clock arrival, so a chip team cannot read them alone.
     - A stand-alone SDC per mode among the hand-off views, with the mean
       arrival given as a reference pin and the arrivals of both corners in a
       comment table.
     - The project's view check: worst setup and hold slack, overall and per
       clock at the ports, with the project's and the hand-off SDC, within
       25 ps, at both corners in every mode.
     - Development layout D1: within 18.2 ps (ring_clk ports, slow corner).
       Release layout R1: within 0.5 ps in all 92 items.
   * - P5
     - low
     - The faults check was not applicable: no project fault showed that the
       bench catches the design's own hazards.
     - Four patches in ``tests/faults``: bypass removed, BIST bit 9 guard
       removed, overflow word before real events, POLL answered by the wrong
       node. The overflow fault passed the bench at first, and the bench now
       requires at least 3 event words between two overflow words of an
       engine.
     - Sign-off faults check.
     - 4 of 4 caught, before the P1 change and in the whole run R1 on the
       release layout.

Rows P1a to P1d come from a review of the change for P1 that read only the
requirements and the specification.

Review of release 1.0
=====================

Release 1.0 was rebuilt from a clean checkout and read as a block about to go
into a chip's tapeout. Rows here are numbered Q. Q1 to Q5 are release 1.1;
Q6 is the metal-only change that follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - Q1
     - high
     - No spare cell in the base layers, so a late logic fix, such as the
       group write of an unchanged type (row Q6), needs every mask.
     - Clusters of 12 gates and a scan flop, inputs tied, planned after global
       placement by the registers of each engine unit until nearly all see 96
       gates and 8 flops within 150 um (specification, Spare cells).
     - ``check-spares`` on the final layout; the release 1.1 run record.
     - Done: 579 clusters, at least 96.8% of each unit's registers reached
       (L11-h).
   * - Q2
     - medium
     - The rows hold plain fill alone, so the block has no decoupling
       capacitance beside its clock buffers and registers.
     - Decap placed before detailed routing, beside the clock tree first, at
       most half of each gap, sized against 21.1 nF derived from the peak
       charge per cycle and the droop that the setup margin allows
       (specification, Decoupling).
     - Release 1.1 run record; sign-off's DRC and LVS on the layout with
       decap.
     - Done: 3.36 nF, 15.9% of the derived need (L11-h). The rest rests on
       charge that was not measured.
   * - Q3
     - medium
     - Most of 7,123 repair buffers stand in long chains on reset and other
       high-fanout side nets, and 3,028 tie cells hold one reset pin each.
     - A planned tree per synchronizer, reset port and scan_en, held from
       repair; tie cells shared within 40 um up to the fanout limit of 8.
     - ``scripts/reset_tie_report.tcl`` and ``routed_timing.tcl`` before and
       after; the release 1.1 run record.
     - Done: 2,643 tree buffers, at most 10 on an engine path; 946 tie cells;
       4,487 repair buffers. The router's crosstalk estimate flags 7 held
       tree nets, which is open.
   * - Q4
     - medium
     - The Liberty views are of the func mode alone, so a chip top cannot time
       scan through the block.
     - Shift-mode views at the slow and fast corners, each written in its own
       session from an SDC without set_driving_cell.
     - Two ``[[rebuilt]]`` entries; the integration notes.
     - Done.
   * - Q5
     - low
     - The grid script's comments size the straps at 200 mW while the
       Sizing section uses 73.75 mW and its glitch allowance.
     - Comments give the Sizing section's figures.
     - Reading.
     - Done.
   * - Q6
     - medium
     - A GROUP_WRITE of an unchanged type frees every member's hunt slot and
       ends a reservation, so software that refreshes group types restarts
       every hunt.
     - Metal-only ECO on the release 1.1 database with its own sign-off
       configuration and a frozen table.
     - Bench run group_write_same_type, failing on release 1.1's RTL with the
       patched testbench and passing on the patched RTL; the ECO's sign-off
       configuration.
     - Done in release 1.2 (layout L12-c); rows Q6a to Q6p below.

Review of release 1.2's change
==============================

The change for Q6 was reviewed by one reviewer who read only the
specification, the interface and the ECO plan, and worked cases through them.
Rows Q6a to Q6p are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - Q6a
     - high
     - The plan judged the new path's timing from the old group write path,
       which never ran through the type tree, so the slack at the hunt's
       registers was not predicted.
     - The stage times every path through the new gates at both corners on
       its own extraction and stops on a negative slack (seen to stop with
       the bar raised to 5 ns). The plan gives the measured figures.
     - The stage's timing report; sign-off slack on the ECO layout.
     - Done: 2.52 ns setup and 0.61 ns hold at worst on L12-c (flow's
       extraction); sign-off slack 60 of 60.
   * - Q6b
     - medium
     - The plan did not say what drives the reused tree or that its select
       follows the copy register, which holds a GROUP_WRITE or REG_READ after
       it is served. Were the tree the stage I lookup, bytes after a group
       write would be judged against the written group.
     - The stage takes the tree only if the registers behind it are exactly
       the 84 type registers and copy_arg bits 2 to 8. The plan tabulates the
       select for each ring request and names the tree's readers.
     - The stage's stop; sign-off's equiv and rtl checks of the ECO netlist
       against the patched RTL.
     - Done. No bench step sends bytes after a held GROUP_WRITE or REG_READ;
       the equivalence proof covers it.
   * - Q6c
     - medium
     - A GROUP_WRITE of group 84 to 127 was left unstated, and the reviewer
       took the RTL compare to read outside the type vector.
     - None in the design: the compare reads a 128-bit vector that is zero
       above bit 83, and the legality term gates the strobe, so such a write
       ends ERROR and opens no window. The interface says so.
     - Sign-off's equiv and rtl checks; the interface.
     - Done. Release 1.3's bench sends groups 84, 89, 91 and 127, which end
       ERROR, and its fault group_legality_from_channel_field fails the run.
   * - Q6d
     - medium
     - Fanout, drive and counts of the remade nets were checked for the
       select alone.
     - The stage stops if any net that gained pins drives more than eight
       (seen to stop with the bar set to two). Sign-off's electrical check
       covers slew, capacitance and fanout.
     - The stage; sign-off electrical on the ECO layout.
     - Done: electrical 28 of 28 on L12-c.
   * - Q6e
     - medium
     - The bench cannot see the cycle W in which the engine serves a write,
       so a shift of one cycle would move a timed case from W to W+1
       unnoticed.
     - A monitor of the engine's strobe was proposed. The sign-off bench may
       not reach inside the design, so none was added; the wording of the
       run's cases is now in cycles.
     - None.
     - Open: the timed cases rest on the bench's model of the crossing,
       confirmed once in a simulation outside the bench.
   * - Q6f
     - low
     - The specification did not say which check of the new run fails on
       release 1.1's RTL, and a slot count read after the member's next byte
       could pass there.
     - The Verification section quotes the failing check: a slot count read
       right after DS1 group 10 is written DS1 again, with its members paused
       so that the count cannot recover first.
     - Bench run group_write_same_type on release 1.1's RTL.
     - Done: fails at cycle 112833 on release 1.1's RTL.
   * - Q6g
     - low
     - slot_leak's group rewrite must change the type, or it no longer tests
       the free it was written for.
     - The Verification section states that the rewrite takes DS1 group 0 to
       E1.
     - Reading of the bench.
     - Done (text). The bench does not assert that the type changed.
   * - Q6h
     - low
     - The RESULT_BUSY case at a BIST start was worded through a window that
       a same-type write no longer has.
     - Weaknesses gives the case in cycles: the engine ends every group write
       at the edge closing W, whatever the type.
     - Reading.
     - Done (text).
   * - Q6i
     - low
     - Two MODE_WRITE outcomes were missing: a mode write with en at 0 ends
       DONE whatever its type, and one that ended RESULT_BUSY at its wait
       limit leaves the member's slot held.
     - Interface, Group write and the hunt.
     - Reading.
     - Done. Release 1.3's bench sends both, and its faults
       mode_type_check_without_enable and wait_limit_removed each fail the
       run.
   * - Q6j
     - low
     - 'Needs no repeat' and 'the writes before it' ignored the core reset,
       which sets every group to DS1.
     - 'Since the last core reset' added; no repeat is needed only after a
       ring reset or a BIST start.
     - Reading.
     - Done (text).
   * - Q6k
     - low
     - The type-change rows of the interface left out member 3 of a group
       written to E1, which is never stale.
     - The exception is added to both rows.
     - Reading.
     - Done (text).
   * - Q6l
     - low
     - Register outcomes were worded as fixed values, although other channels
       may take a freed slot before a read is served.
     - Outcomes are worded as the write's own effect.
     - Reading.
     - Done (text).
   * - Q6m
     - low
     - The ring reset bound of W-3 left out the synchronizer's possible extra
       edge.
     - W-4 or earlier stops the write; W-3 normally does, but the write can
       be served when the reset lands near the edge.
     - Reading.
     - Done (text).
   * - Q6n
     - low
     - The specification named the compare alone, not the rebuilt select of
       the access legality tree, and kept the spare figures of release 1.1.
     - The specification states the 21 gates per engine and the spare reach
       after the ECO.
     - check-spares on L12-c.
     - Done: at least 91.0% of each engine unit's registers keep their reach
       (engine 0's control unit), against 96.8% in release 1.1.
   * - Q6o
     - low
     - The select was not given for every request, and the stage's 64 random
       cases would catch one tree pin left on its old net about a third of
       the time.
     - The plan tabulates the select. The stage checks every group with each
       of the three access operations and two inverse type patterns (504
       cases per engine).
     - The stage's check, seen to stop with one boundary pin left on its old
       net.
     - Done.
   * - Q6p
     - low
     - Four wordings contradicted other sections (the first ring cycle after
       a reset, a reservation made after a type change, a mode write before a
       group write, a mode write already in the engine).
     - Each is reworded. A member whose context kept the new type across two
       type changes can also reserve, which the reservation text now names.
     - Reading.
     - Done (text).


Review of releases 1.1 and 1.2
==============================

Releases 1.1 and 1.2 and their records were read as a chip team receiving the
block for tapeout would read them. No flow was run for that reading. Rows S1
to S4 and T1 to T7 are its findings, and release 1.3 answers them on the
release 1.2 layout (L12-c).

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - S1
     - high
     - The router's crosstalk estimate flags 7 held reset tree nets, worst
       0.66 of the supply on engine 0's root net, and no noise analysis was
       run. A glitch of that size on an asynchronous reset clears an engine's
       registers in mid-traffic, and one on scan_en in func corrupts capture.
     - Glitch analysis of every net, held, clock and crossing nets first,
       with the layout's coupling and each driver's holding resistance,
       against the receivers' margins (specification, Signal integrity).
     - Noise check on L12-c, L13-a and L13-b.
     - Done: on L13-b, release 1.3's layout, no net of any class misses its
       bar, and the engine 0 root net peaks at 0.21 of its reduced margin.
       The 10 data nets that missed at circuit level on L13-a each got a
       spare inverter pair as a stronger driver.
   * - S2
     - low
     - The worst supply EM shape (19.2% of the LEF limit, Metal1 inside a
       decap cell's supply pin) was not traced.
     - The EM report gives the worst shape of each layer and rail with its
       place, cell and current path.
     - check-em on L12-c.
     - Done: Metal1 19.2% (VDD) is a stub of a decap pin that the grid
       solver ties across the rail, an artefact, and the real rail load is
       about 10%. The other layers' worst shapes feed the context macros
       from the taps (specification, Worst supply shapes).
   * - S3
     - low
     - The decap need counts no intrinsic capacitance of the cells that do
       not switch, so 15.9% of it states neither a margin nor a shortfall.
     - The need derived again per engine region with the idle cells' and the
       grid's capacitance (specification, Decoupling).
     - make decap-need on L12-c.
     - Done: a shortfall in every region. The block's own capacitance holds
       18.3% of a cycle's charge within 31 mV (engine 1 8.9%), and no decap
       in this outline meets the bound. Listed with what a later release
       changes (specification, Decoupling).
   * - S4
     - low
     - The 579 spare flops sit on the clock tree and add about 2.7 mW while
       no ECO uses them.
     - None: it keeps an ECO flop's clock balanced.
     - Power figure in the release record.
     - Listed.
   * - T1
     - medium
     - The 246 nets that the ECO changed and the 7 neighbours that the router
       moved were routed with no crosstalk check.
     - Judge them as victims and aggressors in the noise check and the delay
       bound.
     - Noise check and delay bound on L12-c.
     - Done: as victims 4 of the 253 nets miss, all data nets, and as
       aggressors they reach 52 failing victims, one of which takes most of
       its coupling from them. Release 1.3's ECO spaced the worst of them,
       and the glitch check on L13-b judges the ECO's own changed nets too
       (none fails).
   * - T2
     - medium
     - No bench case sends a GROUP_WRITE of an illegal group or the two
       MODE_WRITE outcomes of row Q6i.
     - The three cases in the ECO's bench run, each seen to fail on a fault.
     - Bench run group_write_same_type and its faults.
     - Done: bench 16 of 16 and faults 4 of 4 in a sign-off run of the ECO
       configuration (--only lock,design,bench,faults), run length unchanged.
   * - T3
     - low
     - Engine 0's control unit keeps spare reach for 91.0% of its registers
       against 90%.
     - None now. The next metal-only fix plans its spares across neighbouring
       units.
     - check-spares.
     - Listed.
   * - T4
     - low
     - The bench runs take 36.7 to 41.0 s together under load against
       sign-off's guidance of 40 s.
     - No case is added without its time.
     - Release record.
     - Listed.
   * - T5
     - medium
     - The hand-off Liberty views were never timed against the flat layout,
       and no view covers scan capture.
     - A one-instance top with each view and its mode's hand-off SDC, port by
       port against flat timing, within a derived tolerance. A capture view,
       or the reason a chip top needs none.
     - Liberty view check on L12-c; integration notes.
     - Done: 2,558 port slacks paired, worst 0.034 ns against 0.075 ns at
       inputs and 0.025 ns at outputs, after the view writer corrected the
       ports bounded by latency-free max delays (they were 1.82 ns
       optimistic). No capture view; the integration notes give the reason.
   * - T6
     - medium
     - The kit's extra DRC rules have never run on any release.
     - Run the full deck on the handed-off layout and fix every marker at its
       cause.
     - Sign-off run of signoff/mrigal_frm_drc.toml.
     - Done: on L13-b, the handed-off layout (patience 8, 2 h 15 min), and
       on L13-a (2 h 28 min): 0 markers from 862 rules, main and extra. On
       L12-c the front-end part had hit sign-off's 180-minute time-out.
       Sign-off's deck leaves density out; the kit's density rules fail
       the chip-level minimums on the unfilled block (listed, integration
       notes).
   * - T7
     - medium
     - Hold holds by +0.077 ns at the fast corner with every coupling
       capacitance grounded, and no bound is set for aggressors.
     - Setup at the slow corner with coupling counted twice and hold at the
       fast corner with coupling counted zero, every mode.
     - Delay bound on L12-c, L13-a and L13-b.
     - Done: L12-c missed setup by 0.369 ns (one endpoint) and hold by
       0.028 ns (two); release 1.3's ECO gives +0.322 and +0.004 ns on
       L13-a and +0.366 and +0.004 ns on L13-b in every mode.


Review of the signal integrity plan
===================================

The plan in the specification's Signal integrity section was reviewed before
its scripts were written by one reviewer who read only the specification and
the architecture plan, and worked figures from the layout's extraction, the
kit's Liberty and rules, and ngspice sweeps of ``sg13g2_inv_1``. Rows X1 to X11
are the findings. Each fix is in the section as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - X1
     - high
     - A lumped victim errs low where the coupling sits far from the driver.
       On the scan_mode net into the reset bypass multiplexers of engines 0
       and 1 (319 fF, 104 fF coupled) it gives 0.31 of the supply where the
       extracted network gives 0.48.
     - The peak is computed on each net's extracted RC network at every
       receiver pin.
     - Noise check; a test case with coupling only at the far end.
     - Done: the far-end case fails on the network (0.504 V against a
       0.362 V bar) where one lumped node gives 0.098 V.
   * - X2
     - high
     - The coupling taken from the rules was halved without a basis, left
       Metal1 at zero, and would count TopMetal1's listed coupling twice. The
       root net's coupling doubles to 68 fF without the halving.
     - Each row is one neighbour's side term, so the bound is
       Cf(s) - Cf(min). Rows with coupling are kept, Metal1 is an estimate
       with its length reported, and ground is clipped at zero.
     - Noise extraction; two-wire cases extracted with the changed rules.
     - Done: five two-wire cases give exactly their rows' coupling; the
       layout has no Metal1 signal wiring.
   * - X3
     - high
     - Nets into synchronizers, such as ``u_ring.ring_alive`` and node 1's
       ready (0.22 to 0.26 of the supply by the lumped model), are in no
       class, and a timing window means nothing against an asynchronous
       capture clock.
     - Class E for synchronizer inputs and handshake nets, held at either
       level and judged without windows. Windows only where every aggressor
       is launched by the victim's capture clock.
     - Noise check; the check fails on a net without a class.
     - Done: 512 class E nets; 4 missed on L12-c and none on L13-a or
       L13-b.
   * - X4
     - medium
     - Held values of shift and bist were not judged: scan_en and scan_mode
       at 1 in shift, the BIST enables at 1 in bist.
     - Classes A and B are judged in every mode at the mode's value.
     - Noise check, nets per mode in its report.
     - Done.
   * - X5
     - medium
     - Skewed models move the switching point of ``sg13g2_inv_1`` by up to
       47 mV at the slow corner's voltage and temperature.
     - Margins are the smallest over ss, ff, sf and fs at each corner's
       voltage and temperature.
     - Receiver margin table.
     - Done: every minimum comes from the sf or fs models.
   * - X6
     - medium
     - The bar of 0.75 of the margin was not derived, and class D had no
       allowance at all.
     - The margin is reduced by the supply allowance and three standard
       deviations of mismatch from a Monte Carlo run for every class, and
       held classes keep 0.8 of the rest.
     - Receiver margin table; Monte Carlo decks.
     - Done: three sigma 25.2 mV (slow) and 25.3 mV (fast), on 200 samples
       of each of the three cells.
   * - X7
     - medium
     - Reset and scan enable margins were to be taken without a clock edge,
       although a partial reset during the master to slave transfer can flip
       a register at a lower level.
     - Every register, latch and clock gate pin is also swept with a clock
       edge inside the pulse and the data opposite the stored value.
     - Receiver margin table.
     - Done: the clock edge inside the pulse lowers the reset margin from
       0.523 to 0.485 V (slow corner, sf).
   * - X8
     - medium
     - Factors of 2 and 0 do not bound the delay change when an aggressor is
       much faster than its victim; the factor can approach 3 and -1.
     - The bound is also timed with 3 and -1, and misses are listed with
       their paths and slews.
     - Delay bound.
     - Done: the timer refuses a negative factor, so the run is 3/0; on
       L13-a setup misses at 3/0 on 10 endpoints (-0.350 ns), on L13-b on
       10 endpoints (-0.343 ns), listed.
   * - X9
     - medium
     - One factor for every net makes the capture clock late on setup and
       early on hold, which is optimistic for both.
     - Parasitics are read for late and early timing with different
       factors, so that the capture clock gets the opposite factor.
     - Delay bound.
     - Done.
   * - X10
     - medium
     - The spare clusters hold nothing stronger than ``sg13g2_inv_2``, so a
       stronger driver cannot be had in metal.
     - Only metal-only fixes are listed: spacing, a quieter layer, moving the
       aggressor, a spare repeater or delay. Moved nets are judged again.
     - Reading.
     - Done (text).
   * - X11
     - low
     - Macro outputs have their own slew thresholds and derate; the root
       net's wire resistance was quoted as the sum of all branches; the
       router's 0.66 was not reconciled.
     - Slews are converted by each library's thresholds, the largest
       driver-to-receiver resistance (1.72 kohm) is quoted, and the router's
       estimate is named as made before detailed routing.
     - Noise check; reading.
     - Done.

Review of release 1.3
=====================

Release 1.3 (layout L13-b) and its record were read as a chip team receiving
the block would read them; no flow was run for that reading. Rows U1 to U3
are its findings. Release 1.4 answers U1 and U2 on the release 1.3 layout;
U3 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - U1
     - high
     - The block has no metal or Activ fill. The kit's density rules fail
       over it on Activ (33.0% against 35%), Metal1 to Metal5 (Metal2 17.9%)
       and TopMetal1 (6.2% against 25%), and in 36, 27 and 18 windows of
       800 um on Metal2 to Metal4, so every timing, glitch and view figure
       rests on a layout that will not be built.
     - Fill Activ, GatPoly, Metal1 to Metal5 and TopMetal1 to the kit's
       rules without moving a cell or a wire; time, glitch-check and write
       the views with the fill's capacitance; run sign-off's density check
       on the filled GDS; show whether sign-off's extraction counts fill.
     - Release 1.4 record.
     - Done on L14-b: the kit's full deck with density gives TM2.c alone (the chip's TopMetal2, in
       signoff/pending), 2 h 5 min; sign-off passes (record run at 8e84d1d; release run at fab729c).
   * - U2
     - medium
     - The thinnest margins of release 1.3 are 1 mV of glitch on
       ``xtalk_repeat_9``, 4 mV on ``u_engine0.bus_en`` and +0.004 ns of
       hold under the delay bound. Fill adds capacitance to every net, and a
       floating tile between two wires couples them.
     - Judge each with the fill, and fix one that falls below its bar at
       its cause as a metal-only change.
     - Release 1.4 before-and-after table.
     - Done on L14-b: xtalk_repeat_9 0.479 V and bus_en 0.383 V pass; hold under the delay bound, -0.0010 ns on
       L14-a at engine 0's context macro B, is +0.0029 ns with the macro clock keep-out (Fill, Keep-outs, item 5).
   * - U3
     - medium
     - The decap and the cells' own capacitance hold 18.3% of a cycle's
       charge within 31 mV, and no transient analysis of the grid exists.
     - Dynamic drop at peak load and a per-cycle current profile in the
       hand-off, in a later release.
     - Listed.
     - Open, not part of release 1.4.

Review of the fill plan
=======================

The plan in the specification's Fill section was reviewed before the fill
stage was written by one reviewer who read only the requirements, the
architecture plan, the earlier review and the plan, and worked cases on the
L13-b GDS and DEF with KLayout (free area per layer, windows at the macro
edges, the kit's rule tables and LVS layers). No fill was drawn and no
extraction or timing was run for the review. Rows F1 to F12 are its
findings; each fix is in the section as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 25 18 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - F1
     - high
     - A grounded tile adds its whole capacitance to the victim's ground and
       hides the aggressors behind it, so the glitch check with grounded
       fill errs low; a floating tile adds less ground and a bridge coupling.
       ``xtalk_repeat_9`` has 1 mV. The kept-net rule left layers two away
       open (a Metal5 tile over a Metal3 reset wire with Metal4 empty).
     - Kept nets are kept clear on every layer from two below to two above,
       and the nets whose release 1.3 glitch peak is within 10% of their bar
       join them. The glitch check runs on the fill model and on the
       extraction without fill, and the bridge is bounded by the fill
       capacitance that each kept net gains.
     - Glitch check on the filled layout; bridge bound.
     - Done: the glitch check on L14-b passes every class; bridge bound 0.999 of the bar at worst (328 nets).
   * - F2
     - high
     - Worst hold has early data and a late capture clock; the run without
       fill and the run with grounded fill each have only one of them. The
       clock nets still gain fill capacitance (about 1 ps a stage, reasoned),
       against +0.004 ns.
     - The delay bound times late paths with the fill counted twice and
       early paths with no fill, which holds the mixed case.
     - Delay bound with fill.
     - Done as a check; it found -0.0010 ns at one endpoint on L14-a, fixed on L14-b (+0.0029 ns, row U2).
   * - F3
     - high
     - A tile over six tracks of a bus switching against the victim gives
       the victim about 1.86 times the tile's capacitance; grounded fill
       gives 1 times, and the delay bound's factor of 2 does not reach it.
     - As F2: the fill's capacitance is counted twice on the late side of
       the delay bound, which bounds C_vf (1 + C_af / (C_vf + C_af)).
     - Delay bound with fill.
     - Done as a check (setup +0.239 ns under it).
   * - F4
     - medium
     - One net per tile puts about 10^5 nets into the SPEF that the netlist
       does not have; the plan did not say how the fill reaches the timer,
       the glitch check and the hand-off SPEF.
     - The fill is folded into each node's ground capacitance by the
       extraction itself (one grounded net that the SPEF does not list);
       the small cases show the timer reading it. The hand-off SPEF is that
       file.
     - Fill cases; hand-off views.
     - Done: the cases show the timer reading 10.193 fF where the wire alone has 8.171 fF.
   * - F5
     - medium
     - TopMetal1 at 28% has little room: at most 33.7% with 4.9 um spacing
       before the trunk, pin and kept-net keep-outs, and 4.9 um is the rule
       to TRANS, not to TopMetal1.
     - TopMetal1 fill keeps 3.0 um (TM1Fil.c) and may lie over the macros,
       which do not use TopMetal1.
     - Density on the filled GDS.
     - Done: TopMetal1 38.1% on L14-b (kit's deck).
   * - F6
     - medium
     - Metal5's free area lies in strips 4 to 5 um wide between the grid's
       stripes; a fixed 5.2 um grid wastes most of it (bound 42.0% against a
       target of 38%).
     - Later passes place smaller tiles with an origin fitted to each gap,
       and Metal5 fill may lie over the macros, which do not use Metal5.
     - Density on the filled GDS.
     - Done: Metal5 52.7% on L14-b (kit's deck), its lowest window 47.85%.
   * - F7
     - medium
     - The kit's LVS deck joins the filler data type into the metal, Activ
       and GatPoly layers, so the plan's statement that fill is no net is
       wrong for that deck; no LVS of the filled layout was planned.
     - Sign-off's LVS runs on the filled GDS in the release 1.4
       configuration.
     - Sign-off run of mrigal_frm_fill.
     - Done: LVS 12 of 12 on L14-b's filled GDS (record run at 8e84d1d).
   * - F8
     - medium
     - The integration notes still tell the chip team to fill the block.
     - The notes say the block arrives filled up to TopMetal1, and the chip
       fills TopMetal2 only, keeping its spacing from the outline.
     - Integration notes.
     - Done.
   * - F9
     - low
     - The plan claimed the wider of the kit's pattern and rule but did not
       use it, and the kit's fill JSON and rule tables differ on metal fill
       width and spacing.
     - Each value names one source: limits from the rule tables, tile sizes
       from the kit's fill patterns where they fit.
     - Specification, Fill.
     - Done.
   * - F10
     - low
     - GatPoly fill 0.45 um from Activ fill breaks AFil.c as written (1.1 um
       to GatPoly), though the deck checks it only against drawn GatPoly.
     - GatPoly fill keeps 1.1 um from Activ fill.
     - Specification, Fill; DRC on the filled GDS.
     - Done: 54 GatPoly tiles, each 1.1 um or more from Activ fill; the kit's full deck on L14-b gives no
       marker on its front-end and fill rules.
   * - F11
     - low
     - Activ needs about 0.175 mm2 of fill for 35.5% out of at most about
       0.25 mm2 in the halos, so the margin is thin.
     - The Activ figure is computed on the filled layout; below 35.5% the
       record states the margin.
     - Density on the filled GDS.
     - Done: Activ 37.4% on L14-b (kit's deck), lowest window 35.18%.
   * - F12
     - low
     - No grid origin, order of tiles or determinism was stated.
     - Grids start at the die origin, the order is fixed, and two runs of
       the stage are compared byte for byte.
     - Fill stage record.
     - Done on L14-b: the same GDS, tile list and DEF at 8 and 4 processes (``make fill-check-repeat``).
