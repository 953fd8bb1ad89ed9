Runs
====

One row per layout run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the
clock uncertainties, in ``func`` unless noted. Placement figures use wire parasitics estimated from placement and
ideal clocks, measured by ``scripts/placed_timing.tcl``; routed figures the router's extraction at nominal RC
(``scripts/routed_timing.tcl``), with hold given at the slow and fast corners. Utilization counts macros and
placed standard cells over the core. The routing runs 1 to 9 are in the routing record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / utilization
     - Record
   * - place-16
     - none (RTL before the first commit, 16 slots)
     - placement
     - +0.50
     - 0
     - not measured
     - 0 (trial global route)
     - not run
     - 41,311 / 50.5%
     - `first placement <placement.rst>`__
   * - place-8
     - none (RTL of 4f1d4ac before it was committed)
     - placement
     - +0.93
     - 0
     - -0.40 (before the tree)
     - not run
     - not run
     - 35,934 / 50.5%
     - `first placement <placement.rst>`__
   * - ci1-a
     - af36672
     - placement
     - -2.06 (recovery)
     - -24.5
     - -0.44
     - not run
     - not run
     - 35,796 / 50.5%
     - `reset and scan budgets <placement.rst>`__
   * - ci1-b
     - 2e91a9e
     - placement
     - -2.35 (scan ports)
     - -24.4
     - -0.52
     - not run
     - not run
     - 35,822 / 50.5%
     - `reset and scan budgets <placement.rst>`__
   * - ci1-c
     - 2e91a9e database, constraints of 4fba0b0
     - placement
     - +1.19
     - 0
     - -0.52 (before the tree)
     - not run
     - not run
     - 35,822 / 50.5%
     - `reset and scan budgets <placement.rst>`__
   * - layout-10
     - 31778d2 (hooks before commit)
     - hand-off, ECO
     - +0.84
     - 0
     - +0.21 / +0.09
     - 0
     - 0
     - 51.43%
     - `clock tree and routing <routing.rst>`__
   * - layout-11
     - c1bd890
     - hand-off, ECO
     - +0.84
     - 0
     - +0.21 / +0.09
     - 0
     - 0
     - 47,202 cells / 51.43%
     - `clock tree and routing <routing.rst>`__, `sign-off <signoff.rst>`__
   * - D1
     - 00ee06b (layout scripts), RTL of f1d6003
     - hand-off, ECO; whole sign-off run (record failed only)
     - +0.744 (sign-off)
     - 0
     - +0.045 (sign-off, shift, fast)
     - 0
     - 0 (main rules)
     - 47,513 cells / 51.48%
     - `peak load on D1 <peak_load_d1.rst>`__, `closure <closure.rst>`__
   * - P1-a
     - b245e02 (clean clone)
     - clock tree: stopped (ODB-1200)
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - `closure <closure.rst>`__
   * - P1-b
     - b245e02 with the layout scripts of 23764bc
     - hand-off, ECO; hand-off views
     - +0.932 (nominal RC)
     - 0
     - +0.094 (fast, nominal RC)
     - 0
     - not run
     - not measured
     - `closure <closure.rst>`__
   * - R1
     - f595ad8 (clean clone)
     - hand-off, views; whole sign-off run with record (crossings failed, then mended in the configuration)
     - +0.693 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 48,152 cells / 51.76%
     - `sign-off <signoff.rst>`__, `closure <closure.rst>`__
   * - release 1.0
     - layout of 697762b, sign-off at 08c6fff (clean clone, empty build)
     - ``make release``: layout, views, whole sign-off run at the release bars (SIGNOFF PASS), own checks, reports
     - +0.693 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 48,152 cells / 51.76%
     - `sign-off <signoff.rst>`__
   * - L11-a
     - working tree after c1467e4
     - routing; fill stopped (DPL-0033, decap off the site grid)
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured
     - `release 1.1 <release_1_1.rst>`__
   * - L11-b
     - working tree after c1467e4
     - hand-off, ECO
     - +0.562 (nominal RC)
     - 0
     - +0.057 (fast, nominal RC)
     - 0
     - not run
     - 51.87%
     - `release 1.1 <release_1_1.rst>`__
   * - L11-c
     - working tree after c1467e4
     - hand-off, ECO
     - +0.282 (nominal RC)
     - 0
     - +0.076 (fast, nominal RC)
     - 0
     - not run
     - 51.69%
     - `release 1.1 <release_1_1.rst>`__
   * - L11-d
     - working tree after c1467e4
     - hand-off, ECO; sign-off --only slack and others
     - +0.319 (nominal RC)
     - 0
     - +0.095 (fast, nominal RC)
     - 0
     - not run
     - 51.71%
     - `release 1.1 <release_1_1.rst>`__
   * - L11-e
     - working tree after c1467e4
     - hand-off, ECO
     - +1.081 (nominal RC)
     - 0
     - +0.089 (fast, nominal RC)
     - 0
     - not run
     - not measured
     - `release 1.1 <release_1_1.rst>`__
   * - L11-f
     - working tree after c1467e4
     - routing; dropped (group span of 300 um)
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured
     - `release 1.1 <release_1_1.rst>`__
   * - L11-g
     - working tree after c1467e4
     - hand-off, ECO
     - +0.500 (nominal RC)
     - 0
     - +0.092 (fast, nominal RC)
     - 0
     - not run
     - 51.67%
     - `release 1.1 <release_1_1.rst>`__
   * - L11-h
     - b397781
     - hand-off, views, whole sign-off run with record (SIGNOFF PASS); own clock check failed (macro offset)
     - +0.596 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,184 cells / 51.75%
     - `release 1.1 <release_1_1.rst>`__
   * - L11-i
     - working tree after 22a8711 (macro clock trim in the first ECO round)
     - ECO, own clock check
     - +0.896 (nominal RC)
     - 0
     - +0.090 (fast, nominal RC)
     - 0
     - not run
     - not measured
     - `release 1.1 <release_1_1.rst>`__
   * - L11-j
     - ddea905
     - ECO, views, whole sign-off run with record (SIGNOFF PASS), own checks all pass; the release layout
     - +0.596 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%
     - `release 1.1 <release_1_1.rst>`__
   * - release 1.1
     - c014a0d (clean clone, empty build; layout byte-equal to L11-j)
     - ``make release``: layout, views, whole sign-off run at the release bars (SIGNOFF PASS), own checks, reports
     - +0.596 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%
     - `release 1.1 <release_1_1.rst>`__
   * - L12-a
     - 33b1fa6 (first spare-cell ECO on L11-j)
     - ECO stage; sign-off logic, timing and layout groups: electrical failed (operation decode at fanout 10)
     - +0.896 (nominal RC)
     - 0
     - +0.090 (fast, nominal RC)
     - 0
     - not run
     - 46,264 cells / 51.76%, 80 spare gates used
     - `release 1.2 <release_1_2.rst>`__
   * - L12-b
     - 35f20e3 (select of its own)
     - ECO stage; sign-off logic, timing and layout groups pass; own spare check failed (88.2% in engine 3's
       control unit)
     - +0.896 (nominal RC)
     - 0
     - +0.090 (fast, nominal RC)
     - 0
     - not run
     - 46,264 cells / 51.76%, 84 spare gates used
     - `release 1.2 <release_1_2.rst>`__
   * - L12-c
     - 5185d14 (spares chosen by reach; b6fb709 rebuilds it byte-equal)
     - ECO stage, views, whole sign-off run of the ECO configuration with record (SIGNOFF PASS), own checks all
       pass; the release 1.2 layout
     - +0.596 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 84 spare gates used
     - `release 1.2 <release_1_2.rst>`__
   * - release 1.2
     - 5b8c64c (clean clone, empty build; layouts byte-equal to L11-j and L12-c)
     - ``make release``: both layouts, views, whole sign-off runs of both configurations at the release bars
       (SIGNOFF PASS, frozen 10 of 10, record 17 of 17), own checks on both layouts, reports
     - +0.596 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 84 spare gates used
     - `release 1.2 <release_1_2.rst>`__
   * - L13-a
     - 4670989 (release 1.3's metal-only crosstalk ECO on L12-c)
     - ECO stage, views, whole sign-off run of its configuration with record (SIGNOFF PASS), own checks, delay
       bound (pass), glitch check (10 data nets miss at circuit level, open)
     - +0.643 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 91 spare gates used
     - `release 1.3 <release_1_3.rst>`__
   * - L13-b
     - 80983b1 (L13-a's ECO with a spare inverter pair driving each of its ten failing data nets)
     - ECO stage, views, whole sign-off run of its configuration with record at 52473ba (SIGNOFF PASS, 22 min
       43 s), own checks all pass (190 items), delay bound (pass), glitch check (every class passes); the
       release 1.3 layout
     - +0.662 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 111 spare gates used
     - `release 1.3 <release_1_3.rst>`__
   * - release 1.3
     - 054b653 (clean clone, empty build; layouts byte-equal to L11-j, L12-c and L13-b)
     - ``make release``: three layouts, views, whole sign-off runs of three configurations at the release bars
       (SIGNOFF PASS, record 17 of 17 each), own checks on every layout, glitch check, delay bound and view check
       on L13-b, reports (2 h 6 min); ``make signoff-drc`` on L13-b: 0 markers from 862 rules
     - +0.662 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 46,264 cells / 51.76%, 111 spare gates used
     - `release 1.3 <release_1_3.rst>`__
   * - L14-a (first)
     - a811ce9 (release 1.4's fill of L13-b, kept nets 2.0 and 1.0 um, no wide keep-out)
     - fill stage, sign-off's extraction of the DEF with fill (equal to L13-b's), whole sign-off run (every check
       but record passes), bridge bound (6 of 328 nets over their bar)
     - +0.662 (sign-off, no fill)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules); kit's density: TM2.c alone
     - 46,264 cells / 51.76%
     - `release 1.4 <release_1_4.rst>`__
   * - L14-a
     - 296568b (wide keep-outs for the 151 nets within a fifth of their glitch bar, fill-to-fill spacing enforced)
     - fill stage, views, whole sign-off run of its configuration with record (SIGNOFF PASS, 31 min 25 s), own
       checks with the fill model (all pass but the delay bound's hold, -0.001 ns at one endpoint, listed), kit's
       full deck with density (7 of 9 parts ended with TM2.c alone)
     - +0.602 (fill model; +0.662 sign-off)
     - 0
     - +0.083 (fill model, fast)
     - 0
     - 0 (main rules); extra rules partly run
     - 46,264 cells / 51.76%, 863,838 fill tiles
     - `release 1.4 <release_1_4.rst>`__
   * - L14-b
     - f06f47b (L14-a's fill with a 5.0 um keep-out round the 40 macro clock nets); views at 8e84d1d
     - fill stage (862,359 tiles, 6 min 24 s; repeats exactly at 4 processes), whole sign-off run of its
       configuration with record at 8e84d1d (SIGNOFF PASS, 30 min 18 s), own checks with the fill model (192 pass,
       0 fail; delay bound hold +0.0029 ns every mode), kit's density rules (TM2.c alone, 10 min 38 s); the
       release 1.4 layout
     - +0.602 (fill model; +0.662 sign-off)
     - 0
     - +0.083 (fill model, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,359 fill tiles
     - `release 1.4 <release_1_4.rst>`__
   * - release 1.4
     - fab729c (clean clone, empty build; layouts byte-equal to L11-j, L12-c, L13-b and L14-b)
     - ``make release``: four layouts, views, whole sign-off runs of four configurations at the release bars
       (SIGNOFF PASS, record 17 of 17 each), own checks on every layout (850 pass, 0 fail), glitch check, delay
       bound, bridge bound and view check on L14-b with the fill model (2 h 59 min); ``make signoff-drc`` on
       L14-b: 862 main and extra rules and 9 density rules, TM2.c alone (the chip's), 2 h 5 min
     - +0.602 (fill model; +0.662 sign-off)
     - 0
     - +0.083 (fill model, fast)
     - 0
     - 0 (main and extra rules); density: TM2.c alone
     - 46,264 cells / 51.76%, 862,359 fill tiles
     - `release 1.4 <release_1_4.rst>`__
   * - L15-a (first)
     - faac014 and 82de018 (release 1.5's ECO on L13-b's database: each engine's ``f_sig_primed`` D moved
       straight to ``frame_ctx[1]``; refilled)
     - ECO stage (8 nets, 23 s), fill, views, two whole sign-off runs with record (the first failed frozen on an
       unused fill exception; the second SIGNOFF PASS, 9 nets rerouted), own checks: the glitch check without
       fill failed ``u_engine2._0652_`` and ``u_engine3._0652_`` at circuit level (0.377 V against 0.342 V)
     - +0.652 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,273 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-b
     - c20c94c (the connection through two spare inverters an engine)
     - ECO stage (24 nets, 8 spare inverters), fill (862,247 tiles), views, whole sign-off run with record
       (SIGNOFF PASS, 30 min 5 s, 25 nets rerouted), own checks: the glitch check without fill failed
       ``xtalk_repeat_9`` at circuit level by 1 mV (0.486 V against 0.485 V), 1% of its coupling from an ECO net
     - +0.641 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,247 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-c
     - 3c5bede (the eight new nets at double spacing); record run at a269302
     - ECO stage, fill (862,214 tiles), views, whole sign-off run with record at 3c5bede (every check passed but
       the goal nets_rerouted, 60 against 32, raised to 75), again at a269302 (SIGNOFF PASS, 28 min 13 s), own checks without
       fill and with the fill model (210 pass; 4 fail: spare reach of four units, 88.7% at worst)
     - +0.613 (fill model; +0.672 sign-off)
     - 0
     - +0.084 (fill model, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,214 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-d
     - 6b765cf (spares chosen in pairs by the units' reach; the other nets held while 21 are routed); record run
       at 569bb1f
     - ECO stage (21 nets, 15 s), fill (862,216 tiles), views, whole sign-off run with record (SIGNOFF PASS, 54 min
       54 s, 22 nets rerouted against 32), spare check (every unit, 91.0% at worst); the glitch check without fill
       failed ``u_engine0.bus_en`` at circuit level (0.388 V against 0.388 V), which a new net ran beside; the
       rest of the own checks were stopped
     - +0.683 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,216 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-e
     - 72b9d15 (L15-d with the new wires 5 um from the nine nets nearest their glitch bar); record run at 34fb1cf
     - ECO stage, fill (862,196 tiles), views, whole sign-off run with record (SIGNOFF PASS, 60 min 14 s, 22 nets
       rerouted against 32); ``make release`` in a clean clone of 040bf69 (L15-e rebuilt, SIGNOFF PASS at the
       release bars, own checks 213 pass and 1 fail: the bridge bound of floating fill on
       ``u_engine2.u_crc_mf._0190_``, 1.031 of the bar, 92 min); the kit's full deck started and stopped
     - +0.6225 (fill model; +0.682 sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 46,264 cells / 51.76%, 862,196 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-f
     - 8f4f12f (L15-e's routing, filled with release 1.5's own kept nets); views at 1eb8ce7
     - fill (860,635 tiles), views, ``make release`` in a clean clone of 1eb8ce7: sign-off's frozen check failed
       on one TopMetal1 fill tile; stopped
     - not timed
     - 0
     - not timed
     - 0
     - not run
     - 46,264 cells / 51.76%, 860,635 fill tiles
     - `release 1.5 <release_1_5.rst>`__
   * - L15-g
     - f3b1175 (L15-f with TopMetal1's keep-outs as release 1.4's); views at e8f084a
     - fill (860,644 tiles), views, frozen check alone, ``make release`` in a clean clone of e8f084a (SIGNOFF PASS at the release bars in 33 min 35 s, own checks 214 pass and 0 fail, 99 min 44 s),
       ``make density-report`` (TM2.c alone), ``make signoff-drc``: main and extra rules with no marker, density TM2.c alone (2 h 34 min); the release 1.5 layout
     - +0.6225 (fill model; +0.682 sign-off)
     - 0
     - +0.083 (fill model, fast)
     - 0
     - 0 (main and extra rules); density: TM2.c alone
     - 46,264 cells / 51.76%, 860,644 fill tiles
     - `release 1.5 <release_1_5.rst>`__
