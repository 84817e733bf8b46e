run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
placement-trial-1,development top (53640 cells),detailed placement,-0.121,-2.829,-0.013,0.10,not run,7884
placement-trial-1,development top (53640 cells),placement with repair and SLVT swap,-0.004,-0.016,-0.013,0.10,not run,7893
placement-trial-2,development top (53640 cells),detailed placement,-0.133,-4.358,-0.010,0.10,not run,7557
placement-trial-2,development top (53640 cells),placement with repair and SLVT swap,-0.010,-0.069,-0.010,0.10,not run,7571
first-synthesis,pcd_top RTL (LANES = 32; 64673 cells),synthesis,,,,,not run,7874
placement-rtl-0,pcd_top RTL (LANES = 32; 64732 cells),detailed placement,-0.4011,-31.350,-0.012,not read,not run,8846
placement-rtl-1,pcd_top RTL (LANES = 16; 54104 cells),detailed placement,-0.0526,-0.0526,-0.012,not read,not run,7457
placement-rtl-1,pcd_top RTL (LANES = 16; 54104 cells),placement with repair and SLVT swap,0.0061,0.0,-0.012,not read,not run,7457
placement-rtl-2,pcd_top RTL (LANES = 16; registered pix_tready),detailed placement,0.0108,0.0,-0.012,not read,not run,7465
placement-rtl-2,pcd_top RTL (LANES = 16; registered pix_tready),placement with repair and SLVT swap,0.0092,0.0,-0.012,not read,not run,7465
placement-rtl-3,pcd_top RTL (LANES = 16; decimator guard assertion),detailed placement,-0.0185,-0.1682,-0.012,not read,not run,7467
placement-rtl-3,pcd_top RTL (LANES = 16; decimator guard assertion),placement with repair and SLVT swap,0.0005,0.0,-0.012,not read,not run,7467
clock-tree-1,pcd_top RTL (LANES = 16; registered ring-guard compare),clock tree with repair,-0.00074,,0.020,not read,not run,
clock-tree-1,pcd_top RTL (LANES = 16; registered ring-guard compare),global route (initial),,,,0,not run,
first-full-pass,pcd_top RTL of commit 4f1ffe0,clock tree with repair,0.00014,0.0,0.020,not read,not run,
first-full-pass,pcd_top RTL of commit 4f1ffe0,global route with repair,-0.0021,-0.0046,0.020,0,not run,
first-full-pass,pcd_top RTL of commit 4f1ffe0,sign-off (func SS setup; func FF hold),0.0073,0.0,0.0004,0,0 DRC; 1 router marker,8244
second-full-pass,pcd_top RTL of commit 4f1ffe0,global route with repair,-0.00097,-0.0019,0.020,0,not run,
second-full-pass,pcd_top RTL of commit 4f1ffe0,sign-off (func SS setup; func FF hold),0.0106,0.0,0.0038,0,0 DRC; 0 router markers,8286
second-pass-record,pcd_top RTL of commit 4f1ffe0,sign-off after the ECO without flop swaps (func SS setup; func FF hold),0.0106,0.0,0.0038,0,0 DRC; 0 router markers,8286
third-pass,pcd_top RTL of commit 4f1ffe0,sign-off (func SS setup; func FF hold),0.0121,0.0,0.0035,0,0 DRC; 0 router markers,8290
third-pass,pcd_top RTL of commit 4f1ffe0,global route with repair,-0.00029,not read,0.020,0,not run,
closure-pass,pcd_top RTL of commit 431a899,global route with repair,-0.0098,not read,0.018,0,not run,
closure-pass,pcd_top RTL of commit 431a899,sign-off (func SS setup; func FF hold),0.0051,0.0,0.0043,0,0 DRC; 0 router markers,7929
second-closure-pass,pcd_top RTL of commit 431a899,clock tree with repair,0.00062,0.0,0.018,not run,not run,
second-closure-pass,pcd_top RTL of commit 431a899,global route with repair,-0.0114,not read,0.018,0,not run,
second-closure-pass,pcd_top RTL of commit 431a899,sign-off (func SS setup; func FF hold),0.0092,0.0,0.0075,0,0 DRC; 0 router markers,7963
release-1.2-pass,pcd_top RTL of commit 7dfa815,clock tree with repair,0.0016,0.0,0.018,not run,not run,
release-1.2-pass,pcd_top RTL of commit 7dfa815,global route with repair,-0.0151,-0.239,0.018,0,not run,
release-1.2-pass,pcd_top RTL of commit 7dfa815,eco on the routed database (flow extraction),0.0175,0.0,0.0115,not run,0 router markers,
release-1.2-pass,pcd_top RTL of commit 7dfa815,sign-off (func SS setup; func FF hold),0.0182,0.0,0.0053,0,0 DRC; 0 router markers,7974
route-repeat,pcd_top RTL of commit 431a899 (second closure pass's global-route database),detailed route again at 8 threads: byte-identical database,not read,not read,not read,0,0 router markers,
hold-eco-routing-trial,pcd_top RTL of commit 431a899 (second closure pass's routed database),one hold buffer and a detailed route of its nets: full route started and stopped,not read,not read,not read,not run,not run,
release-1.2-second-pass-first-start,pcd_top RTL of commit 7dfa815 (flow of commit 6fcfd14),clock tree: stopped by the input guard (hresetn has no hold path; exceptions widened since the scan swap),not read,not read,not read,not run,not run,
release-1.2-second-pass,pcd_top RTL of commit 7dfa815 (flow of commit 42fe462),global route,-0.0258,-0.0311,not read,0,not run,
release-1.2-second-pass,pcd_top RTL of commit 7dfa815 (flow of commit 42fe462),sign-off (func SS setup; func FF hold),0.0097,0.0,0.0063,0,0 DRC; 0 router markers,7946
x32-workload-before,pcd_top_x32 RTL of release 1.2 at LANES 32 (gather after a free context),bench workload: 2965 cycles per 1000 pixels (pixel_interval_lanes 94.9; 16 lanes 5411),not run,not run,not run,not run,not run,
x32-workload-early-gather,pcd_top_x32 with EARLY_GATHER (gather once a window buffer is free),bench workload: 2758 cycles per 1000 pixels (pixel_interval_lanes 88.3; 16 lanes unchanged at 5411),not run,not run,not run,not run,not run,
x32-trial-synthesis,pcd_top_x32 with EARLY_GATHER,synthesis: 64237 cells (9096 flops at scan size 8685 um2) and 14667 um2 of SRAMs; outline sized 398.844 x 132.948 um at 46.06%,not run,not run,not run,not run,not run,
pcd_top-netlist-early-gather-or,pcd_top with EARLY_GATHER = 0 written as (start_ready | EARLY_GATHER),synthesis compared with release 1.2: scheduler 3271 -> 3319 cells (other modules and flop names equal); form not kept,not run,not run,not run,not run,not run,
pcd_top-netlist-early-gather-generate,pcd_top with EARLY_GATHER = 0 in a generate branch,synthesis compared with release 1.2: same cells by type and flop names and same text less source attributes (runs/pcd_top_netlist_compare.txt),not run,not run,not run,not run,not run,21181
x32-trial-placement,pcd_top_x32 with EARLY_GATHER as (start_ready | EARLY_GATHER) (function as commit 91b4cc5; 64301 cells at synthesis),placement at SS with scan flops and OCV (before SLVT swap),-0.0260,-0.1033,-0.0120,not run,not run,8782
x32-trial-placement,pcd_top_x32 with EARLY_GATHER as (start_ready | EARLY_GATHER),placement after repair and SLVT swap (40 SLVT cells; 0.06%),-0.0009,-0.0009,-0.0119,M6 worst gcell 123.5% (estimate from guides),not run,8783
x32-first-pass,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 304d67a; stripe chain order),placement after repair and SLVT swap (31 SLVT cells),-0.0036,-0.0058,-0.0118,not run,not run,8782
x32-first-pass,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 304d67a),clock tree after repair (3678 hold buffers),-0.0065,-0.0092,0.0180,not run,not run,
x32-first-pass,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 304d67a),global route (667012 um; 87 hold buffers),-0.0315,-0.2642,not read,0,not run,
x32-port-order-trial,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 593960e; PCD_SCAN_ORDER=port; 4 threads),placement after repair and SLVT swap,-0.0047,-0.0121,-0.0118,not run,not run,8766
x32-port-order-trial,pcd_top_x32 (flow of commit 593960e; PCD_SCAN_ORDER=port),clock tree after repair (4256 hold buffers; scan_links PASS 136.6 um),-0.0114,-0.0262,0.0180,not run,not run,
x32-port-order-trial,pcd_top_x32 (flow of commit 593960e; PCD_SCAN_ORDER=port),global route (648984 um; 100 hold buffers),-0.0389,-0.2422,not read,0,not run,
x32-first-pass,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 304d67a),detailed route (flow's extraction; before the ECO),-0.0416,not read,0.0045,0,0 router markers,
x32-first-pass,pcd_top_x32 RTL of commit 91b4cc5 (flow of commit 304d67a),sign-off (func SS setup; shift FF hold): SIGNOFF FAIL 25 passed; rtl and slack failed,0.0081,0.0,-0.0196,0,0 DRC; 0 router markers,9346
x32-closure-pass,pcd_top_x32 commit 3f64f0c (flow of commit 8953f6c; PCD_SCAN_ORDER=port),placement before and after the SLVT swap,0.0146,0.0,-0.0119,not run,not run,8761
x32-closure-pass,pcd_top_x32 commit 3f64f0c (flow of commit 8953f6c; PCD_SCAN_ORDER=port),clock tree after repair (4361 hold buffers),0.0001,0.0,0.0180,not run,not run,
x32-closure-pass,pcd_top_x32 commit 3f64f0c (flow of commit 8953f6c; PCD_SCAN_ORDER=port),global route (647053 um; 86 hold buffers),0.0007,0.0,not read,0,not run,
x32-closure-pass,pcd_top_x32 commit 3f64f0c (flow of commit 8953f6c; PCD_SCAN_ORDER=port),detailed route (flow's extraction; before the ECO),0.0034,not read,0.0070,0,0 router markers,
x32-closure-pass,pcd_top_x32 commit 3f64f0c (flow of commit 8953f6c; PCD_SCAN_ORDER=port),sign-off (func SS setup; FF hold both modes): SIGNOFF FAIL 26 passed; crossings failed,0.0213,0.0,0.0110,0,0 DRC; 0 router markers,9330
pcd_top-closure-start-1,pcd_top commit 8953f6c (PCD_SCAN_ORDER=port; 7 threads),global placement: stopped in the port-order stitch (lane matching),not read,not read,not read,not read,not run,
pcd_top-closure-start-2,pcd_top commit 5b2e25d (PCD_SCAN_ORDER=port; 12 threads),placement before and after the SLVT swap,0.0136,0.0,-0.0117,not run,not run,7424
pcd_top-closure-start-2,pcd_top commit 5b2e25d (PCD_SCAN_ORDER=port; 12 threads),clock tree after repair (1049 hold buffers),0.0020,0.0,0.0180,not run,not run,
pcd_top-closure-start-2,pcd_top commit 5b2e25d (PCD_SCAN_ORDER=port; 12 threads),global route (571431 um; 81 hold buffers),-0.0142,-0.0622,not read,0,not run,
pcd_top-closure-start-2,pcd_top commit 5b2e25d (PCD_SCAN_ORDER=port; 12 threads),detailed route (flow's extraction; before the ECO; 51 min 56 s at 12 threads),0.0001,not read,0.0127,0,0 router markers,
pcd_top-closure-start-2,pcd_top commit 5b2e25d (PCD_SCAN_ORDER=port; 12 threads),ECO (17 setup swaps; stopped before fill and GDS),0.0117,not read,0.0101,0,not run,
release-2.0-pass,pcd_top commit 604861c (7 threads; route 12),placed (after the SLVT swap),0.0125,0.0,-0.0119,,not run,7424
release-2.0-pass,pcd_top commit 604861c (7 threads; route 12),global route (573109 um; 84 hold buffers),-0.0019,-0.0080,not read,0,not run,
release-2.0-pass,pcd_top commit 604861c (7 threads; route 12),detailed route (flow's extraction; before the ECO; 53 min at 12 threads),0.0034,not read,0.0117,0,0 router markers,
release-2.0-pass,pcd_top commit 604861c (7 threads; route 12),sign-off (func SS setup; FF hold both modes): SIGNOFF PASS 27 passed; own scan_links failed,0.0062,0.0,0.0014,0,0 DRC; 0 router markers,8000
release-2.0-pass,pcd_top_x32 commit 604861c (8 threads; route 12),placed (after the SLVT swap),0.0112,0.0,-0.0116,,not run,8761
release-2.0-pass,pcd_top_x32 commit 604861c (8 threads; route 12),global route (650442 um; 109 hold buffers),-0.0002,-0.0002,not read,0,not run,
release-2.0-pass,pcd_top_x32 commit 604861c (8 threads; route 12),detailed route (flow's extraction; before the ECO; 59 min at 12 threads),0.0090,not read,0.0123,0,0 router markers,
release-2.0-pass,pcd_top_x32 commit 604861c (8 threads; route 12),sign-off (func SS setup; FF hold both modes): SIGNOFF PASS 27 passed; own checks 7 of 7,0.0247,0.0,0.0089,0,0 DRC; 0 router markers,9330
closing-pass,pcd_top commit af3a2be (7 threads; route 12),placed (after the SLVT swap),0.0387,0.0,-0.0118,,not run,7426
closing-pass,pcd_top commit af3a2be (7 threads; route 12),global route (577006 um; 46 hold buffers),0.0004,0.0,not read,0,not run,
closing-pass,pcd_top commit af3a2be (7 threads; route 12),detailed route (flow's extraction; before the ECO; 52 min at 12 threads),0.0083,not read,0.0132,0,0 router markers,
closing-pass,pcd_top commit af3a2be (7 threads; route 12),sign-off (func SS setup; FF hold both modes): SIGNOFF PASS 27 passed; own checks 7 of 7,0.0083,0.0,0.0132,0,0 DRC; 0 router markers,7984
closing-pass,pcd_top_x32 commit af3a2be (8 threads; route 12),placed (after the SLVT swap),0.0170,0.0,-0.0118,,not run,8756
closing-pass,pcd_top_x32 commit af3a2be (8 threads; route 12),global route (657408 um; 91 hold buffers),-0.0001,-0.0001,not read,0,not run,
closing-pass,pcd_top_x32 commit af3a2be (8 threads; route 12),detailed route (flow's extraction; before the ECO; 56 min at 12 threads),0.0110,not read,0.0098,0,0 router markers,
closing-pass,pcd_top_x32 commit af3a2be (8 threads; route 12),sign-off (func SS setup; FF hold both modes): SIGNOFF PASS 27 passed; own checks 7 of 7,0.0105,0.0,0.0098,0,0 DRC; 0 router markers,9389
eco1-trial,pcd_top ECO 1 on release 2.1's final database (clone of af3a2be; ECO scripts of b7fd4af on),ECO detailed route of 288 nets alone (7 threads): 2021 violations after iteration 0; stopped,not read,not read,not read,not read,2021 router markers,
eco1-trial,pcd_top ECO 1 on release 2.1's final database (clone of af3a2be; ECO scripts of b7fd4af on),ECO detailed route of 608 nets (12 threads): 375 violations after iteration 1; DRT-1231 in iteration 2,not read,not read,not read,not read,375 router markers,
eco1-trial,pcd_top ECO 1 on release 2.1's final database (clone of af3a2be; ECO scripts of b7fd4af on),ECO detailed route of every net again (12 threads): 394 violations after iteration 1; DRT-1231 in iteration 2,not read,not read,not read,not read,394 router markers,
eco1-trial,pcd_top ECO 1 on release 2.1's final database (clone of af3a2be; ECO scripts of 454e64d),ECO detailed route of every net from an empty layout (12 threads; 49 min; 27.0 GB),not read,not read,not read,0,0 router markers,
eco1-trial,pcd_top ECO 1 on release 2.1's final database (clone of af3a2be; ECO scripts of 454e64d),Vt-swap ECO on the full re-route (flow extraction; 71 swaps),-0.0144,not read,0.0124,0,not run,
eco1-pass2,pcd_top ECO 1 second pass (clone of af3a2be; ECO scripts of c9d2d4a),ECO incremental route of 689 to 691 nets (12 threads; 3 attempts): DRT-1231 twice then 183 violations from iteration 4 to 7; stopped,not read,not read,not read,not read,183 router markers,
eco1-pass2,pcd_top ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),ECO full re-route on the kept placement (12 threads; 52 min; 27.3 GB),not read,not read,not read,0,0 router markers,
eco1-pass2,pcd_top ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),Vt-swap ECO (flow extraction; 1 swap),0.0097,not read,0.0133,0,not run,
eco1-pass2,pcd_top ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),signoff run signoff/pcd_top_eco1.toml without --record (8 threads): FAIL on record only,0.0097,not read,0.0134,0,0,7994.1
eco1-pass2,pcd_top_x32 ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),ECO full re-route on the kept placement (12 threads; 53 min; 31.2 GB),not read,not read,not read,0,0 router markers,
eco1-pass2,pcd_top_x32 ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),Vt-swap ECO (flow extraction; 23 swaps; 7 slew violations left),0.0121,not read,0.0115,0,not run,
eco1-pass2,pcd_top_x32 ECO 1 second pass (clone of af3a2be; ECO scripts of dce8223),signoff run signoff/pcd_top_x32_eco1.toml without --record (7 threads): FAIL on electrical (slew) goals and record,0.0122,not read,0.0114,0,0,9400.8
make-signoff-eco1,pcd_top (clean clone of ef82fb1; base stages unchanged since af3a2be),signoff run signoff/pcd_top.toml --record (8 threads): PASS,0.0083,not read,0.0132,0,0,7984.07
make-signoff-eco1,pcd_top ECO 1 (same run; ECO stages of 705801d),ECO full re-route on the kept placement (12 threads; 31.1 min; 28.8 GB),not read,not read,not read,0,0 router markers,
make-signoff-eco1,pcd_top ECO 1 (same run; ECO stages of 705801d),signoff run signoff/pcd_top_eco1.toml --record (8 threads): PASS,0.0115,not read,0.0133,0,0,7994.05
make-signoff-eco1,pcd_top_x32 (clean clone of ef82fb1; base stages unchanged since af3a2be),signoff run signoff/pcd_top_x32.toml --record (8 threads): PASS,0.0105,not read,0.0098,0,0,9389.49
make-signoff-eco1,pcd_top_x32 ECO 1 (same run; ECO stages of 705801d),ECO full re-route on the kept placement (12 threads; 33.1 min; 33.0 GB),not read,not read,not read,0,0 router markers,
make-signoff-eco1,pcd_top_x32 ECO 1 (same run; ECO stages of 705801d),signoff run signoff/pcd_top_x32_eco1.toml --record (8 threads): PASS,0.0140,not read,0.0109,0,0,9401.33
make-signoff-fa713e4,pcd_top (clean clone of fa713e4; one make signoff without a break; exited 0),detailed route (12 threads; 28.8 min; 26.4 GB),not read,not read,not read,0,0 router markers,
make-signoff-fa713e4,pcd_top (clean clone of fa713e4; one make signoff without a break; exited 0),signoff run signoff/pcd_top.toml --record (8 threads): PASS; own checks 7 of 7,0.0083,not read,0.0132,0,0,7984.07
make-signoff-fa713e4,pcd_top ECO 1 (same run),ECO full re-route on the kept placement (12 threads; 29.9 min; 27.8 GB),not read,not read,not read,0,0 router markers,
make-signoff-fa713e4,pcd_top ECO 1 (same run),signoff run signoff/pcd_top_eco1.toml --record (8 threads): PASS; own checks 7 of 7,0.0115,not read,0.0133,0,0,7994.05
make-signoff-fa713e4,pcd_top_x32 (same run),detailed route (12 threads; 32.5 min; 30.5 GB),not read,not read,not read,0,0 router markers,
make-signoff-fa713e4,pcd_top_x32 (same run),signoff run signoff/pcd_top_x32.toml --record (8 threads): PASS; own checks 7 of 7,0.0105,not read,0.0098,0,0,9389.49
make-signoff-fa713e4,pcd_top_x32 ECO 1 (same run),ECO full re-route on the kept placement (12 threads; 33.8 min; 32.3 GB),not read,not read,not read,0,0 router markers,
make-signoff-fa713e4,pcd_top_x32 ECO 1 (same run),signoff run signoff/pcd_top_x32_eco1.toml --record (8 threads): PASS; own checks 7 of 7,0.0140,not read,0.0109,0,0,9401.33
