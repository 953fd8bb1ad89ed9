Sign-off of the release layout
==============================

The release layout was built by ``make layout`` in a clean clone of f595ad8 (RTL with the hunt slot frees of
review row P1, macro clock buffers per leaf net, frozen outline), with ``make handoff`` after it. Built again from
a clean clone of 697762b, it gave the same DEF byte for byte and the same hand-off views, which is how the
release run below could judge the views committed at f595ad8. The kit's extra DRC rules were left out in both
runs, as a release of over 10,000 cells leaves them out.

.. image:: routed_release.png
   :width: 100%

Record run R1
-------------

``signoff run signoff/mrigal_frm.toml --record -j 8`` on that layout (60 minutes) wrote ``runs/signoff.csv`` and
ended::

   FAIL  crossings    9 of 11 items passed, 213 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset_sync.sync (ring_clk) to scan_out[4] (core_clk).
   SIGNOFF FAIL mrigal_frm (not signed off): 30 passed; failed: crossings; not applicable: frozen, levels, record

Scan chain 4 ends with the ring_clk flops of its group, and on this netlist its last flop is the ring reset
synchronizer's second stage. The configuration already listed chain ends on the ring's own flops (``u_ring.*`` to
``scan_out*``, func and bist, since the tester reads scan_out only in shift); the entry now names both ring_clk
groups (08c6fff). ``--only crossings`` on the same layout then passed 11 of 11. Every other check passed in R1.

Release run
-----------

``make release`` ran in a clean clone with an empty ``build/`` linked under /var/cache. The clone was made at
697762b, where ``make layout`` and ``make handoff`` built the layout and the views from nothing in 795 s. It was
then brought to 08c6fff, whose changes since 697762b touch no input of the layout or the views (the Makefile's
copy of the layout now keeps its dates, the trunk check, the crossing entry, the record and documents), so
``make release`` found both up to date and went on to the sign-off run, the project's own checks and the
hand-off reports; it took 4,696 s, so the release took 92 minutes from the empty build. ``signoff run signoff/mrigal_frm.toml --release`` took 64 minutes on all cores and ended::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  drc          3 of 3 items passed, 3705 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       4 of 4 items passed, 154 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm: 32 passed; not applicable: frozen, levels

``frozen`` has nothing to judge (no ECO configuration) and ``levels`` neither (no hardened partition). Release
1.0 is 08c6fff. Its figures equal R1's, as ``record`` shows:

======================================  ==========================  =================
Figure                                  Value                       Limit
======================================  ==========================  =================
setup slack, func and bist, slow        +0.693 ns                   0
setup slack, shift, slow                +18.018 ns                  0
hold slack, every mode, fast            +0.071 ns                   0
power, peak workload, slow corner       73.75 mW (macros 37.79 mW)
static drop at peak                     0.331% VDD, 0.356% VSS      1.6%
synthesized cells                       36,704                      58,000
placed cell area / utilization          944,381 um2 / 51.76%        52%
DRC (main rules) / LVS                  0 markers / 12 of 12
bench throughput / latency              829 Mb/s / 4 cycles         829 / 7
mutants                                 3 survivors                 85% and 70%
project faults                          4 of 4 caught
hand-off views rebuilt                  8 of 8 equal
======================================  ==========================  =================

Against the README's table before this run (R1's figures) no figure differs. The three surviving mutants are
the hunt's ``active_mask`` condition, bit 7 of the signaling word address and the hunt's ``select_older`` bypass;
each is argued invisible at the ports in the specification's Verification section. The idle-free mutant that
survived R1 is killed by the ``slot_leak`` run since cac195c.

Worst paths
-----------

