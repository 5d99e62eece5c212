run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
port_synth_e16,synthesis,3,0,,,,10114
port_place_e16,global placement,-12.3,-12.3,22.0,0.100,,11618
port_synth_e8,synthesis,0,0,,,,8240
port_place_e8,global placement,54.5,0,21.5,0.100,,9622
