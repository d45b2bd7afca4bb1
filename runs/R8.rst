R8: chain counts from the RTL
=============================

Commit aad5fcb gave each lane eight scan ports. The stitch still took six chains from the lane's
settings, as the last six ports, and left ``scan_out[0]`` and ``scan_out[1]`` on their ties. The
lane's timing view then had no arc on those pins, and the tile's floorplan stopped:

::

    unconstrained endpoints:
      scan_out[0]
      scan_out[1]
      scan_out[8]
      ...
    FLOW FAIL: 8 unconstrained endpoints

Each level now reads its chain count from the RTL package (``LANE_SCAN_CHAINS``,
``RECURSION_SCAN_CHAINS``, ``TOP_SCAN_CHAINS``), and the stitch stage's stamp covers the package.
The lane's chains fell from 1,217 to 913 flip-flops.

With the new top netlist the floorplan check failed the top's ``reg_clk`` chain:

::

    FAIL  chain 38 does not end on a synchronizer's first stage

Two first stages (the register port's reset synchronizer and its answer synchronizer) ended the
chain, and the stitch had moved only the last of them back by one place. It now moves the last
flip-flop that is not a first stage to the chain's end; the chain ends on ``read_data[30]``.

R8 then ran ``bash .ci/run`` in a fresh clone of commit 1b38c06, as R7 did, in 317 s:

::

    pass bench-saca_lane (15 s)
    pass bench-saca_recursion (8 s)
    FAIL bench-saca_tile (30 s)
    pass flow-saca_lane (21 s)
    pass equivalence-saca_lane (12 s)
    pass early-saca_lane (75 s)
    pass early-saca_recursion (78 s)
    pass early-saca_tile (43 s)
    pass floorplan-saca_lane (14 s)
    FAIL floorplan-saca_recursion (13 s)
    pass floorplan-saca_tile (8 s)
    9 passed, 2 failed

The tile's bench failed on reserved bits in ``STATUS`` (a bench or RTL matter), and the recursion
partition's four chains of up to 1,577 flip-flops still need seven scan ports. The placed netlists
of all three levels were proved equal to their RTL after the run.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane chains
     - 6 of 1,217 (two ports unused)
     - 8 of 913
   * - top ``reg_clk`` chain's last flip-flop
     - a synchronizer's first stage
     - ``u_register_front.read_data[30]``
   * - recursion chains
     - 4 of 1,588
     - 4 of 1,577 (RTL changed; needs 7 ports)
