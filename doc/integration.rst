=======================
Mrigal-FRM integration
=======================

Mrigal-FRM is the receive framer bank, a hardened block of 5,263.2 by 1,326.78 um
(6.98 mm2) in IHP SG13G2 with four framer engines, 16 two-port SRAMs and about
48,200 standard cells. It sits between the demapper and the channel switch.
What is seen at the ports and registers is specified in Mrigal-FRM interface,
and the block's design in Mrigal-FRM specification.

Each figure names the layout and run it comes from. L13-b is the release 1.3
layout, a metal-only ECO of L12-c built by ``make xtalk-eco``; L13-a was the
first layout of that ECO, without the inverter pairs that L13-b adds. L12-c is the
release 1.2 layout, a metal-only ECO of L11-j built by ``make eco``. L11-j is the release
1.1 layout, built by ``make layout`` at ddea905 on the frozen outline (run
record Release 1.1). Figures of L11-j come from the whole sign-off run on it,
from the project's own checks and from ``make handoff-reports`` on that run. R1, the
release 1.0 layout (f595ad8's scripts), is named where a figure is still its
own or where it compares; the pins and supply stripes of the two are the
same.


Release 1.3
===========

Release 1.3 changes no function and no interface. It fixes on release 1.2's
routed database what the project's crosstalk checks found there (run record
Release 1.3, layout L13-b): seven spare gates become repeaters on a long
weak path and buffers in front of three macro pins, two reset synchronizers
take their tie from a nearer tie cell, 96 nets are routed again with double
spacing, and ten long data nets held by weak gates are driven by a pair of
spare inverters each (20 spare gates).

- Unchanged: the outline, every pin and its layer, the pin order, the supply
  stripes and taps, the cells and their places, the clock tree, the scan
  chains and the scan description.
- LEF: the same size and pins. Obstructions on Metal2 to Metal5 differ where
  the new wires run.
- Timing views: built again from L13-b. The views of every release now carry
  the block's real figure on the ports that latency-free max delays bound
  (section Liberty views against the flat layout), so a chip that keeps
  release 1.1 or 1.2 should load their rewritten views as well.
- Netlist, SPEF and GDS: taken from L13-b.

The views of releases 1.1 and 1.2 stay in ``handoff/release_1_1/`` and
``handoff/release_1_2/``.


Release 1.2
===========

Release 1.2 changes one function and no interface. A GROUP_WRITE whose type
equals the group's current type still ends DONE, but it no longer frees the
hunt slots of the group's members or ends a member's ESF reservation
(Mrigal-FRM interface, section Group write and the hunt). Software that
rewrites every group's type, for example after a restart, therefore no longer
restarts the hunts of framed groups. A write that changes the type behaves as
in release 1.1.

The change is a metal-only ECO on release 1.1's routed database (run record
Release 1.2, layout L12-c). The chip sees it as follows.

- Unchanged: the outline, every pin and its layer, the pin order, the supply
  stripes and taps, the cells and their places, the clock tree, the scan
  chains and the scan description.
- LEF: the same size and pins. Obstruction rectangles on Metal2, Metal3 and
  Metal4 differ where the ECO's wires run, so the chip's router must read
  the new abstract.
- Timing views: the Liberty views and SDC files were built again from L12-c.
  The SDC files differ from release 1.1's in one comment figure, and the
  Liberty tables by a few picoseconds. The chip's timing must load the new
  views, but no budget changed.
- Netlist, SPEF and GDS: taken from L12-c. The netlist has 84 more connected
  gates, all of them spare cells that were already placed.

The views of release 1.1 stay in ``handoff/release_1_1/`` for a chip that
keeps the earlier release.


Placement
=========

The block is placed as drawn (R0), with its long edges north and south and its
origin at the lower-left corner of the die. Its sides follow the data flow:

- Ingress comes in on the south edge from the demapper, one lane below each
  engine.
- Egress leaves on the north edge to the channel switch, one lane above each
  engine, and the event stream to the performance monitor leaves at the centre
  of the north edge, beside ``core_clk``.
- The register ring enters and leaves on the east edge.
- The west edge has no pins.

Engine 0 is at the west end and engine 3 at the east end. The core is inset by
9.6 um on the east and west and 7.56 um on the north and south, and the die
edge is the block's boundary for the chip's placement.

