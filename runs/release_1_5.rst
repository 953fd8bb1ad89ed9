Release 1.5: signaling changes judged with primed as the byte found it
=======================================================================

Release 1.5 mends one rule of the signaling unit and signs the mended layout off again. A signaling-change event
must be judged with primed as it stands when its timeslot completes (specification, Signaling). Release 1.4 took
primed from the context that the byte leaves behind, so two kinds of DS1 byte were judged wrongly:

- An SF byte that completes timeslot 23 of frame 5 (A bit) or 11 (B bit) and then holds the Ft that drops the
  frame (the second error of the last four F bits) gave one event word with bit 25 set and bit 22 clear, with
  timeslot 23 and the new ABCD in bits 12:8 and 7:4. The signaling RAM took the new value all the same, so no
  later event reported the change.
- A byte that completes the last signaling timeslot of the multiframe and then wraps the frame number, which sets
  primed at the second wrap in MFRAMED, raised a signaling change although primed was still clear at the write.

The cause was one line of ``frm_crc_mf.sv``: ``sig_primed`` was ``next_ctx[1]``, the primed bit of the byte's
result, and ``frm_sig.sv`` gates the event with it. No byte sets or clears primed ahead of a signaling write that
it carries (DS1 primed changes at the wrap to frame 0 and on leaving MFRAMED, E1 primed at the CAS multiframe
wrap, at TS16 of CAS frame 0 and on leaving FRAMED), so primed as it stood before the byte is the value at the
write. The mend (``eco/signaling_primed/rtl.patch``) drives ``sig_primed`` from ``ctx[1]``. A SAT check of that
claim over every 48-bit context and data byte of the mended realignment and CRC units was run in a scratch harness
that the project does not keep.

The layout is a metal-only ECO of release 1.3's routed database, which release 1.4 hands off filled: in each
engine the D pin of the stage F register ``f_sig_primed`` leaves the net of ``frame_next[1]`` and takes the net of
``frame_ctx[1]`` through two spare inverters. No cell is added, removed, moved or resized, and release 1.4's fill
stage fills the result. The release's layout is L15-g: its spares are chosen so that every engine unit keeps its
spare reach, only the 21 nets whose pins change are routed, with every other net held, the new wires keep 5 um
from the nets nearest their glitch bar, and the fill keeps clear of the nets near their bar on this layout and
leaves the frozen TopMetal1 as L14-b has it. Six layouts came before it and each failed a check: L15-a connected
the pin to ``frame_ctx[1]`` directly and failed the glitch check on that net in two engines; L15-b, through the
inverters without spacing, failed it on a neighbour by 1 mV; L15-c, with the new nets at double spacing, made the
router move 36 other nets and took four engine units below their spare reach; L15-d, with the spares chosen by
reach and the other nets held, passed sign-off and the spare check and failed the glitch check on
``u_engine0.bus_en`` by 0.5 mV, which a new net ran beside; L15-e, with the keep-away, failed the bridge bound of
floating fill, since its fill took release 1.4's kept nets; L15-f, with kept nets of its own, changed one TopMetal1
fill tile, which is frozen. L15-g keeps L15-e's routed database. ``signoff/mrigal_frm_primed.toml`` signs the
layout off with the specification's limits, the patched RTL and bench, and a [frozen] table that starts from
L14-b.

.. image:: eco_release_1_5.png
   :width: 100%

L15-e's routed layout, which L15-g keeps, with the eight spare inverters and the two new nets of each engine
highlighted (``scripts/layout_picture.tcl``): both inverters of an engine sit together near the context pipeline's
``sg13g2_nor2b_1``, and the second drives the long net up along the hunt macro's edge to ``f_sig_primed`` below
the signaling macro.

The bench
---------

The model (``tb/frm_model_pkg.sv`` in the patch) walks each byte bit by bit and now takes primed at the signaling
write, where it took primed after the whole byte. The run ``events`` gains a second part after a reset (the bench
keeps its twelve runs, which sign-off allows): one SF and one ESF channel a lane, the SF channel's Ft after frame 5
or 11 inverted as the second error of the last four F bits while A of timeslot 23 (frame 5) or B (frame 11)
changes, at all eight bit positions of a byte over the four lanes, and a changed robbed bit in the byte whose wrap
sets primed (20 SF and 4 ESF cases). The words are checked against the model and, apart from it, word by word.

