ECO plan: group write of an unchanged type
==========================================

Release 1.2 changes one rule of the engine control. A GROUP_WRITE whose type equals the group's current type
still ends DONE and writes the same value, but it no longer opens the hunt's three-cycle window that frees the
members' slots and ends a member's ESF reservation. A write that changes the type behaves as in release 1.1. In
the RTL the change is one term: the ``group_write`` strobe to the hunt is gated by
``group_type[acc_chan[6:0]] != acc_data[0]`` (``rtl.patch``).

Release 1.1's base layers are frozen, so the change is made of spare gates that are already placed, and only
metal and via shapes change. ``flow/spare_eco.tcl`` finds every object below by query on the routed database and
stops with an error where the netlist does not look as described here.

What the netlist offers
-----------------------

Each engine's netlist was read from release 1.1's routed database (``make eco`` with ``ECO_PLAN_ONLY=1``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Where it is in release 1.1
   * - Group write
     - One net driven in the engine control. The hunt reads it at a single pin: an inverter in engines 0 and 2,
       a repair buffer in engines 1 and 3. Its other loads are the write enables of the type registers.
   * - Group field, operation, data
     - Outputs of the ring port's copy registers ``copy_arg``, ``copy_op`` and ``copy_data``. The engine sees
       ``acc_op = copy_op[1:0] - 1``, so a group write has ``copy_op[1:0] = 3``. The ring port already decodes
       ``copy_op[0] XNOR copy_op[1]``, which is 1 for a group write and 0 for a read or a mode write.
   * - Type of a channel's group
     - An AND-OR tree of 85 to 91 gates that selects one of the 84 type registers by channel bits 2 to 8 (the
       channel's group). It is read by the channel and mode legality checks only, which matter for reads and mode
       writes alone. Outside the tree it takes 11 to 15 nets: channel bits, their inverses from shared inverters,
       and the four decodes of bits 2 and 3.

No net carries the type of the group in the field ``acc_chan[6:0]``. The decoder of that field drives only the
write enables of the type registers, and an 84-way selection made of spare gates would take over 80 of them in
each engine. The plan therefore reuses the channel-type tree and changes what selects it.

The fix in each engine
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Spare
     - Count
     - Use
   * - XNOR2
     - 1
     - Select: ``copy_op[0] XNOR copy_op[1]``. A gate of its own, since the ring port's decode would then drive
       ten pins against the library's fanout limit of eight.
   * - MUX2
     - 7
     - Selected channel bit k (k = 2 to 8): bit k for a read or a mode write, bit k-2 for a group write.
   * - INV
     - 6
     - Inverses of the selected bits that the tree reads from shared inverters.
   * - NOR2
     - 4
     - The four decodes of selected bits 2 and 3, made again from the selected bits and their inverses.
   * - XOR2
     - 1
     - Written type bit (``copy_data[0]``) against the tree's output: 1 when the type changes.
   * - NAND2, INV
     - 1, 1
     - Group write AND type differs, which drives the hunt's pin in place of the group write.

Every pin by which the tree's own gates read a channel net from outside the tree moves to the remade net. The
tree is taken only if the registers behind it are exactly the 84 type registers and ``copy_arg`` bits 2 to 8,
so it cannot be the stage I lookup, which is selected by the ingress channel. After the change it gives the type
of group ``copy_arg[6:0]`` while the copy register holds a GROUP_WRITE or a REG_READ (``copy_op[1:0]`` of 3 or
0), and the channel's group type while it holds a CTX_READ or a MODE_WRITE (1 or 2). Its output reaches the
group-write gate and the legality terms of the access sequence, which act only when the engine serves a
CTX_READ or MODE_WRITE. The stage evaluates each engine's tree after the change on every group with each of the
three access operations and two inverse type patterns (504 cases), and stops if any case gives a wrong type.
Sign-off's equivalence check then compares the whole netlist with the resynthesized patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ring request
     - ``copy_op[1:0]``
     - Select, and what the tree gives
   * - CTX_READ
     - 1
     - 0, type of the channel's group
   * - MODE_WRITE
     - 2
     - 0, type of the channel's group
   * - GROUP_WRITE
     - 3
     - 1, type of group ``copy_arg[6:0]``
   * - REG_READ
     - 0
     - 1, read by no access sequence term

Spares, nets and timing
-----------------------

* Spares: 21 gates in each engine, 84 in all, of the 6,948 spare gates of release 1.1 (1 XNOR2, 7 MUX2, 7 INV,
  4 NOR2, 1 XOR2, 1 NAND2 per engine). Each lies within 60 um of the free spare of its kind nearest to the middle
  of the pins that it serves (see Spare reach below), at most 121 um from that middle. The clusters planned for
  each engine's control and hunt units serve it, and the select and some of the compare gates come from the ring
  port's clusters beside the copy registers. No spare flop is used.
* Nets: 249 nets change their pins (84 new nets on the spare outputs, 63 tie nets that give up spare inputs, and
  102 nets of the control units and ring ports). Only these lose their wires and are routed again. The ECO
  configuration bounds sign-off's ``nets_rerouted`` at 300. The bound was set at a quarter above the first plan,
  which touched 239 nets with the ring port's decode as select; the select gate of its own came after that plan
  broke the fanout limit.
* Fanout: every net that gains pins must stay within the library's fanout limit of eight, and the stage
  stops otherwise. This check was added after sign-off found the ring port's decode at ten pins on the first
  ECO layout.
* Timing: in release 1.1 the group write reaches the hunt's registers with 4.9 ns of setup slack, and the tree's
  paths end at the access registers with 3.2 to 4.0 ns (slow corner, the flow's extraction). The new path runs
  from the copy registers through a MUX2, the tree, XOR2, NAND2 and INV to the hunt's pin. The stage times every
  path through the new gates on its own extraction at both corners and stops on a negative slack. On L12-c the
  worst is 2.52 ns of setup (engine 3) and 0.61 ns of hold. Unused spare inputs stay on their tie nets.
* Spare reach: of the spares within 60 um of the nearest, the stage takes the one that leaves the fewest
  registers short of 96 free gates within 150 um. Taking the nearest alone left engine 3's control unit at 88.2%
  of its registers, under the 90% bar of the specification's Spare cells section.
