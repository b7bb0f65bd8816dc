* DFFHQNx1_ASAP7_75t_L clock-to-QN against data-to-clock offset, SS 0.63 V 100 C

.param supply=0.63
.param offset=40p
.param final=1
.param tramp=30p
.param tedge=350p
.param tstop=1.5n
.param tstart={tedge-offset-tramp/2}
.param tend={tedge-offset+tramp/2}
.param vfrom={supply*(1-final)}
.param vto={supply*final}
.temp 100
.options reltol=1e-4

.include /opt/pdk/asap7/models/ngspice/7nm_SS.pm
.include cell.sp

vdd vdd 0 {supply}
vss vss 0 0

* the first edge loads the opposite value, the second is the edge under test
vclk clk 0 pwl(0 0 50p 0 {50p+tramp} {supply} 200p {supply} {200p+tramp} 0 {tedge-tramp/2} 0 {tedge+tramp/2} {supply})

* offset is taken between the 50% points of data and clock
vd d 0 pwl(0 vfrom tstart vfrom tend vto)

* second synchronizer stage as the load
xfirst vss vdd clk d qn DFFHQNx1_ASAP7_75t_L
xsecond vss vdd clk qn qn2 DFFHQNx1_ASAP7_75t_L

.tran 2p {tstop}
.meas tran tcq trig v(clk) val={supply/2} rise=2 targ v(qn) val={supply/2} cross=last
.meas tran qn_end find v(qn) at={tstop-1p}
.end
