R6: each CI check seen to fail
==============================

Each check of ``make ci`` was run once on a bad input, in scratch copies of a clone of commit
e484dca. Nothing of these copies was committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flow: unconstrained endpoint
     - the output delays of ``status_busy``, ``status_error`` and ``scan_out`` deleted from
       ``constraints/saca_lane.func.sdc``
     - the floorplan stage stops: ``2 unconstrained endpoints: status_busy status_error``
   * - flow: constraint that matches nothing
     - ``set_false_path -to [get_ports status_idle]`` added to the lane's constraints
     - synthesis stops on the constraint; run on the layout alone (the same line in a third file
       of the floorplan stage), the floorplan stage stops with ``constraint matches nothing``
       on port ``status_idle``
   * - flow: illegal macro
     - the lane's west memory column placed R90 in ``flow/floorplan/saca_lane.tcl``
     - the floorplan stage stops: ``macro g_bank[0].u_bank.u_macro is rotated (R90)``
   * - flow: unconnected supply
     - the M2 to M5 connection deleted from ``flow/settings/saca_lane_grid.tcl``
     - the grid stage stops: 343 parts of VDD, with 2,160 cell pins and all six memories' supply
       pins, cut off from the grid
   * - equivalence
     - one AND2 of the placed lane's netlist made an OR2
     - not equivalent, the first difference at the text memory's chip enable
   * - sign-off early run
     - the 5% derates deleted from the lane's constraints
     - ``sdc`` fails: derated 0% on the whole design (at least 5%)
   * - floorplan check
     - the lane's target utilization set to 40% in its flow settings
     - ``FAIL utilization 0.402, target 0.46``
   * - floorplan check, scan
     - the committed RTL (R5)
     - six chains of 1,217 flip-flops fail against 1,100
   * - bench
     - the committed recursion bench at 7816929 (R3)
     - the bench fails to compile

Deleting the memory grid's M4 to M5 connection instead stopped the grid generator itself, before
the flow's own supply check, so the M2 to M5 case stands for the supply check. The equivalence
check took 5 minutes to find its difference, against 13 s for a pass.
