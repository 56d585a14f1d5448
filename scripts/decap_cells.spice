* Decap cells at the typical corner, 1.2 V and 25 C
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

xdecap4 supply4 0 sg13g2_decap_4
xdecap8 supply8 0 sg13g2_decap_8
vdecap4 supply4 0 dc 1.2 ac 1
vdecap8 supply8 0 dc 1.2 ac 1

.control
op
let leakage4 = -i(vdecap4)
let leakage8 = -i(vdecap8)
print leakage4 leakage8
ac lin 1 100meg 100meg
let capacitance4 = imag(-i(vdecap4)) / (2 * pi * 100e6)
let capacitance8 = imag(-i(vdecap8)) / (2 * pi * 100e6)
print capacitance4 capacitance8
.endc
.end
