R3: the first CI run and the equivalence job
============================================

R3 ran ``make ci`` in a fresh clone of commit 7816929, as CI does. It took 1,121 s, 865 s of it in
the equivalence check of the placed lane, which ended undecided:

::

    pass bench-saca_lane (16 s)
    FAIL bench-saca_recursion (12 s)
    pass bench-saca_tile (42 s)
    pass flow-saca_lane (21 s)
    FAIL equivalence-saca_lane (865 s)
    pass early-saca_lane (70 s)
    pass early-saca_recursion (46 s)
    pass early-saca_tile (34 s)
    FAIL floorplan-saca_lane (15 s)
    6 passed, 3 failed

Earlier runs of the same job on the lane's synthesized netlist had ended not equivalent within
half a minute, with the difference at the text memory's write-data pins while the reset was
held. The synthesized netlist was proved equal to synthesis's own reading of the RTL, so the
netlist was sound, and the job was at fault: it named no reset, so the comparison began from any
state, and it required the netlist to match every value of an x in the reference. The reference
holds such x values, because the typing unit reads ``write_register`` and ``write_word``
(``rtl/lane/saca_lane_typing.sv``, lines 396 and 404) past the end of three-entry arrays.

The job now starts from the design's resets (``rst`` high for four cycles in a partition, the
tile's two resets low) and lets an x of the reference match any value where the reference lists
one. The placed lane of R3 was then proved equal to its RTL in 16 s, and the netlist before setup
repair in 8 s.

The recursion partition's bench failed to compile in the simulator, and the floorplan check
failed the lane's six chains of up to 1,163 flip-flops (R2). Both remain for their owners.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - equivalence of the placed lane
     - undecided after 865 s
     - equal, 16 s
   * - CI time
     - 1,121 s
     - 235 s (R4)
