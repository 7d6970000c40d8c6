run,rotators,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,record
synth_rotators1,1,synthesis,-18,,,,,10432,66934,sizing.rst
synth_rotators2,2,synthesis,-15,,,,,11205,72048,sizing.rst
place_rotators1,1,placement,-11.8,-13.1,15.8,,,12002,73455,place_rotators1.rst
place_rotators2,2,placement,-22.9,-22.9,16.6,,,12848,79416,sizing.rst
route_rotators1_leaf,1,detailed route,-5.3,-5.3,-47.6,0,0,,76123,route_rotators1.rst
route_rotators1_above,1,detailed route,-5.3,-5.3,-46.2,0,0,,75803,route_rotators1.rst
route_rotators1_margin20,1,detailed route,22.8,0,-68.3,0,0,,79509,route_rotators1.rst
