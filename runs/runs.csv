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
place-6,"RTL 8b3e45c, clock mux from library cells",placement (routability-driven),0.062,0.000,0.017,,,12147,backend_04_bank_channels.rst
route-10,"RTL 8b3e45c (placement of place-6)",global route stopped (overflow after repairs at bank 2),,,,,,,backend_04_bank_channels.rst
place-7,"RTL 8b3e45c, a region per bank channel",placement (dropped),-1.054,-59.498,0.023,,,12332,backend_04_bank_channels.rst
place-8,"RTL 8b3e45c, soft blockages over the bank channels",placement,0.104,0.000,0.015,,,,backend_04_bank_channels.rst
route-11,"RTL 8b3e45c (placement of place-8)",detailed route (macro clock feeds late),0.043,,0.002,,0,,backend_04_bank_channels.rst
route-12,"RTL 8b3e45c (placement of place-8)",finish with GDS,0.134,0.000,0.011,,0,,backend_04_bank_channels.rst
route-13,"RTL 8b3e45c (placement of place-8)",ECO stopped (router held at one log macro pin),,,,,3,,backend_04_bank_channels.rst
place-9,"RTL 8b3e45c, log macro moved 2.2 um east",placement,0.085,0.000,0.022,,,12500,backend_04_bank_channels.rst
route-14,"RTL 8b3e45c (placement of place-9)",finish with GDS,0.059,0.000,0.009,,0,,backend_04_bank_channels.rst
route-15,"RTL 8b3e45c (placement of place-9), clean checkout of a397cd8",full sign-off (FAIL: ring_clk port buffer; other fails were stale open-item rows),0.050,0.000,0.010,,0,12638,signoff_route15.rst
route-16,"RTL 8b3e45c (placement of place-9), tree without gate copies",finish with GDS (not kept),0.044,0.000,0.009,,3,,backend_04_bank_channels.rst
