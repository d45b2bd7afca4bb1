R22: release 1.2, both grades from a clean checkout
===================================================

R22 is release 1.2, commit 2914e29. One clean clone of that commit ran ``make signoff THREADS=8``
(the 900 MHz design) and, a minute later, ``make signoff-1ghz THREADS=4`` (the 1 GHz grade) side by
side, with an empty home folder and only ``PATH`` in the environment. Each whole sign-off run took
the lock under ``build/``, so no two ran at once. Neither target was stopped or resumed.

.. list-table:: The two targets
   :header-rows: 1

   * - target
     - started
     - wall time
     - exit status
   * - ``make signoff THREADS=8``
     - 20:40 UTC
     - 9,549 s (2 h 39 min)
     - 2
   * - ``make signoff-1ghz THREADS=4``
     - 20:41 UTC
     - 12,505 s (3 h 28 min)
     - 2

Each target exits 2, with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded``:
the two tile revisions of its grade are not signed off. Every other part passes.

.. list-table:: Sign-off verdicts and figures (setup at SS, hold at FF, ps; power at the workload, TT)
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power
   * - ``saca_lane``
     - PASS
     - +56.1
     - +5.0
     - 29.5 mW
   * - ``saca_recursion``
     - PASS
     - +43.0
     - +7.5
     - 50.3 mW
   * - ``saca_tile``
     - OPEN (mutants, ir; listed)
     - +82.7
     - +17.3
     - 170.0 mW
   * - ``saca_tile_ceded``
     - OPEN (mutants, ir; listed)
     - +82.8
     - +10.1
     - 170.0 mW
   * - ``saca_lane_1ghz``
     - PASS
     - +32.8
     - +13.2
     - 32.8 mW
   * - ``saca_recursion_1ghz``
     - PASS
     - +50.0
     - +14.5
     - 55.8 mW
   * - ``saca_tile_1ghz``
     - OPEN (mutants, ir; listed)
     - +74.5
     - +15.9
     - 189.0 mW
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed)
     - +67.9
     - +17.8
     - 189.0 mW

The 900 MHz figures equal releases 1.0 and 1.1 (runs R16 and R20). The 1 GHz base keeps R20's
setup; its hold at FF is +15.9 ps against +20.5 ps, since the 20 buffers sized for the second
revision's wires are sized after the base's hold repair. The 1 GHz second revision passes the electrical item (worst slew 297.9 ps at
``load_slew2416/A`` against 320 ps, 323.4 ps in R20); its setup is +67.9 ps against +72.1 ps, and
its hold +17.8 ps against +19.1 ps.

The mutants items read as in R20 but for the lane: ``saca_lane`` catches 29 of 30 (bar 26) where
R20 caught 30, because the proof that had replaced mutant 25 as equivalent did not finish on the
RTL with its new assertions (run R21); ``saca_lane_1ghz`` catches 30 of 30, and both recursion runs
29 of 30. The tile's item stays at 24 of 30 (bar 26) in both grades and revisions, with the
reason in ``tb/pending``. The IR item reads 2.77% (base) in the 900 MHz tile and 3.08% in the
1 GHz tile at ``u_recursion``'s node, the 'tool:' rows.

Netlists and layouts
--------------------

SHA-256 of each level's final netlist and DEF, first 16 hex digits. Every 900 MHz file equals the
same file of release 1.1's build (R20). The 1 GHz partitions equal R20's; the 1 GHz tile and its
second revision differ by the 20 sized buffers and what follows from them.

.. list-table::
   :header-rows: 1

   * - level
     - ``final.v``
     - ``final.def``
     - against R20
   * - ``saca_lane``
     - 568ee894e4eec17e
     - c3ec4cfc85c7af8a
     - equal
   * - ``saca_recursion``
     - 6f1e9b7bf4e43e8f
     - 24fe4d74938378b8
     - equal
   * - ``saca_tile``
     - 4be8f1f70977ccdc
     - c1bd347f93dedb69
     - equal
   * - ``saca_tile_ceded``
     - 67d216684e7ced3c
     - 12c4e122557208d7
     - equal
   * - ``saca_lane_1ghz``
     - 9646a2349953d098
     - f6d69a1a0ee30cd2
     - equal
   * - ``saca_recursion_1ghz``
     - de2db7068a3eaf5e
     - 4dc271cff96b8dea
     - equal
   * - ``saca_tile_1ghz``
     - a2202120ea2e7af2
     - 9e139f6eb387caae
     - differs (sized buffers)
   * - ``saca_tile_ceded_1ghz``
     - a0cbeea57966bcbf
     - 7ee1a7bdd74735e6
     - differs (sized buffers)

The second revision's 1 GHz DEF is the one that attempt A of run R21 built.

Other parts
-----------

Both targets passed their other parts: the views (``VIEWS READBACK PASS`` on every level, corner
and mode), ``PINS PASS``, and the five own checks (scan shift, four-state with each reset alone
under the new wall-clock limit, flat timing, targets, IR share). Flat timing of both revisions reads func SS setup
+43.4 ps and FF hold +10.3 and +9.9 ps at 900 MHz (as in R20), and func SS setup +32.7 ps and FF
hold +13.2 ps at 1 GHz.

A fresh-clone CI run of commit 89892c5, started beside R22 at low priority, passed all 15 steps in
1,002 s.
