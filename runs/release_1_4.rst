Release 1.4: metal and Activ fill, signed off with the fill
===========================================================

Release 1.4 fills release 1.3's routed layout L13-b on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 and signs
the filled layout, L14-b, off again. No cell, wire or via changes: the fill stage (``make fill``) finds its
keep-outs in L13-b's database, draws tiles where the layers are empty and writes them into the GDS's top cell and,
for the metal layers, into the DEF as fill shapes. TopMetal2 stays the chip's. The plan is the specification's
Fill section, reviewed before the stage was written (design review, Review of the fill plan, rows F1 to F12).
``signoff/mrigal_frm_fill.toml`` signs L14-b off with the specification's limits, release 1.2's RTL and bench, and
a [frozen] table that starts from L13-b; ``signoff/mrigal_frm_drc.toml`` runs the kit's full deck with its density
rules on L14-b's GDS. L14-a was the first version of the fill: it took one hold path under the crosstalk delay
bound below zero, and L14-b differs from it only by the keep-out that fixes that path (section Every check again
with the fill). Figures below are of L14-b unless they name L14-a.

.. image:: fill_release_1_4_macro_edge.png
   :width: 100%

Metal2 (orange) and Metal3 (purple) at a macro edge of L14-b, drawn solid, with their fill hatched: the top edges
of engine 1's two context macros (bottom, 4.8 um apart, no fill over them) and the rows above them, x 2080 to
2160 um, y 200 to 260 um.

.. image:: fill_release_1_4_channel.png
   :width: 100%

The same layers in the channel between engine 1's hunt and signaling macros (x 1940 to 2020 um, y 800 to 860 um),
where routing is dense and the fill takes the gaps that keep 1.0 um from every wire and clear of the kept nets.

Plan in brief
-------------

- Tiles as large and as close as the kit's rules allow: metal 5.0 x 5.0 um on a 5.6 um grid from the die origin,
  then 5.0 x 2.0, 2.0 x 5.0, 2.0 x 2.0 and 1.2 x 1.2 fitted to the gaps, 0.6 um apart and 1.0 um from every
  other shape; TopMetal1 8.0 and 5.0 um tiles 3.0 um apart and from TopMetal1; Activ 5.0, 2.0 and 1.2 um tiles
  0.5 um outside every cell outline and at the kit's spacings to NWell, GatPoly and Cont; GatPoly 5.0 x 1.4
  where Activ fill left room, 1.1 um from it.
- Keep-outs from the database (``flow/fill_keepouts.tcl``): the die edge (3.0 um), the macros on Activ to
  Metal4 (2.0 um), the 272 pin shapes (5.0 um on three layers), the clock trunk (5.0 um on its layer, 3.0 um on
  its neighbours), the 40 macro clock nets (every net into a macro clock pin and the net before it, 5.0 um on
  five layers) and 8,881 kept nets: every net of glitch classes A, B, C and E and the data nets simulated
  within a fifth of their bar, 2.0 um on their layer and 1.0 um on the two layers above and below; the 151 nets
  within a fifth of their bar, 5.0 um on all five (generated list ``eco/fill/kept_nets.txt``, ``make fill-nets``).
- Floating fill, timed with a fill model: sign-off's database with every metal tile as a shape of one grounded
  net, extracted with sign-off's command, rules and cut resistances (``scripts/fill_extract.tcl``). Each tile's
  capacitance lands in the ground of the nodes beside it. The delay bound reads late paths with the fill counted
  twice and early paths with no fill (``scripts/fill_spef.py``), which bounds a tile that follows switching
  neighbours and the mixed case of hold (review rows F2, F3).
- The glitch check is run with the fill model; the bridge bound (``scripts/fill_bridge.py``) judges every net
  that the check judges by its peak with its L13-b peak grown by the fill's capacitance taken as coupling, with
  no credit for the ground the fill adds (review row F1).

Fill in sign-off's extraction
-----------------------------

Three small cases (``make fill-cases``, ``tests/cases/fill/make_cases.py``): Metal2 wires of 100 um, a with
Metal2 tiles of 2.0 x 5.0 um 1.0 um beside it on both sides, b under Metal3 tiles of 5.0 x 2.0 um, c bare, d and
e on neighbouring tracks under Metal3 tiles that cover both. Each is extracted as sign-off extracts and read back
by the timer, which reports each net's capacitance (fF):