The base layers carry spare cell clusters (instances ``spare_*``) for
metal-only fixes inside the block, and decap cells (``decap_*``) in about half
of every gap in the rows. Both are physical only as far as the chip is
concerned: spare outputs are unconnected, their inputs are tied low inside the
block, and the final netlist leaves decap and fill out.


Pins
====

All 262 signal pins stand on the die edge, on Metal2 (0.20 by 0.72 um) on the
north and south edges and on Metal3 (0.72 by 0.20 um) on the east edge. Their
positions follow from the frozen outline and the macros, so they do not move
between layouts of this outline. The positions below are pin centres of R1,
as in the LEF abstract of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 20 10 34 8 12 16

   * - Interface
     - Edge
     - Position (um)
     - Pins
     - Clock
     - Budget
   * - Ingress, lane 0 to 3
     - south
     - x = 44.2 to 76.8, 1,355.0 to 1,387.7, 3,867.8 to 3,900.5 and 5,179.2 to
       5,211.8
     - 4 x 18
     - core_clk
     - input 4.0 ns
   * - Scan chains 2n and 2n+1
     - south
     - beside ingress lane n, x = 78.7 to 84.5, 1,389.6 to 1,395.4, 3,902.4 to
       3,908.2 and 5,213.8 to 5,219.5
     - 4 x 4
     - both, in shift
     - 10 ns in and out at 40 ns
   * - scan_en, scan_mode
     - south
     - x = 2,630.9 and 2,632.8
     - 2
     - static
     -
   * - Egress, lane 0 to 3
     - north
     - x = 143.0 to 189.1, 1,453.9 to 1,500.0, 3,763.2 to 3,809.3 and 5,074.1
       to 5,120.2
     - 4 x 25
     - core_clk
     - output 4.6 ns
   * - core_clk, core_rst_n
     - north
     - x = 2,631.84 and 2,627.52
     - 2
     -
     - reset release within 9.645 ns
   * - Event stream
     - north
     - x = 2,756.2 to 2,819.5
     - 34
     - core_clk
     - 5.0 ns in and out
   * - Register ring
     - east
     - ring_in at y = 784.6 to 811.4, ring_rst_n and ring_clk at 830.76 and
       832.44, ring_out at 851.3 to 878.2
     - 36
     - ring_clk
     - 9.0 ns in and out

Budgets count from the mean clock arrival at the block's registers (section
Clocks), with ``sg13g2_buf_4`` driving each input and 20 fF on each output,
and minimum input and output delays of 0 ns. In ``func`` and ``bist`` the scan
data pins keep the ingress and egress budgets. Mrigal-FRM interface, section
Ports, lists every port with its width and direction.


Supply
======

The block has one supply, VDD and VSS, at 1.2 V nominal and 1.08 V at the slow
corner. Each rail is fed from the chip's TopMetal2 at five taps, at x =
(2i+1)/10 of the die width. At each tap the block has a TopMetal1 stripe per
rail, 30 um wide over the full height (y = 7.34 to 1,319.44 um), VDD to the
west and VSS to the east, with centres 35 um apart. These stripes are the VDD
and VSS pins of the views.

