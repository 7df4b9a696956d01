run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-20,68cd3f4,synthesis,,,,,,7579.1,"trial synthesis at 12 and 16 range table entries; 16 gives 46163 cells"
002,2026-12-20,3f3b6d1,detailed placement,0.0,0.0,4.2,,,,"func at SS with ideal clocks and placement parasitics; worst setup slack +110.9 ps; 50468 cells; utilization 48.0%"
003,2026-12-20,3f3b6d1,detailed placement,,,,,,,"static drop at estimated activity 0.2 and 1.5 mW per macro: VDD 2.73%, VSS 2.35%"
