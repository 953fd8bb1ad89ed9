Scan flop D pulse with no clock edge, slow corner, mos_ss
.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice
.temp 125
Vdd vdd 0 1.08
Vlev lev 0 0
Vu u 0 PWL(0 0 5n 0 5.1n 1 7.1n 1 7.2n 0)

* Q is loaded with 0 at 1 ns and the clock then stays low, so no D pulse can reach Q.
Vclk CLK 0 PWL(0 0 1n 0 1.1n 1.08 2n 1.08 2.1n 0)
Vreset RESET_B 0 1.08
Vsce SCE 0 0
Vscd SCD 0 0
Vbase base 0 0
Bglitch D 0 V = v(base) * (1 - v(u)) + v(lev) * v(u)
Xdut Q CLK D RESET_B SCD SCE vdd 0 sg13g2_sdfrbpq_1
CQ Q 0 5f

.control
set num_threads=1
alter Vlev dc = 0
tran 20p 10n
meas tran c0 max v(Q) from=5n to=10n
let fail = c0 gt 0.54
echo REST $&fail
destroy all
alter Vlev dc = 1.08
tran 20p 10n
meas tran c0 max v(Q) from=5n to=10n
let fail = c0 gt 0.54
echo FULL $&fail
destroy all
set lo = 0
set hi = 1.08
repeat 8
let ex = ($lo + $hi) / 2
alter Vlev dc = $&ex
tran 20p 10n
meas tran c0 max v(Q) from=5n to=10n
let fail = c0 gt 0.54
if fail
set hi = "$&ex"
else
set lo = "$&ex"
end
destroy all
end
echo RESULT $lo $hi
quit
.endc
.end
