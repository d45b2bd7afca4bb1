R29: release 1.4, a metal-only revision of release 1.3, both grades from a clean checkout
=========================================================================================

R29 is release 1.4, commit 04a60a7: ``STATUS`` bit 24 ``IDLE`` and ``ID`` 0x5ACA0101, made on
spare cells of release 1.3's base tile in the metal layers alone, in both grades, with both second
revisions derived again from the patched bases. It repeats run R28 from a commit that holds
bd81517, the four-state check's expectation of the new ``ID``, whose stale value had failed R28's
own checks. Between R28's commit 1d2fac1 and 04a60a7 only that check's bench, the caption of the
patch pictures in ``scripts/metal_patch.py`` (a script that the mapping stage also reads; the
mapping came out word for word the same), the pictures, the README and the run records changed.

One clean clone of 04a60a7 ran ``make signoff THREADS=8`` (the 900 MHz design) and, a minute
later, ``make signoff-1ghz THREADS=4`` (the 1 GHz grade) side by side, each with an empty home
folder and only ``PATH`` in the environment. Each target first rebuilt release 1.3 from commit
ed91624 (``make start``), checked it against run R26's checksums, patched it and then signed off
every level. Each whole sign-off run took the lock under ``build/``, so no two ran at once.
Neither target was stopped or resumed, and nothing else ran on the machine beside them but a few
short scripts that read the finished reports.

.. list-table:: The two targets
   :header-rows: 1

   * - target
     - started
     - wall time
     - exit status
   * - ``make signoff THREADS=8``
     - 21:20 UTC
     - 8,583 s (2 h 23 min)
     - 2
   * - ``make signoff-1ghz THREADS=4``
     - 21:21 UTC
     - 11,167 s (3 h 6 min)
     - 2

Both targets exit 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded``
and nothing else: the tile revisions are not signed off, on the listed mutants and ir items alone,
and every other part passed, the project's own checks included (``own checks: 0 of 5 failed`` in
both grades). This meets release 1.4's bar: two uninterrupted targets from one clean checkout
that fail nothing but the listed items.

Every final netlist, DEF and GDS of both grades is byte for byte R28's (the table below gives
their SHA-256, equal to R28's), and every figure that sign-off recorded equals R28's
(``runs/signoff.csv`` was left unchanged by this run's ``--record``). The figures below are
therefore R28's, now from a run that passed the project's own checks.

The lock item of each sign-off run reads 'not applicable': the clone had no locked limits beside
it, so the run compared nothing. ``signoff lock`` run from the work tree at the same commit, with
the locked limits beside it, printed ``LOCK PASS`` (0 of 23 locked files missing or changed, 0
pending rows off the locked list).

The start
---------

Both grades' rebuilds of release 1.3 matched run R26's SHA-256 for every level's ``final.v``,
``final.def`` and ``final.gds`` (nine files a grade; the rebuild took about four minutes a
grade); the partitions of this release are those files, byte for byte::

    start: release 1.3, commit ed91624b2d85599c64637c999adf2a8d69c2d247, 8 threads
    start: build/saca_lane/final.v: OK
    ...
    start: build/saca_tile/final.gds: OK
    start: release 1.3, commit ed91624b2d85599c64637c999adf2a8d69c2d247, 4 threads
    start: build/1ghz/saca_lane/final.v: OK
    ...
    start: build/1ghz/saca_tile/final.gds: OK

The start's check was seen failing on an altered checksum and on a history without the commit in
run R27.

Sign-off verdicts and figures
-----------------------------

The tables of verdicts, of the frozen check and of the checksums were printed from this run's
build folder by ``python3 scripts/run_tables.py --build build``. Setup at SS and hold at FF in
ps, power at the workload at TT; area is the sign-off run's cell area plus memory area, cells its
placed cells (``report.json`` of each level's run).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power
     - area (um2)
     - cells
   * - ``saca_lane``
     - PASS
     - +39.6
     - +5.9
     - 29.4 mW
     - 7,370
     - 28,679
   * - ``saca_recursion``
     - PASS
     - +49.8
     - +10.6
     - 50.4 mW
     - 8,280
     - 32,050
   * - ``saca_tile``
     - OPEN (mutants, ir; listed)
     - +121.8
     - +20.7
     - 169.8 mW
     - 76,487
     - 6,783
   * - ``saca_tile_ceded``
     - OPEN (mutants, ir; listed)
     - +130.9
     - +17.2
     - 169.8 mW
     - 76,487
     - 6,783
   * - ``saca_lane_1ghz``
     - PASS
     - +33.3
     - +12.9
     - 32.6 mW
     - 7,442
     - 29,472
   * - ``saca_recursion_1ghz``
     - PASS
     - +47.9
     - +10.6
     - 55.9 mW
     - 8,311
     - 33,035
   * - ``saca_tile_1ghz``
     - OPEN (mutants, ir; listed)
     - +33.1
     - +20.6
     - 188.6 mW
     - 76,478
     - 6,733
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed)
     - +36.5
     - +20.2
     - 188.6 mW
     - 76,478
     - 6,733

Each tile revision is open on the listed mutants (24 of 30, bar 26, the same six survivors on the
changed RTL) and ir ('tool:') items only. Every other item passes, among them the frozen check,
``equiv`` against the changed RTL's synthesized netlist, ``rtl`` against the changed RTL, the bench
and coverage (lines 99.49%, branches 99.11%), and the electrical item of both second revisions. The
ir item reads 2.74% (VDD) and 2.78% (VSS) at ``u_recursion``'s node in the 900 MHz base, 3.04% and
3.06% in its second revision, 3.04% and 3.09% in the 1 GHz base and 3.37% and 3.40% in its second
revision, as in R26 and R28 with the command at version 1.6d: the 'tool:' rows were tried again and
stand. The 1 GHz base keeps the grade's margins for its second revision: setup +33.1 ps (at least
25 ps) and hold +20.6 ps (at least 15 ps).

