R24: release 1.3, both grades from a clean checkout
===================================================

R24 is release 1.3, commit 2628163. One clean clone of that commit ran ``make signoff THREADS=8``
(the 900 MHz design) and, a minute later, ``make signoff-1ghz THREADS=4`` (the 1 GHz grade) side by
side, with an empty home folder and only ``PATH`` in the environment. Each whole sign-off run took
the lock under ``build/``, so no two ran at once. Neither target was stopped or resumed. The work
behind the release is run R23.

.. list-table:: The two targets
   :header-rows: 1

   * - target
     - started
     - wall time
     - exit status
   * - ``make signoff THREADS=8``
     - 04:24 UTC
     - 10,842 s (3 h 01 min)
     - 2
   * - ``make signoff-1ghz THREADS=4``
     - 04:25 UTC
     - 13,740 s (3 h 49 min)
     - 2

The 900 MHz target exits 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded
check-views``: the two tile revisions are not signed off, and the views readback fails on one arc
of the lane's timing model (below). The 1 GHz target exits 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded``:
its two tile revisions are not signed off, and every other part passes.

Sign-off verdicts and figures
-----------------------------

Setup at SS and hold at FF in ps, power at the workload at TT; area is the sign-off run's cell area
plus memory area, cells its placed cells (``report.json`` of each level's run).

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
     - +33.4
     - +8.3
     - 29.6 mW
     - 7,300
     - 27,745
   * - ``saca_recursion``
     - PASS
     - +50.1
     - +11.7
     - 50.3 mW
     - 8,175
     - 31,095
   * - ``saca_tile``
     - OPEN (mutants, ir; listed)
     - +106.2
     - +20.8
     - 170.6 mW
     - 76,460
     - 6,484
   * - ``saca_tile_ceded``
     - OPEN (mutants, ir; listed)
     - +103.4
     - +18.4
     - 170.6 mW
     - 76,460
     - 6,484
   * - ``saca_lane_1ghz``
     - PASS
     - +37.1
     - +13.2
     - 32.7 mW
     - 7,387
     - 28,888
   * - ``saca_recursion_1ghz``
     - PASS
     - +50.3
     - +10.4
     - 55.8 mW
     - 8,171
     - 31,095
   * - ``saca_tile_1ghz``
     - OPEN (mutants, ir; listed)
     - +55.3
     - +20.5
     - 188.6 mW
     - 76,487
     - 6,714
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed)
     - +66.9
     - +20.6
     - 188.6 mW
     - 76,487
     - 6,714

The four partitions pass in both grades; each tile revision is open on the listed mutants (24 of 30,
bar 26) and ir ('tool:') items only, and every other item passes, the electrical item of both
second revisions among them (worst slew 276.8 ps at 900 MHz and 240.1 ps at 1 GHz, limit 320 ps)
and the frozen check of each second revision against its base. The IR item reads 2.74% and 2.78%
at ``u_recursion``'s node in the 900 MHz base (3.03% and 3.06% in its second revision), 3.04% and
3.08% in the 1 GHz base (3.36% and 3.39%). The 1 GHz base keeps the grade's margins for its
second revision: setup +55.3 ps (at least 25 ps) and hold +20.5 ps (at least 15 ps). The partitions'
mutants items pass as in R22.

Figures against R22
-------------------

