run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_state,note
pfe_sector-01,partition,cts,+19.0,0,+16.4,,,,50a4d00 with trial tree,one hold margin of 20 ps: 5649 hold buffers
pfe_sector-01,partition,cts,+19.0,0,+5.0,,,,working tree,function and shift repaired apart: 1612 hold buffers
pfe_sector-02,partition,grt,+5.0,0,-97.9,0,,,working tree,SRAM clock pins on register leaves
pfe_sector-02,partition,grt,+3.5,0,-33.1,0,,,working tree,each SRAM on its own clock buffer
pfe_sector-02,partition,signoff,+39.8,0,-17.7,0,0,4643,working tree,first routed database: netlist name clash and clock slew
pfe_sector-03,partition,grt,+14.8,0,-8.7,0,,,working tree,rebuilt from global placement
pfe_sector-03,partition,signoff,+12.8,0,-11.8,0,0,4631,working tree,SIGNOFF FAIL: hold at FF on 8 endpoints; scan_out buffers; IR 1.36%; rtl