.. list-table::
   :header-rows: 1

   * - Bench, on a copy built as make builds it
     - Release 1.4's RTL (release 1.2's copy)
     - Release 1.5's RTL
   * - ``events``
     - FAIL: 36 errors in the first part (the model's wrap case), and in the new part 66 word checks fail
       (14 loss-of-frame words without bit 22, 24 wrap-byte words that should not come), with
       ``+error_limit=1000``
     - PASS, Ft after frames 5 and 11 met at phases 0 to 7
   * - the other eleven runs
     - not run with the new model
     - PASS (``make primed-sim``)
   * - fault ``primed_after_byte`` (``next_ctx[1]`` back)
     - not applicable
     - ``events`` fails (sign-off's fault check)

The first error on release 1.4's RTL::

   ERROR cycle 15097: engine 0: event {lof 0 crc 0 align 0 sig 1 chan 0 ts 23 abcd 8/0} delivered but never raised

and in the new part::

   ERROR cycle 38798: engine 1: event {lof 1 crc 0 align 0 sig 1 chan 4 ts 23 abcd 4/0} raised at item 37716 not delivered (next delivered {lof 0 crc 0 align 1 sig 0 chan 4 ts 0 abcd 0/0})

With release 1.4's model on release 1.4's RTL the scoreboard reported nothing and the word-by-word checks alone
failed (52 errors), so the new cases do not rest on the model; this was measured with the cases as a run of their
own, before they became the second part of ``events``. The mended RTL with release 1.4's model fails ten of
the twelve runs: the existing runs already met the wrap case, and ``bypass`` one combined byte, while model and RTL
shared the rule.

The ECO
-------

``flow/primed_eco.tcl`` finds, for each engine, the net of ``frame_ctx[1]`` in the cone of the register's present
D by its function: among the nets up to four gates behind D, the first whose registers are the context
pipeline's bit 1 sources, their selects and the hunt's handover terms (eleven registers), and which gives
``!(r_item & r_owned & found) & current[1]`` over all 2,048 of their assignments. It stops where no net does, where
the old net would lose its last load, or where a net would pass the fanout limit of eight.

L15-a, the first plan, moved the register's D pin to that net. The stage ran in 23 s, the router left no
violation and no antenna, the routed DEF differed from L13-b's in exactly the eight nets, and the moved pins timed
at +5.53 ns setup and +0.56 ns hold at worst (the stage's nominal extraction). The net of ``frame_ctx[1]`` then ran
about 360 um from its ``sg13g2_nor2b_1`` to the register, and the project's glitch check on L15-a without fill
(``make primed-nofill-checks`` on its record run) failed it in engines 2 and 3::

   FAIL noise_class_D 1.10 1.00 worst u_engine2._0652_ at u_engine2.u_crc_mf._1384_/D (func, slow, held 1, circuit level): 0.377 V against 0.342 V; 2 of 41025 nets fail in some mode; 290 miss by the estimate, 290 simulated at circuit level, 288 pass there

   u_engine2._0652_  func,bist  D  2  slow  1  u_engine2.u_crc_mf._1384_/D  0.464  0.377  0.342  no window: aggressor net7980 is launched by ring_clk  net9063 14.6 fF, Metal3 249 um side by side at 0.84 um pitch
   u_engine3._0652_  func,bist  D  2  slow  1  u_engine3.u_crc_mf._1384_/D  0.455  0.371  0.342  no window: aggressor net16821 is launched by ring_clk  net14074 11.5 fF, Metal3 128 um side by side at 0.84 um pitch

The victim was the weak gate's long wire, seen at the gate's own near loads. The same wire also slowed sign-off's
worst setup path, ``u_engine3.u_hunt.r_owned`` to ``u_engine3.f_sig_bits[7]``, which passes through that gate, by
10 ps (+0.662 ns on L13-b, +0.652 ns on L15-a). The project's checks on L15-a printed 188 PASS lines and only
this FAIL: without fill, the rest of the glitch check and the delay bound (+0.3135 ns setup, +0.0044 ns hold);
with the fill model, clock, trunk, EM, scan, reset, utilization, spare reach (91.0% at worst) and the views. The
glitch check, timing and power with the fill model were stopped when the cause was clear, before they ran.

L15-b keeps the net of ``frame_ctx[1]`` short and reaches the register through two spare ``sg13g2_inv_2``: one
near the source drives the long wire, and one near the register drives its D. The spares are chosen as release
1.2's stage chooses them: of the free ones within 20 um of the nearest, the one that leaves the fewest registers
short of their spare reach.

.. code-block:: text

   pool sg13g2_inv_2 1106 free
   engine 0: u_engine0.f_sig_primed$_DFF_PN0_/D from u_engine0._0653_ to u_engine0._0652_ through two spare inverters
     eco_engine0_primed_n       spare_engine0_31_g1, 120.0 um from its target
     eco_engine0_primed         spare_engine0_54_g1, 53.0 um from its target
   engine 1: ...
     eco_engine1_primed_n       spare_engine1_115_g0, 108.0 um from its target
     eco_engine1_primed         spare_engine1_126_g0, 53.0 um from its target
   engine 2: ...
     eco_engine2_primed_n       spare_engine2_43_g0, 66.0 um from its target
     eco_engine2_primed         spare_engine2_53_g1, 65.0 um from its target
   engine 3: ...
     eco_engine3_primed_n       spare_engine3_21_g1, 76.0 um from its target
     eco_engine3_primed         spare_engine3_103_g1, 123.0 um from its target
   24 nets with changed pins

The 24 nets are the two nets and two new ones in each engine and the eight tie nets that give up the spares'
inputs; the routed DEF differs from L13-b's in exactly these. The moved pins timed at +5.87 ns setup and +0.61 ns
hold at worst. The [frozen] bound of rerouted nets, 16 for the first plan, became 32: the 24 nets, the fill and a
quarter more. L15-b passed sign-off (record run at c20c94c, below), and the glitch check without fill then failed
one net of release 1.3's crosstalk ECO, which one of the new nets now passes::

   FAIL noise_class_D 1.00 1.00 worst xtalk_repeat_9 at rebuffer7042/A (func, fast, held 1, circuit level): 0.486 V against 0.485 V; 1 of 41033 nets fail in some mode; 289 miss by the estimate, 289 simulated at circuit level, 288 pass there

The report's section on the nets routed again gives the new nets' share of that net's coupling as 1%; on L13-b
it peaked at 0.484 V. The four ``frame_ctx[1]`` nets, now short, peaked at 0.350 to 0.393 V by the estimate
against a bar of 0.342 V and passed once timing windows were counted (none of the 24 ECO nets failed as a victim),
and the new long nets at 0.226 to 0.351 V against 0.362 V. The rest of L15-b's checks were stopped.

L15-c gives the eight new nets release 1.3's rule ``xtalk_spacing`` (double spacing), as its spaced victims have,
with the same spares and pins. The router kept the spacing but at two places, which it wrote as taper. The moved
pins time at +5.93 ns setup and +0.61 ns hold at worst.

The fill stage of release 1.4, pointed at the ECO's routed layout (``make primed-fill``), drew 862,214 tiles on
L15-c (L15-b 862,247, L15-a 862,273, L14-b 862,359) in 7 min 47 s at 8 processes beside other runs, with the same
keep-outs but for the kept nets' boxes (579,244 against 579,190, since kept nets among the touched ones were routed
again). The tiles that changed follow the new wires on Metal2 to Metal5 (Metal2 142,868 against L14-b's 142,864,
Metal3 126,395 against 126,446, Metal4 120,288 against 120,317, Metal5 163,215 against 163,230). Activ (55,314
against 55,363) and GatPoly (51 against 54) moved as well, because the Activ fill keeps 0.5 um from every instance
of the top cell, the routing's via instances included, and GatPoly fill keeps its spacing from Activ fill.

L15-d
~~~~~

L15-c's spares sat within reach of registers that were at the edge of their own reach, so four units fell
below 90%. L15-d's stage (at 6b765cf) chooses each engine's two inverters as one pair, counting reach as the
project's spare check counts it (centres of the cells' boxes, every spare but the tie cells, a spare free while
its output drives no input): of the pairs that leave every engine unit at 90% or more, the one of least Manhattan
length from the source through both inverters to the register, with the source's own wire, which a
``sg13g2_nor2b_1`` drives, weighted four times. The plan:

.. code-block:: text

   engine 0: source (807.0, 410.0), register (850.0, 773.0)
     eco_engine0_primed_n       spare_engine0_72_g0 at (859.0, 319.0), 142.0 um from its target
     eco_engine0_primed         spare_engine0_72_g1 at (863.0, 319.0), 465.0 um from its target
   engine 1: source (1730.0, 406.0), register (1771.0, 776.0)
     eco_engine1_primed_n       spare_engine1_115_g0 at (1751.0, 319.0), 108.0 um from its target
     eco_engine1_primed         spare_engine1_114_g0 at (1768.0, 319.0), 460.0 um from its target
   engine 2: source (3264.0, 383.0), register (3217.0, 773.0)
     eco_engine2_primed_n       spare_ring_29_g0 at (3236.0, 436.0), 81.0 um from its target
     eco_engine2_primed         spare_ring_29_g1 at (3232.0, 436.0), 351.0 um from its target
   engine 3: source (4418.0, 440.0), register (4418.0, 773.0)
     eco_engine3_primed_n       spare_engine3_21_g1 at (4410.0, 372.0), 76.0 um from its target
     eco_engine3_primed         spare_engine3_21_g0 at (4412.0, 368.0), 410.0 um from its target
   reach after:  u_engine0.u_ctrl 91.0 %, u_engine0.u_ctx_pipe 92.0 %, u_engine3.u_ctrl 91.6 %, others 95.6 % or more
   21 nets with changed pins

Both inverters of an engine now sit together near the source, and the second drives the long net to the
register; the source's wire to the first is 142, 108, 81 and 76 um (L15-c: 120, 108, 66 and 76 um). The two
inverters of a pair share one tie net, so 21 nets change pins: the eight new ones, four sources, four former D
nets and five tie nets. Engine 0's control unit stays at 91.0%, its figure before the ECO; L15-c's stage had
left it there too but took engine 0's context pipeline and signaling unit and engine 3's control and signaling
unit below 90%.

Routing: the nets_rerouted bound went back to 32 in the configuration (7298ae7) before any routing. While the
21 nets are routed, every other net is marked special, so that the router takes its wires as fixed, and each
held net's wire is compared with its state before (length, box and number of entries) once they are released.
A first try copied each held net's wire into special shapes as well; the router then read both, and its closing
check listed 415,807 cut shorts and 1,211 cut spacings among the held nets alone, none on a routed net. Without
the copies the stage ran in 15 s (detailed routing 5 s): no violation, no antenna violation, every held net's
wire unchanged, and the routed DEF differs from L13-b's in exactly the 21 nets. The moved pins time at +6.07 ns setup and +0.55 ns hold
at worst (the stage's nominal extraction). The spare check on the routed DEF passes all 16 units.

The fill stage drew 862,216 tiles on L15-d (L15-c 862,214, L14-b 862,359) in 11 min beside other runs, with
579,157 kept boxes.

L15-e
~~~~~

The project's glitch check without fill on L15-d (``make primed-tests-scripts`` after the record run below)
failed one net:

.. code-block:: text

   FAIL noise_class_B 1.00 1.00 worst u_engine0.bus_en at rebuffer6576/A (bist, fast, held 1, circuit level): 0.388 V against 0.388 V; 1 of 4677 nets fail in some mode; 1 miss by the estimate, 1 simulated at circuit level, 0 pass there

Its report counted 575 victims coupled to an ECO net and this one failing. ``eco_engine1_primed`` ran 28 um
beside a Metal4 jog of ``bus_en`` at 3.4 um (1.0 fF of 75.5 fF of coupling). The check of that net alone
(``scripts/noise_check.py --victims`` in bist at the fast corner) gave 0.388 V with the noise extraction as it
was and 0.381 V (0.98 of the bar) with that one coupling taken out, so the new net was the cause. L15-c's router
had moved neighbours and its new nets ran elsewhere; ``bus_en`` was 0.384 V there.

L15-e's stage (72b9d15) keeps the new wires away from every net within 3% of its bar at circuit level on L15-d:
``u_engine0.bus_en``, ``xtalk_repeat_9`` and seven class D nets (279 wire segments). While the 21 nets are routed,
each of these segments is covered on its own layer by an obstruction 5 um wider on every side; the obstructions
are removed after routing, and the stage stops if a new wire lies within 5 um of such a net on one layer. The
router's closing check lists the held wires under the obstructions (7,056 entries, each naming an obstruction
and held nets only); any other entry stops the stage. On L15-e the nearest same-layer gap is 7.96 um
(``eco_engine1_primed`` and ``xtalk_repeat_9`` on Metal4), the stage's extraction shows no coupling between the
nine nets and the 21, the routed DEF differs from L13-b's in the same 21 nets, and the spares, reach and pins are
L15-d's. The stage ran in under a minute.

L15-f and L15-g
~~~~~~~~~~~~~~~

``make release`` in a clean clone of 040bf69 rebuilt L15-e (DEF md5 65e839b3; L13-b and L14-b byte-equal),
signed it off at the release bars (``SIGNOFF PASS mrigal_frm_primed: 32 passed``) and ran the project's checks,
which failed one, the bridge bound of floating fill:

.. code-block:: text

   net                        peak_V  bar_V  Cc_fF  fill_fF  bound_V  where
   u_engine2.u_crc_mf._0190_  0.315   0.362  70.1   12.933   0.373    func slow circuit level
   FAIL fill_bridge 1.031 1.000 worst u_engine2.u_crc_mf._0190_: 0.373 V bound against 0.362 V (0.315 V without fill, 12.933 fF of fill on 70.1 fF of coupling); 1 of 333 listed nets over their bar

``eco_engine2_primed`` runs beside that net with 12.5 fF and lifts its peak without fill to 0.870 of its bar,
past the fifth at which the specification (Fill, Keep-outs, item 6) asks for the wide keep-out. The fill had
taken its kept nets from L13-b's glitch check, where the net was below that share, so it drew tiles up to the net
on every side. The other 213 checks of that run passed (its figures are in the L15-e column below).

L15-f (8f4f12f) keeps L15-e's routed database and fills it with a list of its own: ``make primed-fill-nets``
writes ``eco/signaling_primed/kept_nets.txt`` from the glitch check of release 1.5's layout before fill, and keeps
every net of release 1.4's list at the wider of its two keep-outs, so that the fill changes only round the four
nets that the new check adds, ``u_engine0._0652_``, ``u_engine2._0652_``, ``u_engine3._0652_`` (the ECO's
sources) and ``u_engine2.u_crc_mf._0190_`` (8,885 nets, 155 wide). The fill drew 860,635 tiles. ``make
release`` at 1eb8ce7 then failed sign-off's frozen check::

   FAIL  frozen       10 of 11 items passed, 386 s
           fail layer/TopMetal1: 1 changes: fill (fill new at 836 399.48)

since the wide keep-out reaches two levels up from the new nets' Metal4 and Metal5 wires, and TopMetal1 is frozen
from L14-b. L15-g (f3b1175) gives the fill stage the frozen layers and release 1.4's list: on TopMetal1 each kept
net keeps release 1.4's keep-out, so its keep-out boxes and its 41,854 tiles equal L14-b's. L15-g has 860,644
tiles (L15-e 862,196; Metal2 to Metal5 differ round the four nets), DEF md5 f53660ba and GDS md5 9ce65af3; sign-off's
frozen check alone (``--only frozen``) passed on it before the release run.

Sign-off
--------

On L15-a, the first whole run of the configuration with ``--record`` (at faac014, 29 min) passed every check but
one::

   FAIL  frozen       11 of 12 items passed, 432 s
           fail listed: 1 frozen.except names that match no change: fill
   SIGNOFF FAIL mrigal_frm_primed (not signed off): 31 passed; failed: frozen; not applicable: levels, record

The [frozen] table had listed the fill as an exception, as release 1.4's does. Here the start is already filled,
and the tiles that changed lie on Metal2 to Metal5, which are not frozen, so the exception matched nothing. It was
taken out (82de018), and the second run on L15-a (28 min 8 s) ended ``SIGNOFF PASS mrigal_frm_primed: 32
passed`` with 9 nets rerouted (the eight and the fill). The glitch check above then failed L15-a.

On L15-b, the whole run with ``--record`` at c20c94c (30 min 5 s) ended ``SIGNOFF PASS mrigal_frm_primed: 32
passed`` with 25 nets rerouted (the 24 and the fill) against 32; the glitch check above then failed it.

On L15-c, the first whole run with ``--record`` (at 3c5bede, 28 min 57 s) passed every check but one goal::

   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 60 (at most 32)

The double spacing of the eight new nets had made the router move neighbours: the routed DEF differs from L13-b's
in 60 nets, the 24 of the plan and 36 others (among them one leaf net of the core clock tree and one of the
scan-enable tree, whose cells stay where they were). The bound was raised to 75, a quarter over the count and
under the 300 that release 1.2's ECO allowed (a269302), and the run again with ``--record`` at a269302 (28 min
13 s, its figures committed in ``runs/signoff.csv`` at 31ebba0)::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       11 of 11 items passed, 392 s
   PASS  lvs          12 of 12 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 84 s
   SIGNOFF PASS mrigal_frm_primed: 32 passed; not applicable: levels, record

