Release 1.3: crosstalk, the kit's full DRC deck and the views against the layout
================================================================================

Release 1.3 checks on release 1.2's layout (L12-c) what its sign-off left out, and fixes what failed by a second
metal-only ECO. The checks are the project's own: a crosstalk glitch check of every net, a crosstalk delay bound
on setup and hold, and a check of every hand-off Liberty view against flat timing. The specification's Signal
integrity section is the plan, reviewed before its scripts were written (design review rows X1 to X11). The ECO
(``flow/xtalk_eco.tcl``, ``make xtalk-eco``) writes layout L13-b from L12-c's routed database, and
``signoff/mrigal_frm_xtalk.toml`` signs it off with the same limits, release 1.2's RTL and bench, and a [frozen]
table that starts from L12-c. L13-a was the ECO's first layout: it spaced the failing nets, and ten data nets
still failed there at circuit level; L13-b adds a spare inverter pair as the stronger driver of each. The RTL and ``tb/`` are unchanged. The bench patch of release 1.2 gained three
cases (design review row T2).

.. image:: spares_release_1_3.png
   :width: 100%

The new wires of the ECO on L13-a (highlighted): the two repeated crossings of engine 1's hunt macro row and the
hold buffers in front of its data pins.

.. image:: repeaters_release_1_3.png
   :width: 100%

Every new net of the ECO on L13-b (highlighted, ``xtalk_*``): the wires above and the ten inverter pairs, from
engine 1's control unit at the west to engine 3 at the east and two in the ring's node 2.

Method in brief
---------------

- Noise extraction. The kit's extraction rules give coupling only at the minimum spacing of Metal2 to Metal5 and
  ground the rest, so sign-off's extraction shows the double-spaced reset and scan_en trees with no coupling. A
  second extraction with a run-time copy of the rules bounds the coupling at wider spacings from above
  (``scripts/noise_rules.py``). Summed over the nets at nominal RC, the coupling goes from 121.8 pF to 332.5 pF of
  541.2 pF. Five two-wire cases extract with exactly the coupling that their rules rows give.
- Glitch check (``scripts/noise_check.py``, ``make check-si``). Each net's peak is simulated on its extracted RC
  network at every receiver, with the driver's Liberty resistance holding it and every aggressor ramping at its
  fastest slew at once. Receivers' margins come from ngspice DC and pulse sweeps of every receiving cell and pin
  over the four model skews (``scripts/receiver_margins.py``, 1,480 decks, 29 minutes), reduced by 35 mV of supply
  and 25.3 mV of mismatch (three standard deviations from 200 Monte Carlo samples). Held, clock and crossing
  nets keep 0.8 of the reduced margin, data nets the whole of it with timing windows where every aggressor is
  launched by the capturing clock. The worst three victims of each class are simulated again with the driver's
  transistors, and the script must not err low.
- Delay bound (``scripts/xtalk_delay.tcl``). Sign-off's netlist, extraction and constraints in every mode, with
  the parasitics read for late timing at coupling factor 2 and for early timing at 0, so that the capture clock
  gets the opposite factor of the data. The timer takes any factor other than zero as one unless the coupling is
  kept (``-keep_capacitive_coupling``), which the first runs showed.
- View check (``scripts/check_liberty_views.py``). A one-instance top with each of the five Liberty views and its
  mode's hand-off SDC, port by port against flat timing of the layout at the same corner and mode.