.. code-block:: text

   case                          a       b       c       d       e
   without fill                  8.171   8.171   8.171   15.794  15.794
   fill in the database (DEF)    8.171   8.171   8.171   15.794  15.794
   fill model (tiles grounded)   10.193  10.423  8.171   17.083  17.083

Sign-off's extraction reads no fill from the database, so sign-off's own timing of L14-a leaves the fill out. On
the whole layout the same holds: sign-off's SPEF of L14-a, whose DEF carries 808,421 fill shapes, equals L13-b's
byte for byte below its header. The fill model's figures were checked against the kit's extraction rules: for a,
twice 80 um of parallel tile at 1.05 um gives 2 x 80 x (0.05227 - 0.04077) fF/um = 1.84 fF of the 2.02 fF
extracted; for b, 64 um under Metal3 gives 64 x 2 x (0.05581 - 0.04077) = 1.92 fF of 2.25 fF. The model errs
high by 10 and 17%, from the tiles' ends. A scratch extraction with each tile as a net of its own gave 0.47 fF
per Metal2 tile in all, of which 0.063 fF to wire a, so a floating tile adds about 87% of what the grounded
model adds to a quiet victim.

The fill stage
--------------

``make fill`` on L13-b: keep-outs in 2 s (laypnr), 862,359 tiles in 6 min 24 s at 8 processes (132 windows of
250 um), the GDS streamed with the fill in the top cell and the DEF written again with the 806,942 metal tiles as
FILLS. ``make fill-check-repeat`` ran the stage a second time at 4 processes on L14-b: the same GDS (md5
5b1028bf), tile list and DEF, byte for byte. The earlier versions had also repeated exactly (the first fill at 12
and at 8 processes, md5 febb0d56; the second on three runs, md5 b7272710). The stage ends with a check of every
layer's fill-to-fill spacing over the whole die, which the tile list of the second version fails (545 TopMetal1,
46 Metal2, 28 Metal3, 5 Metal4 and 30 Activ pairs). The release run rebuilt L14-b from a clean clone with the same
GDS md5 (section Release run). Tiles per layer on L14-b (L14-a in brackets):

.. code-block:: text

   Activ 55,363 (55,363)      GatPoly 54 (54)            Metal1 212,231 (212,728)   Metal2 142,864 (143,100)
   Metal3 126,446 (126,718)   Metal4 120,317 (120,570)   Metal5 163,230 (163,331)   TopMetal1 41,854 (41,974)

Density
-------

The kit's density rules (``make density-report``, 10 min 38 s on L14-b) on the GDS before and after, over the block
taken alone as a die, and the lowest and highest 800 um windows of L14-b (``scripts/fill_density.py``, the kit's 39
windows, 23 min at 2 processes). L14-a's figures, in the last column, are the kit's on L14-a's fill before its last
spacing fix (which took 411 TopMetal1 tiles and a few of other layers out), but for TopMetal1, the script's figure
of L14-a's final GDS.

