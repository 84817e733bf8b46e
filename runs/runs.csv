run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
placement-trial-1,development top (53640 cells),detailed placement,-0.121,-2.829,-0.013,0.10,not run,7884
placement-trial-1,development top (53640 cells),placement with repair and SLVT swap,-0.004,-0.016,-0.013,0.10,not run,7893
placement-trial-2,development top (53640 cells),detailed placement,-0.133,-4.358,-0.010,0.10,not run,7557
placement-trial-2,development top (53640 cells),placement with repair and SLVT swap,-0.010,-0.069,-0.010,0.10,not run,7571
first-synthesis,pcd_top RTL (LANES = 32; 64673 cells),synthesis,,,,,not run,7874
