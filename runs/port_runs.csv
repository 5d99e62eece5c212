run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
port_synth_e16,synthesis,3,0,,,,10114
port_place_e16,global placement,-12.3,-12.3,22.0,0.100,,11618
port_synth_e8,synthesis,0,0,,,,8240
port_place_e8,global placement,54.5,0,21.5,0.100,,9622
port_cts,clock tree,48.8,0,10.0,,,9745
port_route,detailed route,42.3,0,9.2,0,0,9780
port_eco,eco,42.3,0,14.0,0,0,9834
port_signoff_routed,sign-off,51.3,0,8.7,,0,9724
port_signoff_eco,sign-off,51.3,0,13.6,,0,9779
