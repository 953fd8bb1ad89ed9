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
tree then gives the group's type during a group write and the channel's group type otherwise, so the legality
checks of reads and mode writes keep their function. The stage evaluates each engine's tree after the change on
64 random cases of groups, channels and types, both operations, and stops if any case gives a wrong type.
Sign-off's equivalence check then compares the whole netlist with the resynthesized patched RTL.

Spares, nets and timing
-----------------------

* Spares: 21 gates in each engine, 84 in all, of the 6,948 spare gates of release 1.1 (1 XNOR2, 7 MUX2, 7 INV,
  4 NOR2, 1 XOR2, 1 NAND2 per engine). Each is the free spare of its kind nearest to the middle of the pins that
  it serves, at most 108 um away. The clusters planned for each engine's control and hunt units serve it; the
  select and some of the compare gates come from the ring port's clusters beside the copy registers. No spare
  flop is used.
* Nets: 249 nets change their pins (84 new nets on the spare outputs, 63 tie nets that give up spare inputs, and
  102 nets of the control units and ring ports). Only these lose their wires and are routed again. The ECO
  configuration bounds sign-off's ``nets_rerouted`` at 300. The bound was set at a quarter above the first plan,
  which touched 239 nets with the ring port's decode as select; the select gate of its own came after that plan
  broke the fanout limit.
* Timing: in release 1.1 the group write reaches the hunt's registers with 4.9 ns of setup slack and the tree's
  paths end with 3.2 to 4.0 ns (slow corner, the flow's extraction). The fix adds a MUX2 ahead of the tree and
  XOR2, NAND2 and INV after it, about 1 to 1.5 ns in all, so no repair is planned. Unused spare inputs stay on
  their tie nets.