.. list-table:: Frozen check of each tile revision
   :header-rows: 1

   * - revision
     - kept (items)
     - cells added, removed, resized, moved
     - nets routed again
   * - ``saca_tile``
     - base_layers (0 changes), pins (0 changes), outline (0 changes)
     - 0, 0, 0, 0
     - 40
   * - ``saca_tile_ceded``
     - netlist (0 changes), ports (0 changes), pin_order (0 changes)
     - 0, 0, 0, 6041
     - 6585
   * - ``saca_tile_1ghz``
     - base_layers (0 changes), pins (0 changes), outline (0 changes)
     - 0, 0, 0, 0
     - 43
   * - ``saca_tile_ceded_1ghz``
     - netlist (0 changes), ports (0 changes), pin_order (0 changes)
     - 0, 0, 0, 6077
     - 6596

The base layers, pins and outline items compare each patched base with the start, release 1.3
rebuilt. The second revisions' frozen check holds their netlist, ports and pin order to the
patched base, while their placement moves with the strip, so their moved cells and routed nets
count the whole ECO, as in R26 and R28. The nets that the patches routed again are named below.

Figures against R28 and R26
---------------------------

``runs/signoff.csv`` as this run's ``--record`` left it is R28's byte for byte. ``python3
scripts/compare_figures.py`` on R28's file and this run's shows a difference of +0 for all 134
figures of the eight levels and revisions, and its summary reads ``134 figures, 0 moved or in one
run only``.