The chip lands TopVia2 on each stripe in a square of 30 by 30 um centred at
mid-height (y = 663.39 um), which is where sign-off fed the block. A landing
spread further along the stripe can only lower the block's drop. Each landing
must hold at least 6 TopVia2 cuts, since a cut may carry 4.2 mA at peak (70% of
the LEF's 10 mA derated to 60%) and the largest tap of L11-j draws 24.7 mA at
1.25 times peak with the glitch allowance of the specification (section
Sizing). The square holds 15 by 15 cuts at the LEF's spacing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 18 19 19

   * - Tap
     - VDD stripe, x (um)
     - VSS stripe, x (um)
     - Landing centres, x (um)
     - VDD / VSS at peak (mA)
     - VDD / VSS at 1.25 x peak (mA)
   * - 0
     - 493.82 to 523.82
     - 528.82 to 558.82
     - 508.82, 543.82
     - 14.76 / 14.98
     - 18.45 / 18.72
   * - 1
     - 1,546.46 to 1,576.46
     - 1,581.46 to 1,611.46
     - 1,561.46, 1,596.46
     - 14.45 / 14.61
     - 18.06 / 18.26
   * - 2
     - 2,599.10 to 2,629.10
     - 2,634.10 to 2,664.10
     - 2,614.10, 2,649.10
     - 11.82 / 12.09
     - 14.78 / 15.11
   * - 3
     - 3,651.74 to 3,681.74
     - 3,686.74 to 3,716.74
     - 3,666.74, 3,701.74
     - 14.63 / 14.52
     - 18.28 / 18.15
   * - 4
     - 4,704.38 to 4,734.38
     - 4,739.38 to 4,769.38
     - 4,719.38, 4,754.38
     - 15.17 / 14.63
     - 18.96 / 18.29

The currents are L11-j's at the peak workload, 76.51 mW at the slow corner, or
70.84 mA per rail (R1: 73.75 mW). They leave out glitch power, for which the
specification allows a factor of 1.30 on every current (estimate), so the
largest tap (VDD, tap 4) may draw 19.7 mA at peak and 24.7 mA at 1.25 times
peak. A TopMetal2 strap that feeds one tap from one side then needs at least
3.7 um for EM at 1.25 times peak (6.72 mA/um, 70% of the LEF's 16 mA/um derated
to 60%), and each landing at least 6 TopVia2 cuts.

The static drop is shared between the levels, because the chip's drop to a
landing and the block's drop from it add. The target is 2% of 1.08 V (21.6 mV)
at 1.25 times peak.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Drop from the landings to the worst pin
     - VDD
     - VSS
   * - At peak, L11-j
     - 3.61 mV (0.335%)
     - 3.87 mV (0.358%)
   * - At 1.25 x peak, L11-j
     - 4.52 mV (0.418%)
     - 4.84 mV (0.448%)
   * - At 1.25 x peak with the glitch allowance (estimate)
     - 5.8 mV (0.54%)
     - 6.3 mV (0.58%)

We reserve 0.6% of the 2% for the block. The chip's grid may therefore drop up
to 1.4% (15.1 mV) from its supply to the TopVia2 landings at 1.25 times the
block's peak. Static drop scales linearly with the current, so the chip can
take the block as 5 current sinks per rail with the currents above.


Clocks
======

core_clk enters at the centre of the north edge. Its pin is drawn on Metal2
0.40 um wide, twice the layer's minimum, and 10.14 um long, down to the input
of the root buffer (``sg13g2_buf_16``) in the top row. The trunk from the pin
through the root buffer to the four engine taps keeps twice the minimum width
and spacing (0.400 um on the narrowest of its 24 segments in L11-j, by the
project's trunk check). The one exception is where the router enters the input
pin of the tap buffer ``core_clk_tap_3``: a Metal3 taper at the layer's own
0.20 um width, of which 0.14 um lies outside the trunk's full-width metal. The
chip's clock wire into the pin must keep the same rule (at least 0.40 um with
double spacing on Metal2 to Metal5, 3.28 um on TopMetal1), so that the trunk is
double width from its entry into the block. The constraints drive the pin with
``sg13g2_buf_4``, so the chip's clock must arrive with a slew no worse than
that buffer's into the pin.

ring_clk enters at the east edge and has a plain tree. The two clocks are
asynchronous outside scan shift.

The chip balances its clocks against these arrivals at the block's pins. They
are measured from the clock pin to the clock pins of the registers and macros
(core_clk 8,926 registers, the 579 spare flops among them, and 32 macro pins,
ring_clk 445 registers), without the block's 5% derate, by
``scripts/clock_latency.tcl`` on L11-j (``make handoff-reports``). Both corners
use the parasitics of L11-j's whole sign-off run, maximum RC at the slow corner
and minimum RC at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock, corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - core_clk, slow
     - 1.817
     - 1.920
     - 2.082
     - 0.265
   * - core_clk, fast
     - 0.855
     - 0.910
     - 1.005
     - 0.150
   * - ring_clk, slow
     - 1.567
     - 1.610
     - 1.683
     - 0.116
   * - ring_clk, fast
     - 0.733
     - 0.752
     - 0.791
     - 0.058

The project's clock check measured the latest core_clk arrival of L11-j at
2.187 ns and its skew at 0.279 ns, derate included, against targets of 3.0 ns
and 0.6 ns (R1 gave 2.041 ns and 0.231 ns). Port budgets count from
the mean arrival at the registers, so the chip times each port path as if the
block's register were clocked at that mean.


Resets and initialization
=========================

core_rst_n and ring_rst_n are active low, asserted asynchronously and released
through two-flop synchronizers in their own clock domain. The release of each
must reach its synchronizers within 9.645 ns. Each reset may be asserted alone
while the other domain runs.

After core_rst_n is released, each engine runs its initialization sweep. It
writes every context and signaling word and clears its hunt slots in 1,024
core cycles (9.9 us). During the reset and the sweep, ingress is dropped
(counted during the sweep), egress and event_valid stay low and ring accesses
to the engine are answered BUSY. Afterwards all channels are disabled and all
groups are DS1, so the host must write the group types and channel modes
before traffic is framed. The host learns that the sweep is over when its
accesses stop being answered BUSY.

A ring_rst_n alone resets the ring nodes and the ring halves of the crossings.
Words in the ring are lost, and the nodes answer BUSY for 7 ring cycles after
the release. Framing, egress, events and a running BIST go on unchanged. A
core_rst_n alone leaves the ring running, and each engine node answers BUSY
until its engine has left reset and finished its sweep. What each reset does to an access in
flight is given in Mrigal-FRM interface, section Resets at the ports.

With scan_mode at 1 the reset synchronizers pass both resets straight
through, so the tester controls them directly.


Memory BIST
===========

The BIST controller tests all 16 macros in parallel at core speed, with March
C- and both data backgrounds. It is started and read over the ring through the
shared node (node 4), in the functional clocking:

1. Start with REG_WRITE of 1 to shared register 1. This clears the fail flags
   and sets the running bit. Every engine stops taking ingress (it is dropped
   and counted), egress and events stay low, and engine accesses are answered
   BUSY.
2. Poll with REG_READ of shared register 1 until bit 1 (done) is set, about
   10,260 core cycles after the start. Each engine then runs its
   initialization sweep of 1,024 cycles, during which its node answers BUSY,
   so the block is ready about 11,300 cycles (109 us) after the start.
3. Bit 2 of shared register 1 is the pass flag. Shared register 2 holds a
   sticky fail flag per macro, bit 4n+k for engine n and macro k
   (``u_ctx_ram_a``, ``u_ctx_ram_b``, ``u_hunt_ram``, ``u_sig_ram``).
4. Write the channel modes again. The group types keep their values.

The packet format and the registers are in Mrigal-FRM interface, sections
Register ring and Shared registers. BIST passes on the final netlist in gate
simulation (R1 and L11-j).


Scan
====

The block has full scan on 8 chains, from scan_in[i] to scan_out[i]. Chains 2n
and 2n+1 hold the flops of engine n's region, and their pins stand beside that
engine's ingress lane. The project's scan check on the final netlist of L11-j
shifts 1,095 flops through each chain, so a load takes 1,095 shift cycles. A
lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from
core_clk flops to ring_clk flops, four in all.

The spare flops (``spare_*_ff``) are in no chain. Their scan inputs and data
are tied low and their reset is held, so they shift nothing and capture 0.

In scan shift the tester holds scan_mode and scan_en at 1 and drives core_clk
and ring_clk together at 40 ns (25 MHz). The scan data pins have 10 ns in and
out at that period. In ``func`` and ``bist`` both controls are held at 0. The
scan description of the hand-off lists every element of each chain in order,
with its cell and clock.


Signal integrity
================

The project's glitch check and crosstalk delay bound judge L13-b
(specification, Signal integrity). Their results for the chip team:

- Delay bound. With the coupling counted twice on late and zero times on
  early timing, setup keeps +0.366 ns (func and bist, slow corner) and hold
  +0.004 ns (every mode, fast corner), against +0.662 and +0.077 ns at
  sign-off. The block's port paths are inside these figures.
- Glitches. No net inside the block misses its bar, in any class. 288 data
  nets miss by the estimate and all pass when simulated with their drivers'
  transistors; the held net ``u_engine0.bus_en`` peaks at 0.384 V against
  0.388 V (bist, fast corner), the smallest margin.
- Output ports. The check gives the peak at each output with the
  specification's 20 fF load but does not judge it, since the receiver is
  the chip's. The largest on L13-b are scan_out[6] 0.50 V, scan_out[2] 0.42 V and
  ring_out_data[4] 0.40 V (func, fast corner, held high). A chip receiver of
  these pins with less margin must be timed by the chip's own noise analysis.
- The hand-off folder holds the check's report (``noise_report.txt``).

The decap and the block's own capacitance hold 18.3% of a cycle's charge
within the 31 mV droop that the timing margin allows (specification,
Decoupling), so about 0.56 nC a cycle, 82%, must arrive through the five
taps within the cycle. That is about 0.11 nC per tap and rail in each 9.645 ns
cycle, which the chip's supply must deliver at the landings with no more than
31 mV of droop. No transient analysis of the block's grid has been run.


Routing layers
==============

Signals route on Metal2 to TopMetal1 and Metal1 is used inside the cells. The
supply grid uses Metal1, Metal4, Metal5 and TopMetal1. The block has nothing on
TopMetal2, which belongs to the chip. The chip may route TopMetal2 over the
whole block, but must land TopVia2 only in the tap landings, because the
block's signals also use TopMetal1. The chip places nothing of its own inside
the die outline below TopMetal2.

From release 1.4 the block arrives filled. Its GDS holds Activ, GatPoly and
Metal1 to TopMetal1 fill on the kit's filler data type, in the top cell, and
its DEF holds the metal fill as fill shapes (specification, Fill). The fill
keeps 3.0 um from the die outline on every layer. Over the block taken alone
as a die, the kit's density rules give (``make density-report`` on release
1.5's hand-off GDS, layout L15-g, release 1.5 record): Activ 37.44%, GatPoly
21.07%, Metal1 36.12%, Metal2 36.24%, Metal3 37.60%, Metal4 39.55%, Metal5
52.72% and TopMetal1 38.09% globally, and no 800 um window outside its limits
on any of these layers (28.20% to 56.16% on the metal layers); TM2.c,
TopMetal2's minimum, is the one rule that fails over the block alone.

The chip fills TopMetal2 over the block, and nothing else inside the die
outline: the block's own fill, wiring and supply grid occupy Metal1 to
TopMetal1. The chip's TopMetal2 fill keeps the kit's 3.0 um (TM2Fil.c) from
its own TopMetal2 straps and lands no TopVia2 outside the tap landings.
Chip fill on Metal1 to TopMetal1 outside the outline keeps at least the
kit's fill spacing from the outline, so that the block's 3.0 um band and
the chip's spacing together hold the rules across the edge. The LEF
obstructs Metal1 to TopMetal1 over the die inside that band.

The block's timing, glitch and view figures hold with its own fill: the
hand-off SPEF and Liberty views come from the project's fill-aware
extraction (each tile grounded), and sign-off's own timing, which extracts
the database and reads no fill, is of the same layout without it. The chip's
extraction should read the block's GDS fill, or take the hand-off SPEF.

Hand-off views
==============

``make primed-handoff`` builds every view of release 1.5 under
``build/handoff_primed/`` from its filled layout, ``make fill-handoff`` those
of release 1.4 under ``build/handoff_fill/``, ``make xtalk-handoff`` those of
release 1.3 under ``build/handoff_xtalk/``, ``make eco-handoff`` those of
release 1.2 under ``build/handoff_eco/`` and ``make handoff`` those of release
1.1 under ``build/handoff/``, by the same rules. The views of releases 1.4 and
1.5 take their parasitics from the fill model (specification, Fill in
timing): the SPEF holds the fill's capacitance in each node's ground, and the
Liberty views and SDC are timed on it. Their LEF obstructs Metal1 to
TopMetal1 over the die but for the 3.0 um band along the edge. The small
views of release 1.5 are committed in ``handoff/`` at the root of the
repository, and those of releases 1.1 to 1.4 in ``handoff/release_1_1/`` to
``handoff/release_1_4/``. Release 1.5 changes the netlist in four register
pins and eight spare inverters and the routing of 24 nets, so its SDC and
scan views equal release 1.4's, and the values of its Liberty views differ
from release 1.4's by at most 0.011 at the slow corner and 0.004 at the fast
corner (in ns and pF).

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - View
     - Content
     - Built by
   * - GDS
     - Layout with the kit's cells and macros merged, filler and decap cells;
       from release 1.4 on also Activ, GatPoly and Metal1 to TopMetal1 fill
       in the top cell (earlier releases: no fill)
     - ``make handoff``; ``make primed-handoff`` for release 1.5
   * - LEF abstract
     - Outline, pins, TopMetal1 supply pins and obstructions
     - ``make handoff``
   * - Liberty
     - Timing views of the ``func`` mode at the slow, fast and typical
       corners, and of the ``shift`` mode at the slow and fast corners
     - ``make handoff``
   * - Netlist
     - Final netlist with the scan chains
     - ``make handoff``
   * - SPEF
     - Parasitics at maximum and minimum RC; from release 1.4 on with the fill's
       capacitance in each node's ground (fill model)
     - ``make handoff``; ``make primed-handoff`` for release 1.5
   * - SDC
     - One stand-alone file per mode (``func``, ``shift``, ``bist``)
     - ``make handoff``
   * - Scan description
     - Chains with every element in order, its cell and clock
     - ``make handoff``
   * - EM report (``em_report.rst``)
     - Worst current per rail on each wire and via layer of the grid, as a
       share of the derated limit, with its place
     - ``make handoff-reports``
   * - IR report (``ir_report.rst``, ``ir_drop_VDD.png``, ``ir_drop_VSS.png``)
     - Worst drop per rail at peak and at 1.25 times peak, tap currents and
       TopVia2 cuts, and a drop map per rail
     - ``make handoff-reports``
   * - Clock arrivals (``clock_latency.txt``)
     - Earliest, mean and latest arrival per clock at the slow and fast
       corners
     - ``make handoff-reports``

Each Liberty view models the block at its ports in one mode, timed with that
mode's hand-off SDC. The cell is ``mrigal_frm`` in every view and the library
name carries the mode and corner (``mrigal_frm_shift_slow_1p08V_125C``), so
the chip loads the views of a mode only in its timing of that mode.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Liberty view
     - Mode
     - Chip timing it serves
   * - ``mrigal_frm_slow_1p08V_125C.lib``,
       ``mrigal_frm_fast_1p32V_m40C.lib``,
       ``mrigal_frm_typ_1p20V_25C.lib``
     - ``func``
     - Functional operation, and memory BIST at core speed
   * - ``mrigal_frm_shift_slow_1p08V_125C.lib``,
       ``mrigal_frm_shift_fast_1p32V_m40C.lib``
     - ``shift``
     - Scan shift, with core_clk and ring_clk at 40 ns

No Liberty view is built for ``bist``, because the func views serve it. The
bist SDC differs from the func SDC only in the value held on the macros' BIST
enables, which are inside the block, and has the same clocks, port budgets and
scan controls. When the shift views were added, a bist model written by the
same script from the bist SDC came out equal to the func model at the slow and
fast corners, apart from its library name and note of origin.

The shift views hold scan_mode and scan_en at 1, as the shift SDC does, and
the func views hold both at 0, so neither pin has a timing arc in any view.
Scan capture is timed with the shift views, as the subsection below explains.

Liberty views against the flat layout
-------------------------------------

We time each Liberty view as a chip would and compare it with flat timing of
the layout. ``make check-liberty-views`` builds a top with the block's ports
and one instance of mrigal_frm, reads one view there with the hand-off SDC of
its mode, and takes the worst setup and hold slack of every port bit for each
pair of launch and capture clocks. A second session times the flat layout in
the same mode at the same corner as sign-off does, with the kit's Liberty of
cells and SRAMs at that corner, sign-off's layout and parasitics and the
project's constraints. Each session loads one corner. The check pairs the
slacks port by port and fails on a port that it cannot pair.

The hand-off SDC cannot be read unchanged where the block is its Liberty view,
because it names pins inside the block. The timer stops at the first port
budget with STA-0130 (pin not found). A chip applies the SDC with two changes,
and the check makes the same ones:

- The case analysis on the macros' BIST enables is left out. The view was
  written with it.
- Each port budget counts from a register's clock pin (``-reference_pin``).
  The reference is dropped and the budget is moved by that register's clock
  arrival, each ``-max`` delay by the late arrival and each ``-min`` delay by
  the early one. The arrival is added to input delays and subtracted from
  output delays. Late and early are the mean arrival with the block's 5%
  derate, 1.05 and 0.95 times the mean.

Every other line applies at the top's ports as it stands. The check takes the
arrivals from its flat session, so that they add nothing to the comparison.
The hand-off SDC states the mean at the slow and fast corners in its comment,
within 7 ps of these figures, and none at the typical corner.

.. list-table:: Budget reference arrivals on L12-c, in ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - core_clk early
     - core_clk late
     - ring_clk early
     - ring_clk late
   * - slow
     - 1.824
     - 2.016
     - 1.527
     - 1.688
   * - typical
     - 1.214
     - 1.342
     - 1.011
     - 1.117
   * - fast
     - 0.864
     - 0.955
     - 0.715
     - 0.790

Tolerance
~~~~~~~~~

A view and flat timing differ for the reasons below. Each figure bounds the
difference on L12-c's views and parasitics, at input or output ports.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Source
     - Inputs (ps)
     - Outputs (ps)
     - Bound
   * - Table interpolation
     - 3
     - 18
     - The timer interpolates linearly between table points. The error is at
       most h²/8 times the curvature, taken from the second differences of
       every table over slews up to 0.35 ns and loads up to 0.45 pF. The delay
       tables of the slow views are the most curved (12 ps typical, 6 ps fast).
   * - Driving cell and load
     - 65
     - 0
     - At the top the SDC's driving cell (``sg13g2_buf_4``) sees the port net
       as one capacitance, the view's pin capacitance, while the flat timing
       drives the net's RC network. The change in the driver's delay and the
       net's own delay is bounded by the net's Elmore delay, 65 ps on
       ring_in_data[15] at the slow corner (58 ps typical, 51 ps fast). At an
       output the view's pin capacitance is the net inside the block, and the
       SDC's 20 fF is added to it, so the driver sees the flat load.
   * - Clock latency in the view
     - 1
     - 1
     - The clock tree lies inside every arc, whose tables are indexed by the
       slew at the clock pin. The nets of both clock pins have Elmore delays
       below 1 ps. The budget reference adds nothing, as said above.
   * - OCV derates
     - 3
     - 0
     - The writer timed the setup and hold arcs with the block's derates. The
       clock-to-output arcs are nominal, and the top's derate lines derate them
       as the flat timing derates every cell and net on the path. Left over is
       5% of the input net's delay above.
   * - Setup and hold, both edges
     - 0
     - 4
     - Every port is single data rate on rising edges. The view keeps the rise
       and fall constraints of each input apart, and both timings take the
       worse. Each clock-to-output arc is given twice, early (with
       ``sdf_cond``) and late, and the timer takes the late one for setup and
       the early one for hold. A timer that took one for both would be off by
       their spread, at most 3.8 ps on a clocked path.
   * - Sum
     - 72
     - 23
     -

We add the bounds and round them up, so the check allows 0.075 ns at input
ports and 0.025 ns at output ports.

Results on L12-c
~~~~~~~~~~~~~~~~

The figures come from ``make check-liberty-views`` on L12-c, with the
parasitics of sign-off's whole run of the ECO configuration. The check found
all 2,558 paired slacks within these tolerances, 2,536 of clocked port paths
and 22 of the bounded paths in the next subsection. The table gives the
largest difference of each view on clocked paths (the view's slack minus the
flat one, so a negative figure is pessimistic). Output ports stay within 5 ps
in every view. Half of all differences are below 1 ps and 95% below 12 ps.
The largest ones are on the longest port nets (ring_in_data) and on
ingress1_valid, as the driving-cell bound predicts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Worst setup difference (ns)
     - Worst hold difference (ns)
   * - func, slow
     - −0.034 (ring_in_data[15])
     - −0.034 (ingress1_valid)
   * - func, typical
     - −0.027 (ring_in_data[15])
     - +0.024 (ring_in_data[15])
   * - func, fast
     - −0.020 (ring_in_data[15])
     - +0.018 (ring_in_data[15])
   * - shift, slow
     - −0.034 (ring_in_data[15])
     - −0.034 (ingress1_valid)
   * - shift, fast
     - −0.020 (ring_in_data[15])
     - +0.018 (ring_in_data[15])

Latency-free bounds
~~~~~~~~~~~~~~~~~~~

Two kinds of port path are bounded by ``set_max_delay -ignore_clock_latency``
rather than by a clock: the release of core_rst_n and ring_rst_n in every mode,
and in func and bist the four scan_out bits whose chains end in ring_clk flops
(scan_out[1], [3], [4] and [6]), which cross into a core_clk budget. Such a
bound counts no clock latency inside the block. A Liberty arc relates a port
to the block's clock pin with the clock tree inside it, so the model's setup
arcs of the resets have the capture latency taken off, and its clock-to-output
arcs of the four scan_out bits hold the launch latency. A chip also moves the
scan_out budget by the reference arrival, as it does every budget, while the
block's bound never adds that arrival. Left as the model writer wrote them,
the views gave up to 1.82 ns more slack than the block has (core_rst_n in func
at the slow corner).

The view writer therefore moves these arcs after the model is written:

- A port is corrected where its worst path to or from a clock is a
  ``set_max_delay`` path whose slack does not change with the clock latency.
  The writer finds these ports by timing every port in its own session.
- A setup arc gets back the capture latency that the model took off. Each
  table row stands for one clock slew at the block's pin and is timed at that
  slew, so the corrected arc no longer depends on the clock slew.
- A late clock-to-output arc loses the launch latency and gains the nominal
  arrival at the budget's reference pin, taken with the ports' driving cells.
  The top derates the arc with the block's late derate, so the arc then holds
  the same late arrival by which the chip moves the budget.
- Each row is first timed as the model writer times it, and the writer stops
  where that figure and the model's differ by more than 1 ps (5 ps for a late
  clock-to-output arc).

