* sg13g2_decap_4 and sg13g2_decap_8: small-signal capacitance between VDD and VSS
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

Vdd4 vdd4 0 dc 1.2 ac 1
Xdecap4 vdd4 0 sg13g2_decap_4
Vdd8 vdd8 0 dc 1.2 ac 1
Xdecap8 vdd8 0 sg13g2_decap_8

.control
foreach supply 1.08 1.2 1.32
  alter Vdd4 dc = $supply
  alter Vdd8 dc = $supply
  ac lin 1 1meg 1meg
  let c4 = abs(imag(i(Vdd4))) / (2 * pi * 1e6) * 1e15
  let c8 = abs(imag(i(Vdd8))) / (2 * pi * 1e6) * 1e15
  echo "supply $supply V"
  print c4 c8
end
.endc
.end