From the slack check's reports of R1 (``scripts/worst_paths.py``), each mode at its binding corner. func and bist
share their worst paths.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 12 34

   * - Mode, check
     - Corner
     - Path
     - Slack
     - What carries the delay
   * - func and bist, setup
     - slow
     - ``u_engine2.u_ctx_pipe.select_ram[2]`` to ``u_engine2.f_sig_bits[7]``
     - +0.693 ns
     - 7.87 ns of data path in 20 stages. Three long nets take 3.9 ns: ``u_realign._127_`` (xor2_1, 155 fF,
       1.21 ns), ``u_crc_mf._0849_`` (nand2_2, 155 fF, 0.66 ns) and ``u_crc_mf._0884_`` (o21ai_1, 146 fF,
       2.06 ns, with a 2.2 ns slew that raises the flop's setup time to 0.70 ns).
   * - func and bist, hold
     - fast
     - ``u_engine2.bus_rd`` to ``u_engine2.u_ctx_ram_b.u_macro/B_BIST_REN``
     - +0.071 ns
     - 0.30 ns of data path (the flop and two inverters) against the macro's hold time, with the macro clocked
       with its tree's registers.
   * - shift, setup
     - slow
     - ``scan_lockup_6`` to ``u_ring.u_node2.result_data[11]`` (SCD)
     - +18.02 ns
     - 0.65 ns of data path at the 40 ns shift period.
   * - shift, hold
     - fast
     - the func and bist hold path above
     - +0.071 ns
     - as above; the shift paths proper (lockup latch to flop, flop to flop through SCD) hold by more.

The setup path is limited by wire, not logic: the realignment and the CRC unit drive ``f_sig_bits`` across the
engine through single small cells, which repair left alone because the path met. With the period cut by 10%
(8.68 ns) it would miss by about 0.27 ns. The first change would be to buffer or upsize those three nets (repair
at a tighter target does that) and to place the stage F registers next to the CRC unit; the second, to move the
signaling-bit select ahead of stage F. Hold does not move with the period. Its worst path is the macro's hold time
on a BIST read enable, which a hold margin of 0.1 ns at the macro inputs already pads.

Cell growth
-----------

Synthesis gave 36,704 standard cells (691,207 um2) and the 16 macros. The routed netlist has 48,152 placed cells
(944,381 um2), by kind (``scripts/cell_kinds.tcl`` on the release layout; taps and fill excluded from the total):

=========================  =======  ==========  ==================================================
Kind                       Cells    Area (um2)  Source
=========================  =======  ==========  ==================================================
logic                      25,173   241,823     synthesis, after repair's resizing and removals
registers                  8,760    556,446     synthesis (429,583 um2 as plain flops), scan flops
clock tree                 2,076    51,103      tree builder, trunk, tap and macro clock buffers
hold delay                 1,741    18,260      hold repair
timing repair buffers      7,123    52,728      repair of slew, capacitance, fanout and setup
port buffers               237      1,802       a buffer at every signal port
scan port buffers          8        116         scan stitching
scan lockup latches        4        116         scan stitching, where a chain changes clock
tie cells                  3,028    21,976      scan replacement: a reset pin tied high on each flop without reset
antenna diodes             2        11          router
total                      48,152   944,381
=========================  =======  ==========  ==================================================

The registers drive utilization: 59% of the cell area, and scan replacement alone added 126,863 um2 (half of the
253,174 um2 of growth). The tree added 51,103 um2 and repair 70,988 um2 with the hold delay cells. Most repair
buffers (``rebuffer*``) stand in long chains on the reset nets and other high-fanout side paths. Utilization is
51.76% against the 52% target, with the macros at 38.03%.

Grid sizing
-----------

The specification's Sizing section is re-derived from the measured peak of R1 (73.75 mW) at 1.25 times, with a
stated allowance for glitch power. The margins per layer and the TopVia2 cuts at each tap are there and in the
hand-off EM and IR reports, which ``make -f tests/own_checks.mk handoff-reports`` writes from the run. The static
drop at peak is 3.58 mV on VDD and 3.85 mV on VSS (0.331% and 0.356% of 1.08 V); at 1.25 times peak 4.47 and
4.81 mV, a fifth of the 21.6 mV limit.

.. image:: ir_drop_VSS_r1.png
   :width: 100%

VSS drop at peak on R1, from dark blue (0 mV) to red (3.85 mV); VDD is in ``ir_drop_VDD_r1.png``. The worst pins
are at the context macros on the south edge between the taps, the farthest from the mid-height tap stripes.

Own checks
----------

``make tests-scripts`` (``check-own``) after the release run, on the release layout with its slow-corner
parasitics and currents:

=====================  ==========================================================  ==========
Check                  Figure                                                      Limit
=====================  ==========================================================  ==========
clock_insertion        2.041 ns                                                    3.0 ns
clock_skew             0.231 ns over registers, latches and macro clock pins       0.6 ns
macro_clock_offset     -0.077 ns worst (u_engine0.u_sig_ram), range to +0.068 ns   0.1 ns
trunk_width            0.400 um on 22 segments, one pin neck of 0.14 um            0.400 um
em_VDD / em_VSS        12.1% / 11.1% of the LEF DC limit, Metal1 worst             42%
scan_chain_0 to _7     1,095 shifts each, exactly the chain's length               same
reset_rtl / _final     0 of 14 control outputs unknown                             0
utilization            51.76%                                                      52%
views                  hand-off SDC within 0.5 ps in 92 items; LEF 6 items         25 ps
=====================  ==========================================================  ==========

The EM figures here are of the LEF limit; against the limit derated to 60%, as the hand-off EM report gives them,
the worst is 20.1% (VDD, Metal1) against 70%.

Violations met on the way
-------------------------

===============================  ===========================================  =========================================
Class                            Before                                       After
===============================  ===========================================  =========================================
Macro clock early (R11, P2)      down to -0.21 ns (run 11)                    -0.077 to +0.068 ns (R1)
Tree stage stop (ODB-1200)       layout of b245e02 stopped                    per-net macro clock buffers, completed
Trunk width (own check)          FAIL 0.200 um, a pin taper read as trunk     PASS 0.400 um, one 0.14 um pin neck
Crossings (chain end)            FAIL, u_ring_reset_sync.sync to scan_out[4]  PASS 11 of 11
Record (D1)                      setup moved 0.28 ns from S2's record         renewed by R1
===============================  ===========================================  =========================================

No setup, hold, slew, capacitance, antenna, DRC, LVS, drop or EM violation was met on these layouts. Uncertainty,
derates, budgets and hold margins are as the specification sets them.


Whole sign-off run on layout run 11 (S2)
========================================

``signoff run signoff/mrigal_frm.toml`` was made on layout run 11 (hand-off of ``make layout`` at c1bd890, copied
aside and named by ``-D handoff=``) with the configuration, RTL and bench of 043daa8, on 8 cores, with
``--record``. The kit's extra DRC rules were left out (``[decks] extra_rules = false``): on the first attempt they
had run single-threaded for over an hour, and a release of over 10,000 cells leaves them out as well.

.. image:: routed_run11.png
   :width: 100%

Results
-------

The verdict was ``SIGNOFF PASS mrigal_frm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
(63 minutes). Main figures (``runs/signoff.csv`` is the record this run wrote):

======================================  ==========================  =================
Figure                                  Value                       Limit
======================================  ==========================  =================
setup slack, func and bist, slow        +0.468 ns                   0
setup slack, shift, slow                +17.694 ns                  0
hold slack, worst (shift, fast)         +0.059 ns                   0
hold slack, func and bist, fast         +0.079 ns                   0
clock latency (ring_clk, slow)          2.08 ns
clock skew (sign-off's own measure)     0.23 ns
power, peak workload, slow corner       72.9 mW (macros 37.8 mW)
static drop                             0.35% (3.8 mV)              1.6%
utilization                             51.43%                      52%
DRC (main rules) / LVS / router         0 markers / 12 of 12 / 0
synthesized cells                       35,806                      58,000 (1.5 x)
bench throughput / latency              829 Mb/s / 4 cycles         829 / 7
======================================  ==========================  =================

Every check passed: lock, design, bench, coverage, mutants (2 survivors of 50), gatesim (22 of 22: every bench
run on the synthesized and final netlists, the ``bist`` run included), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals.

Figures from the report: bench throughput 829 Mb/s and latency 4 cycles; power 72.9 mW for the peak workload at
the slow corner (37.8 mW in the macros); static drop 0.33% (VDD) and 0.35% (VSS) fed at the five tap pairs.

Notes the run printed, kept because they say what it left out::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: activity comes from a run without cell delays, so glitch power is left out
   note: compared only with scan_en = 0, scan_mode = 0
   note: listed with a reason, and not verified: other/core_rst_n, other/u_ring.*
   note: mode shift only shifts scan chains, and was not searched
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

Mutants: 2 of 50 survive, and both were shown to be invisible at the ports: an inverted bit 7 of the signaling
word address swaps words in pairs, which every channel reads back consistently, and a forced term in the hunt's
bypass select picks a register that holds the same word as the memory.

Runs before this one
--------------------

- The first whole run (on layout run 10) stopped in its netlist checks, because the tap buffers and lockup latches
  shared their names with their output nets. The layout scripts now name those nets apart (layout run 11).
- The second (on layout run 11) failed ``crossings`` with 311 unlisted crossings of the ring handshakes, now listed
  in the configuration with their schemes, and ``gatesim`` in every run from all-ones starts: the bench judged
  ``ring_out_valid`` in ring reset before the reset synchronizers had acted. The bench now judges outputs in reset
  from the third cycle. Both checks passed in separate ``--only`` runs before this run.

The project's own checks on the same layout (``make -f tests/own_checks.mk check-own``):

=====================  ==========================================================  ==========
Check                  Figure                                                      Limit
=====================  ==========================================================  ==========
clock_insertion        2.066 ns, sign-off's slow parasitics                        3.0 ns
clock_skew             0.369 ns over registers, latches and macro clock pins       0.6 ns
trunk_width            0.400 um, narrowest of 15 segments                          0.400 um
em_VDD / em_VSS        12.6% / 13.0% of the LEF DC limit, Metal1 worst             42%
scan_chain_0 to _7     1,075 or 1,074 shifts, each exactly its chain's length      same
reset_rtl / _final     0 of 14 control outputs unknown                             0
utilization            51.43%                                                      52%
=====================  ==========================================================  ==========