.. list-table::
   :header-rows: 1
   :widths: 13 12 12 27 24 12

   * - Layer
     - L13-b
     - L14-b
     - L14-b windows, lowest and highest
     - Kit's limits, global and window
     - L14-a
   * - Activ
     - 33.00%
     - 37.44%
     - 35.18% to 39.89%
     - 35 to 55%, 25 to 65%
     - 37.44%
   * - GatPoly
     - 21.07%
     - 21.07%
     - 18.25% to 24.74%
     - 15%
     - 21.07%
   * - Metal1
     - 31.44%
     - 36.14%
     - 35.02% to 37.58%
     - 35 to 60%, 25 to 75%
     - 36.15%
   * - Metal2
     - 17.89%
     - 36.27%
     - 28.20% to 43.19%
     - 35 to 60%, 25 to 75%
     - 36.30%
   * - Metal3
     - 21.00%
     - 37.62%
     - 29.38% to 45.32%
     - 35 to 60%, 25 to 75%
     - 37.64%
   * - Metal4
     - 24.64%
     - 39.56%
     - 32.66% to 45.87%
     - 35 to 60%, 25 to 75%
     - 39.59%
   * - Metal5
     - 32.21%
     - 52.72%
     - 47.85% to 56.16%
     - 35 to 60%, 25 to 75%
     - 52.74%
   * - TopMetal1
     - 6.23%
     - 38.09%
     - 31.49% to 45.37%
     - 25 to 70%
     - 38.15%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - (the chip's)
     - 25 to 70%
     - 0.00%

On L13-b the deck failed AFil.g, M1.j to M5.j, M2Fil.h to M4Fil.h (36, 27 and 18 windows) and TM1.c; on L14-a and on
L14-b it fails TM2.c alone. Metal2 and Metal3 stay short of the plan's 38%, 1.3 and 2.6 points over the kit's
minimum, because the kept nets keep the fill off about a fifth of the free area.

L13-b's windows for comparison: Activ 32.03% to 35.72%, Metal1 29.77% to 34.94%, Metal2 9.69% to 27.89%, Metal3
11.20% to 31.97%, Metal4 16.98% to 34.39%, Metal5 29.49% to 34.79%, TopMetal1 0.57% to 9.04%.

Sign-off of L14-b
-----------------

The whole run of ``signoff/mrigal_frm_fill.toml`` with ``--record`` on L14-b (at 8e84d1d, 30 min 18 s, 21.7 GB
at its peak), excerpt:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  frozen       22 of 22 items passed, 407 s
           note: layer/Metal1: frozen.except allows 1 changes   (and Metal2 to TopMetal1)
   PASS  ir           2 of 2 items passed, 702 s
   PASS  routing      6 of 6 items passed, 1170 s
   PASS  lvs          12 of 12 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 1711 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 93 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrigal_frm_fill: 32 passed; not applicable: levels, record

The 15 figures it wrote equal those of the same run on L14-a (at 296568b, 31 min 25 s), and its SPEF of L14-b
equals L13-b's below the header, as on L14-a. The density and the extra rules are judged by
``signoff/mrigal_frm_drc.toml`` (next section).

Setup +0.662 ns and hold +0.077 ns (sign-off's own timing, which reads no fill), 76.494 mW, IR 0.335% and 0.358%
at peak, 0 DRC markers on the main rules and LVS 12 of 12 on the filled GDS, cells added, removed, moved and
resized 0, nets rerouted 1 (the fill). An earlier whole run on the first fill passed every check but record, for
which no rows had been written yet.

The kit's full deck with density
--------------------------------

``make signoff-drc`` (main and extra rules, ``decks.density = true``, patience 8) on L14-b's GDS (md5 5b1028bf,
rebuilt at fab729c), started at 12:49 beside the release run: 862 rules of the kit's main and extra decks and its 9
density rules in 7,490 s (2 h 5 min), the front-end part of the extra rules (extra0) the last to end at 1 h 55
min. Every part but density gave no marker (back end, front end, wells, extra parts 0 to 5, the fill rules among
them); density gave one, TM2.c, which signoff/pending holds as the chip's. Excerpt:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 7490 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2631.60, 663.39)
           in mrigal_frm [open: TopMetal2 at 0.00% over the block against the kit's minimum of 25%: the chip owns
           TopMetal2 and fills it over the block]
   SIGNOFF PARTIAL mrigal_frm_drc (not signed off): 0 passed; open: drc; not run: lock, design, bench, ...

The configuration runs only its drc check (``--only drc``), so its verdict is PARTIAL by design; its items are
gds/wires and gds/cells (0 shapes and 0 cells differ between the GDS and the database), deck (ran 862 KLayout
rules, density) and the TM2.c row. On L14-a the same deck had ended seven of its nine parts, with the same TM2.c
marker alone, when that fill was replaced.

The same deck on the fill before the spacing fix (started 04:45, stopped at the fix) had found 545 TM1Fil.b,
25 M2Fil.b and 15 M3Fil.b markers in its part 5, fill tiles fitted to gaps on either side of a narrow keep-out.

Release run
-----------

``make release`` in a clean clone of fab729c with an empty ``build/`` (a folder of its own under the cache), one
configuration at a time (``RELEASE_JOBS=1``), from 12:39 to 15:39 (2 h 59 min), beside the full deck above for
its first two hours. Exit status 0. The four layouts rebuilt byte-equal to the project's tree: DEF md5 caa6f3ce
(L11-j), 020ac6e9 (L12-c), 372babd8 (L13-b) and d299dfdd (L14-b), and L14-b's GDS 5b1028bf. Sign-off at the
release bars:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm_fill: 32 passed; not applicable: lock, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm_xtalk: 32 passed; not applicable: lock, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm: 31 passed; not applicable: lock, frozen, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm_eco: 32 passed; not applicable: lock, levels
   PASS fill_bridge 0.999 1.000 worst xtalk_repeat_9: 0.484 V bound against 0.485 V (0.484 V without fill,
        0.138 fF of fill on 185.3 fF of coupling); 0 of 328 listed nets over their bar
   PASS selftest_fill: the bridge bound fails at a hundred times the fill, the timing judge on a negative slack

The lock check is not applicable in a clone that stands where no lock of the specification's limits lies beside
it ("nothing was compared"); the record run in the project's tree compared it and passed. The project's checks
printed 850 PASS lines and no FAIL line over the four layouts; on L14-b with the fill model (190 before the bridge
bound and its selftest) every figure equals the record's below: setup +0.602 ns, hold +0.083 ns, the delay bound
+0.2392 and +0.0029 ns in every mode, glitch classes 0.81, 0.99, 0.53 and 0.91 of the bar, 279 class D nets
judged at circuit level and passing, views 0.0339 ns against 0.075 ns, clock 2.185 and 0.267 ns, power 76.643 mW.

Every check again with the fill
-------------------------------

The project's checks on L14-b with the fill model (``make fill-tests-scripts`` at 8e84d1d after the record run,
23 min 44 s, 192 PASS and 0 FAIL, build/checks_fill), against L13-b without fill; L14-a's figures differ only in
the delay bound's hold row and by at most 0.002 mW and 1 ps elsewhere:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - L13-b
     - L14-b with the fill
     - Bar
   * - Setup, worst of func and bist (slow)
     - +0.662 ns
     - +0.602 ns
     - 0
   * - Hold, every mode (fast)
     - +0.077 ns
     - +0.083 ns
     - 0
   * - Setup and hold at the other corner, every mode
     - +3.127 / +0.233 ns
     - +3.121 / +0.241 ns
     - 0
   * - Delay bound setup (slow, 2/0, fill twice late)
     - +0.366 ns
     - +0.239 ns
     - 0
   * - Delay bound hold (fast, 2/0, fill twice late, none early)
     - +0.004 ns
     - +0.0029 ns in every mode (L14-a: -0.0010 ns)
     - 0
   * - Glitch, class A / B / C / E, worst share of the bar
     - 0.83 / 0.99 / 0.53 / 0.92
     - 0.81 / 0.99 / 0.53 / 0.91
     - 1.00
   * - Glitch, class D
     - 288 miss by the estimate, all pass at circuit level
     - 279 miss by the estimate, all pass at circuit level
     - reduced margin, windows
   * - ``xtalk_repeat_9`` (fast, circuit level)
     - 0.484 V
     - 0.479 V; bridge bound 0.484 V
     - 0.485 V
   * - ``u_engine0.bus_en`` (bist, fast, circuit level)
     - 0.384 V
     - 0.383 V
     - 0.388 V
   * - Bridge bound, 328 nets judged by their peak
     - -
     - worst 0.999 of the bar (``xtalk_repeat_9``)
     - 1.000
   * - Liberty views against flat timing
     - 0.034 ns
     - 0.034 ns
     - 0.075 ns
   * - Hand-off SDC against the project's constraints
     - within 7.4 ps
     - within 6.6 ps
     - 25 ps
   * - Clock insertion / skew / macro offset (slow)
     - 2.178 / 0.268 / +0.053 ns
     - 2.185 / 0.267 / +0.052 ns
     - 3.0 / 0.6 / 0.1 ns
   * - Power of the workload (slow)
     - 76.494 mW
     - 76.643 mW (+0.19%, switching 9.597 to 9.747 mW)
     - -
   * - IR at peak
     - 0.335% / 0.358%
     - 0.335% / 0.359% (sign-off's figures scaled by the power)
     - 1.6%

Every other own check passes on L14-b as on L13-b: EM 19.2% and 17.8% of the LEF's DC limit, the trunk at
0.400 um, eight scan chains of 1,095, no unknown control output after reset, utilization 51.76%, spare reach
91.0% at worst. Setup, hold, the delay bound, the glitch check and the views use the fill model; EM and IR use
sign-off's currents without fill.

The delay bound's hold on L14-a was the U2 item that the fill took below its bar: -0.0010 ns in every mode at
``u_engine0.u_ctx_ram_b.u_macro/A_ADDR[8]``, from ``u_engine0.u_ctx_pipe.result_chan[8]``, where L13-b had
+0.0052 ns. Its capture clock leaves the launch branch after ``clknet_leaf_8_core_clk_tap_0_net``; the fill model
added 0.637 fF, 13.6% of its ground, to ``u_engine0.u_ctx_ram_b.u_macro_clock_1_net13918``, the
``sg13g2_dlygate4sd1_1`` output into the macro's A_CLK, and 0.489 fF to ``clknet_5_13__f_core_clk_tap_0_net``,
each counted twice on the late side. Read stage by stage against L13-b, the delay gate grew by 2.2 ps and the
macro's hold time by 3.1 ps with the slew at A_CLK, 5.3 of the 6.2 ps lost; the tree's buffers above it lost under
1 ps after the common path's credit. The fix at that cause is the macro clock keep-out (specification, Fill,
Keep-outs, item 5): every net into a macro clock pin and the net before it, 40 nets and 1.56 mm of wire traced in
the database, keep the fill 5.0 um away on five layers. It cost 1,479 tiles (0.05% of the die per layer at most).
On L14-b the same path has +0.0043 ns, and the worst hold under the bound is +0.0029 ns in every mode at
``u_engine0.u_ctx_ram_a.u_macro/A_DIN[3]`` from ``u_engine0.u_ctx_pipe.result_ctx[3]`` (L13-b +0.0044 ns, L14-a
+0.0029 ns): its 1.5 ps loss lies in the tree's upper buffers of tap 0, which have the normal kept-net keep-out.

