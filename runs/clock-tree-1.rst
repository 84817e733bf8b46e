Clock tree, first pass
======================

This run took the placement of commit 4f1ffe0 (registered ring-guard compare;
placed WNS +7.7 ps, 57,983 instances) through the clock tree, post-tree repair
and global routing at 8 threads (``make grt PCD_THREADS=8``). It was stopped
during repair at global route, and its changes went into the second pass. The
tree and the SRAM clocks were studied with ``flow/cts_trial.tcl``, which builds
a tree on the placed database and reports the ``core_clk`` arrivals at the slow
corner by tenth of the die's width.

Tree
----

``core_clk`` enters mid-west. The tree builder buffered a trunk of two
long-wire buffers (at x = 66 and 121 um) to the root of the register tree at
(181.7, 55.9) um, in the spine, and built a balanced H-tree of BUFx12 and BUFx8
below it. The 18 clock gates were clustered on a tree of their own and
balanced against the registers with 10 delay buffers. ``hclk`` got a tree of
its own with 96 sinks, all west of x = 125 um.

Three trials of the tree, with the clock wire estimated on M5:

=====================================  =============  ===============  ===============
tree builder arguments                 clock buffers  flop arrivals    spread
=====================================  =============  ===============  ===============
BUFx12, BUFx8, BUFx4, 60 um            903            384 to 472 ps    88 ps
same, 30 um, balanced levels           939            462 to 544 ps    82 ps
stock (no buffer list)                 606            409 to 500 ps    91 ps
=====================================  =============  ===============  ===============

The latest flops are in the gather channels, west of bank 1 and east of bank 2,
which the tree reaches across the banks. The first row is kept.

Repair after the tree
---------------------

.. code-block:: text

   post_cts: before repair
   worst slack max -269.94
   worst slack min -100.58
   [INFO RSZ-0046] Found 6632 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11193 hold buffers.
   post_cts: after repair
   worst slack max -0.74
   worst slack min 20.00

Setup failed at the scan flops' SE pins. The functional SDC started the scan
ports at the mean clock arrival, so ``scan_en``'s tree to 8,270 scan flops had
909 ps less 466 ps. The scan ports' functional delays now count from the clock
edge (they carry no functional data), which gives the tree the whole period.

Hold failed worst at the SRAM inputs (bank 3's ``addr_in`` at -100.6 ps). In
this pass each SRAM clock pin was hung on the input net of its nearest leaf
buffer, which put banks 0, 2 and 3 40 to 55 um from the net's driver, so they
were clocked as late as the flops around them or later, and the 50 ps hold of
every input was repaired with buffers. ``flow/sram_clock.tcl`` now gives each
bank its own BUFx12 beside its clock pin, fed from the register tree buffer
whose arrival brings the pin nearest 40 ps ahead of the median of the flops
within 60 um. On the trial tree it reached the target within 20 ps in two to
four tries a bank.

Global route
------------

Global routing overflowed at first and cleared in 7 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              934412        239977           25.68%             0 /  0 /  0
   M3             1212578        207434           17.11%             0 /  0 /  0
   M4              937064        185985           19.85%             0 /  0 /  0
   M5             1057213         35614            3.37%             0 /  0 /  0
   M6              867632        170081           19.60%             0 /  0 /  0
   M7              892234          2182            0.24%             0 /  0 /  0
   Total          5901133        841273           14.26%             0 /  0 /  0

Repair at global route then spent over 1,000 iterations between -63 and -98 ps
on the same SE pins and was stopped by hand.

M6 over the banks (design review finding R10)
---------------------------------------------

``scripts/congestion_map.py`` counts the global-route guides on M6 in each
gcell (0.57 um) against the 8.9 M6 tracks of a gcell, on a fresh global route
of this tree (``flow/congestion_map.tcl``). A guide can be wider than its wire
and the strap blockage is not taken off the capacity, so the figures are an
estimate. The router itself reported no overflow on any layer.

.. code-block:: text

   congestion_map: die x    0.0 to  387.5 um: M6 use mean  12.6%, 99th percentile  56.1%, worst gcell 112.3%
   congestion_map: R1  x   89.0 to  122.0 um: M6 use mean  26.6%, 99th percentile  67.4%, worst gcell  78.6%
   congestion_map: W   x  124.0 to  157.0 um: M6 use mean  26.6%, 99th percentile  67.4%, worst gcell  67.4%
   congestion_map: R2  x  279.0 to  312.0 um: M6 use mean  28.2%, 99th percentile  67.4%, worst gcell 101.1%

.. image:: congestion_m6_cts1.png

In the map (north up, blue empty, green half used, red full) the bank columns
R1 and W (x = 89 to 157 um) and R2 (x = 279 to 312 um) carry the most M6, with
the strap rows every 10.8 um. About a quarter of M6 is used over the banks,
with room left.

Not run
-------

Detailed routing, the GDS and every sign-off check on this pass.