Every figure that the sign-off runs recorded (``runs/signoff.csv``, written with ``--record`` by this
run) against the file of release 1.2's last commit, 5d29902, made by ``python3
scripts/compare_figures.py``. That file holds release 1.1's figures (run R20) for the two 1 GHz
tile revisions' slacks, power and areas, which run R22 moved without recording them; R22's own
figures for those rows are in ``runs/R22.rst`` (1 GHz base hold +15.9 ps; second revision setup
+67.9 ps and hold +17.8 ps), and the causes below compare with them.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - R22
     - R24
     - difference
     - moved
   * - saca_lane
     - bench_cycles
     - 6005
     - 6005
     - +0
     - 
   * - saca_lane
     - bench_lane_cycles_one_symbol_total
     - 6901
     - 6901
     - +0
     - 
   * - saca_lane
     - bench_lane_cycles_run_heavy_genomic_total
     - 7031
     - 7031
     - +0
     - 
   * - saca_lane
     - bench_lane_cycles_typical_genomic_total
     - 6398
     - 6398
     - +0
     - 
   * - saca_lane
     - cell_area_um2
     - 4790.38
     - 4842.22
     - +51.84
     - moved
   * - saca_lane
     - core_area_um2
     - 15136.4
     - 15136.4
     - +0
     - 
   * - saca_lane
     - die_area_um2
     - 15136.4
     - 15136.4
     - +0
     - 
   * - saca_lane
     - excepted_endpoints
     - 0
     - 0
     - +0
     - 
   * - saca_lane
     - exceptions
     - 1
     - 1
     - +0
     - 
   * - saca_lane
     - hold_slack_ns
     - 0.004992
     - 0.008268
     - +3.3 ps
     - moved
   * - saca_lane
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_lane
     - power_mw
     - 29.4732
     - 29.5927
     - +0.1195
     - 
   * - saca_lane
     - setup_slack_ns
     - 0.056143
     - 0.033422
     - -22.7 ps
     - moved
   * - saca_lane
     - synth_cells
     - 24726
     - 24726
     - +0
     - 
   * - saca_lane
     - timed_endpoints
     - 37669
     - 37669
     - +0
     - 
   * - saca_lane
     - wire_length_um
     - 168680
     - 169168
     - +488
     - 
   * - saca_lane_1ghz
     - bench_cycles
     - 6005
     - 6005
     - +0
     - 
   * - saca_lane_1ghz
     - bench_lane_cycles_one_symbol_total
     - 6901
     - 6901
     - +0
     - 
   * - saca_lane_1ghz
     - bench_lane_cycles_run_heavy_genomic_total
     - 7031
     - 7031
     - +0
     - 
   * - saca_lane_1ghz
     - bench_lane_cycles_typical_genomic_total
     - 6398
     - 6398
     - +0
     - 
   * - saca_lane_1ghz
     - cell_area_um2
     - 4906.14
     - 4928.78
     - +22.64
     - 
   * - saca_lane_1ghz
     - core_area_um2
     - 15136.4
     - 15136.4
     - +0
     - 
   * - saca_lane_1ghz
     - die_area_um2
     - 15136.4
     - 15136.4
     - +0
     - 
   * - saca_lane_1ghz
     - excepted_endpoints
     - 0
     - 0
     - +0
     - 
   * - saca_lane_1ghz
     - exceptions
     - 1
     - 1
     - +0
     - 
   * - saca_lane_1ghz
     - hold_slack_ns
     - 0.013241
     - 0.013217
     - -0.0 ps
     - 
   * - saca_lane_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_lane_1ghz
     - power_mw
     - 32.8132
     - 32.6603
     - -0.1529
     - 
   * - saca_lane_1ghz
     - setup_slack_ns
     - 0.032758
     - 0.037123
     - +4.4 ps
     - moved
   * - saca_lane_1ghz
     - synth_cells
     - 25043
     - 25043
     - +0
     - 
   * - saca_lane_1ghz
     - timed_endpoints
     - 37774
     - 37774
     - +0
     - 
   * - saca_lane_1ghz
     - wire_length_um
     - 174752
     - 173963
     - -789
     - 
   * - saca_recursion
     - bench_engine_cycles
     - 3938
     - 3938
     - +0
     - 
   * - saca_recursion
     - cell_area_um2
     - 4732.92
     - 4764.42
     - +31.5
     - 
   * - saca_recursion
     - core_area_um2
     - 15040.1
     - 15040.1
     - +0
     - 
   * - saca_recursion
     - die_area_um2
     - 15040.1
     - 15040.1
     - +0
     - 
   * - saca_recursion
     - excepted_endpoints
     - 0
     - 0
     - +0
     - 
   * - saca_recursion
     - exceptions
     - 1
     - 1
     - +0
     - 
   * - saca_recursion
     - hold_slack_ns
     - 0.007513
     - 0.011679
     - +4.2 ps
     - moved
   * - saca_recursion
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_recursion
     - power_mw
     - 50.279
     - 50.3168
     - +0.0378
     - 
   * - saca_recursion
     - setup_slack_ns
     - 0.043042
     - 0.05014
     - +7.1 ps
     - moved
   * - saca_recursion
     - synth_cells
     - 27822
     - 27822
     - +0
     - 
   * - saca_recursion
     - timed_endpoints
     - 33291
     - 33291
     - +0
     - 
   * - saca_recursion
     - wire_length_um
     - 206933
     - 206661
     - -272
     - 
   * - saca_recursion_1ghz
     - bench_engine_cycles
     - 3938
     - 3938
     - +0
     - 
   * - saca_recursion_1ghz
     - cell_area_um2
     - 4749.74
     - 4760.09
     - +10.35
     - 
   * - saca_recursion_1ghz
     - core_area_um2
     - 15040.1
     - 15040.1
     - +0
     - 
   * - saca_recursion_1ghz
     - die_area_um2
     - 15040.1
     - 15040.1
     - +0
     - 
   * - saca_recursion_1ghz
     - excepted_endpoints
     - 0
     - 0
     - +0
     - 
   * - saca_recursion_1ghz
     - exceptions
     - 1
     - 1
     - +0
     - 
   * - saca_recursion_1ghz
     - hold_slack_ns
     - 0.014537
     - 0.010359
     - -4.2 ps
     - moved
   * - saca_recursion_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_recursion_1ghz
     - power_mw
     - 55.7995
     - 55.8383
     - +0.0388
     - 
   * - saca_recursion_1ghz
     - setup_slack_ns
     - 0.049993
     - 0.050337
     - +0.3 ps
     - 
   * - saca_recursion_1ghz
     - synth_cells
     - 27825
     - 27825
     - +0
     - 
   * - saca_recursion_1ghz
     - timed_endpoints
     - 33291
     - 33291
     - +0
     - 
   * - saca_recursion_1ghz
     - wire_length_um
     - 205266
     - 204809
     - -457
     - 
   * - saca_tile
     - bench_homopolymer_cycles
     - 6951
     - 6951
     - +0
     - 
   * - saca_tile
     - bench_repetitive_symbols_per_kilocycle
     - 451
     - 451
     - +0
     - 
   * - saca_tile
     - bench_repetitive_window_cycles
     - 43064
     - 43064
     - +0
     - 
   * - saca_tile
     - bench_symbols_per_kilocycle
     - 544
     - 544
     - +0
     - 
   * - saca_tile
     - bench_typical_block_cycles
     - 7992
     - 7992
     - +0
     - 
   * - saca_tile
     - bench_workload_window_cycles
     - 35747
     - 35747
     - +0
     - 
   * - saca_tile
     - cell_area_um2
     - 808.796
     - 874.013
     - +65.217
     - moved
   * - saca_tile
     - core_area_um2
     - 91136.1
     - 91136.1
     - +0
     - 
   * - saca_tile
     - die_area_um2
     - 95320.8
     - 95320.8
     - +0
     - 
   * - saca_tile
     - excepted_endpoints
     - 1060
     - 1060
     - +0
     - 
   * - saca_tile
     - exceptions
     - 13
     - 13
     - +0
     - 
   * - saca_tile
     - hold_slack_ns
     - 0.017274
     - 0.020794
     - +3.5 ps
     - moved
   * - saca_tile
     - max_delays_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_tile
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_tile
     - power_mw
     - 169.98
     - 170.573
     - +0.593
     - 
   * - saca_tile
     - setup_slack_ns
     - 0.082735
     - 0.106183
     - +23.4 ps
     - moved
   * - saca_tile
     - synth_cells
     - 3901
     - 3901
     - +0
     - 
   * - saca_tile
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile
     - wire_length_um
     - 126677
     - 127761
     - +1084
     - 
   * - saca_tile_1ghz
     - bench_homopolymer_cycles
     - 6951
     - 6951
     - +0
     - 
   * - saca_tile_1ghz
     - bench_repetitive_symbols_per_kilocycle
     - 451
     - 451
     - +0
     - 
   * - saca_tile_1ghz
     - bench_repetitive_window_cycles
     - 43064
     - 43064
     - +0
     - 
   * - saca_tile_1ghz
     - bench_symbols_per_kilocycle
     - 544
     - 544
     - +0
     - 
   * - saca_tile_1ghz
     - bench_typical_block_cycles
     - 7992
     - 7992
     - +0
     - 
   * - saca_tile_1ghz
     - bench_workload_window_cycles
     - 35747
     - 35747
     - +0
     - 
   * - saca_tile_1ghz
     - cell_area_um2
     - 829.34
     - 901.059
     - +71.719
     - moved
   * - saca_tile_1ghz
     - core_area_um2
     - 91136.1
     - 91136.1
     - +0
     - 
   * - saca_tile_1ghz
     - die_area_um2
     - 95320.8
     - 95320.8
     - +0
     - 
   * - saca_tile_1ghz
     - excepted_endpoints
     - 1060
     - 1060
     - +0
     - 
   * - saca_tile_1ghz
     - exceptions
     - 13
     - 13
     - +0
     - 
   * - saca_tile_1ghz
     - hold_slack_ns
     - 0.020505
     - 0.020545
     - +0.0 ps
     - 
   * - saca_tile_1ghz
     - max_delays_ns
     - 1
     - 1
     - +0
     - 
   * - saca_tile_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_tile_1ghz
     - power_mw
     - 188.998
     - 188.564
     - -0.434
     - 
   * - saca_tile_1ghz
     - setup_slack_ns
     - 0.07445
     - 0.055302
     - -19.1 ps
     - moved
   * - saca_tile_1ghz
     - synth_cells
     - 3892
     - 3892
     - +0
     - 
   * - saca_tile_1ghz
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_1ghz
     - wire_length_um
     - 127374
     - 129001
     - +1627
     - moved
   * - saca_tile_ceded
     - bench_homopolymer_cycles
     - 6951
     - 6951
     - +0
     - 
   * - saca_tile_ceded
     - bench_repetitive_symbols_per_kilocycle
     - 451
     - 451
     - +0
     - 
   * - saca_tile_ceded
     - bench_repetitive_window_cycles
     - 43064
     - 43064
     - +0
     - 
   * - saca_tile_ceded
     - bench_symbols_per_kilocycle
     - 544
     - 544
     - +0
     - 
   * - saca_tile_ceded
     - bench_typical_block_cycles
     - 7992
     - 7992
     - +0
     - 
   * - saca_tile_ceded
     - bench_workload_window_cycles
     - 35747
     - 35747
     - +0
     - 
   * - saca_tile_ceded
     - cell_area_um2
     - 808.796
     - 874.013
     - +65.217
     - moved
   * - saca_tile_ceded
     - core_area_um2
     - 88570.2
     - 88570.2
     - +0
     - 
   * - saca_tile_ceded
     - die_area_um2
     - 88648.2
     - 88648.2
     - +0
     - 
   * - saca_tile_ceded
     - excepted_endpoints
     - 1060
     - 1060
     - +0
     - 
   * - saca_tile_ceded
     - exceptions
     - 13
     - 13
     - +0
     - 
   * - saca_tile_ceded
     - hold_slack_ns
     - 0.010107
     - 0.018444
     - +8.3 ps
     - moved
   * - saca_tile_ceded
     - max_delays_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_tile_ceded
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_tile_ceded
     - power_mw
     - 169.985
     - 170.563
     - +0.578
     - 
   * - saca_tile_ceded
     - setup_slack_ns
     - 0.082809
     - 0.103418
     - +20.6 ps
     - moved
   * - saca_tile_ceded
     - synth_cells
     - 3901
     - 3901
     - +0
     - 
   * - saca_tile_ceded
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_ceded
     - wire_length_um
     - 144250
     - 143225
     - -1025
     - 
   * - saca_tile_ceded_1ghz
     - bench_homopolymer_cycles
     - 6951
     - 6951
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - bench_repetitive_symbols_per_kilocycle
     - 451
     - 451
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - bench_repetitive_window_cycles
     - 43064
     - 43064
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - bench_symbols_per_kilocycle
     - 544
     - 544
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - bench_typical_block_cycles
     - 7992
     - 7992
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - bench_workload_window_cycles
     - 35747
     - 35747
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - cell_area_um2
     - 829.34
     - 901.059
     - +71.719
     - moved
   * - saca_tile_ceded_1ghz
     - core_area_um2
     - 88570.2
     - 88570.2
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - die_area_um2
     - 88648.2
     - 88648.2
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - excepted_endpoints
     - 1060
     - 1060
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - exceptions
     - 13
     - 13
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - hold_slack_ns
     - 0.019146
     - 0.02064
     - +1.5 ps
     - 
   * - saca_tile_ceded_1ghz
     - max_delays_ns
     - 1
     - 1
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - power_mw
     - 188.999
     - 188.566
     - -0.433
     - 
   * - saca_tile_ceded_1ghz
     - setup_slack_ns
     - 0.072061
     - 0.066862
     - -5.2 ps
     - moved
   * - saca_tile_ceded_1ghz
     - synth_cells
     - 3892
     - 3892
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - wire_length_um
     - 144770
     - 146032
     - +1262
     - 