Results on L12-c, L13-a and L13-b
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - L12-c (release 1.2)
     - L13-a (first ECO layout)
     - L13-b (release 1.3)
     - Bar
   * - Delay bound, setup, func and bist (slow, 2/0)
     - -0.369 ns, 1 endpoint
     - +0.322 ns
     - +0.366 ns
     - 0
   * - Delay bound, hold, every mode (fast, 0/2)
     - -0.028 ns, 2 endpoints
     - +0.004 ns
     - +0.004 ns
     - 0
   * - Delay bound, setup at 3/0 (listed)
     - -2.482 ns, 65 endpoints
     - -0.350 ns, 10 endpoints
     - -0.343 ns, 10 endpoints
     - listed
   * - Glitch, class A (resets)
     - 0 of 1,293 nets fail
     - 0 of 1,293
     - 0 of 1,293
     - 0.8 of reduced margin
   * - Glitch, class B (held nets)
     - 4 of 4,679
     - 1 of 4,677
     - 1 of 4,677 by the estimate, 0 at circuit level
     - 0.8 of reduced margin
   * - Glitch, class C (clocks)
     - 0 of 2,264
     - 0 of 2,264
     - 0 of 2,264
     - 0.8 of reduced margin
   * - Glitch, class E (crossings)
     - 4 of 512
     - 0 of 512
     - 0 of 512
     - 0.8 of reduced margin
   * - Glitch, class D (data)
     - 343 of 40,998
     - 299 of 41,005
     - 288 of 41,025 by the estimate, 0 at circuit level
     - reduced margin, then windows
   * - Sign-off setup / hold
     - +0.596 / +0.077 ns
     - +0.643 / +0.077 ns
     - +0.662 / +0.077 ns
     - 0

The L12-c and L13-a glitch figures in the table are the estimate's, from the check as committed at 4670989. The check at 1088ae4
simulates every net whose estimate misses with its driver's transistors (specification, Circuit-level judgement),
and on L13-a 290 of those 300 nets pass there: the held net ``u_engine0.bus_en`` (0.378 V against 0.388 V) and
289 data nets. Ten data nets still miss, seven of them with an aggressor on the other clock, so that no timing
window applies:

.. code-block:: text

   net                      corner  estimate V  simulated V  bar V  reason
   u_ring.u_node2._066_     slow    0.563       0.436        0.362  aggressor on core_clk
   u_ring.u_node2._084_     slow    0.478       0.398        0.362  aggressor on core_clk
   u_engine2._0121_         slow    0.471       0.393        0.363  aggressor on ring_clk
   u_engine3._0605_         slow    0.470       0.373        0.362  window outside
   u_engine3.u_hunt._2111_  slow    0.465       0.369        0.356  window outside
   u_engine1.u_ctrl._0436_  slow    0.452       0.365        0.352  aggressor on ring_clk
   u_engine3.u_hunt._0898_  slow    0.451       0.363        0.358  window outside
   u_engine1.u_sig._0345_   slow    0.431       0.368        0.362  aggressor on ring_clk
   u_engine1.bus_addr[9]    slow    0.428       0.367        0.358  aggressor on ring_clk
   net10083                 fast    0.570       0.489        0.485  aggressor on ring_clk

On L13-a they stood in ``signoff/pending``, so ``make release`` refused the release; L13-b fixes them (section
Inverter pairs below). The
engine 0 reset root net that the router's estimate had put at 0.66 of the supply peaks at 0.117 V against a bar
of 0.438 V (fast corner), 0.21 of its reduced margin. The worst class A victim reaches 0.83 of its bar.

.. code-block:: text

   PASS noise_class_A 0.83 1.00 worst net13014 at u_engine3.u_reset_sync.sync$_DFF_PN0_/D (func, slow, held 1)
   FAIL noise_class_B 1.11 1.00 worst u_engine0.bus_en at rebuffer6576/A (bist, fast, held 1): 0.433 V against 0.388 V
   PASS noise_class_C 0.53 1.00 worst clknet_0_u_engine3_u_hunt_g_slot_5__u_slot__003_ (func, slow, held 1)
   PASS noise_class_E 0.92 1.00 worst u_ring._009_ at u_ring.u_node1._196_/B1 (func, slow, held 1)
   FAIL noise_class_D 1.73 1.00 worst u_engine0._0638_ at u_engine0.u_ctrl._1316_/A2 (func, slow, held 1): 0.609 V against 0.352 V
   PASS noise_confirmation 0.961 1.05 largest ratio of the transistor-level peak to the network figure over 15 victims

The release 1.2 ECO's 253 nets (T1) were found by comparing the routing of L11-j and L12-c. As victims, 4 of
them fail on L12-c, all data nets (worst ``_055_`` at 1.15 of its reduced margin). As aggressors they couple to
2,444 victims, of which 52 fail, and only one takes most of its coupling from them (``u_ring.u_node2._074_``).

