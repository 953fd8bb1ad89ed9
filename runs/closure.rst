Closure after the first full pass
=================================

These runs took the design from layout run 11 to the release: the macro clock balance, the hunt slot frees
(review row P1) and the hand-off views. Every layout here has the frozen outline (core 5,244 by 1,311.66 um).

.. image:: routed_d1.png
   :width: 100%

Development layout D1 (above) was built by ``make layout`` with the layout scripts of 00ee06b on the RTL of
f1d6003, before the slot-leak change.

Macro clock pins on D1
----------------------

On layout run 11 the tree builder clocked the SRAMs up to 0.21 ns before the registers of their tap's tree, with
no path that needed it. After the taps are balanced, ``flow/clock_balance.tcl`` now puts a buffer ahead of the
clock pins of each macro that is more than 30 ps early, and picks its size (buf_1 to a delay cell) by the
estimated arrival. The tree's skew bound (0.2 ns) was left as it was. Lines of the tree stage's log on D1::

   clock_balance: u_engine1.u_ctx_ram_a.u_macro clock -0.011 ns from its tree's register mean, -0.172 ns before, buffer sg13g2_buf_1
   clock_balance: u_engine0.u_hunt_ram.u_macro clock +0.027 ns from its tree's register mean, +0.027 ns before, buffer none

=====================================  ============================  ============================
Macro clock offset from its tree's     Layout run 11                 D1
register mean, slow corner
=====================================  ============================  ============================
After the tree, estimated wires        not reported                  -0.176 to +0.030 ns before,
                                                                     -0.047 to +0.030 ns after
Routed, sign-off's slow parasitics     down to -0.21 ns              -0.041 to +0.064 ns
Skew over registers and macro pins     0.369 ns                      0.294 ns
Insertion, slow                        2.066 ns                      2.112 ns
=====================================  ============================  ============================

The routed figures are from ``check-clock`` with the slow-corner SPEF of the whole run below. Twelve of the 16
macros took a buffer. The clock check now prints each macro's offset and fails beyond 0.1 ns.

Whole sign-off run on D1
------------------------

``signoff run signoff/mrigal_frm.toml -j 4`` on D1 (configuration of 00ee06b, without the project faults, which
came later) ended::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.74429, recorded as 0.46773 (within 0.193)
   SIGNOFF FAIL mrigal_frm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every design check passed. ``record`` failed because setup slack had moved by more than 2% of the period from
the figure that run S2 recorded (+0.468 ns); the record is renewed by the release run. Figures: setup +0.744 ns
(func and bist, slow), hold +0.045 ns (shift, fast), power 72.93 mW, 35,806 synthesized cells (RTL before the
slot-leak change), DRC 0 (main rules), LVS 12 of 12, 63 minutes on 4 cores.

========================  ==================  ==================
Figure                    S2 (run 11)         D1
========================  ==================  ==================
Setup slack, slow         +0.468 ns           +0.744 ns
Hold slack, worst         +0.059 ns           +0.045 ns
Power at peak             72.9 mW             72.93 mW
Placed cells              47,202              47,513
========================  ==================  ==================

D1's worst setup path runs from the hunt's ``now`` register through the realignment to ``f_out_mframe`` (engine
2); the paths of run 11 were not kept, so what moved setup by 0.28 ns is not shown here. Hold lost 14 ps, in
shift mode from a ring node's request register to its ring port's copy (fast corner).

Layout of the slot-leak RTL
---------------------------

The first layout of the RTL with the slot frees (a clean clone at b245e02) stopped in the tree stage::

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'u_engine0.u_ctx_ram_a.u_macro/A_BIST_CLK' is not connected to net 'clknet_leaf_10_core_clk_tap_0_net'.

A macro's clock pins (A_CLK and A_BIST_CLK, B_CLK and B_BIST_CLK) can hang on different leaf nets, and the script
gave one buffer all of them. It now buffers each net's pins of the macro apart and sizes them together (23764bc).
The same layout then completed:

===========================================  =====================================
Figure (layout of f595ad8's inputs)          Value
===========================================  =====================================
Macro offsets after the tree, estimated      -0.170 to -0.120 ns before, -0.041 to +0.010 ns after
Routed setup, slow, nominal RC               +0.932 ns (func and bist)
Routed hold, fast, nominal RC                +0.094 ns
===========================================  =====================================

The router's nominal-RC figures come from ``make layout-timing``. The hand-off views committed at f595ad8 were
built from this layout.