The glitch check needed a third try on one deck (``u_engine1.u_hunt._0875_``, on L14-a): ngspice stalled at the
deck's stop time with both integration methods, and the check now runs such a deck once more 0.1 ns past its stop
with its measure windows unchanged; on L14-b one deck needed that. The delay bound's listed noise run in shift found
no shared clock pin with coupling among the three worst paths under the fill model; it now looks at thirty when
three show none.

What failed on the way
----------------------

- The first whole run on a DEF without fill stopped at frozen: sign-off refuses a start that equals the final
  layout. The DEF now carries the metal fill as FILLS; sign-off counts them as one rerouted net, which
  ``frozen.except = ["fill"]`` names, and nets_rerouted is bounded at 1 with the reason in the configuration,
  set before the first run on that DEF.
- A first trial with the kit's own fill pattern sizes (4.0 um tiles 1.2 um apart, Activ 3.4 um tiles 1.6 um apart)
  reached Activ 34.9%, Metal2 31.0% and Metal3 32.9% only, under the kit's 35%.
- With 51 nets given the wide keep-out (within a tenth of their bar), the bridge bound still failed on net13636
  (class B, bist, slow: 0.293 V against 0.289 V, 7.5 fF of fill on 28.9 fF of coupling); with the first fill and
  no wide keep-out it had failed on 6 of 328 nets, worst net6496 (0.373 V against 0.362 V). Nets within a fifth of
  their bar (151) now get it.
