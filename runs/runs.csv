run,netlist,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,placement overflow,DRC count,std-cell area um2,record
fp-1,first netlist with the real ports and macros,floorplan (failed supply check),,,,,,,floorplan_notch_rails.rst
place-1,first RTL,placement,0.130,0.000,0.018,,,13720,place_complete_rtl.rst
place-2,complete RTL,placement,0.124,0.000,0.018,0.099,,12804,place_complete_rtl.rst
place-3,"complete RTL, scan ports timed, macro derates 10%",placement,0.138,0.000,0.018,0.099,,12543,place_complete_rtl.rst
place-4,"complete RTL, write table depth 48",placement,0.096,0.000,0.017,0.098,,12328,place_complete_rtl.rst
route-1,first netlist (65049 cells),finish with GDS (router violations left),0.031,0.000,0.003,,878,14336,backend_01_first_route.rst
route-2,"complete RTL, write table depth 64",detailed route stopped (global route overflow after repairs),0.026,0.000,0.011,,1881,13396,backend_02_channel_overflow.rst
place-5,"complete RTL, depth 48, pins wholly inside the die",placement,0.117,0.000,0.018,0.099,,12181,place_complete_rtl.rst
route-4,"complete RTL, depth 48 (placement of place-4)",finish with GDS; first complete sign-off run,0.085,0.000,0.014,0,843,12443,signoff_route4.rst
route-5,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.045,0.000,0.012,0,1405,12475,backend_03_slew_ports_macro_window.rst
route-6,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.041,0.000,0.015,0,1410,12605,backend_03_slew_ports_macro_window.rst
route-7,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.032,0.000,0.014,0,2164,12747,backend_03_slew_ports_macro_window.rst
route-8,"complete RTL, depth 48 (placement of place-5)",detailed route stopped (global route overflow after repairs),-0.034,,0.011,,,,backend_03_slew_ports_macro_window.rst
route-9,"complete RTL, depth 48 (placement of place-5)",finish with GDS,0.061,0.000,0.012,0,2452,12736,backend_03_slew_ports_macro_window.rst
