R33: release 1.5's third release run, stopped after the partitions
====================================================================

R33 was the third release run of release 1.5, from commit af41b1a, which holds the spare plan's
mend of run R32. One clean clone ran ``make signoff THREADS=8`` from 20:16 UTC and, a minute later,
``make signoff-1ghz THREADS=4``, with an empty home folder and only ``PATH``. Both targets were
stopped at 23:44 UTC, before they ended, to give the sign-off lock to the tiles of the ``STATUS``
change (run R35): at that point the 1 GHz tile's mutants item, at 4 jobs, had run 47 minutes and
finished about a third of its proofs, and the two second revisions were still to be signed off, so
the run could not have ended within its session. Release 1.5 is therefore not marked, and R33
releases nothing.

What finished:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - placed cells
   * - ``saca_lane``
     - PASS
     - +50.7
     - +11.1
     - 19.19
     - 26,453
   * - ``saca_recursion``
     - PASS
     - +50.7
     - +5.7
     - 30.10
     - 28,555
   * - ``saca_tile``
     - OPEN (mutants, ir; listed)
     - +67.2
     - +20.6
     - 108.69
     - 6,394
   * - ``saca_lane_1ghz``
     - PASS
     - +38.1
     - +13.3
     - 21.33
     - 27,328
   * - ``saca_recursion_1ghz``
     - PASS
     - +42.4
     - +13.8
     - 33.52
     - 28,757

Each partition passed 27 items (lock, frozen, antenna, rebuilt, levels, faults and record not
applicable in the clone), and each lane keeps ``bench_cycles`` at 6,005. The lanes' figures are
those that R32 gave for the mended plan in a work tree. The 900 MHz base tile took 3,270 s of
sign-off, most of it in the mutants item's proofs (47 minutes at 8 jobs), and failed nothing but
the listed mutants and ir items; its ir item reads 1.639% (VDD) and 1.661% (VSS) at
``u_recursion``, as in R32.

The spare report (``make check-spares-LEVEL`` in the stopped clone, read only from its final DEFs)
passes on every level that was built: lanes 29.8 um (900 MHz) and 29.6 um (1 GHz) worst distance,
no spare over the bucket file's kept-out logic; recursion partitions 28.4 and 27.2 um; base tiles
30.7 and 29.2 um. The mended plan thus clears the 1 GHz lane failure of R32 in a release clone.

Not run: the tiles' second revisions, the 1 GHz base tile's sign-off to its end, the hand-off
views and their readback, the pin comparison and the project's own checks.