134 figures, 18 moved or in one run only

Causes of the moves over 2 ps or 1%. Every layout moved because the spares are created at the
start of each level's placement stage and legalized with its cells, so repair, the clock tree,
routing and the routed ECO's repairs ran on another placement; the second revision's ECO also
places the side-channel loads of its moved pin cells again, and the base sizes the moved nets'
drivers in both grades (run R23). The paths below were read in each run's timing reports, R22's in
a rebuild of commit 2914e29 that reproduced its figures to the last digit.

- ``saca_lane`` setup, -22.7 ps: the worst path in both runs enters at a load port and ends at
  ``u_loader.beat_count`` (R22 ``load_keep[5]`` to ``beat_count[1][0]``, R24 ``load_last`` to
  ``beat_count[1][1]``); the routed ECO's hold repair put two buffers on R24's (``hold3399``,
  ``hold3404``) and one on R22's. Hold, +3.3 ps: the worst hold is a scan-input hop in both runs
  (R22 ``scan_in[4]``, R24 ``scan_in[7]``). Cell area, +51.8 um2 (1.1%): the 432 spares
  (49.3 um2) and 2.5 um2 of repair.
- ``saca_lane_1ghz`` setup, +4.4 ps: R22's worst path inside the seeder (``reverse[7]`` to
  ``third[5]``, +32.8 ps) no longer limits; the worst is the same load-port family as at 900 MHz
  (``load_last`` to ``beat_count[1][3]``, +37.1 ps).
