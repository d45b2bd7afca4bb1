R2: the first lane from its RTL
===============================

The first lane RTL ran in a working tree on commit f635ea2 whose lane sources held edits that were
not yet committed, so the run cannot be repeated exactly. Synthesis gave 21,895 cells,
6,299 of them flip-flops. Three things followed.

Outline
-------

The lane still had the plan's estimated outline, 70.8 x 159.8 um. Placed, it read

::

    Design area 6524 um^2 58% utilization.

against the 46% the lane needs for its wire-bound bucket file. The plan's cell estimate was low.
The outlines were solved again from the synthesized areas (80.8 x 180.6 um for the lane and
252.3 x 55.35 um for the recursion partition, R3), and since R4 they are solved at every run.

Memory placement
----------------

``place_macro`` puts a memory's pins on tracks and can move it by up to a track pitch. Stacked
42 um memories computed from the top edge then overlapped by 0.048 um and the floorplan stopped.
Each memory is now placed below the one above it, and moved down a pitch while its top edge lies
above that bound.

Setup after placement
---------------------

With the new outline and repair of slew and capacitance only, the lane missed setup:

::

    worst slack max -164.9
    tns max -106832.6

    load_valid -> u_loader.length[7]             -164.9 ps, 7 levels
    u_induce.r5_symbol[4] -> u_induce.u_bucket_file.g_entry[239].value[9]
                                                 -164.7 ps, 24 levels

The first group is the load port: ``load_valid`` arrives 700 ps into the cycle, as the partition
budget says, and passes seven levels of logic to the loader's length register. The second is the
bucket loop, 24 levels from the symbol register through the 256-to-1 read and the increment to a
bucket entry. Setup repair on the placed wires, then a second detailed placement, took the lane to

::

    worst slack max 64.6
    tns max 0.0

by sizing, threshold swaps and rebuilt cones of logic, with SLVT at 4.2% of the placed cells.

Scan chains
-----------

The lane's six scan ports gave chains of 1,050 flip-flops. The plan asks for about 1,000, so the
flow now stitches whatever the scan ports allow and the floorplan check fails a chain over 1,100.
The lane RTL has grown since (7,301 flip-flops at R5), and the lane needs eight scan ports.

.. list-table::
   :header-rows: 1

   * - figure
     - R2a
     - R2b
     - R2c
   * - outline (um)
     - 70.8 x 159.8
     - 78.2 x 179.6
     - 78.2 x 179.6
   * - setup repair
     - no
     - no
     - yes
   * - WNS (ps)
     - -211.8
     - -164.9
     - 64.6
   * - TNS (ps)
     - -193,679
     - -106,833
     - 0