On L15-d, the whole run with ``--record`` at 569bb1f (54 min 54 s, beside the kit's full deck and density
rules; its figures committed in ``runs/signoff.csv`` at 5152e74)::

   PASS  bench        16 of 16 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  slack        60 of 60 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  frozen       11 of 11 items passed, 715 s
   PASS  lvs          12 of 12 items passed, 3039 s
   PASS  drc          3 of 3 items passed, 3093 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 180 s
   SIGNOFF PASS mrigal_frm_primed: 32 passed; not applicable: levels, record

with 22 nets rerouted (the 21 and the fill) against the bound of 32.

On L15-e, the whole run with ``--record`` at 34fb1cf (60 min 14 s, beside the kit's full deck on L15-d and the
density rules on L15-e; its figures committed in ``runs/signoff.csv`` at dcc00bd)::

   PASS  bench        16 of 16 items passed, 100 s
   PASS  frozen       11 of 11 items passed, 687 s
   PASS  lvs          12 of 12 items passed, 3281 s
   PASS  drc          3 of 3 items passed, 3368 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 227 s
   SIGNOFF PASS mrigal_frm_primed: 32 passed; not applicable: levels, record

with 22 nets rerouted against 32 again.

On L15-e in ``make release`` at 040bf69 and on L15-g in ``make release`` at e8f084a, the whole run at sign-off's
release bars ended ``SIGNOFF PASS mrigal_frm_primed: 32 passed`` with record 17 of 17 against the figures of
L15-e's record run; on L15-g (33 min 35 s, beside the kit's full deck)::

   PASS  bench        16 of 16 items passed, 55 s
   PASS  frozen       11 of 11 items passed, 401 s
   PASS  lvs          12 of 12 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm_primed: 32 passed; not applicable: lock, levels

