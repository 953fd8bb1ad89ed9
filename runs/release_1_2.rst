Release 1.2: metal-only ECO for the group write of an unchanged type
====================================================================

Release 1.2 fixes the first weakness of release 1.1's specification: a GROUP_WRITE of the type in force freed
the hunt slots of every member of the group and ended a member's ESF reservation. The change is kept as patches
(``eco/group_write_same_type``) and made on release 1.1's routed database by spare gates alone. ``make layout``
rebuilds that database byte-equal to L11-j, and ``make eco`` writes the ECO layout L12-c from it. The ECO plan
(``eco/group_write_same_type/plan.rst``) gives the logic, and design review rows Q6a to Q6p the review of the
change.

.. image:: spares_release_1_2.png
   :width: 100%

The 84 spare gates used by the ECO and their new wires, highlighted on L12-c: one group beside each engine's
control unit and the ring port that feeds it.

The fix
-------

No net of release 1.1 carries the type of the group named in a group write, and an 84-way selection from spare
gates would take over 80 gates in each engine. The stage reuses instead the channel-type tree of the access
legality checks, which selects one of the 84 type registers by channel bits 2 to 8. Seven MUX2 spares give that
tree bits 0 to 6 of the channel field while the ring port holds a group write, under a select of its own
(``copy_op[0] XNOR copy_op[1]``). Six INV and four NOR2 spares remake the inverses and decodes that the tree read
from shared gates. An XOR2 compares the tree's output with the written type bit, and a NAND2 and an INV gate the
group write at the one pin through which the hunt reads it. That makes 21 gates in each engine and 84 in all, of
6,948 spare gates.

``flow/spare_eco.tcl`` finds every object by query and stops where the netlist is not as planned: the group
write is the one net of the engine control in the cone of the hunt's window counter; the tree is the net behind
exactly the 84 type registers and copy bits 2 to 8. After the rewiring it evaluates each tree on every group with
each access operation and two inverse type patterns (504 cases per engine). It then destroys the wires of the
nets whose pins changed, routes them incrementally at 8 threads and times every path through the new gates.

.. code-block:: text

   spare_eco: engine 3
   spare_eco:   group write u_engine3._0645_, read by the hunt at rebuffer9402/A
   spare_eco:   group type of the channel: u_engine3.u_ctrl._0292_, driven by remap14386
   spare_eco:   85 gates reach only the root, through 14 nets of channel bits
   spare_eco:   root checked on 504 cases, every group in reads, mode writes and group writes: the type, true
   spare_eco: 84 spare gates, 246 nets with changed pins
   eco_engine3_group_change         slow setup slack 2.515 ns to u_engine3.u_hunt.group_freed[0]$_DFFE_PN0P_/D
   eco_engine3_group_change         fast hold slack 0.681 ns to u_engine3.u_hunt.group_left[1]$_DFFE_PN0P_/D

Each of the stage's three stops was seen to fail once on a scratch copy of the script: with one pin of the tree
left on its old net the tree check stopped (``engine 0 root gives the wrong type for channel 257, operation
11``), with the fanout bar at two the fanout check stopped on a tie net of six pins, and with the slack bar at
5 ns the timing check stopped on every new path.

What failed on the way
----------------------

- First frozen check: every layer from Metal1 to Metal5 failed (Metal2: 244 changes). ``[frozen] layers`` names
  the layers that must stay unchanged, not those allowed to change. The configuration now freezes TopVia1 to
  TopMetal2, which carry the supply grid, and the base layers by ``keep``. Sign-off's reader also refused the
  router's database as start (schema 0.139 against 0.129), so the start is the DEF of release 1.1's database.
- L12-a: sign-off's electrical check found the ring port's operation decode, used at first as the select,
  driving ten pins against the library's fanout limit of eight. Equivalence, slack and the other layout checks
  passed. The select now has a spare XNOR2 of its own, and the stage stops on any net that gains pins beyond
  eight.
- L12-b: ``check-spares`` failed engine 3's control unit at 88.2% of its registers with 96 free gates within
  150 um, under the 90% bar, after the stage had taken the nearest spare of each kind. The stage now takes, of
  the spares within 60 um of the nearest, the one that leaves the fewest registers short of their reach. L12-c
  keeps at least 91.0%.
- The bench had twelve runs, the most that sign-off allows, so the new run could not be a thirteenth. It runs
  every case of ``slot_leak`` first, resets the block and then runs its own cases.
- Synthesis reads a design file's paths from the file's folder and sign-off from the project's root, so the
  ECO's design file is ``design.eco.json`` at the root.

Bench
-----

The run ``group_write_same_type`` fails on release 1.1's RTL with the patched testbench, after passing its
``slot_leak`` part, and passes on the patched RTL::

   ERROR cycle 112833: group 10 written DS1 again while its members hold slots: engine 0 has 0 hunt slots in use and ESF reservation 0, expected 4 and 0

