Second full pass, from a clean checkout
=======================================

This run is ``make signoff`` in a fresh clone of commit e71c477 at 8 threads:
synthesis to the GDS, then the whole ``signoff run signoff/pcd_top.toml`` and
the project's own checks. The RTL is the frozen RTL of commit 4f1ffe0. The
clone was brought forward twice without touching an input of a stage before
the ECO: to commit 4fe83d0 (the lockstep check) while the clock tree was built,
and to commit 5c66752 after the first sign-off run had shown the ECO's fault
(see ECO on the routed database). ``make signoff`` then redid only the ``eco``
and ``finish`` stages, by their content stamps, and ran the sign-off again.

It carries the fixes for the misses of the first full pass:

=====================================  ================================================================
miss of the first pass                 change
=====================================  ================================================================
IR drop 4.70% VDD, 4.28% VSS           M7, M8 and M9 straps at 10.8 um instead of 21.6 um, and an M5
                                       grid of its own at 1.08 um over each 256x32 bank
M4 spacing marker between list banks   ``u_list_l1`` 4.32 um above ``u_list_l0`` instead of abutting
shift hold on ``scan_in[0]``           the functional SDC times the chains' port hold from the mean
                                       clock arrival, as the shift SDC does, so the flow repairs it
``scan_in[15]``, ``scan_out[15]``      ``flow/scan_stitch.tcl`` buffers every scan port that meets a flop
slew on 60 pins                        ``SLEW_MARGIN`` 20 at global route, and the ``eco`` stage
=====================================  ================================================================

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              54,032 cells, 21,201 um2, as in the first pass
floorplan              ``u_list_l1`` at y = 48.480 um, 4.32 um above ``u_list_l0``
placement              WNS +5.2 ps at the slow corner with ideal clocks, 58,021 cells
clock tree             post-tree repair from -11.5 ps setup and -38.1 ps hold to +3.0 ps
                       and +20.0 ps; 6,062 hold buffers (4,528 in the first pass)
global route           no overflow; 132 slew violations repaired with 275 buffers, 330
                       more hold buffers, then -0.97 ps setup on 3 endpoints
detailed route         18,884 markers after the first iteration, none after the last;
                       1 h 59 min, 26.9 GB at its peak
eco                    8 pins over 0.32 ns on the extracted wires; 27 swaps on 19 drivers
                       (17 RVT to LVT, 10 LVT to SLVT), none over after; setup +1.3 to +1.8 ps
=====================  ====================================================================

The buffers that the global route's repair added for slew (275, against a
handful in the first pass) come from ``SLEW_MARGIN``. The hold buffers after
the tree grew by a third; the scan ports' hold, now timed in the functional
SDC, accounts for only the first and last link of each chain, and the rest of
the increase was not traced.

Power grid trial
----------------

The drop of the first pass came mostly from the grid between M6 and M8, not
from the list banks alone. ``scripts/grid_trial.tcl`` rebuilds the grid of the
first pass's placed database from a pdn script and solves static drop with the
cells' power spread by area (45.3 mW in all) and the SRAMs at their analysis
power. Its figures compare grids and are not the sign-off figure, which was
4.70% on the first pass against 3.47% in the trial.

=====================================================  ===========  ==========================
grid                                                   trial drop   256x32 banks (l1, l0), VDD
=====================================================  ===========  ==========================
first pass (M7, M8, M9 at 21.6 um)                     3.47%        0.6796, 0.6804 V
M8 and M9 at 10.8 um                                   1.97%        0.6889, 0.6884 V
M7, M8 and M9 at 10.8 um                               1.12%        0.6924, 0.6922 V
the same and an M5 grid at 1.08 um over the 256x32     1.12%        0.6957, 0.6953 V
=====================================================  ===========  ==========================

The last row is ``flow/pdn.tcl`` now. The M7 straps take about 5% of its
tracks instead of 3%.

ECO on the routed database
--------------------------

The first ECO script read the routed database in a new session, repaired
slew, setup and hold and the port buffers (86 new or resized cells, 149
changed nets), took the wires off the changed nets and called
``detailed_route``. The router read guides for every net and routed all of
them again over the old wires:

.. code-block:: text

   [INFO DRT-0184] Done with 249635 vertical wires in 14 frboxes and 177566 horizontal wires in 5 frboxes.
       Completing 30% with 735641 violations.

against 3,858 at the same point of the first pass's routing. It was stopped.
Only the scan port buffers and the hold of the scan inputs needed new cells,
and both now come before routing. The ``eco`` stage (``flow/eco.tcl``) swaps
the driver of every net that is over 288 ps on the extracted wires to a faster
threshold voltage of the same footprint (RVT to LVT, LVT to SLVT), which needs
no routing. On the first pass's routed database it took 78 drivers and left
12 pins over 0.32 ns, on long wires whose drivers were already at SLVT, with
setup +10.9 ps and hold unchanged.

The first version of that stage wrote the database from the session that had
extracted the wires. Extraction drops the router's patches from the wires in
memory, so the first sign-off run of this pass found what detailed routing had
not:

.. code-block:: text

   fail rules/Min_Area/M2: 23417 in build/signoff/full/routing/violations.txt
   fail rule/V1.M2.EN.2: 29513 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

``eco.tcl`` now only chooses the swaps, and ``flow/eco_apply.tcl`` makes them
on the routed database in a session without extraction.

The ``rtl`` check
-----------------

The ``rtl`` check of signoff 1.6d, run again on the first pass's final
database, gave the same answer as 1.6 (567 registers and 40 SRAM inputs
differ, 658 s). ``scripts/rtl_lockstep.py`` now stands in for it: the RTL and
the final netlist run side by side in Verilator on the same random traffic,
and all 101 output bits are compared at every edge of their clock.

Sign-off
--------

The second sign-off run of ``make signoff`` (``SIGNOFF_THREADS=12``) ended:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1112 s
   OPEN  rtl          4 of 6 items passed, 3085 s
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL pcd_top (not signed off): 25 passed; failed: record; open: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=======================  ==========  ==========  ==========
slack                    SS          TT          FF
=======================  ==========  ==========  ==========
setup, functional        +10.6 ps    +145.5 ps   +215.9 ps
hold, functional         +22.7 ps    +10.7 ps    +3.8 ps
setup, shift             +2041.8 ps  +2291.8 ps  +2432.2 ps
hold, shift              +22.7 ps    +10.7 ps    +3.8 ps
=======================  ==========  ==========  ==========

=========================  =======================  =========================
figure                     first pass               second pass
=========================  =======================  =========================
static IR drop             4.70% VDD, 4.28% VSS     1.39% (worst rail)
slew over 0.32 ns          60 pins                  none
ports without a buffer     2                        none
router markers             1 (M4 spacing)           0
DRC, LVS                   0, pass                  0, pass
clock latency, skew        373 ps, 79 ps            369 ps, 107 ps
clock slew                 35 ps                    69.6 ps at one pin (TT)
power                      78.3 mW                  78.2 mW
=========================  =======================  =========================

The worst SRAM input hold at FF is +17.7 ps (bank 3, ``addr_in[7]``, from
``timing/func/FF/sta.tsv``), and the worst hold at FF is now on a scan link,
which the functional SDC times. The ``record`` check fails because
``runs/signoff.csv`` still holds the first pass's figures: the hold slack
moved from -14.9 to +3.8 ps, the wire length by 2.4%, and the SDC lost one
exception (the scan inputs' hold cut). A run with ``--record`` has not been
made on this layout. The clock slew miss (``u_control/u_list_l0/head_entry[10]``,
on the leaf beside the list banks) was not diagnosed.

Own checks
----------

``scripts/own_checks.sh`` in the same ``make signoff``: scan shift, lockstep,
four-state, gather latency and SLVT share passed, and the floorplan check
failed:

.. code-block:: text

   check_floorplan: FAIL: u_frontend/u_gather/g_lane\[1\].u_lane/shifted_pixels\[38\]$_DFF_P_ is a SDFHx1_ASAP7_75t_SL
   checks: 5 passed, 1 failed

The ECO swapped that flop (and others, 10 swaps to SLVT in all) to SLVT to
speed its QN net, and the floorplan check holds every flop to LVT. The ECO
should leave flops alone and take their slow nets another way; that is not
done.