The ECO
-------

``flow/xtalk_eco.tcl`` plans from the reports and stops where the netlist differs from its plan:

- Setup miss in engine 1. The nand2_1 to o21ai_1 chain into ``f_sig_bits[7]`` crosses the hunt macro row twice
  round its west end, about 300 um each, driven by weak gates and switching against each other side by side.
  Each crossing gets a spare inverter pair, one at each end of the row gap, and its wires double spacing.
- Hold misses. Three macro data and address pins cleared hold by less than the coupling moves the capture clock.
  A spare mux2_1 with its select and second input on their tie-low nets serves as a buffer in front of each.
- Two reset synchronizers' first stages took their D from tie-high cells 1,802 um and 708 um away. Each now uses
  a tie-high 46 um and 94 um away.
- Double spacing on every failing class B and E net, the eight weak long nets of the 3/0 run in engine 0's hunt,
  and the worst 70 class D nets.

.. code-block:: text

   8 held and crossing nets and 70 of 343 data nets taken
   96 nets spaced, 0 of them by a rule of their own, 351 nets listed by the glitch check
     u_engine0.u_crc_mf._0193_ keeps its route, which reaches the frozen top layers
   7 spare gates, 104 nets with changed pins or a new rule

On L13-a no cell was added, removed, moved or resized, and the router rerouted 424 nets against the bound of 520
set before the first routed run. The first plan spaced all 351 listed nets, and the router then moved about four neighbours
for each, 1,589 in all, past the bound, so the plan was cut to the worst 70 data nets. Of those 70, 56 pass on
L13-a. A second round with a spare repeater in the middle of ``u_engine0.bus_en``'s 970 um run routed clean but
was not signed off in this release, so it is not in the script.

The whole sign-off run of the release 1.3 configuration with ``--record`` on L13-a at 4670989 (37 minutes, bench,
gate simulation, mutants and faults included) ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 406 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 151 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrigal_frm_xtalk: 32 passed; not applicable: levels, record

Its figures: setup +0.643 ns (func and bist, slow), hold +0.077 ns (every mode, fast), 76.49 mW, 0 DRC markers on
the main rules, LVS 12 of 12, and the ECO goals met (no cell added, removed, moved or resized, 424 nets rerouted
against 520).

``make xtalk-tests-scripts`` and ``make xtalk-handoff-reports`` on L13-a with that run (at ca8433f, 29 minutes)
ended without error: every own check passes (clock insertion 2.188 ns and skew 0.279 ns, macro offset +0.061 ns,
trunk 0.40 um, EM 19.2% and 17.8% of the LEF limit, 8 chains of 1,095, reset 0 of 14, utilization 51.76%, spare
reach at least 91.0%, hand-off SDC within 7.3 ps, every Liberty view within 0.034 ns of flat timing), the delay
bound passes in every mode, and the glitch check's one miss is printed as open:

.. code-block:: text

   PASS xtalk_setup_func 0.3223 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.643014 ns
   PASS xtalk_hold_func 0.0043 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.076773 ns
   INFO xtalk_setup_func_wide -0.3498 0 signoff parasitics, factors 3/0, 10 failing endpoints, TNS -1.6618 ns
   INFO xtalk_setup_func_noise -3.5989 0 noise parasitics, factors 2/0, 1130 failing endpoints, TNS -710.7325 ns
   INFO xtalk_hold_func_noise -0.1249 0 noise parasitics, factors 2/0, 156 failing endpoints, TNS -6.2102 ns
   FAIL noise_class_D 1.21 1.00 worst u_ring.u_node2._066_ at u_ring.u_node2._233_/A (func, slow, held 1, circuit level): 0.436 V against 0.362 V
   PASS noise_circuit 0 0 circuit-level decks that gave no peak, of 558 run
   OPEN noise_class_D listed in signoff/pending

The two listed runs are far more pessimistic than the bound: the 3/0 run doubles the opposing aggressors'
effect once more, and the noise-extraction run doubles a coupling that is itself an upper bound, with slews of
up to 4.9 ns on its worst paths. Their misses were not judged path by path.