with 22 nets rerouted against 32. Sign-off's extraction reads no fill, so its timing, power and IR figures on
L15-g equal L15-e's; the fill model's figures are in the next section.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - L14-b (release 1.4 record)
     - L15-a (second run)
     - L15-b
     - L15-c
     - L15-d
     - L15-e
     - L15-g (release run)
   * - Setup, slow corner, func and bist
     - +0.662 ns
     - +0.652 ns
     - +0.641 ns
     - +0.672 ns (``u_engine3.u_hunt.r_owned`` to ``u_engine3.f_sig_bits[7]``)
     - +0.683 ns
     - +0.682 ns
     - +0.682 ns
   * - Hold, fast corner
     - +0.077 ns
     - +0.077 ns
     - +0.077 ns
     - +0.077 ns (``ingress1_data[0]`` into engine 1's context pipeline)
     - +0.077 ns
     - +0.077 ns
     - +0.077 ns
   * - Power of the workload
     - 76.49 mW
     - 76.49 mW
     - 76.50 mW
     - 76.50 mW
     - 76.49 mW
     - 76.49 mW
     - 76.49 mW
   * - Static IR drop at peak, VDD and VSS
     - 0.335%, 0.358%
     - 0.335%, 0.358%
     - 0.335%, 0.358%
     - 0.335%, 0.358%
     - 0.334%, 0.358%
     - 0.334%, 0.358%
     - 0.3346%, 0.3584%
   * - Equivalence with the synthesized patched RTL
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
     - 8,760 registers, 150 outputs
   * - Frozen; nets rerouted
     - 22 of 22 with the fill excepted; 1 (the fill)
     - 11 of 11; 9 (bound 16)
     - 11 of 11; 25 (bound 32)
     - 11 of 11; 60 (bound 75)
     - 11 of 11; 22 (bound 32)
     - 11 of 11; 22 (bound 32)
     - 11 of 11; 22 (bound 32)
   * - Faults
     - 4 of 4
     - 5 of 5
     - 5 of 5
     - 5 of 5 (``primed_after_byte`` fails ``events``)
     - 5 of 5
     - 5 of 5
     - 5 of 5
   * - LVS; DRC on the main rules
     - 12 of 12; 0
     - 12 of 12; 0
     - 12 of 12; 0
     - 12 of 12; 0
     - 12 of 12 (534,789 instances); 0
     - 12 of 12; 0
     - 12 of 12; 0

The L14-b column is taken from the release 1.4 record. The worst setup path passes through the
``sg13g2_nor2b_1`` that drives ``frame_ctx[1]``: its long wire cost 10 ps on L15-a and its wire to the first spare
inverter 21 ps on L15-b, against L13-b's +0.662 ns; on L15-c the path's neighbours moved and it gained 10 ps.

The project's checks with the fill model
----------------------------------------

``make primed-tests-scripts`` on L15-c, with the parasitics of the first L15-c run at 3c5bede, 32 min 23 s: 210
PASS lines and 4 FAIL lines, the spare reach of four units. On L15-d, with its record run, the glitch check without
fill failed ``u_engine0.bus_en`` (above), and the rest was stopped. On L15-e, in ``make release`` at
040bf69, 213 PASS lines and one FAIL, the bridge bound (above). On L15-g, in ``make release`` at e8f084a,
214 PASS lines and no FAIL.
Against L14-b's figures (release 1.4 record):

.. list-table::
   :header-rows: 1

   * - Check
     - L14-b
     - L15-c
     - L15-e
     - L15-g
   * - Glitch check without fill, classes A, B, C, E
     - (L13-b) 0.83, 0.99, 0.53, 0.92 of the bar
     - every class within its bar
     - 0.83, 0.99, 0.53, 0.92 of the bar (``u_engine0.bus_en`` 0.384 V against 0.388 V; 0.388 V on L15-d)
     - as L15-e (the same routing)
   * - Glitch check without fill, class D
     - (L13-b) 288 estimate misses, all pass at circuit level
     - 286 estimate misses, all pass at circuit level; ``xtalk_repeat_9`` 0.483 V against 0.485 V
     - 293 estimate misses, all pass at circuit level; ``xtalk_repeat_9`` 0.483 V
     - as L15-e
   * - Glitch check with the fill model, classes A, B, C, E
     - 0.81, 0.99, 0.53, 0.91 of the bar
     - 0.81, 0.99, 0.53, 0.91 of the bar (``u_engine0.bus_en`` 0.383 V against 0.388 V)
     - 0.81, 0.99, 0.53, 0.91 of the bar (``u_engine0.bus_en`` 0.383 V)
     - 0.81, 0.99, 0.53, 0.91 of the bar (``u_engine0.bus_en`` 0.383 V)
   * - Glitch check with the fill model, class D
     - 279 estimate misses, all pass at circuit level
     - 277 estimate misses, all pass at circuit level; ``xtalk_repeat_9`` 0.478 V
     - 281 estimate misses, all pass at circuit level
     - 281 estimate misses, all pass at circuit level
   * - Bridge bound of floating fill
     - 0.999 of the bar
     - 0.999 of the bar (``net6496``, 0.361 V against 0.362 V), 0 of 326 nets over
     - 1.031 of the bar: ``u_engine2.u_crc_mf._0190_`` 0.373 V against 0.362 V, 1 of 333 nets over (FAIL)
     - 0.999 of the bar (``net6496``, 0.361 V against 0.362 V; ``u_engine2.u_crc_mf._0190_`` not among the 15 worst), 0 of 333 nets over
   * - Delay bound, fill twice late and none early
     - setup +0.239, hold +0.0029 ns
     - setup +0.233, hold +0.0031 ns (without fill +0.357 and +0.0046 ns)
     - setup +0.260, hold +0.0029 ns (without fill +0.385 and +0.0044 ns)
     - setup +0.260, hold +0.0029 ns (without fill +0.385 and +0.0044 ns)
   * - Setup and hold with the fill model, 12 sessions
     - +0.602, +0.083 ns
     - +0.613, +0.084 ns
     - +0.6225, +0.083 ns
     - +0.6225, +0.083 ns
   * - Clock insertion and skew
     - 2.185, 0.267 ns
     - 2.185, 0.267 ns
     - 2.185, 0.267 ns
     - 2.185, 0.267 ns
   * - Supply EM, worst wire
     - 19.2% of the LEF limit (bar 42%)
     - 19.2% of the LEF limit (bar 42%)
     - 19.2% of the LEF limit (bar 42%)
     - 19.2% of the LEF limit (bar 42%)
   * - Liberty views against flat timing; SDC views
     - 0.034 ns; 6.6 ps
     - 0.034 ns; 6.6 ps
     - 0.034 ns; SDC views not reached in the record-run checks, passed in the release run
     - 0.034 ns; 6.7 ps
   * - Spare reach, worst unit
     - 91.0% (engine 0's control unit)
     - 88.7% (engine 0's signaling unit); engine 0's context pipeline 89.1%, engine 3's control 89.3% and signaling 89.7%, all against 90%
     - 91.0% (engine 0's control unit); engine 0's context pipeline 92.0%, engine 3's control 91.6%
     - 91.0% (engine 0's control unit); engine 0's context pipeline 92.0%, engine 3's control 91.6%

Density and the kit's full deck
-------------------------------

The kit's density rules on L15-g's GDS (``make density-report``, 1,888 s beside the release run and the full
deck), with L15-e's (1,130 s) for comparison:

.. code-block:: text

   L15-g  Activ 37.44  GatPoly 21.07  Metal1 36.12  Metal2 36.24  Metal3 37.60  Metal4 39.55  Metal5 52.72
          TopMetal1 38.09  TopMetal2 0.00 (%)
   L15-e  Activ 37.44  GatPoly 21.07  Metal1 36.14  Metal2 36.27  Metal3 37.61  Metal4 39.56  Metal5 52.72
          TopMetal1 38.09  TopMetal2 0.00 (%)
   Violated rules are : {'TM2.c'}   (both)

L15-a to L15-e equal L14-b's to 0.01% (Metal3 37.62% there); L15-g's wide keep-outs round four nets take
0.01% to 0.03% off Metal1 to Metal4. The kit's 39 windows of 800 um (``scripts/fill_density.py`` at 3
processes), lowest and highest, on L15-g (41 min 22 s, beside other runs); L15-c, L15-d and L15-e gave the same
to 0.01% but where noted:

.. code-block:: text

   Activ       35.17% at (3600.0, 526.78)   39.89% at (1600.0, 400.0)     (L15-c 35.18%)
   GatPoly     18.25% at (1600.0, 0.0)      24.74% at (800.0, 526.78)
   Metal1      34.85% at (2800.0, 400.0)    37.55% at (3200.0, 526.78)    (L15-e 35.02% at (1600.0, 0.0), 37.58%)
   Metal2      28.20% at (3600.0, 0.0)      43.19% at (0.0, 526.78)
   Metal3      29.39% at (3600.0, 0.0)      45.32% at (0.0, 526.78)
   Metal4      32.66% at (3600.0, 0.0)      45.87% at (0.0, 526.78)
   Metal5      47.84% at (2400.0, 400.0)    56.16% at (0.0, 526.78)
   TopMetal1   31.49% at (2800.0, 0.0)      45.37% at (400.0, 526.78)

Every metal window lies within 28.20% to 56.16% on L15-g, as on L14-b; the Metal1 window at (2800, 400), over engine 2,
fell below L15-e's lowest (35.02%) with the wide keep-outs, and the kit's density rules pass on it.

The kit's full deck with its extra and density rules (``make signoff-drc``, sign-off 1.6d, ``--only drc``) on
L15-g's GDS ran from 20:40 to 23:14 (154 min 15 s; the drc group 9,238 s), beside the release run, the density
rules and the CI command:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 9238 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2631.60, 663.39) in mrigal_frm [open: TopMetal2 at 0.00% over the block against the kit's minimum of 25%: the chip owns TopMetal2 and fills it over the block]

The main rules (front, back and wells) and the six extra parts gave no marker; extra part 0, which runs flat on
one core, ended last. The density rules give TM2.c alone, the row in ``signoff/pending``. Runs of the deck on L15-d, L15-e and L15-f were stopped before they ended. The earlier
full decks took 2 h 15 min on L13-b and 2 h 5 min on L14-b with the machine otherwise idle.

Release run
-----------

``make release`` in a clean clone with an empty ``build/`` (a folder of its own under the cache), three times:

- at 040bf69 (L15-e), 92 min: L11-j, L12-c, L13-b and L14-b rebuilt byte-equal (DEF md5 caa6f3ce, 020ac6e9,
  372babd8, d299dfdd; L14-b's GDS 5b1028bf), L15-e rebuilt (DEF md5 65e839b3), ``SIGNOFF PASS
  mrigal_frm_primed: 32 passed`` at the release bars, and the project's checks failed the bridge bound (L15-f
  and L15-g above);
- at 1eb8ce7 (L15-f): sign-off's frozen check failed on one TopMetal1 fill tile, and the run was stopped;
- at e8f084a (L15-g), 99 min 44 s, beside the kit's full deck: the same four layouts byte-equal, L15-g rebuilt byte-equal to this tree's
  (DEF md5 f53660ba, GDS 9ce65af3), ``SIGNOFF PASS mrigal_frm_primed: 32 passed`` at the release bars (33 min
  35 s), the project's checks 214 PASS and no FAIL, and the hand-off reports.

The CI command (``.ci/run`` in a clean clone of e8f084a with an empty home folder): 10 steps passed, 0 failed,
in 7 min 1 s at low priority beside the kit's full deck, the release 1.5 bench among them.

Not done and open
-----------------

- The unit bench of ``frm_crc_mf`` tests release 1.1's ``rtl/``, and its reference still takes primed from the
  byte's result; with the mend it fails 915 of 843,507 checks (scratch run). The unit benches stay with release
  1.1's RTL, as they did for release 1.2.
- The new cases cause the loss of frame only by the two wrong Ft bits; Fs errors, an ESF CRC error in the same
  byte, E1 and event backpressure are not combined with these words. The bypass at the critical byte is reached
  only by random repeats on two lanes, and the alignment of the ESF wrap byte is not controlled.
- Releases 1.1 to 1.4 were not signed off again in this work; ``make release`` rebuilt their layouts byte-equal
  from the committed files, and ``make release-previous`` runs their configurations.