- ``saca_recursion`` setup, +7.1 ps: R22's worst was the port path ``reduce_valid[3]`` to lane 3's
  reduce buffer (+43.0 ps); in R24 the worst is inside engine 0's induce unit (``mapped`` to
  ``next_slot[9]``, +50.1 ps). Hold, +4.2 ps: scan hops in both runs.
- ``saca_recursion_1ghz`` hold, -4.2 ps: scan hops in both runs (R22 ``phase[2]`` to
  ``phase[3]``, +14.5 ps; R24 a read index of the name unit's result queue to ``slow_wait[3]``,
  +10.4 ps), at the partition's 10 ps floor of the routed ECO.
- ``saca_tile`` setup, +23.4 ps: R22's worst were the ``out_ready`` paths into the egress buffer
  (+82.7 ps), which read +107.6 ps in R24; the worst is now the register core's block counter
  (``u_dispatch.block_taken`` to ``blocks_in[31]``, +106.2 ps). Hold, +3.5 ps: R22's worst was
  ``egress_block_out`` into the egress buffer (+17.3 ps), R24's a scan hop in the dispatch
  channel's buffer (+20.8 ps), both over the base's 15 ps floor. Cell area, +65.2 um2 (8.1%): the
  532 spares (58.8 um2) and the drive sizing, which the 900 MHz base takes from this release.
- ``saca_tile_ceded``: setup +20.6 ps as the base; hold +8.3 ps, since R22's worst,
  ``reg_wdata[22]`` to the front end's ``request_data[22]`` (+10.1 ps) after the ECO moved its
  cells, is no longer the worst, and R24's is ``in_keep[5]`` to the dispatch's ``taken_keep[5]``
  (+18.4 ps). Cell area as the base.
- ``saca_tile_1ghz`` setup, -19.1 ps: the same path in both runs, ``out_ready`` to the order
  queue's ``retire_pointer[2]``, +74.5 ps in R22 and +55.3 ps in R24, still 30 ps over the base's
  25 ps floor; the same path reads +66.9 ps in R24's second revision. Cell area, +71.7 um2 (8.6%):
  the 549 spares and the drive sizing. Wire length, +1,627 um (1.3%): the spares' tie nets and the
  moved placement.
- ``saca_tile_ceded_1ghz``: against R22's run, setup -1.0 ps (the same ``out_ready`` path, +67.9
  to +66.9 ps) and hold +2.8 ps (R22 ``in_keep[0]`` into the dispatch's buffer, +17.8 ps; R24 a scan
  hop in the egress buffer, +20.6 ps); against the file's R20 figures -5.2 ps and +1.5 ps. Cell area
  and wire length (+1,262 um, 0.9%) as the base's causes.

Spares
------