The fault ``type_compare_removed`` fails it at the same line, and a scratch RTL whose idle tick frees no slot
fails it in its ``slot_leak`` part. The twelve runs of the release 1.2 bench took 36.7 to 41.0 s together at a
load average of 8 to 16. The run cannot see the cycle in which an engine serves an access (review row Q6e).

Sign-off and own checks
-----------------------

The whole sign-off run of the ECO configuration with ``--record`` on L12-c (at b6fb709, with the views of
L12-c committed) ended::

   PASS  frozen       10 of 10 items passed, 650 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 128 s
   SIGNOFF PASS mrigal_frm_eco: 32 passed; not applicable: levels, record

Its goals bound ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at 300, set before the first routed ECO run from the first plan (239 nets and a quarter more).
It measured 0, 0, 0, 0 and 253: the 246 nets whose pins changed and 7 neighbours that the router moved (two
spare tie nets, one tie net of a register and four signal nets), found by comparing the routes of the start and
final DEF files net by net. Equivalence of the
final netlist with the resynthesized patched RTL and the rtl check against the patched RTL passed, as did BIST
and every bench run in gate simulation of the final netlist. The own checks ran on L12-c with that run's
parasitics and currents (``make eco-tests-scripts``).

.. list-table:: Release 1.1 (L11-j) against release 1.2 (L12-c)
   :header-rows: 1

   * - Item
     - L11-j
     - L12-c
   * - Setup, slow corner (func and bist)
     - +0.596 ns
     - +0.596 ns
   * - Hold, fast corner (every mode)
     - +0.077 ns
     - +0.077 ns
   * - Worst path through the ECO's gates (flow's extraction)
     - none
     - setup +2.52 ns (engine 3), hold +0.61 ns
   * - Power at the peak workload
     - 76.51 mW
     - 76.52 mW
   * - Static drop at peak, worse rail
     - 0.358%
     - 0.358%
   * - Supply EM, worst share of the LEF limit (VDD, VSS)
     - 19.2%, 17.8%
     - 19.2%, 17.8%
   * - Clock insertion and skew, macro offsets
     - 2.187 ns, 0.279 ns, -0.049 to +0.061 ns
     - 2.186 ns, 0.279 ns, at most +0.061 ns
   * - Wire length
     - 3,832,960 um
     - 3,843,690 um
   * - Cells, utilization
     - 46,264 cells, 51.76%
     - 46,264 cells, 51.76%
   * - Spare gates free, worst unit's reach
     - 6,948, 96.8%
     - 6,864 (84 used), 91.0% (engine 0's control unit)
   * - Cells at synthesis
     - 36,704
     - 37,281 (the patched RTL, as the equivalence reference)
   * - DRC, LVS, antennas
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0
   * - Scan shift, reset check
     - 8 chains of 1,095, 0 of 14 unknown
     - 8 chains of 1,095, 0 of 14 unknown
   * - Bench
     - 12 runs pass
     - 12 runs pass (slot_leak inside group_write_same_type)

The cells at synthesis differ because the patched RTL synthesizes its own 84-way selection for the compare; the
layout keeps release 1.1's cells and realizes the compare through the existing tree.

Release run
-----------

``make release`` ran in a clean clone of 5b8c64c with an empty ``build/`` (93 minutes, 14:14 to 15:47 on
2026-12-21). It rebuilt release 1.1's layout byte-equal to L11-j (DEF md5 caa6f3ce...) and the ECO layout
byte-equal to L12-c (DEF md5 020ac6e9...), and ended::

   SIGNOFF PASS mrigal_frm: 32 passed; not applicable: frozen, levels
   PASS  frozen       10 of 10 items passed, 340 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 84 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrigal_frm_eco: 33 passed; not applicable: levels

The record check compared the release run's figures of the ECO configuration with those of the record run above
(setup +0.596 ns, hold +0.077 ns, 76.515 mW, 253 nets rerouted, cells added and moved 0, drop 0.358%). The rebuilt
check found the committed views of each release equal to a fresh build. The project's own checks passed on both
layouts, each with its own configuration's sign-off run; on L12-c: clock insertion 2.186 ns and skew 0.279 ns,
macros at most +0.061 ns from their tree's mean, trunk 0.40 um, EM 19.2% and 17.8% of the LEF limit, 8 chains of
1,095 flops, reset 0 of 14 unknown, utilization 51.76%, 6,864 spare gates and 579 flops free with 84 used, at
least 91.0% of each engine unit's registers within reach (engine 0's control unit), hand-off SDC within 7.4 ps.
The bench took 20.8 s of simulation on this machine.

Not checked: the kit's extra DRC rules (left out, as at every release of this size); crosstalk on the new nets;
the bench's cases timed to the cycle W rest on its model of the crossing (review row Q6e); no bench case sends a
GROUP_WRITE of an illegal group or the two MODE_WRITE outcomes of row Q6i.