- A rerun of the fill stage during a sign-off run removed the hand-off folder under it, and a whole run with three
  processes of 14 GB beside the full deck was killed for memory. The stage now writes into its own folder and
  copies only changed files, and a release runs one configuration at a time (``RELEASE_JOBS``, default 1).
- L14-a, the fill with the kept nets alone, took the hold into engine 0's context macro B to -0.0010 ns under the
  delay bound (section above); L14-b adds the macro clock keep-out.
- The first record run on L14-b stopped at rebuilt: the committed LEF came from the abstract's rule before it read
  the DEF, and the build's LEF differed from it. The views of L14-b were written and committed, and the run was
  started again.

Not checked
-----------

- No transient analysis of the grid; the decap shortfall of 18.3% of a cycle's charge stands (review row U3, not
  part of this release).
- The floating tiles are modelled as grounded for timing, power and the views (an upper bound where neighbours are
  quiet); they were not extracted as floating conductors, and the 87% figure comes from one scratch case.
- The GDS fill on Activ and GatPoly has no electrical model: the technology LEF has no such layers, and the
  extraction reads only metal.
- The chip's TopMetal2 fill over the block is not modelled; the integration notes ask the chip's extraction to
  read the block's fill or its SPEF.
- The SRAM macros' own timing with the block's Metal5 and TopMetal1 fill over them rests on their Liberty views,
  which were made without it.