``make check-spares`` passed on every level and revision of both grades (``build/LEVEL/reports/spares.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - spare cells (share of logic cells)
     - clusters
     - worst distance to a cluster
     - read multiplexer's nearest clusters
   * - ``saca_lane`` (both grades)
     - 432 (1.58% at 900 MHz, 1.52% at 1 GHz)
     - 24
     - 28.4 um (1 GHz 29.3 um)
     -
   * - ``saca_recursion`` (both grades)
     - 486 (1.59%)
     - 27
     - 23.8 um (1 GHz 25.4 um)
     -
   * - ``saca_tile`` and ``saca_tile_ceded``
     - 532
     - 30
     - 30.0 um in both revisions
     - 0.2, 5.8 and 6.1 um
   * - ``saca_tile_1ghz`` and ``saca_tile_ceded_1ghz``
     - 549
     - 31
     - 28.9 um and 27.9 um
     - 1.9, 4.2 and 7.8 um

Every spare flip-flop is on ``clk`` but the register front end's cluster's and, at 900 MHz, one
east-channel cluster's beside front-end flip-flops (``reg_clk``). The scan check names the spare flip-flops as not scanned and finds every other
flip-flop on its chain. The targets check counts 148,207 cells in the 900 MHz tile with 2,440
spares (tie cells, which it does not count as logic, aside), SLVT 2.66% with the spares and 2.70%
without; at 1 GHz 153,007 with 2,455, SLVT 5.50% and 5.58%.

Netlists and layouts
--------------------

SHA-256 of each level's final netlist, DEF and GDS (``build/LEVEL/`` and ``build/1ghz/LEVEL/``),
against which the start of the metal-only change is to be checked. A rebuild of the 900 MHz lane,
tile and second revision in the working tree at other thread counts gave the same DEFs.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - SHA-256
   * - ``saca_lane``
     - ``final.v``
     - ``9d00a4bf6071860699b24e7bcdf28c9ce06edaf663e41fed4ee7f22cb937c237``
   * - ``saca_lane``
     - ``final.def``
     - ``6e69e14588de42db2eb0a659f82ecd034ceba2e06a32c7641126b8dba1b9f44d``
   * - ``saca_lane``
     - ``final.gds``
     - ``6c87ceee930154d79f8ffc4b892f15c5f6f08241f8c102e2e0ebf1a676311e80``
   * - ``saca_recursion``
     - ``final.v``
     - ``b67059500b7c171cffaa3ee56889fd24f4bd535bc5809e307830bb961ba7f7a0``
   * - ``saca_recursion``
     - ``final.def``
     - ``7500fcbd0813cba630f28d0d6eb4fe28cca72e9431eb07b4c890f2349f0e584c``
   * - ``saca_recursion``
     - ``final.gds``
     - ``1a9032c39f7af2104d70d05534bf5ce8abecc48d55af1ef5e0cba312eb2700ba``
   * - ``saca_tile``
     - ``final.v``
     - ``760de4d05113a8c2347fd3d6f8c8e45482ce4c6e6016dc6f3d499df71e2041ba``
   * - ``saca_tile``
     - ``final.def``
     - ``3dcedffe3c707cce8d8c2bf0ac9a1ed18b3d738aaa6b4aa7ffdd374045d680b9``
   * - ``saca_tile``
     - ``final.gds``
     - ``b1350d8f4ad489b79eacd707247e60a3dfa8432fc6bde416443342fd074d1ee9``
   * - ``saca_tile_ceded``
     - ``final.v``
     - ``769ddd36084cadcd35130d10f282774861e0578cdcaa6c0a18e29402144f86cd``
   * - ``saca_tile_ceded``
     - ``final.def``
     - ``7477e213a70b8f623da01777af5b195a6a55253ec05cc037988a831733c14f6a``
   * - ``saca_tile_ceded``
     - ``final.gds``
     - ``918f543b8772b3b41ecc6cc5bcbfb95a4009d2a3402ed90f558ce86233f95a87``
   * - ``saca_lane_1ghz``
     - ``final.v``
     - ``9ce640b99a0c55987a8a9a2dd9927db66dbb41c40cdb4278e3f1c714784ab641``
   * - ``saca_lane_1ghz``
     - ``final.def``
     - ``56665007c25d6534d67a0e8fde9898fd3dc8cbc932eef332f6dd84fb9094d499``
   * - ``saca_lane_1ghz``
     - ``final.gds``
     - ``e799bc659a342439802a2255f9a66ee632595213bed8e19d2ee12c0ea37f824b``
   * - ``saca_recursion_1ghz``
     - ``final.v``
     - ``4ccb81366a3c5eef288bf98cd9bb405a1bd651ce63fb1f53f8d35d787f8e11bc``
   * - ``saca_recursion_1ghz``
     - ``final.def``
     - ``39fd31e01999a4a9b1b31232dab4b8463b767a786a5e4759699ee729b50406cd``
   * - ``saca_recursion_1ghz``
     - ``final.gds``
     - ``1f48b04583c2becdf3dc6f24bce327f609e13d18f72f5d61fc76f8b5c90ae615``
   * - ``saca_tile_1ghz``
     - ``final.v``
     - ``e5e91427e077a2631700d7df71f556be3cec32f44058cd258411db3bdecf9024``
   * - ``saca_tile_1ghz``
     - ``final.def``
     - ``53d933e94790d174fb45b8918a4579381a723418c76659d798ac46e3c477ed57``
   * - ``saca_tile_1ghz``
     - ``final.gds``
     - ``1468f80cb954f5952dfde5dbb872f2f63f1305c82c986dad9948dc8ae06fe3a2``
   * - ``saca_tile_ceded_1ghz``
     - ``final.v``
     - ``ddbcafa70d9933449a5597da394a078ddeccceed0e0b2e1ead5493154b999984``
   * - ``saca_tile_ceded_1ghz``
     - ``final.def``
     - ``2d96edc8d723d520b85c2bc2fa2f14bb3a57c9f5346f313f8575e7f2b1e89d40``
   * - ``saca_tile_ceded_1ghz``
     - ``final.gds``
     - ``1a285b405d5176e2fc6ce32dad453f3943a6a6a41b500fa15a9b6532424c5a32``

Paper mapping of the register-port change
-----------------------------------------

The change planned for release 1.4 (``STATUS`` bit 24 ``IDLE``, ``ID`` 0x5ACA0101) was synthesized in
a scratch work tree (run R23) and mapped on paper onto the named spares of this release's base
tiles by ``python3 scripts/spare_mapping.py --def build/saca_tile/final.def`` (and
``build/1ghz/saca_tile/final.def``) with the cell LEFs. The patch ORs a new term into the
next-state nets of ``answer_data[0]`` (``access`` and ``address == ID``) and ``answer_data[24]``
(``access``, ``address == STATUS`` and ``IDLE``, the NOR of twelve registers), from flip-flop
outputs and the two next-state nets only; the script checked the 25 gates against that function on
98,304 input vectors (every address and every value of the four access inputs, random values of the
others) before it gave each gate a spare. Lengths are centre to centre, Manhattan. The spares
suffice in both grades: the three ``regmux`` clusters beside the read multiplexer take all 25 gates
(nine NAND2, six NOR2, three NAND3, three NOR3, three inverters and an AND-OR as AND2), leaving
three NOR2, three OR-AND-inverts and three AND-OR-inverts (each a NAND2 or NOR2 with two inputs
tied), two AND-ORs, three XORs, three buffers, three inverters and three flip-flops, and 27 more
clusters elsewhere. The longest new wires come from the
request address registers of the register front end, which stand up to 316 um (900 MHz) and 327 um
(1 GHz) away, in the east channel; those bits are held stable while a request is pending, as the
register core already reads them.

900 MHz base tile
~~~~~~~~~~~~~~~~~

function checked on 98304 input vectors (every address and access input, random others)
read multiplexer medoid (213.7, 69.3) um; 25 spare cells used from clusters regmux0, regmux1, regmux2
new connections 55, total 2469.1 um, longest 315.5 um (``u_register_front.request_address[6]$_DFFE_PP_ to spare_regmux0_nand3_0/B``)

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - spare
     - output
     - inputs and lengths
   * - G1
     - nor2
     - ``spare_regmux1_nor2_0``
     - ``t0``
     - ``A`` = ``rs_n`` from ``u_register_core.u_request_sync.second_stage$_DFF_P_``, 30.6 um; ``B`` = ``fr_n`` from ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_``, 30.8 um
   * - G2
     - inv
     - ``spare_regmux1_inv_0``
     - ``rst_n``
     - ``A`` = ``rst`` from ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_``, 150.5 um
   * - G3
     - nand3
     - ``spare_regmux1_nand3_0``
     - ``access_n``
     - ``A`` = ``t0`` from ``spare_regmux1_nor2_0``, 1.5 um; ``B`` = ``ans_n`` from ``u_register_core.answer$_DFF_P_``, 32.0 um; ``C`` = ``rst_n`` from ``spare_regmux1_inv_0``, 1.2 um
   * - G4
     - nand3
     - ``spare_regmux2_nand3_0``
     - ``u1``
     - ``A`` = ``b2`` from ``u_register_front.request_address[2]$_DFFE_PP_``, 15.1 um; ``B`` = ``b3`` from ``u_register_front.request_address[3]$_DFFE_PP_``, 11.7 um; ``C`` = ``b4`` from ``u_register_front.request_address[4]$_DFFE_PP_``, 288.5 um
   * - G5
     - nand3
     - ``spare_regmux0_nand3_0``
     - ``u2``
     - ``A`` = ``b5`` from ``u_register_front.request_address[5]$_DFFE_PP_``, 312.6 um; ``B`` = ``b6`` from ``u_register_front.request_address[6]$_DFFE_PP_``, 315.5 um; ``C`` = ``b7`` from ``u_register_front.request_address[7]$_DFFE_PP_``, 307.6 um
   * - G6
     - nor2
     - ``spare_regmux1_nor2_2``
     - ``z``
     - ``A`` = ``u1`` from ``spare_regmux2_nand3_0``, 6.8 um; ``B`` = ``u2`` from ``spare_regmux0_nand3_0``, 4.9 um
   * - G7
     - ao22 as and2
     - ``spare_regmux1_ao22_0``
     - ``c0``
     - ``A1`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 4.1 um; ``A2`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 9.9 um; B1, B2 stay low
   * - G8
     - nor2
     - ``spare_regmux1_nor2_1``
     - ``c3``
     - ``A`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 4.0 um; ``B`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 7.7 um
   * - G9
     - nand2
     - ``spare_regmux1_nand2_2``
     - ``sel0_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_2``, 1.7 um; ``B`` = ``c0`` from ``spare_regmux1_ao22_0``, 1.9 um
   * - G10
     - nand2
     - ``spare_regmux1_nand2_1``
     - ``sel3_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_2``, 1.0 um; ``B`` = ``c3`` from ``spare_regmux1_nor2_1``, 2.1 um
   * - G11
     - nand2
     - ``spare_regmux1_nand2_0``
     - ``p0``
     - ``A`` = ``n0`` from ``u_dispatch.in_block$_SDFF_PP0_``, 70.9 um; ``B`` = ``n1`` from ``u_dispatch.taken$_SDFF_PP0_``, 94.7 um
   * - G12
     - nand2
     - ``spare_regmux2_nand2_0``
     - ``p1``
     - ``A`` = ``n2`` from ``u_dispatch.block_taken$_SDFF_PP0_``, 95.5 um; ``B`` = ``n3`` from ``u_register_core.waiting[0]$_SDFF_PP0_``, 66.9 um
   * - G13
     - nand2
     - ``spare_regmux2_nand2_1``
     - ``p2``
     - ``A`` = ``n4`` from ``u_register_core.waiting[1]$_SDFF_PP0_``, 68.8 um; ``B`` = ``n5`` from ``u_register_core.waiting[2]$_SDFF_PP0_``, 65.3 um
   * - G14
     - nand2
     - ``spare_regmux0_nand2_2``
     - ``p3``
     - ``A`` = ``n6`` from ``u_register_core.waiting[3]$_SDFF_PP0_``, 57.3 um; ``B`` = ``n7`` from ``u_drain_channel.egress_block_out$_SDFF_PP0_``, 60.5 um
   * - G15
     - nand2
     - ``spare_regmux2_nand2_2``
     - ``p4``
     - ``A`` = ``n8`` from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``, 21.0 um; ``B`` = ``n9`` from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``, 19.7 um
   * - G16
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``p5``
     - ``A`` = ``n10`` from ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_``, 8.0 um; ``B`` = ``n11`` from ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_``, 6.5 um
   * - G17
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``q1``
     - ``A`` = ``p0`` from ``spare_regmux1_nand2_0``, 1.8 um; ``B`` = ``p1`` from ``spare_regmux2_nand2_0``, 5.0 um; ``C`` = ``p2`` from ``spare_regmux2_nand2_1``, 5.5 um
   * - G18
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``q2``
     - ``A`` = ``p3`` from ``spare_regmux0_nand2_2``, 0.7 um; ``B`` = ``p4`` from ``spare_regmux2_nand2_2``, 11.6 um; ``C`` = ``p5`` from ``spare_regmux0_nand2_1``, 1.4 um
   * - G19
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``idle_n``
     - ``A`` = ``q1`` from ``spare_regmux1_nor3_0``, 7.8 um; ``B`` = ``q2`` from ``spare_regmux0_nor3_0``, 2.0 um
   * - G20
     - nor2
     - ``spare_regmux0_nor2_1``
     - ``w0``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 4.1 um; ``B`` = ``sel0_n`` from ``spare_regmux1_nand2_2``, 4.4 um
   * - G21
     - nor3
     - ``spare_regmux2_nor3_0``
     - ``w24``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 6.6 um; ``B`` = ``sel3_n`` from ``spare_regmux1_nand2_1``, 7.0 um; ``C`` = ``idle_n`` from ``spare_regmux0_nand2_0``, 13.7 um
   * - G22
     - nor2
     - ``spare_regmux2_nor2_2``
     - ``e0``
     - ``A`` = ``d0_old`` from ``_4630_``, 66.5 um; ``B`` = ``w0`` from ``spare_regmux0_nor2_1``, 9.0 um
   * - G23
     - inv
     - ``spare_regmux1_inv_1``
     - ``d0_new``
     - ``A`` = ``e0`` from ``spare_regmux2_nor2_2``, 4.1 um
   * - G24
     - nor2
     - ``spare_regmux0_nor2_0``
     - ``e24``
     - ``A`` = ``d24_old`` from ``_4750_``, 32.8 um; ``B`` = ``w24`` from ``spare_regmux2_nor3_0``, 11.9 um
   * - G25
     - inv
     - ``spare_regmux0_inv_1``
     - ``d24_new``
     - ``A`` = ``e24`` from ``spare_regmux0_nor2_0``, 0.4 um
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``d0_new``
     - from ``spare_regmux1_inv_1``, 63.1 um (the old net leaves this pin)
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``d24_new``
     - from ``spare_regmux0_inv_1``, 32.8 um (the old net leaves this pin)

Taps (``QN`` of each flip-flop):

- ``ans_n``: ``u_register_core.answer$_DFF_P_`` (not answer)
- ``b0``: ``u_register_front.request_address[0]$_DFFE_PP_`` (not request_address[0])
- ``b1``: ``u_register_front.request_address[1]$_DFFE_PP_`` (not request_address[1])
- ``b2``: ``u_register_front.request_address[2]$_DFFE_PP_`` (not request_address[2])
- ``b3``: ``u_register_front.request_address[3]$_DFFE_PP_`` (not request_address[3])
- ``b4``: ``u_register_front.request_address[4]$_DFFE_PP_`` (not request_address[4])
- ``b5``: ``u_register_front.request_address[5]$_DFFE_PP_`` (not request_address[5])
- ``b6``: ``u_register_front.request_address[6]$_DFFE_PP_`` (not request_address[6])
- ``b7``: ``u_register_front.request_address[7]$_DFFE_PP_`` (not request_address[7])
- ``fr_n``: ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_`` (not front_running)
- ``n0``: ``u_dispatch.in_block$_SDFF_PP0_`` (not u_dispatch.in_block)
- ``n1``: ``u_dispatch.taken$_SDFF_PP0_`` (not u_dispatch.taken)
- ``n10``: ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[2])
- ``n11``: ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[3])
- ``n2``: ``u_dispatch.block_taken$_SDFF_PP0_`` (not u_dispatch.block_taken)
- ``n3``: ``u_register_core.waiting[0]$_SDFF_PP0_`` (not u_register_core.waiting[0])
- ``n4``: ``u_register_core.waiting[1]$_SDFF_PP0_`` (not u_register_core.waiting[1])
- ``n5``: ``u_register_core.waiting[2]$_SDFF_PP0_`` (not u_register_core.waiting[2])
- ``n6``: ``u_register_core.waiting[3]$_SDFF_PP0_`` (not u_register_core.waiting[3])
- ``n7``: ``u_drain_channel.egress_block_out$_SDFF_PP0_`` (not u_drain_channel.egress_block_out)
- ``n8``: ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[0])
- ``n9``: ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[1])
- ``rs_n``: ``u_register_core.u_request_sync.second_stage$_DFF_P_`` (not request_seen)
- ``rst``: ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_`` (reset (the register holds reset_n))

