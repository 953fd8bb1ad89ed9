Release 1.1: spares, decap, reset trees and tie cells
=====================================================

Release 1.1 keeps the RTL, the bench and the outline of release 1.0 and adds to the base layers what the block
carries into tapeout. L11-h was built by ``make layout`` with the layout scripts of b397781. The release layout
L11-j is L11-h with the macro clock buffers sized again in the ECO rounds (ddea905); placement, trees, spares and
decap are the same. Figures come from L11-h unless a line names L11-j.

.. image:: spares_release_1_1.png
   :width: 100%

The spare clusters of L11-h, highlighted. They follow the registers of the engines' south and north channels and
the shared logic at the centre, and keep clear of the trunk taps between the middle-row macros.

Reset nets and tie cells in release 1.0
---------------------------------------

We read the nets behind each reset synchronizer, the two reset ports and scan_en in the release 1.0 layout
(rebuilt from 08c6fff, byte-equal to R1) with ``scripts/reset_tie_report.tcl``. Repair had built trees under the
fanout limit of 8, then cut every long branch ahead of a reset pin into pieces of about 125 um, because the
router counts such a net as one that switching neighbours could flip (RSZ-9970 in its placement log). Setup repair
then added ``rebuffer`` chains on the recovery paths. The longest engine path had 27 buffers, with hops of 60 to
280 um between them, and the deepest was 31 on core_rst_n and on the ring reset. Placement had also left 1,319
buffers behind tie cells, which repair removed again while it gave every tied pin a tie cell of its own.

The fix (specification, sections Reset and scan enable trees and Tie cells) plans each tree after global
placement and holds it, and shares tie cells within 40 um squares. What failed on the way:

- L11-a: the first full run stopped at fill. Decap cells stood off the site grid next to blockage edges
  (DPL-0033, 29,625 cells). The slots now start on the row's own sites.
- Placement trials, then L11-b to L11-d: trees held only where a net spanned less than 250 um (trials), 1,000,
  1,500 or 2,000 um, with the rest left to repair. Repair cut those nets as before, up to 30 deep in engine 0,
  whose registers placement had pulled into engine 1's quarter. Every net of the tree is now held (L11-e on),
  with repeaters half way to the root for far sinks.
- L11-c: setup fell to +0.28 ns at the router's extraction on a path from the CRC logic in the south channel to
  a signaling register across the hunt macro row (an o21ai_1 driving 300 um). Setup repair now works to 0.3 ns
  (L11-d on). L11-h has +0.90 ns at the router's extraction and +0.60 ns at sign-off's, on the same kind of path
  in engine 3.
- L11-d: sign-off's netlist reader stopped on the final netlist (``Failed to detect width for identifier
  \tie_hi_3_5_0``), because the new nets had the names of their cells. They are now named apart.
- L11-f: a group span of 300 um in place of 600 gave 12 and 13 levels in the engine trees and more nets that
  the router's crosstalk estimate flagged (26 to 29), so the 600 um span stayed.