Inverter pairs (L13-b)
----------------------

The ten nets that failed on L13-a are long (180 to 770 um from driver to farthest load) and held by cells of
drive 1 (``a221oi_1``, ``a21oi_1``, ``nor3_1``, ``inv_1`` and two ``sdfrbpq_1`` outputs); on most of them the worst
aggressor was already a track away, where the noise extraction's bound leaves 40 to 50% of the minimum-gap coupling
however wide the gap. Spacing could not close misses of up to 20%, so each gets a stronger driver in metal: two
spare ``sg13g2_inv_2`` at the free spares nearest its driver (2 to 90 um away), the first fed by the old net, the
second driving every load beyond 50 um of the driver. The list comes from L13-a's report
(``make xtalk-repeated-nets``, ``eco/crosstalk/repeated_nets.txt``), and the same ECO stage now ends with setup and
hold through each pair (2.34 ns and 0.16 ns at worst, flow extraction):

.. code-block:: text

   nets repeated near their driver
     net10083 from rebuffer10083/Y (sg13g2_inv_1), 0.489 V against 0.485 V, 4 of 5 loads beyond 50.0 um
     u_ring.u_node2._066_ from u_ring.u_node2._232_/Y (sg13g2_a221oi_1), 0.436 V against 0.362 V, 1 of 1 loads beyond 50.0 um
     ...
   27 spare gates, 144 nets with changed pins or a new rule

The glitch check on L13-b (``make xtalk-tests-scripts``, 34 s for the thirty nets alone) puts the ten old nets,
now short, at 0.12 to 0.51 of their bars by the estimate, and the ten nets that the pairs drive at 0.26 to 1.16;
the three above 1 pass at circuit level, the closest by 1 mV:

.. code-block:: text

   net              mode  corner  held  driver              worst receiver                  estimate V  simulated V  bar V
   xtalk_repeat_9   func  fast    1     sg13g2_inv_2 (A=0)  rebuffer7042/A                  0.553       0.484        0.485
   xtalk_repeat_5   func  fast    1     sg13g2_inv_2 (A=0)  rebuffer9036/A                  0.512       0.390        0.485
   xtalk_repeat_4   func  slow    1     sg13g2_inv_2 (A=0)  u_engine2.u_ctx_pipe._0644_/B1  0.375       0.293        0.363

``xtalk_repeat_9`` takes over engine 1's ``u_sig._0345_``, 771 um to its farthest load: the pair at the driver
leaves most of the run to one ``inv_2``, and a pair half way would have kept more margin. It passes the bar,
which already holds the supply allowance and three standard deviations of mismatch, and it is listed here as the
thinnest margin of the release.

The whole sign-off run of the release 1.3 configuration with ``--record`` on L13-b at 52473ba (22 min 43 s)
ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 277 s
   PASS  lvs          12 of 12 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 86 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrigal_frm_xtalk: 32 passed; not applicable: levels, record

Its figures: setup +0.662 ns (func and bist, slow), hold +0.077 ns (every mode, fast), 76.494 mW, 0 DRC markers
on the main rules, LVS 12 of 12, and the ECO goals met: no cell added, removed, moved or resized, and 475 nets
rerouted against the bound of 520 that was set before L13-a's first routed run.

``make xtalk-tests-scripts`` and ``make xtalk-handoff-reports`` on L13-b with that run (at 054b653, 190 items,
none failed): clock insertion 2.178 ns and skew 0.268 ns, macro offset +0.053 ns, trunk 0.40 um, EM 19.2% and
17.8% of the LEF limit, 8 chains of 1,095, reset 0 of 14, utilization 51.76%, spare reach at least 91.0%
(engine 0's control unit; engine 3's 91.6%), hand-off SDC within 6.9 ps, every Liberty view within 0.034 ns of
flat timing, IR drop 3.61 mV (VDD) and 3.87 mV (VSS) at peak, and:

.. code-block:: text

   PASS noise_class_A 0.83 1.00 worst net13014 at u_engine3.u_reset_sync.sync$_DFF_PN0_/D (func, slow, held 1): 0.315 V against 0.377 V
   PASS noise_class_B 0.99 1.00 worst u_engine0.bus_en at rebuffer6576/A (bist, fast, held 1, circuit level): 0.384 V against 0.388 V
   PASS noise_class_C 0.53 1.00 worst clknet_0_u_engine3_u_hunt_g_slot_5__u_slot__003_ (func, slow, held 1): 0.179 V against 0.339 V
   PASS noise_class_E 0.92 1.00 worst u_ring._009_ at u_ring.u_node1._196_/B1 (func, slow, held 1): 0.266 V against 0.290 V
   PASS noise_class_D 1.73 1.00 worst u_engine0._0638_ at u_engine0.u_ctrl._1316_/A2 (func, slow, held 1): 0.609 V against 0.352 V; 0 of 41025 nets fail in some mode; 288 miss by the estimate, 288 simulated at circuit level
   PASS noise_circuit 0 0 circuit-level decks that gave no peak, of 520 run (2 of them with Gear integration after the trapezoidal rule stalled)
   PASS xtalk_setup_func 0.3658 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.662326 ns
   PASS xtalk_hold_func 0.0044 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.076604 ns
   INFO xtalk_setup_func_wide -0.3434 0 signoff parasitics, factors 3/0, 10 failing endpoints, TNS -1.6551 ns
   PASS liberty_views 0.0341 0.075 worst against its tolerance: shift_slow inputs_hold ingress1_valid, over 5 views

The class D figure of 1.73 is the estimate of a net that passes at circuit level; the verdict counts the
simulated peaks. The estimate's 288 misses were all simulated with their drivers' transistors.

Views against the layout
------------------------

On L12-c every port's slack through each view agreed with flat timing within 0.034 ns, against the tolerance of
0.075 ns at inputs and 0.025 ns at outputs that the integration notes derive, after one fix. The ports bounded by
``set_max_delay -ignore_clock_latency`` (both resets, and the four scan_out bits of ring_clk chains in func) had
been up to 1.82 ns optimistic in the views, because a timing model's arc has the block's clock latency taken off.
``scripts/handoff_liberty.tcl`` now moves those arcs by the latency that the bound ignores, and the committed views
of releases 1.1, 1.2 and 1.3 were written again.

The kit's full DRC deck
-----------------------

``signoff run signoff/mrigal_frm_drc.toml --only drc`` on L12-c, with the extra rules on (3 h 15 min): the main
rules and five of the six parts of the extra rules gave no marker, among them every metal and via rule. The part
with the front-end rules (wells, active, poly and their fill) runs flat on one core and had not finished when
sign-off's time-out of 180 minutes stopped it, so the check ended in error. Both ECOs change metal and vias only,
so that part reads the same shapes on L11-j, L12-c, L13-a and L13-b. The configuration now allows eight times
the time-outs (``patience = 8``).

The same run on L13-a (started 19:39, 2 h 28 min) passed with no marker from 862 rules:

.. code-block:: text

   "verdict": "PARTIAL",
   "drc": {
    "status": "pass",
    "seconds": 8858.0,
      "text": "0 shapes of the database are missing from the GDS"
      "text": "0 cells differ between the GDS and the database"
      "text": "ran 862 KLayout rules; markers in /var/cache/mrigal_build/signoff/mrigal_frm_drc/drc"
    "black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)",
    "density was not checked"
   "build/flow/results/final_xtalk/6_final.def": "c8329d23fb389eaf67e2982330587d6ae6fc0add01e8d3b756cb805e38ed2954",

(lines of its ``report.json``; the DEF's SHA-256 is L13-a's, whose MD5 is 7e410000). Sign-off's deck leaves
density out, and the macros are the kit's black boxes.

The front-end part took 2 h 15 min of it (19:52 to 22:07), the latch-up part 1 h 50 min.

The run on L13-b, the layout that release 1.3 hands off (``make signoff-drc``, at 52473ba, started 23:00, 2 h
15 min), passed the same way:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mrigal_frm_drc (not signed off): 1 passed; not run: lock, design, bench, ...

   "seconds": 8105.6, "drc_violations": 0, "ran 862 KLayout rules"
   "build/flow/results/final_xtalk/6_final.def": "8fb28954580aaa8d70e9457057fa971ef7193d2aaa621a2ac32390f5c0c68113"

(the DEF's SHA-256 is L13-b's, MD5 372babd8). No marker needed a fix.

Density
-------

Sign-off's deck leaves density out. The kit's density rules (``make density-report``, its ``run_drc.py
--density_only`` on L13-b's GDS, 28 min) fail, because the block has filler and decap cells but no metal or Activ
fill, and the rules are the chip's, judged here over the block alone:

.. code-block:: text

   Activ      Density % = 33.00%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.07%  [Min = 15.00%]
   Metal1     Density % = 31.44%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 17.89%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 21.00%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 24.64%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 32.21%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  6.23%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'AFil.g', 'M4Fil.h', 'M1.j', 'M5.j', 'TM1.c', 'M4.j', 'TM2.c', 'M2Fil.h', 'M3.j', 'M3Fil.h', 'M2.j'}

The window rules M2Fil.h, M3Fil.h and M4Fil.h (25% in any 800 um square) fail in 36, 27 and 18 windows. This is
open: the integration notes had said that the GDS was filled, which was wrong, and now tell the chip team to fill
the block's area and to time the block again with the fill extracted. No fill was drawn in this release, because
fill changes every net's capacitance, and with it timing, the glitch check and the views, which would all have to
run again.

Bench
-----

The three cases of row T2 sit inside the run ``group_write_same_type`` in stretches where it waited idle, so its
length is unchanged (193,315 core cycles). Each has a fault that fails the run, and the whole sign-off run of the
ECO configuration with ``--record`` on L12-c at 4170b9c passed with bench 16 of 16 and faults 4 of 4 (67 minutes
under load from other runs). A probe, an access that ended RESULT_BUSY at its wait limit kept pending until its
poll, survives every run and is listed in the specification's Mutant survivors.

Power integrity
---------------

- EM (S2). The 19.2% worst shape on Metal1 is a stub of a decap cell's VDD pin that the grid solver ties across the
  rail, an artefact; the rail itself carries about 10% of the LEF limit (a diagnostic solve in a scratch copy). The
  other layers' worst shapes feed the context macros from the taps (specification, Worst supply shapes).
- Decap (S3). With idle cells, held nets and the grid, the block holds 18.3% of a cycle's charge within 31 mV
  (engine 1 8.9%), a shortfall in every region that no decap in this outline can close (specification,
  Decoupling).

Clean rebuild of L13-a
----------------------

``make signoff`` in a clean clone of 6359b22 with an empty ``build/`` (started 20:18) rebuilt the three layouts
byte-equal to those judged here (DEF md5 caa6f3ce for L11-j, 020ac6e9 for L12-c and 7e410000 for L13-a), and its
whole sign-off runs of the three configurations ended:

.. code-block:: text

   SIGNOFF PASS mrigal_frm: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mrigal_frm_eco: 33 passed; not applicable: levels
   SIGNOFF PASS mrigal_frm_xtalk: 33 passed; not applicable: levels

The release 1.3 configuration's record check compared the clean run's figures with those of the record run
above (17 of 17). The run then passed every own check on all three layouts and the crosstalk delay bound on
L13-a, and ended with exit 0 after 2 h 6 min, its one failed item printed as open:

.. code-block:: text

   PASS noise_class_B 0.97 1.00 worst u_engine0.bus_en at rebuffer6576/A (bist, fast, held 1, circuit level): 0.378 V against 0.388 V
   FAIL noise_class_D 1.21 1.00 worst u_ring.u_node2._066_ at u_ring.u_node2._233_/A (func, slow, held 1, circuit level): 0.436 V against 0.362 V
   OPEN noise_class_D listed in signoff/pending
   PASS xtalk_setup_func 0.3223 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.643014 ns
   PASS xtalk_hold_func 0.0043 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.076773 ns
   PASS liberty_views 0.0341 0.075 worst against its tolerance: shift_slow inputs_hold ingress1_valid, over 5 views

``make release`` was not run, because it refused the open row.

Release run
-----------

``make release`` in a clean clone of 054b653 with an empty ``build/`` (started 23:36, 2 h 6 min, exit 0) rebuilt
the three layouts byte-equal to those judged here (DEF md5 caa6f3ce for L11-j, 020ac6e9 for L12-c and 372babd8
for L13-b), ran every configuration at sign-off's release bars, and compared each with its record:

.. code-block:: text

   SIGNOFF PASS mrigal_frm: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mrigal_frm_eco: 33 passed; not applicable: levels
   SIGNOFF PASS mrigal_frm_xtalk: 33 passed; not applicable: levels
   PASS  record       17 of 17 items passed, 0 s

It then passed every own check on all three layouts, and on L13-b the glitch check, the delay bound and the view
check, with the figures of the L13-b section above:

.. code-block:: text

   PASS noise_class_B 0.99 1.00 worst u_engine0.bus_en at rebuffer6576/A (bist, fast, held 1, circuit level): 0.384 V against 0.388 V
   PASS noise_class_D 1.73 1.00 worst u_engine0._0638_ at u_engine0.u_ctrl._1316_/A2 (func, slow, held 1): 0.609 V against 0.352 V; 0 of 41025 nets fail in some mode
   PASS noise_circuit 0 0 circuit-level decks that gave no peak, of 520 run (2 of them with Gear integration after the trapezoidal rule stalled)
   PASS xtalk_setup_func 0.3658 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.662326 ns
   PASS xtalk_hold_func 0.0044 0 factors 2/0, 0 failing endpoints, TNS 0.0000 ns, sign-off 0.076604 ns
   PASS liberty_views 0.0341 0.075 worst against its tolerance: shift_slow inputs_hold ingress1_valid, over 5 views

The full DRC deck is not part of ``make release`` (it runs for over two hours on one core); its run on L13-b is in
the section The kit's full DRC deck. Release 1.3 is 054b653 with the document commits after it.

The kit's full deck on L13-a (``signoff run signoff/mrigal_frm_drc.toml --only drc``, started 19:39): the main
rules and five of the six parts of the extra rules gave no marker, as on L12-c (the latch-up part took 1 h 50 min);
the front-end part was still running after 2 h 20 min.

What failed on the way
----------------------

- The first delay-bound runs timed 2 and 3 as 1: without ``-keep_capacitive_coupling`` the timer takes any
  factor other than zero as one. The timer refuses a negative factor, so the 3/-1 run is timed as 3/0.
- The first view check failed on the latency-free bounds above, which was the finding, not a fault of the check.
- The first ECO plan spaced 351 nets and moved 1,589 neighbours, past its bound.
- A whole sign-off run empties its folder, and the checks that read it refused while it ran, as they must.
- On the first check of L13-b, two of 520 circuit-level decks stopped at their last time point with "Timestep
  too small", and the check failed as it must (a deck that gives no peak). Such a deck now runs once more with
  Gear integration; the first of them then gave its peak within 5 uV of the stalled run's own measure.
- L13-a's spacing left ten data nets failing at circuit level, because the noise extraction's bound keeps 40 to
  50% of the coupling at any wider gap; the inverter pairs of L13-b fixed them.

Not checked
-----------

- Glitches that propagate through several stages are not added up. Each receiver is judged at its DC margin,
  below which a cell attenuates a glitch.
- The macros' inputs are judged at their first stage only, and the macro fast corner is simulated at -40 C
  against its Liberty's -55 C.
- Inductive coupling, and supply noise beyond the 35 mV allowance.
- Scan capture (scan_en at 0 on the tester clock) is not a mode of the glitch check.
- Data nets that the estimate passes by their timing window are not simulated at circuit level, and the window
  then rests on the estimate's decay.
- The misses of the delay bound's 3/0 and noise-extraction runs are listed, not judged path by path.
- The thinnest glitch margin, ``xtalk_repeat_9`` at 0.484 V against 0.485 V, rests on the circuit simulator's
  peak at the fast corner; no finer model (for example the macros' or a chip's receivers) was run on it.