1 GHz base tile
~~~~~~~~~~~~~~~

function checked on 98304 input vectors (every address and access input, random others)
read multiplexer medoid (205.3, 70.1) um; 25 spare cells used from clusters regmux0, regmux1, regmux2
new connections 55, total 2416.7 um, longest 326.6 um (``u_register_front.request_address[4]$_DFFE_PP_ to spare_regmux0_nand3_0/C``)

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - spare
     - output
     - inputs and lengths
   * - G1
     - nor2
     - ``spare_regmux1_nor2_2``
     - ``t0``
     - ``A`` = ``rs_n`` from ``u_register_core.u_request_sync.second_stage$_DFF_P_``, 52.8 um; ``B`` = ``fr_n`` from ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_``, 51.1 um
   * - G2
     - inv
     - ``spare_regmux1_inv_0``
     - ``rst_n``
     - ``A`` = ``rst`` from ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_``, 106.8 um
   * - G3
     - nand3
     - ``spare_regmux1_nand3_0``
     - ``access_n``
     - ``A`` = ``t0`` from ``spare_regmux1_nor2_2``, 0.7 um; ``B`` = ``ans_n`` from ``u_register_core.answer$_DFF_P_``, 56.3 um; ``C`` = ``rst_n`` from ``spare_regmux1_inv_0``, 1.8 um
   * - G4
     - nand3
     - ``spare_regmux0_nand3_0``
     - ``u1``
     - ``A`` = ``b2`` from ``u_register_front.request_address[2]$_DFFE_PP_``, 31.1 um; ``B`` = ``b3`` from ``u_register_front.request_address[3]$_DFFE_PP_``, 29.6 um; ``C`` = ``b4`` from ``u_register_front.request_address[4]$_DFFE_PP_``, 326.6 um
   * - G5
     - nand3
     - ``spare_regmux2_nand3_0``
     - ``u2``
     - ``A`` = ``b5`` from ``u_register_front.request_address[5]$_DFFE_PP_``, 311.6 um; ``B`` = ``b6`` from ``u_register_front.request_address[6]$_DFFE_PP_``, 313.6 um; ``C`` = ``b7`` from ``u_register_front.request_address[7]$_DFFE_PP_``, 302.0 um
   * - G6
     - nor2
     - ``spare_regmux0_nor2_1``
     - ``z``
     - ``A`` = ``u1`` from ``spare_regmux0_nand3_0``, 2.7 um; ``B`` = ``u2`` from ``spare_regmux2_nand3_0``, 10.0 um
   * - G7
     - ao22 as and2
     - ``spare_regmux1_ao22_0``
     - ``c0``
     - ``A1`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 18.9 um; ``A2`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 20.8 um; B1, B2 stay low
   * - G8
     - nor2
     - ``spare_regmux0_nor2_0``
     - ``c3``
     - ``A`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 23.2 um; ``B`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 25.1 um
   * - G9
     - nand2
     - ``spare_regmux1_nand2_0``
     - ``sel0_n``
     - ``A`` = ``z`` from ``spare_regmux0_nor2_1``, 3.0 um; ``B`` = ``c0`` from ``spare_regmux1_ao22_0``, 0.9 um
   * - G10
     - nand2
     - ``spare_regmux1_nand2_1``
     - ``sel3_n``
     - ``A`` = ``z`` from ``spare_regmux0_nor2_1``, 3.7 um; ``B`` = ``c3`` from ``spare_regmux0_nor2_0``, 4.3 um
   * - G11
     - nand2
     - ``spare_regmux1_nand2_2``
     - ``p0``
     - ``A`` = ``n0`` from ``u_dispatch.in_block$_SDFF_PP0_``, 63.4 um; ``B`` = ``n1`` from ``u_dispatch.taken$_SDFF_PP0_``, 60.0 um
   * - G12
     - nand2
     - ``spare_regmux0_nand2_2``
     - ``p1``
     - ``A`` = ``n2`` from ``u_dispatch.block_taken$_SDFF_PP0_``, 87.5 um; ``B`` = ``n3`` from ``u_register_core.waiting[0]$_SDFF_PP0_``, 8.1 um
   * - G13
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``p2``
     - ``A`` = ``n4`` from ``u_register_core.waiting[1]$_SDFF_PP0_``, 7.1 um; ``B`` = ``n5`` from ``u_register_core.waiting[2]$_SDFF_PP0_``, 7.0 um
   * - G14
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``p3``
     - ``A`` = ``n6`` from ``u_register_core.waiting[3]$_SDFF_PP0_``, 7.0 um; ``B`` = ``n7`` from ``u_drain_channel.egress_block_out$_SDFF_PP0_``, 68.2 um
   * - G15
     - nand2
     - ``spare_regmux2_nand2_0``
     - ``p4``
     - ``A`` = ``n8`` from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``, 17.3 um; ``B`` = ``n9`` from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``, 17.7 um
   * - G16
     - nand2
     - ``spare_regmux2_nand2_1``
     - ``p5``
     - ``A`` = ``n10`` from ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_``, 18.0 um; ``B`` = ``n11`` from ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_``, 13.2 um
   * - G17
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``q1``
     - ``A`` = ``p0`` from ``spare_regmux1_nand2_2``, 1.5 um; ``B`` = ``p1`` from ``spare_regmux0_nand2_2``, 7.0 um; ``C`` = ``p2`` from ``spare_regmux0_nand2_1``, 7.6 um
   * - G18
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``q2``
     - ``A`` = ``p3`` from ``spare_regmux0_nand2_0``, 2.2 um; ``B`` = ``p4`` from ``spare_regmux2_nand2_0``, 10.8 um; ``C`` = ``p5`` from ``spare_regmux2_nand2_1``, 11.5 um
   * - G19
     - nand2
     - ``spare_regmux2_nand2_2``
     - ``idle_n``
     - ``A`` = ``q1`` from ``spare_regmux1_nor3_0``, 5.9 um; ``B`` = ``q2`` from ``spare_regmux0_nor3_0``, 12.2 um
   * - G20
     - nor2
     - ``spare_regmux1_nor2_0``
     - ``w0``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 2.7 um; ``B`` = ``sel0_n`` from ``spare_regmux1_nand2_0``, 2.5 um
   * - G21
     - nor3
     - ``spare_regmux2_nor3_0``
     - ``w24``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 7.3 um; ``B`` = ``sel3_n`` from ``spare_regmux1_nand2_1``, 7.6 um; ``C`` = ``idle_n`` from ``spare_regmux2_nand2_2``, 0.4 um
   * - G22
     - nor2
     - ``spare_regmux1_nor2_1``
     - ``e0``
     - ``A`` = ``d0_old`` from ``_4727_``, 57.8 um; ``B`` = ``w0`` from ``spare_regmux1_nor2_0``, 0.4 um
   * - G23
     - inv
     - ``spare_regmux1_inv_1``
     - ``d0_new``
     - ``A`` = ``e0`` from ``spare_regmux1_nor2_1``, 1.4 um
   * - G24
     - nor2
     - ``spare_regmux0_nor2_2``
     - ``e24``
     - ``A`` = ``d24_old`` from ``_4848_``, 64.1 um; ``B`` = ``w24`` from ``spare_regmux2_nor3_0``, 14.4 um
   * - G25
     - inv
     - ``spare_regmux0_inv_1``
     - ``d24_new``
     - ``A`` = ``e24`` from ``spare_regmux0_nor2_2``, 3.4 um
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``d0_new``
     - from ``spare_regmux1_inv_1``, 63.8 um (the old net leaves this pin)
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``d24_new``
     - from ``spare_regmux0_inv_1``, 60.9 um (the old net leaves this pin)

