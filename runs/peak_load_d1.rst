Peak load on the development layout D1
======================================

D1 is a layout built by ``make layout`` with the layout scripts of 00ee06b, which add a clock buffer ahead of
each early macro. Its hand-off (``6_final.def``, ``.gds``, ``.v``, the synthesized netlist and the scan chain
list) was copied into a separate build folder, and ``signoff run signoff/mrigal_frm.toml --only power,ir -v -j 4``
was made on it there. ``make handoff-reports`` then wrote the EM and IR reports and the clock arrivals from that
run. These figures re-derive the grid sizing of the specification (section Sizing) and give the chip team its
supply and clock figures (Mrigal-FRM integration). No timing, DRC, LVS or other sign-off check was run on D1.

Sign-off's verdict was ``SIGNOFF PARTIAL mrigal_frm (not signed off): 2 passed``, with these lines::

   pass total: 72.93 mW on the run test=workload, mode func, corner slow_1p08V_125C
   pass drop/VDD: 0.3325 % (at most 1.6), 3.59 mV at u_engine0.u_ctx_ram_b.u_macro (1010.15, 175.02)
   pass drop/VSS: 0.35417 % (at most 1.6), 3.82 mV at u_engine3.u_ctx_ram_b.u_macro (4253.05, 117.445)
   note: activity comes from a run without cell delays, so glitch power is left out

Results
-------

==================================  ==============================  ==============================
Figure                              Layout run 11, S2               D1
==================================  ==============================  ==============================
Cells / utilization                 47,202 / 51.43%                 47,513 / 51.48%
Power at peak, slow corner          72.86 mW (macros 37.79 mW)      72.93 mW (macros 37.79 mW)
Worst static drop VDD / VSS         3.59 / 3.82 mV                  3.59 / 3.82 mV
Tap current per rail                not measured                    11.0 to 14.7 mA
Worst EM, % of the derated limit    21.7% (Metal1, VSS)             22.0% (Metal1, VSS)
core_clk arrival, slow, mean        1.844 ns (sign-off's figure)    1.833 ns (sign-off's slow SPEF)
core_clk arrival, fast, mean        0.873 ns (sign-off's figure)    0.899 ns (nominal RC)
==================================  ==============================  ==============================

The worst EM load per layer on D1, in percent of the LEF's DC limit derated to 60% (limit 70%), worse rail:
Metal1 22.0, Via1 to Via3 2.9, Metal4 14.1, Via4 6.6, Metal5 18.8, TopVia1 3.5, TopMetal1 3.8.

Cause and fix
-------------

The EM check divided the current of each via resistor by all cuts of its via, but the grid solver splits a wide
array into several resistors: each TopVia1 array of 105 cuts is 14 resistors, and a Via4 array up to 4. TopVia1
and Via4 were therefore understated by up to 14 and 4 times. The check now counts the resistors of each via and
judges each as its share of the cuts. On the currents of S2 the worst TopVia1 rose from 0.2% to 3.5% and the worst
Via4 from 3.7% to 6.6% of the derated limit, both far below the limit, and the worst layer (Metal1) did not
change.

The clock arrivals of D1 first came out at 0.486 ns (fast, mean) on the layout's own extraction. The extracted
parasitics never reached the timer, which reads them only from a SPEF, so the wires were left out. The clock
arrival script now writes and reads a SPEF, and gives 0.899 ns. The project's clock check has the same fallback
when sign-off's parasitics are missing, and its figures at nominal RC (1.360 ns insertion in the routing record
and in 00ee06b) are low for that reason. Its figures on sign-off's parasitics are not affected.

Not checked
-----------

The fast-corner clock arrivals rest on an extraction at nominal RC, not on sign-off's minimum RC. The glitch
allowance of the specification's sizing is an estimate, and no simulation with cell delays was run. The taps'
currents are the sum over the resistors that leave a 30 um square around each feed point, which adds up to the
rail current within 0.1%.
