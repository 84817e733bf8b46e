Own checks on the first full pass
=================================

``scripts/own_checks.sh`` ran the project's five checks on the first full
pass's final database and netlist (``build/flow/results/asap7/pcd_top/base``,
RTL of commit 4f1ffe0), and each was then run once on a bad input.

.. code-block:: text

   === checks: scan_shift passed in 115 s: scan_shift: PASS: 16 chains, 8241 flops, lengths 89 to 545, 609 cycles at 5 ns, 115 s
   === checks: four_state passed in 4 s: four_state: PASS: 6 outputs known in 2228 core_clk and 817 hclk cycles after their resets, both orders; pix_tready and det_tvalid low 3 core_clk edges after core_rst_n falls (limit 3)
   === checks: gather_latency passed in 16 s: gather_latency: PASS: 173 gathers, latency 4 to 4 core_clk cycles (limit 4), window data equal to the row store
   === checks: slvt passed in 4 s: count_slvt: PASS
   === checks: floorplan passed in 11 s: check_floorplan: PASS
   checks: 5 passed, 0 failed

The SLVT count found 1 SLVT cell among 63,428 standard cells (0.00%), and the
floorplan check gave the outline, the starting utilization and the places:

.. code-block:: text

   check_floorplan: die 387.504 x 129.168 um, aspect 3.0000 (allowed 2.99 to 3.01)
   check_floorplan: starting utilization 46.07% (target 46% within 1.0), cells 7354 um2, SRAMs 14667 um2, core 47798 um2, 8241 scan ties left out
   check_floorplan: pins: 36 north, 67 south, 126 west, 0 east
   check_floorplan: chains starting at scan_in: 16 (expected 16)

Its placed utilization of 94.30% counts the filler cells of the final
database, and is not a target.

Bad inputs
----------

Each of these exits with status 1.

.. code-block:: text

   $ python3 scripts/scan_shift.py --netlist .../6_final.v --inject cut
   scan_shift: inject cut: SI of \u_frontend/u_gather/g_lane[1].u_lane/left_word[204]$_DFFE_PP_ (flop 272 of chain 0) tied to 0
       0  core_clk      272       272      no      336      163       0  FAIL
   scan_shift: FAIL: 3 problems, 15 of 16 chains traced, 608 cycles

   $ python3 scripts/four_state.py --inject
   four_state: FAIL: 4 problem(s), first: core_first: det_tvalid is unknown after core_rst_n was applied at 44541 ps

   $ python3 scripts/gather_latency.py --inject
   gather_latency: latency from bank address register to window register: minimum 5, maximum 5 core_clk cycles (limit 4)
   gather_latency: FAIL: gather latency reaches 5 cycles, limit 4

   $ python3 scripts/count_slvt.py .../6_final.odb --inject
   count_slvt: injected 21142 SLVT cells (not written back)
   count_slvt: FAIL: SLVT share 33.33% is over the cap

   $ python3 scripts/check_floorplan.py --odb .../6_final.odb ... --inject orientation
   check_floorplan: injecting a fault: u_frontend/u_row_store/u_row_bank0/u_macro turned to R0
   check_floorplan: FAIL: u_row_bank0 has its pins west, planned east
   check_floorplan: FAIL: 4 problems

The views
---------

``scripts/views.sh --flow build/flow --out build/views --threads 3`` (the
command that ``make views`` runs) wrote all seven views in 203 s:

.. code-block:: text

   views:   pcd_top.lef           38108 bytes
   views:   pcd_top.v          16661985 bytes
   views:   pcd_top_ss.lib       191036 bytes
   views:   pcd_top_ff.lib       190473 bytes
   views:   pcd_top.sdc          100143 bytes
   views:   pcd_top.spef      100133978 bytes
   views:   pcd_top.gds       102225240 bytes
   views: PASS 7 views in /work/main/build/views in 203 s

A missing input stops it:

.. code-block:: text

   $ bash scripts/views.sh --odb /tmp/no/such.odb --out build/views_bad
   views: FAIL missing or empty input /tmp/no/such.odb

The SPEF comes from the one set of RC rules that the kit has, so the SS and FF
models share it. The models cover the functional mode only. No sign-off check
was run on the views.