Against R26, release 1.3, the moves are R28's: each tile revision's ``synth_cells`` (the
synthesized netlist, sign-off's equivalence reference, is the changed RTL's: 3,906 to 3,900 cells
at 900 MHz, 3,848 to 3,862 at 1 GHz; the layouts keep release 1.3's cells), the tiles'
``wire_length_um`` (the patch's new nets and the touched nets routed again, +414 um and +371 um
in the bases, carried through the second revisions' ECO), and slack within 0.6 ps of R26 at every
level; the partitions' figures are R26's to the digit (run R28 gives the table).

The patch
---------

The mapping of each grade (``build/saca_tile/patch/mapping.rst`` and
``build/1ghz/saca_tile/patch/mapping.rst``, written by ``scripts/metal_patch.py``), word for word
R28's and R27's. Lengths are centre to centre; the routed lengths follow.

Patch of the 900 MHz base tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Function checked on 4096 vectors of the layout's own nets (1399 reads of ID or STATUS).
Nets of the read multiplexer found with the access enable and the decodes: not access ``_1723_``, ``net1456``, ``net893``, not ID ``_1771_``, not STATUS ``_1713_``, ``net995``.
13 spare cells used; 35 new connections, 382.8 um in all, longest 65.9 um (spare_regmux1_nor2_0 to spare_c19_ao22_0/A1), centre to centre.

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - spare
     - output
     - inputs and lengths
   * - idle_pair0
     - nand2
     - ``spare_c19_nand2_0``
     - ``eco_idle_pair0``
     - ``A`` = ``net271`` (from ``_6079_``), 16.1 um; ``B`` = ``_0980_`` (from ``u_dispatch.u_buffer.skid_data[74]$_DFFE_PP_``), 26.6 um
   * - idle_pair1
     - nand2
     - ``spare_c19_nand2_2``
     - ``eco_idle_pair1``
     - ``A`` = ``net1795`` (from ``_4814_``), 5.0 um; ``B`` = ``_0073_`` (from ``_4817_``), 6.2 um
   * - idle_pair2
     - nand2
     - ``spare_c19_nand2_1``
     - ``eco_idle_pair2``
     - ``A`` = ``_0074_`` (from ``u_register_core.waiting[1]$_SDFF_PP0_``), 6.2 um; ``B`` = ``_0075_`` (from ``_4825_``), 8.1 um
   * - idle_pair3
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``eco_idle_pair3``
     - ``A`` = ``_0076_`` (from ``_4709_``), 44.1 um; ``B`` = ``_0967_`` (from ``_4668_``), 30.8 um
   * - idle_pair4
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``eco_idle_pair4``
     - ``A`` = ``_0065_`` (from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``), 8.8 um; ``B`` = ``_0066_`` (from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``), 8.4 um
   * - idle_pair5
     - nand2
     - ``spare_regmux0_nand2_2``
     - ``eco_idle_pair5``
     - ``A`` = ``_0067_`` (from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``), 9.7 um; ``B`` = ``_0068_`` (from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``), 9.3 um
   * - idle_group0
     - nor3
     - ``spare_c19_nor3_0``
     - ``eco_idle_group0``
     - ``A`` = ``eco_idle_pair0`` (from ``spare_c19_nand2_0``), 1.9 um; ``B`` = ``eco_idle_pair1`` (from ``spare_c19_nand2_2``), 0.3 um; ``C`` = ``eco_idle_pair2`` (from ``spare_c19_nand2_1``), 1.1 um
   * - idle_group1
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``eco_idle_group1``
     - ``A`` = ``eco_idle_pair3`` (from ``spare_regmux0_nand2_0``), 2.6 um; ``B`` = ``eco_idle_pair4`` (from ``spare_regmux0_nand2_1``), 0.7 um; ``C`` = ``eco_idle_pair5`` (from ``spare_regmux0_nand2_2``), 0.4 um
   * - busy
     - nand2
     - ``spare_regmux1_nand2_0``
     - ``eco_busy``
     - ``A`` = ``eco_idle_group0`` (from ``spare_c19_nor3_0``), 60.6 um; ``B`` = ``eco_idle_group1`` (from ``spare_regmux0_nor3_0``), 4.1 um
   * - status_idle
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``eco_status_idle``
     - ``A`` = ``net1456`` (from ``_4751_``), 1.1 um; ``B`` = ``_1713_`` (from ``load_slew995``), 5.5 um; ``C`` = ``eco_busy`` (from ``spare_regmux1_nand2_0``), 2.4 um
   * - answer24
     - or2
     - ``spare_egress_ao22_0``
     - ``eco_answer_data_24_next``
     - ``A1`` = ``eco_status_idle`` (from ``spare_regmux1_nor3_0``), 38.9 um; ``B1`` = ``_1847_`` (from ``u_register_core.answer_data[24]$_DFFE_PP_``), 5.8 um; ``A2`` high; ``B2`` high
   * - id_hit
     - nor2
     - ``spare_regmux1_nor2_0``
     - ``eco_id_hit``
     - ``A`` = ``net1456`` (from ``_4751_``), 0.3 um; ``B`` = ``_1771_`` (from ``_4751_``), 0.3 um
   * - answer0
     - or2
     - ``spare_c19_ao22_0``
     - ``eco_answer_data_0_next``
     - ``A1`` = ``eco_id_hit`` (from ``spare_regmux1_nor2_0``), 65.9 um; ``B1`` = ``_1727_`` (from ``u_register_core.answer_data[0]$_DFFE_PP_``), 2.9 um; ``A2`` high; ``B2`` high
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``eco_answer_data_24_next``
     - from ``spare_egress_ao22_0``, 5.8 um (the old net ``_1847_`` now enters the gate)
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``eco_answer_data_0_next``
     - from ``spare_c19_ao22_0``, 2.9 um (the old net ``_1727_`` now enters the gate)

Patch of the 1 GHz base tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Function checked on 4096 vectors of the layout's own nets (1399 reads of ID or STATUS).
Nets of the read multiplexer found with the access enable and the decodes: not access ``_1698_``, ``net1138``, ``net1306``, not ID ``_1771_``, ``net849``, not STATUS ``_1704_``, ``net845``.
13 spare cells used; 35 new connections, 352.1 um in all, longest 50.1 um (spare_regmux0_nor2_0 to spare_c19_ao22_0/A1), centre to centre.

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - spare
     - output
     - inputs and lengths
   * - idle_pair0
     - nand2
     - ``spare_c19_nand2_2``
     - ``eco_idle_pair0``
     - ``A`` = ``net225`` (from ``load_slew2154``), 2.4 um; ``B`` = ``_0980_`` (from ``_5436_``), 25.5 um
   * - idle_pair1
     - nand2
     - ``spare_c19_nand2_1``
     - ``eco_idle_pair1``
     - ``A`` = ``net1279`` (from ``u_dispatch_channel.u_buffer.out_data[60]$_DFFE_PP_``), 1.3 um; ``B`` = ``_0073_`` (from ``_4758_``), 14.5 um
   * - idle_pair2
     - nand2
     - ``spare_c19_nand2_0``
     - ``eco_idle_pair2``
     - ``A`` = ``_0074_`` (from ``_4766_``), 16.4 um; ``B`` = ``_0075_`` (from ``_4770_``), 16.8 um
   * - idle_pair3
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``eco_idle_pair3``
     - ``A`` = ``_0076_`` (from ``_4658_``), 30.2 um; ``B`` = ``net2068`` (from ``_4614_``), 31.8 um
   * - idle_pair4
     - nand2
     - ``spare_regmux1_nand2_2``
     - ``eco_idle_pair4``
     - ``A`` = ``_0065_`` (from ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_``), 0.9 um; ``B`` = ``_0066_`` (from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``), 0.6 um
   * - idle_pair5
     - nand2
     - ``spare_regmux1_nand2_1``
     - ``eco_idle_pair5``
     - ``A`` = ``_0067_`` (from ``load_slew2111``), 1.5 um; ``B`` = ``_0068_`` (from ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_``), 1.3 um
   * - idle_group0
     - nor3
     - ``spare_c19_nor3_0``
     - ``eco_idle_group0``
     - ``A`` = ``eco_idle_pair0`` (from ``spare_c19_nand2_2``), 0.6 um; ``B`` = ``eco_idle_pair1`` (from ``spare_c19_nand2_1``), 1.4 um; ``C`` = ``eco_idle_pair2`` (from ``spare_c19_nand2_0``), 1.7 um
   * - idle_group1
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``eco_idle_group1``
     - ``A`` = ``eco_idle_pair3`` (from ``spare_regmux0_nand2_0``), 7.5 um; ``B`` = ``eco_idle_pair4`` (from ``spare_regmux1_nand2_2``), 0.3 um; ``C`` = ``eco_idle_pair5`` (from ``spare_regmux1_nand2_1``), 1.2 um
   * - busy
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``eco_busy``
     - ``A`` = ``eco_idle_group0`` (from ``spare_c19_nor3_0``), 47.2 um; ``B`` = ``eco_idle_group1`` (from ``spare_regmux1_nor3_0``), 6.9 um
   * - status_idle
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``eco_status_idle``
     - ``A`` = ``net1306`` (from ``_4579_``), 2.1 um; ``B`` = ``net845`` (from ``_4582_``), 0.6 um; ``C`` = ``eco_busy`` (from ``spare_regmux0_nand2_1``), 1.1 um
   * - answer24
     - or2
     - ``spare_regmux2_ao22_0``
     - ``eco_answer_data_24_next``
     - ``A1`` = ``eco_status_idle`` (from ``spare_regmux0_nor3_0``), 10.2 um; ``B1`` = ``_1849_`` (from ``_4683_``), 33.0 um; ``A2`` high; ``B2`` high
   * - id_hit
     - nor2
     - ``spare_regmux0_nor2_0``
     - ``eco_id_hit``
     - ``A`` = ``net1306`` (from ``_4579_``), 2.1 um; ``B`` = ``net849`` (from ``_4695_``), 3.3 um
   * - answer0
     - or2
     - ``spare_c19_ao22_0``
     - ``eco_answer_data_0_next``
     - ``A1`` = ``eco_id_hit`` (from ``spare_regmux0_nor2_0``), 50.1 um; ``B1`` = ``_1730_`` (from ``_4564_``), 2.5 um; ``A2`` high; ``B2`` high
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``eco_answer_data_24_next``
     - from ``spare_regmux2_ao22_0``, 33.8 um (the old net ``_1849_`` now enters the gate)
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``eco_answer_data_0_next``
     - from ``spare_c19_ao22_0``, 3.1 um (the old net ``_1730_`` now enters the gate)

The patch stage's lines (``logs/patch.log``) and the nets that it routed again
(``reports/patch_rerouted.txt``)::

    900 MHz: patch: setup 127.1 ps (base 127.2), hold 20.8 ps (base 20.8), 0 limit violations
    900 MHz: nets changed: 40 of 6921 (38 touched by the patch, 2 more routed again by the router, 0 removed)
    900 MHz: touched (38): _0065_ _0066_ _0067_ _0068_ _0073_ _0074_ _0075_ _0076_ _0967_ _0980_
        _1713_ _1727_ _1771_ _1847_ eco_answer_data_0_next eco_answer_data_24_next eco_busy
        eco_id_hit eco_idle_group0 eco_idle_group1 eco_idle_pair0 eco_idle_pair1 eco_idle_pair2
        eco_idle_pair3 eco_idle_pair4 eco_idle_pair5 eco_status_idle net1456 net1795 net271
        spare_c19_hi spare_c19_lo spare_egress_hi spare_egress_lo spare_regmux0_hi
        spare_regmux0_lo spare_regmux1_hi spare_regmux1_lo
    900 MHz: neighbours (2): _2701_ net1309
    1 GHz: patch: setup 42.6 ps (base 42.5), hold 20.8 ps (base 20.8), 0 limit violations
    1 GHz: nets changed: 43 of 6856 (38 touched by the patch, 5 more routed again by the router, 0 removed)
    1 GHz: touched (38): _0065_ _0066_ _0067_ _0068_ _0073_ _0074_ _0075_ _0076_ _0980_ _1730_
        _1849_ eco_answer_data_0_next eco_answer_data_24_next eco_busy eco_id_hit
        eco_idle_group0 eco_idle_group1 eco_idle_pair0 eco_idle_pair1 eco_idle_pair2
        eco_idle_pair3 eco_idle_pair4 eco_idle_pair5 eco_status_idle net1279 net1306 net2068
        net225 net845 net849 spare_c19_hi spare_c19_lo spare_regmux0_hi spare_regmux0_lo
        spare_regmux1_hi spare_regmux1_lo spare_regmux2_hi spare_regmux2_lo
    1 GHz: neighbours (5): _1923_ _1926_ net2057 net2101 net2159

.. image:: ../doc/images/saca_tile_patch.png

.. image:: ../doc/images/saca_tile_patch_1ghz.png

Spares
------

``make check-spares`` passed at every level and revision of both grades. Each tile revision
names the 13 spares that the patch took, and the distance rule holds with every cluster keeping
free spares: worst distance from a logic cell to its nearest cluster 30.1 um (900 MHz base), 29.9 um (its second revision), 28.4 um (both 1 GHz revisions); partitions 29.4 and 29.1 um (900 MHz), 27.2 and 28.6 um (1 GHz), limit 40 um.
The spare report's lines of the 900 MHz base::

      used by a metal-only change: 13
        used spare_c19_ao22_0 (AO22x1_ASAP7_75t_L, eco_answer_data_0_next)
        used spare_c19_nand2_0 (NAND2x1_ASAP7_75t_L, eco_idle_pair0)
        used spare_c19_nand2_1 (NAND2x1_ASAP7_75t_L, eco_idle_pair2)
        used spare_c19_nand2_2 (NAND2x1_ASAP7_75t_L, eco_idle_pair1)
        used spare_c19_nor3_0 (NOR3x1_ASAP7_75t_L, eco_idle_group0)
        used spare_egress_ao22_0 (AO22x1_ASAP7_75t_L, eco_answer_data_24_next)
        used spare_regmux0_nand2_0 (NAND2x1_ASAP7_75t_L, eco_idle_pair3)
        used spare_regmux0_nand2_1 (NAND2x1_ASAP7_75t_L, eco_idle_pair4)
        used spare_regmux0_nand2_2 (NAND2x1_ASAP7_75t_L, eco_idle_pair5)
        used spare_regmux0_nor3_0 (NOR3x1_ASAP7_75t_L, eco_idle_group1)
        used spare_regmux1_nand2_0 (NAND2x1_ASAP7_75t_L, eco_busy)
        used spare_regmux1_nor2_0 (NOR2x1_ASAP7_75t_L, eco_id_hit)
        used spare_regmux1_nor3_0 (NOR3x1_ASAP7_75t_L, eco_status_idle)

Pins, views and the project's own checks
----------------------------------------

Both grades: ``VIEWS READBACK PASS: saca_lane saca_recursion saca_tile saca_tile_ceded, corners SS
TT FF, modes func shift`` and ``PINS PASS`` (west, east and south pins unchanged, 77 north pins in
order and pitch on the new edge). The project's own checks passed in both grades (``own checks: 0
of 5 failed``): scan shift through every chain (the tile's 42 chains, longest 907 flip-flops),
four-state simulation of the RTL, the synthesized and the layout's netlist after each reset (the
tile's nine runs now read ``ID`` 0x5ACA0101), flat timing of both revisions, the targets and the
IR share. From the 900 MHz target (the flat timing and IR share lines come once for each
revision, the base first)::

    SCAN SHIFT PASS saca_tile: 42 chains shift 1227-bit patterns, longest 907 flip-flops (limit 1100)
    layout/both: FOUR STATE PASS saca_tile both: no output or register unknown over 905 clk and 98 reg_clk edges after 4-cycle resets (2 beats in, 1 blocks out, 14 register accesses) (0.9 s)
    FLAT TIMING PASS func SS: setup WNS 44.3 ps, TNS 0.0 ps, hold WNS 29.1 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func FF: setup WNS 304.0 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func SS: setup WNS 44.3 ps, TNS 0.0 ps, hold WNS 29.1 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    FLAT TIMING PASS func FF: setup WNS 298.9 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps; parasitics extracted from the routed layouts, propagated clocks
    TARGETS PASS saca_tile
    TARGETS PASS saca_tile_ceded
    IR SHARE PASS
    IR SHARE PASS
    own checks: 0 of 5 failed

Netlists and layouts
--------------------

SHA-256 of each level's final netlist, DEF and GDS (``build/LEVEL/`` and ``build/1ghz/LEVEL/``),
equal to R28's for all 24 files; the partitions' are release 1.3's (run R26).

.. list-table::
   :header-rows: 1

   * - level
     - file
     - SHA-256
   * - ``saca_lane``
     - ``final.v``
     - ``5c06f6e8d50efb5d43f70c788ae12b113af9dec31cf27fc0cfc1aabf2c97ecb5``
   * - ``saca_lane``
     - ``final.def``
     - ``cb380821f34db48d80a296b00a72c79e40272492260ea4806121205faadd0dd3``
   * - ``saca_lane``
     - ``final.gds``
     - ``7d3de2c1cc222d6ecaeb3864f198c87c57524f723c1b3a0d409acc3799e281d5``
   * - ``saca_recursion``
     - ``final.v``
     - ``f0e6bf58eeabeaabe12866a9e56ec2e28c05bddd807142584aa77e14c4ca13c0``
   * - ``saca_recursion``
     - ``final.def``
     - ``5c219b07b9f7e37b7a14ff6483e1df6cc959df13578aaa81f1d09776788188dc``
   * - ``saca_recursion``
     - ``final.gds``
     - ``ad7fede4f90ec45b93ba0abd30169162d23585d93e8c14a710d527f8d1e76384``
   * - ``saca_tile``
     - ``final.v``
     - ``26420f0de1616069c73b37dea5d468a35cc755708947857c23fecf0798d965eb``
   * - ``saca_tile``
     - ``final.def``
     - ``d0d679864b47be8a9e9fb16b6193c37d9b53748cd63d45b62ae80e68bfe6c330``
   * - ``saca_tile``
     - ``final.gds``
     - ``478e08c63fa7c36ae659d9cd842ef34b6440908092007045f30080547be7dcd5``
   * - ``saca_tile_ceded``
     - ``final.v``
     - ``6274f926716ba3a5dd02f6ce7e66e30217a01470caa2adcd2ddf3fc397e44b84``
   * - ``saca_tile_ceded``
     - ``final.def``
     - ``7e3ebc63e73e86e2d6fdb6a791c4e666d347f4772bb7d25b3cf91b5637ead13c``
   * - ``saca_tile_ceded``
     - ``final.gds``
     - ``356a1e115f79d83e4588f0bdea1993856b0e6b34fce6a3d6fa675bf6727bf21c``
   * - ``saca_lane (1 GHz)``
     - ``final.v``
     - ``9212cfb3df7bcde6e36e7feb8fb804276990c8defa1b3eefb9344156345bd1ed``
   * - ``saca_lane (1 GHz)``
     - ``final.def``
     - ``94c99abbb25322b69addb6c7d6b6c2b0ed9e30ba848eb0a23286b89075fbff33``
   * - ``saca_lane (1 GHz)``
     - ``final.gds``
     - ``45f608471ddd3e3b42610a9a40bef0e12abc0e8e0844ca8e6a1c8d11fe8e0d39``
   * - ``saca_recursion (1 GHz)``
     - ``final.v``
     - ``73c844b20e8716d33bf6a5cf5b27737d2446033b1c6daa7079330e9b31a93f4a``
   * - ``saca_recursion (1 GHz)``
     - ``final.def``
     - ``39127d9a5c9fc3b99a82d1b20aeb48d7352681abf292f91d99514d8f01ced1d6``
   * - ``saca_recursion (1 GHz)``
     - ``final.gds``
     - ``4abe2d1e5979fd5f6c14df5f8e6b0e09e51aa441207aa60afc7b044319fe8252``
   * - ``saca_tile (1 GHz)``
     - ``final.v``
     - ``639aa26ec34d22fb8b53851a6b149d2f0d7e31ab1d29cf47384b24c7f02d6d48``
   * - ``saca_tile (1 GHz)``
     - ``final.def``
     - ``1add178e768ab5ad77ef9a0f07a19c5ae1fc60892dc913d00aa01f199502512d``
   * - ``saca_tile (1 GHz)``
     - ``final.gds``
     - ``fd35ed7447b1ee1166f2f8d16130cf5e419277a3a71868010e0d6599ff4bc573``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.v``
     - ``cdce087db5b9e71ad948745ce41b6ca9b6bd4ea1a721fd2a9870846f0ee2e269``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.def``
     - ``e2799820e90a227e879ab4dbed2219aed7073ed208d9abfa1f9be166e1a310c4``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.gds``
     - ``b7ab1d3dfeeb74b28a35b60c715986e802f30a24ff269e59a5047eafa002bca0``

Not checked
-----------

- The bench takes a read's sampling edge as the third ``clk`` edge after the request, as the
  zero-delay simulation gives it, never the fourth that silicon allows, and reads around a core
  reset are checked only after the release (run R27).
- Scan capture is not simulated, and random-phase resets are not covered, as before.
- The tile's mutants item stays at 24 of 30 and the ir item is a 'tool:' row (``tb/pending``).