Taps (``QN`` of each flip-flop):

- ``ans_n``: ``u_register_core.answer$_DFF_P_`` (not answer)
- ``b0``: ``u_register_front.request_address[0]$_DFFE_PP_`` (not request_address[0])
- ``b1``: ``u_register_front.request_address[1]$_DFFE_PP_`` (not request_address[1])
- ``b2``: ``u_register_front.request_address[2]$_DFFE_PP_`` (not request_address[2])
- ``b3``: ``u_register_front.request_address[3]$_DFFE_PP_`` (not request_address[3])
- ``b4``: ``u_register_front.request_address[4]$_DFFE_PP_`` (not request_address[4])
- ``b5``: ``u_register_front.request_address[5]$_DFFE_PP_`` (not request_address[5])
- ``b6``: ``u_register_front.request_address[6]$_DFFE_PP_`` (not request_address[6])
- ``b7``: ``u_register_front.request_address[7]$_DFFE_PP_`` (not request_address[7])
- ``fr_n``: ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_`` (not front_running)
- ``n0``: ``u_dispatch.in_block$_SDFF_PP0_`` (not u_dispatch.in_block)
- ``n1``: ``u_dispatch.taken$_SDFF_PP0_`` (not u_dispatch.taken)
- ``n10``: ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[2])
- ``n11``: ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[3])
- ``n2``: ``u_dispatch.block_taken$_SDFF_PP0_`` (not u_dispatch.block_taken)
- ``n3``: ``u_register_core.waiting[0]$_SDFF_PP0_`` (not u_register_core.waiting[0])
- ``n4``: ``u_register_core.waiting[1]$_SDFF_PP0_`` (not u_register_core.waiting[1])
- ``n5``: ``u_register_core.waiting[2]$_SDFF_PP0_`` (not u_register_core.waiting[2])
- ``n6``: ``u_register_core.waiting[3]$_SDFF_PP0_`` (not u_register_core.waiting[3])
- ``n7``: ``u_drain_channel.egress_block_out$_SDFF_PP0_`` (not u_drain_channel.egress_block_out)
- ``n8``: ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[0])
- ``n9``: ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_`` (not u_drain_channel.lane_busy_out[1])
- ``rs_n``: ``u_register_core.u_request_sync.second_stage$_DFF_P_`` (not request_seen)
- ``rst``: ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_`` (reset (the register holds reset_n))

Other parts
-----------

Both targets ran the views, the pin comparison (``PINS PASS``), the spare reports and the five own
checks, which all passed: scan shift, four-state with each reset alone, flat timing (900 MHz func SS
setup +43.5 ps, FF hold +10.3 ps; 1 GHz +39.9 ps and +10.3 ps), the targets and the IR share (the
top's own cells at most 0.74% at 900 MHz and 0.84% at 1 GHz). The views readback passed in the
1 GHz grade and failed in the 900 MHz grade on one arc: the lane's timing model gives the setup arc
at ``order_valid`` (rise) 5.45 ps more slack than the netlist at SS and 3.65 ps more at TT, where
3 ps or 0.5% is allowed (FF 2.71 ps, within). Every other arc of every level and corner, the LEF
against the DEF and the constraints' names pass. The cause was not found in this run: the lane's
``order_valid`` input now drives its logic through ``input2343`` on another placement, and the model
writer's table for that arc no longer follows the netlist within 3 ps. The item is open.

A fresh-clone CI run of commit 544075a, started beside R24 at low priority, passed all 15 steps in
1,123 s, loaded by the release; an earlier one of 1f88a66 failed the tile's early sign-off
on the placed DEF's supply connections, mended in 4b864ec.