Hold and removal arcs and the early clock-to-output arcs are left as written,
because both bounds limit setup alone. The resets have no hold relation, and
ring_clk to core_clk has none outside shift. The note at the head of each view
lists the moved tables with their change at the first and the last row. At
zero clock slew the setup arcs of core_rst_n in func move by 1.774 ns (slow),
1.180 ns (typical) and 0.846 ns (fast), and the late arcs of scan_out[6] by
0.430, 0.275 and 0.192 ns.

A chip must keep both latency-free bounds of the hand-off SDC at its ports,
since the moved arcs hold the bounded figure only under them. Note that the
early and late clock-to-output arcs of the four scan_out bits now differ by up
to 0.43 ns in func, so a timer that takes one of them for both setup and hold
cannot time these bits.

.. list-table:: Bounded port paths on L12-c, in ns
   :header-rows: 1
   :widths: 22 10 34 34

   * - Port
     - Mode
     - Flat slack, slow / typical / fast
     - View minus flat, slow / typical / fast
   * - core_rst_n
     - func
     - 7.84 / 8.49 / 8.86
     - −0.001 / −0.001 / −0.000
   * - ring_rst_n
     - func
     - 8.54 / 8.93 / 9.16
     - −0.002 / −0.001 / −0.001
   * - core_rst_n
     - shift
     - 35.75 / no view / 38.22
     - +0.003 / no view / +0.001
   * - ring_rst_n
     - shift
     - 37.06 / no view / 38.71
     - −0.002 / no view / −0.001
   * - scan_out, 4 bits
     - func
     - 3.47 / 4.05 / 4.36 at worst
     - +0.000 to +0.002 / +0.001 to +0.003 / −0.002 to −0.001