.. list-table:: Reset and scan enable trees, tie cells (slow-corner leakage from Liberty)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1 (L11-h)
   * - Buffers on the reset and scan_en nets
     - 3,065 cells, 22,956 um2, 1.80 uW
     - 2,643 cells, 28,780 um2, 3.08 uW
   * - Most buffers on a path: engine resets
     - 18, 21, 21, 27
     - 10, 6, 6, 9
   * - Most on a path: core, ring, core_rst_n, ring_rst_n
     - 17, 31, 31, 16
     - 7, 6, 8, 4
   * - Most on a path: scan_en
     - 23
     - 13
   * - Tie cells (spares' own excluded)
     - 3,028 cells, 21,976 um2, 41.7 nW, 4,235 pins
     - 946 cells, 6,866 um2, 13.1 nW, 4,235 pins
   * - Timing repair buffers (``cell_kinds.tcl``)
     - 7,123 cells, 52,728 um2
     - 4,487 cells, 32,576 um2
   * - Placed cells, spares and decap excluded
     - 48,152, 944,381 um2
     - 46,184, 943,620 um2

The planned trees hold fewer cells but larger ones, since each driver is sized for its net's span and not
chained, so their area and leakage rose; the tie and repair savings outweigh it in area. Recovery and removal
(``scripts/routed_timing.tcl``, router's extraction at nominal RC, worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Recovery 1.0
     - Recovery 1.1
     - Removal 1.0
     - Removal 1.1
   * - func and bist, slow
     - 2.755
     - 6.287
     - 0.852
     - 1.338
   * - func and bist, fast
     - 6.637
     - 8.032
     - 0.307
     - 0.505
   * - shift, slow
     - 29.149
     - 36.064
     - none
     - none
   * - shift, fast
     - 35.527
     - 38.306
     - none
     - none

In shift the resets come from the ports, whose hold paths are false, so that mode has no removal check. The
router's crosstalk estimate still flags 7 held tree nets at the last ECO round (RSZ-9971, worst the engine 0 root
net at 0.6 of the supply), where it would have cut them into 125 um pieces. They carry double spacing and buf_16
drivers. Sign-off has no crosstalk check and none was run here, so this stays open.

Spare cells
-----------

579 clusters of 12 gates and one scan flop: 488 in the engines (5,856 gates, 488 flops) and 91 in the shared
units, 9,843 cells with their ties, 127,115 um2, 1.85% of the core, counted apart from utilization.
``check-spares`` on L11-h (share of each unit's registers that see 96 gates and 8 flops within 150 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
   * - Hunt
     - 98.2%
     - 96.8%
     - 100%
     - 99.3%
   * - Context pipeline and CRC
     - 99.6%
     - 100%
     - 100%
     - 97.1%
   * - Signaling
     - 99.0%
     - 100%
     - 100%
     - 99.0%
   * - Control
     - 100%
     - 99.4%
     - 100%
     - 100%

``make -f tests/own_checks.mk selftest-spares`` runs the check with a 20 um reach on the same layout, where it
fails as it must (``FAIL spares_u_engine0.u_hunt 0.0 90 % of 869 registers``). The first placements failed this
check: per-unit k-means clusters (148 in all) reached the bar at 0 to 30% of
registers, clusters by register area (359) at 0 to 81%, and the greedy plan at 150 um and 90% at 72 to 97% after
placement had moved the registers. The plan at 130 um and 96% passes with the margin above. The spare flops sit on
core_clk of their quarter and widen no clock target: insertion and skew are in the sign-off section below.

Decap
-----

98,730 decap cells (90,401 ``sg13g2_decap_8`` and 8,329 ``sg13g2_decap_4``) give 3.36 nF, 15.9% of the 21.1 nF
that the specification's Decoupling section derives as an upper bound. They fill 1.21 mm2, 47% of the 2.56 mm2
free in the rows, with half of every gap left for later fixes; 42,842 of them stand within a 20 um bin of a
clock tree cell and the rest where the registers are densest. The need counts no charge from the grid within a
cycle and none from the cells' own capacitance, which was not measured; the share is therefore a lower bound.

Trunk
-----

L11-d, L11-e and L11-g failed ``check-trunk``: narrow jogs of 0.62 to 0.86 um at tap inputs, outside the 0.5 um
pin-neck allowance, where spare clusters, tree buffers and their tie nets crowded the taps. Soft blockages at the
root and branch points, placement padding of ten sites beside the root and taps, and a decap keep-out of 6 um
round them left L11-h with one 0.14 um neck, as in release 1.0.

Whole sign-off run with record (L11-h)
--------------------------------------

``signoff run signoff/mrigal_frm.toml --record -j 12`` on L11-h, at 22a8711 (views renewed from L11-h), ended::

   PASS  routing      6 of 6 items passed, 2635 s
   PASS  lvs          12 of 12 items passed, 3061 s
   PASS  drc          3 of 3 items passed, 3332 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrigal_frm: 31 passed; not applicable: frozen, levels, record

DRC ran the kit's 590 main rules on the GDS with decap and found nothing (extra rules off, as at release 1.0), and
LVS compared 534,913 instances. The routing check's first tiles reported 36 same-net Metal2 and Metal3 markers
between stacked via landings, on L11-h and, in a trial with ``--only routing``, on the release 1.0 layout alike;
the check then left them out as tile-edge markers and passed.

.. list-table:: Release 1.0 (R1) against release 1.1 (L11-h), sign-off's figures unless named
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst (func and bist, slow)
     - +0.693 ns
     - +0.596 ns (engine 3, hunt to the signaling bits across the hunt macro row)
   * - Hold, worst (fast)
     - +0.071 ns
     - +0.077 ns (ingress1_data[0] to its register)
   * - Recovery, removal (func, slow)
     - not reported
     - +6.10 ns, +1.36 ns
   * - Power at the peak workload
     - 73.75 mW
     - 76.49 mW (clock 11.97 mW, macros 37.79 mW)
   * - Static drop VDD, VSS at peak
     - 0.331%, 0.356%
     - 0.335%, 0.358%
   * - Clock insertion, skew (``check-clock``, slow parasitics)
     - 2.041 ns, 0.231 ns
     - 2.187 ns, 0.279 ns
   * - Wire length
     - 3.654 m
     - 3.832 m
   * - Cell area with spares (sign-off's count)
     - 944,381 um2
     - 1,070,736 um2

Power rose by 2.7 mW. The 579 spare flops on the clock tree and the larger buffers of the planned trees are the
new switching loads; how the rise splits between them was not measured. No timing target moved past its limit.

Own checks on L11-h
-------------------

``make tests-scripts`` after the run: clock insertion 2.187 ns and skew 0.279 ns (sign-off's slow parasitics), trunk
0.40 um with one 0.14 um pin neck, EM 19.2% (VDD) and 17.8% (VSS) of the LEF limit against 42%, eight chains of
1,095 flops that shift, reset 0 of 14 unknown on RTL and final netlist, utilization 51.75%, spares as above. One
check failed::

   FAIL macro_clock_offset +0.125 0.1 ns from the register mean of its tree, worst at u_engine1.u_sig_ram.u_macro

Engine 1's signaling and hunt macros came out 0.125 and 0.104 ns after their tree's register mean and engine 0's
second context macro 0.116 ns before it. The tree stage sizes the buffer in front of each macro from estimated
wires, and the new trees, spares and decap moved the routed figures further from that estimate than before. Each
ECO round now sizes those buffers again from its own extraction (``flow/eco.tcl``, section Macro clock trim).

Release layout L11-j
--------------------

Each ECO round now sizes the buffer in front of every macro whose clock is more than 30 ps from its tree's
register mean again, on that round's extraction. Lines of the func round::

   eco: macro u_engine1.u_hunt_ram.u_macro clock -0.000 ns from its tree's register mean, +0.074 ns before, 1 x sg13g2_buf_1 -> sg13g2_buf_8
   eco: macro u_engine1.u_sig_ram.u_macro clock +0.013 ns from its tree's register mean, +0.083 ns before, 1 x sg13g2_buf_1 -> sg13g2_buf_8
   eco: macro u_engine0.u_ctx_ram_b.u_macro clock +0.013 ns from its tree's register mean, -0.094 ns before, 2 x sg13g2_buf_4 -> sg13g2_dlygate4sd1_1

``check-clock`` on L11-j with sign-off's slow parasitics: macros -0.049 to +0.061 ns from their tree's register
mean (limit 0.1 ns), insertion 2.187 ns, skew 0.279 ns. The round's own estimate and the check differ by up to
40 ps, since the round extracts at nominal RC and the check reads sign-off's maximum RC.

``signoff run signoff/mrigal_frm.toml --record -j 12`` on L11-j at ddea905 ended ``SIGNOFF PASS mrigal_frm: 31
passed; not applicable: frozen, levels, record``, with the hand-off views of L11-h still in ``build/handoff`` for its
``rebuilt`` items (3188084 then committed those of L11-j, built in a clean clone). Its figures, now in
``runs/signoff.csv``, match L11-h's: setup +0.596 ns (func and bist, slow), hold +0.077 ns (fast), recovery
+6.10 ns and removal +1.36 ns at the slow corner, 76.51 mW, drop 0.335% (VDD) and 0.358% (VSS) at peak, DRC 0 (590
main rules), LVS 534,789 instances, 31 of 31 checks. ``make tests-scripts`` then passed every own check:
utilization 51.76%, EM 19.2% (VDD) and 17.8% (VSS) of the LEF limit (32% and 30% of the derated limit, against
70%), trunk 0.40 um with one 0.14 um neck, eight chains shifting 1,095 flops each, reset 0 of 14 unknown, spares
at least 96.8% of each unit's registers, hand-off SDCs within 11.4 ps of the project's constraints.

EM rose from 12.1% of the LEF limit in release 1.0 to 19.2%, still on Metal1 at a cell's own supply pin; we did
not trace which cell. A clean clone at ddea905 gave a layout byte-equal to L11-j (DEF and netlist).

Release run
-----------

``make release`` in a clean clone at c014a0d, with an empty ``build/``: the layout came out byte-equal to L11-j, the
views equal to the committed ones, and ``signoff run signoff/mrigal_frm.toml --release`` ended::

   PASS  drc          3 of 3 items passed, 2929 s
   PASS  faults       4 of 4 items passed, 124 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm: 32 passed; not applicable: frozen, levels

with the figures of the record run (setup +0.596 ns, hold +0.077 ns, 76.51 mW, drop 0.358%, 0 DRC markers). The
own checks after it all passed with the figures above, and ``handoff-reports`` wrote the EM and IR reports and the
clock arrivals that the integration notes quote.

What stays open: decap covers 15.9% of the derived need; the router's crosstalk estimate flags 7 held tree nets
(worst 0.6 of the supply), with no crosstalk analysis to judge them; the trees' larger drivers cost 5,800 um2 and
1.3 uW over the chains they replace, and power rose by 2.7 mW with the spare flops on the clock tree; EM rose to
32% of the derated limit, on Metal1 inside a decap cell's supply pin, where the solver passes rail current through
the pin's metal.
