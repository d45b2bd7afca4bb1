Engine count
============

The number of recursion engines (``RECURSION_ENGINES`` in ``saca_pkg``) was set from the first
synthesized cell counts of every level. The lane and the top were counted in run R8 (commit
1b38c06), the recursion partition with one, two and three engines at commit a47284c, each by the
project's synthesis script at the slow corner.

.. list-table::
   :header-rows: 1

   * - engines
     - lane (x4)
     - recursion
     - top
     - tile
     - SRAMs
     - sign-off workload
   * - 1
     - 24,820
     - 14,303
     - 3,909
     - 117,492
     - 29
     - 393 symbols a kilocycle
   * - 2
     - 24,820
     - 27,692
     - 3,909
     - 130,881
     - 34
     - 479 to 501 symbols a kilocycle
   * - 3
     - 24,820
     - 41,020
     - 3,909
     - 144,209
     - 39
     - not run

One engine comes nearest the plan's estimate of about 109,000 cells, but the tile's sustained
genomic workload then gives 393 symbols a kilocycle, below the specification's 400 (tile bench,
``+test=workload``, commit a47284c with the package set to one engine in a scratch copy). The
reference model gives 338 on archive text with one engine. Two engines are therefore kept. The
difference from the estimate comes from the lane, whose bucket file, induce pipeline with its write
queues and the position map take 24,820 cells against the estimated 20,000. No function was added or
removed for size. With two engines the recursion partition also fills the recursion row of the
floorplan, so the top-level gaps stay within 12 um, and the tile holds the 34 SRAMs of the
specification.