scan_out carries nothing outside shift, and the tester samples it only in
shift, where the four bits are clocked and their arcs stay as written.

Scan capture
~~~~~~~~~~~~

In capture the tester holds scan_mode at 1 and scan_en at 0 and drives both
clocks from one edge at 40 ns. scan_mode reaches only the reset
synchronizers, which it bypasses, so that both resets go straight to the
flops' reset pins. scan_en reaches every flop's scan enable and every clock
gate's test enable.

No capture view is built, because it would equal the shift view at every
port:

- The func and shift views of one corner have the same arcs, and every arc
  agrees within 0.4 ps (check lines ``liberty_views_capture_slow`` and
  ``_fast``, which allow 1 ps), except those of the two resets and the late
  clock-to-output arcs of the four scan_out bits that func bounds. The check
  leaves out every table that either view's note lists as moved. The views
  differ in both controls, so neither control changes the arc of a data port.
- The reset ports' arcs follow scan_mode, which capture holds at 1 as shift
  does.
- A Liberty arc does not depend on the clock period, so the shift views serve
  at the tester's period in capture as in shift.

No session times capture's own pair of values (scan_mode at 1 with scan_en at
0). The reason rests on the two views above, which set both controls the same
way.

A chip times the capture cycle with the shift views and its own constraints
for capture (both clocks from one tester edge at 40 ns, scan_mode at 1, scan_en
at 0). The reset ports' setup arcs in the shift views hold the latency-free
figure, in capture as in shift, so the chip's capture constraints must bound
the release without clock latency too.

No view times scan_en as data, since every mode holds it still. The check
times its change between shift and capture on the flat layout, from a core_clk
edge at the block's pin. scan_en may change from 0.18 ns after one edge (hold
at a core_clk flop, fast corner) up to 37.70 ns after it (setup at the test
enable of a ring_clk clock gate, slow corner), which leaves 2.30 ns before the
next edge. A tester that changes scan_en half a period from the edges keeps
more than 17 ns on both sides.

``make handoff-reports`` reads the power and ir checks of a sign-off run on the
hand-off layout (``signoff run signoff/mrigal_frm.toml --only power,ir`` at
least) and refuses a run that did not read that layout or is older than it. The
clock arrivals take that run's parasitics at each corner. A run without the
fast corner's parasitics leaves the fast arrivals on an extraction at nominal
RC, so the figures above come from a whole run.
