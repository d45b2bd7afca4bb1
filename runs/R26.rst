R26: release 1.3, both grades from a clean checkout, without full adders
=========================================================================

R26 is release 1.3, commit ed91624, which keeps the full adder out of every netlist so that the
partitions' timing models hold every path (run R25). It replaces R24 (commit 2628163) as the
release's run: R24 passed every part of the release but the 900 MHz views readback. One clean
clone of ed91624 ran ``make signoff THREADS=8`` (the 900 MHz design) and, a minute later, ``make
signoff-1ghz THREADS=4`` (the 1 GHz grade) side by side, each with an empty home folder and only
``PATH`` in the environment. Each whole sign-off run took the lock under ``build/``, so no two ran
at once. Neither target was stopped or resumed. A fresh-clone CI run of commit ce7c681 ran beside
it at low priority and passed all 15 steps in 1,050 s.

.. list-table:: The two targets
   :header-rows: 1

   * - target
     - started
     - wall time
     - exit status
   * - ``make signoff THREADS=8``
     - 10:33 UTC
     - 9,931 s (2 h 46 min)
     - 2
   * - ``make signoff-1ghz THREADS=4``
     - 10:34 UTC
     - 12,573 s (3 h 30 min)
     - 2

Both targets exit 2 with ``make signoff: failed: signoff-saca_tile signoff-saca_tile_ceded``: the
two tile revisions of each grade are not signed off (the listed mutants and ir items). Every other
part passes in both grades: the partitions' sign-off, the views, the views readback (``VIEWS
READBACK PASS``), the pin comparison (``PINS PASS``), the spare reports and the project's own
checks.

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
     - +131.1
     - +17.1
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
     - +32.8
     - +20.6
     - 188.6 mW
     - 76,478
     - 6,733
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir; listed)
     - +36.0
     - +19.7
     - 188.6 mW
     - 76,478
     - 6,733

Each tile revision is open on the listed mutants (24 of 30, bar 26) and ir ('tool:') items only;
every other item passes, the electrical item and frozen check of both second revisions among them.
The ir item reads 2.74% (VDD) and 2.78% (VSS) at ``u_recursion``'s node in the 900 MHz base and
3.04% and 3.09% in the 1 GHz base, as in R24 with the command at version 1.6d: the 'tool:' rows
were tried again and stand. The 1 GHz base keeps the grade's margins for its second revision:
setup +32.8 ps (at least 25 ps) and hold +20.6 ps (at least 15 ps).

Figures against R24
-------------------

Every figure that the sign-off runs recorded (``runs/signoff.csv``, written with ``--record`` by this
run) against R24's file, made by ``python3 scripts/compare_figures.py``. Causes of the moves:

- ``synth_cells``, ``cell_area_um2`` and ``wire_length_um`` of the partitions: synthesis maps each
  full adder (159 in the 900 MHz lane, 352 in the recursion partition, 143 and 343 at 1 GHz) to
  simple gates, about five cells each, and repair then works on other netlists.
- Slack of the partitions (lane 900 MHz +6.2 ps setup and -2.4 ps hold; 1 GHz lane -3.9 ps and
  recursion -2.4 ps setup): other netlists and placements; each stays above its floor.
- The tiles' setup: the top's netlist lost its 13 full adders and is placed again around the new
  partition abstracts; at 900 MHz the worst path moved (+15.7 ps base, +27.7 ps second revision),
  and at 1 GHz the worst path now runs from the input ``out_ready`` (555 ps of input delay) through
  two hold buffers to the egress buffer's ``skid_data[40]`` (-22.5 ps base, -30.9 ps second
  revision), above the grade's 25 ps floor.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - R24
     - R26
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
     - 4842.22
     - 4912.42
     - +70.2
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
     - 0.008268
     - 0.005887
     - -2.4 ps
     - moved
   * - saca_lane
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_lane
     - power_mw
     - 29.5927
     - 29.3887
     - -0.204
     - 
   * - saca_lane
     - setup_slack_ns
     - 0.033422
     - 0.039597
     - +6.2 ps
     - moved
   * - saca_lane
     - synth_cells
     - 24726
     - 25582
     - +856
     - moved
   * - saca_lane
     - timed_endpoints
     - 37669
     - 37669
     - +0
     - 
   * - saca_lane
     - wire_length_um
     - 169168
     - 172466
     - +3298
     - moved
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
     - 4928.78
     - 4984.16
     - +55.38
     - moved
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
     - 0.013217
     - 0.012899
     - -0.3 ps
     - 
   * - saca_lane_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_lane_1ghz
     - power_mw
     - 32.6603
     - 32.6319
     - -0.0284
     - 
   * - saca_lane_1ghz
     - setup_slack_ns
     - 0.037123
     - 0.033252
     - -3.9 ps
     - moved
   * - saca_lane_1ghz
     - synth_cells
     - 25043
     - 25224
     - +181
     - 
   * - saca_lane_1ghz
     - timed_endpoints
     - 37774
     - 37669
     - -105
     - 
   * - saca_lane_1ghz
     - wire_length_um
     - 173963
     - 173940
     - -23
     - 
   * - saca_recursion
     - bench_engine_cycles
     - 3938
     - 3938
     - +0
     - 
   * - saca_recursion
     - cell_area_um2
     - 4764.42
     - 4869.24
     - +104.82
     - moved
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
     - 0.011679
     - 0.01063
     - -1.0 ps
     - 
   * - saca_recursion
     - period_ns
     - 1.111
     - 1.111
     - +0
     - 
   * - saca_recursion
     - power_mw
     - 50.3168
     - 50.3963
     - +0.0795
     - 
   * - saca_recursion
     - setup_slack_ns
     - 0.05014
     - 0.049825
     - -0.3 ps
     - 
   * - saca_recursion
     - synth_cells
     - 27822
     - 28626
     - +804
     - moved
   * - saca_recursion
     - timed_endpoints
     - 33291
     - 33291
     - +0
     - 
   * - saca_recursion
     - wire_length_um
     - 206661
     - 211074
     - +4413
     - moved
   * - saca_recursion_1ghz
     - bench_engine_cycles
     - 3938
     - 3938
     - +0
     - 
   * - saca_recursion_1ghz
     - cell_area_um2
     - 4760.09
     - 4899.84
     - +139.75
     - moved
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
     - 0.010359
     - 0.010644
     - +0.3 ps
     - 
   * - saca_recursion_1ghz
     - period_ns
     - 1
     - 1
     - +0
     - 
   * - saca_recursion_1ghz
     - power_mw
     - 55.8383
     - 55.9297
     - +0.0914
     - 
   * - saca_recursion_1ghz
     - setup_slack_ns
     - 0.050337
     - 0.047894
     - -2.4 ps
     - moved
   * - saca_recursion_1ghz
     - synth_cells
     - 27825
     - 29670
     - +1845
     - moved
   * - saca_recursion_1ghz
     - timed_endpoints
     - 33291
     - 33291
     - +0
     - 
   * - saca_recursion_1ghz
     - wire_length_um
     - 204809
     - 213195
     - +8386
     - moved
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
     - 874.013
     - 900.913
     - +26.9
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
     - 0.020794
     - 0.020654
     - -0.1 ps
     - 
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
     - 170.573
     - 169.84
     - -0.733
     - 
   * - saca_tile
     - setup_slack_ns
     - 0.106183
     - 0.121849
     - +15.7 ps
     - moved
   * - saca_tile
     - synth_cells
     - 3901
     - 3906
     - +5
     - 
   * - saca_tile
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile
     - wire_length_um
     - 127761
     - 130307
     - +2546
     - moved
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
     - 901.059
     - 892.413
     - -8.646
     - 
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
     - 0.020545
     - 0.020613
     - +0.1 ps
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
     - 188.564
     - 188.555
     - -0.009
     - 
   * - saca_tile_1ghz
     - setup_slack_ns
     - 0.055302
     - 0.032772
     - -22.5 ps
     - moved
   * - saca_tile_1ghz
     - synth_cells
     - 3892
     - 3848
     - -44
     - moved
   * - saca_tile_1ghz
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_1ghz
     - wire_length_um
     - 129001
     - 126811
     - -2190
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
     - 874.013
     - 900.913
     - +26.9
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
     - 0.018444
     - 0.01705
     - -1.4 ps
     - 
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
     - 170.563
     - 169.846
     - -0.717
     - 
   * - saca_tile_ceded
     - setup_slack_ns
     - 0.103418
     - 0.131087
     - +27.7 ps
     - moved
   * - saca_tile_ceded
     - synth_cells
     - 3901
     - 3906
     - +5
     - 
   * - saca_tile_ceded
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_ceded
     - wire_length_um
     - 143225
     - 144332
     - +1107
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
     - 901.059
     - 892.413
     - -8.646
     - 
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
     - 0.02064
     - 0.019699
     - -0.9 ps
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
     - 188.566
     - 188.555
     - -0.011
     - 
   * - saca_tile_ceded_1ghz
     - setup_slack_ns
     - 0.066862
     - 0.036002
     - -30.9 ps
     - moved
   * - saca_tile_ceded_1ghz
     - synth_cells
     - 3892
     - 3848
     - -44
     - moved
   * - saca_tile_ceded_1ghz
     - timed_endpoints
     - 6291
     - 6291
     - +0
     - 
   * - saca_tile_ceded_1ghz
     - wire_length_um
     - 146032
     - 138283
     - -7749
     - moved

134 figures, 25 moved or in one run only


Spares
------

``make check-spares`` passed on every level and revision of both grades: lane 450 spare cells
(1.59%, 25 clusters, worst distance 29.4 um) and 432 at 1 GHz (1.49%, 24, 27.2 um); recursion 504
(1.60%, 28, 29.1 um) and 522 at 1 GHz (1.61%, 29, 28.6 um); tile 549 (31 clusters, 30.1 um base,
29.9 um second revision; read multiplexer's clusters 0.2, 5.9 and 6.2 um) and 566 at 1 GHz (32,
28.4 um both revisions; 0.4, 5.8 and 6.3 um). The counts follow the logic cells, which rose with
the full adders' gates.

Pictures
--------

``make pictures`` and ``make GRADE=1ghz pictures`` in the same clone after both targets drew the
committed layout pictures of both grades and the base tile's spare clusters
(``doc/images/saca_tile_spares.png``, 31 clusters).

Views readback
--------------

``make check-views`` passed in both grades on every level, corner and mode (12 model comparisons a
grade); the largest difference between a model arc and its netlist path was 2.17 ps, at the 1 GHz
second revision's SS model (3 ps or 0.5% of the arrival allowed).

Own checks
----------

Scan shift (every chain), four-state simulation with each reset alone, flat timing (900 MHz func
SS setup +44.3 ps, FF hold +9.6 ps; 1 GHz +32.7 ps and +10.6 ps), the targets and the IR share
passed in both grades.

Netlists and layouts
--------------------

SHA-256 of each level's final netlist, DEF and GDS (``build/LEVEL/`` and ``build/1ghz/LEVEL/``),
against which the start of the metal-only change is to be checked; R24's no longer apply.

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
     - ``d986b4c673e4039e3ce9d7632f52f0fe568310230d0604ff0316c95e973e2eb6``
   * - ``saca_tile``
     - ``final.def``
     - ``3dec36aabd8e9bf23f5f5bd2ac00e2cdbb5698e9381d25cd5f95358506d6b0e6``
   * - ``saca_tile``
     - ``final.gds``
     - ``94e3402c06cad859078688e683b64b5e06220836be1e57bf66d64331bc94b77a``
   * - ``saca_tile_ceded``
     - ``final.v``
     - ``46c881617133bc1d94a2c2afc492d3cf33b8982eacd83e119f21efa6f6b39de4``
   * - ``saca_tile_ceded``
     - ``final.def``
     - ``dd98da3929ad0a1163bf9992df2ad3b8e840f9292b3597ba3a5d9803aaab7ce6``
   * - ``saca_tile_ceded``
     - ``final.gds``
     - ``6d730a41cc8e1733577efdad87bb7638ad4a968fa18754fe000ba10891bcbd63``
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
     - ``8b083edfa10fe9fbb653194a23b7cf4cf9f7db26a7a90c39327c76ad03c22b84``
   * - ``saca_tile (1 GHz)``
     - ``final.def``
     - ``d0138613497e512a0e5ce9cc0b2da10fe3ecc0d1d43a955a8a4eac584aed414d``
   * - ``saca_tile (1 GHz)``
     - ``final.gds``
     - ``91b5549fa18b420577071353ffef1a4607a084f29bc2c5b7f836992b989517fd``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.v``
     - ``fcf52b9085899b5f140872c078beb3b5c9b6e2b3ae5933a0e880a3593a3a1391``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.def``
     - ``1f6ccd380463c212ff69e4b5ee808e5c70b3fcddf89f0994f8e5951a4246492d``
   * - ``saca_tile_ceded (1 GHz)``
     - ``final.gds``
     - ``cdc3d1e3f1eba972d300394764662c4d6e874218c8810cf2d1d890e200e3f9b2``

Paper mapping of the register-port change
-----------------------------------------

The planned change (``STATUS`` bit 24 ``IDLE``, ``ID`` 0x5ACA0101; run R23) mapped again onto the
named spares of this release's base tiles by ``python3 scripts/spare_mapping.py --def
build/saca_tile/final.def`` (and ``build/1ghz/saca_tile/final.def``) with the cell LEFs. The 25
gates take the three ``regmux`` clusters in both grades; the longest new wires come from the
request address registers of the register front end, 260.9 um (900 MHz) and 272.1 um (1 GHz) away.

900 MHz base tile
~~~~~~~~~~~~~~~~~

function checked on 98304 input vectors (every address and access input, random others)
read multiplexer medoid (217.7, 66.8) um; 25 spare cells used from clusters regmux0, regmux1, regmux2
new connections 55, total 2228.5 um, longest 260.9 um (``u_register_front.request_address[6]$_DFFE_PP_ to spare_regmux0_nand3_0/B``)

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
     - ``A`` = ``rs_n`` from ``u_register_core.u_request_sync.second_stage$_DFF_P_``, 19.7 um; ``B`` = ``fr_n`` from ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_``, 23.4 um
   * - G2
     - inv
     - ``spare_regmux1_inv_0``
     - ``rst_n``
     - ``A`` = ``rst`` from ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_``, 139.6 um
   * - G3
     - nand3
     - ``spare_regmux1_nand3_0``
     - ``access_n``
     - ``A`` = ``t0`` from ``spare_regmux1_nor2_2``, 0.8 um; ``B`` = ``ans_n`` from ``u_register_core.answer$_DFF_P_``, 18.8 um; ``C`` = ``rst_n`` from ``spare_regmux1_inv_0``, 0.6 um
   * - G4
     - nand3
     - ``spare_regmux2_nand3_0``
     - ``u1``
     - ``A`` = ``b2`` from ``u_register_front.request_address[2]$_DFFE_PP_``, 17.9 um; ``B`` = ``b3`` from ``u_register_front.request_address[3]$_DFFE_PP_``, 5.9 um; ``C`` = ``b4`` from ``u_register_front.request_address[4]$_DFFE_PP_``, 249.1 um
   * - G5
     - nand3
     - ``spare_regmux0_nand3_0``
     - ``u2``
     - ``A`` = ``b5`` from ``u_register_front.request_address[5]$_DFFE_PP_``, 260.6 um; ``B`` = ``b6`` from ``u_register_front.request_address[6]$_DFFE_PP_``, 260.9 um; ``C`` = ``b7`` from ``u_register_front.request_address[7]$_DFFE_PP_``, 260.6 um
   * - G6
     - nor2
     - ``spare_regmux1_nor2_0``
     - ``z``
     - ``A`` = ``u1`` from ``spare_regmux2_nand3_0``, 4.6 um; ``B`` = ``u2`` from ``spare_regmux0_nand3_0``, 7.7 um
   * - G7
     - ao22 as and2
     - ``spare_regmux1_ao22_0``
     - ``c0``
     - ``A1`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 8.7 um; ``A2`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 10.3 um; B1, B2 stay low
   * - G8
     - nor2
     - ``spare_regmux1_nor2_1``
     - ``c3``
     - ``A`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 6.5 um; ``B`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 8.1 um
   * - G9
     - nand2
     - ``spare_regmux1_nand2_1``
     - ``sel0_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_0``, 2.1 um; ``B`` = ``c0`` from ``spare_regmux1_ao22_0``, 1.1 um
   * - G10
     - nand2
     - ``spare_regmux1_nand2_2``
     - ``sel3_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_0``, 0.5 um; ``B`` = ``c3`` from ``spare_regmux1_nor2_1``, 1.2 um
   * - G11
     - nand2
     - ``spare_regmux1_nand2_0``
     - ``p0``
     - ``A`` = ``n0`` from ``u_dispatch.in_block$_SDFF_PP0_``, 79.0 um; ``B`` = ``n1`` from ``u_dispatch.taken$_SDFF_PP0_``, 87.4 um
   * - G12
     - nand2
     - ``spare_regmux2_nand2_0``
     - ``p1``
     - ``A`` = ``n2`` from ``u_dispatch.block_taken$_SDFF_PP0_``, 95.6 um; ``B`` = ``n3`` from ``u_register_core.waiting[0]$_SDFF_PP0_``, 60.5 um
   * - G13
     - nand2
     - ``spare_regmux0_nand2_2``
     - ``p2``
     - ``A`` = ``n4`` from ``u_register_core.waiting[1]$_SDFF_PP0_``, 51.0 um; ``B`` = ``n5`` from ``u_register_core.waiting[2]$_SDFF_PP0_``, 49.4 um
   * - G14
     - nand2
     - ``spare_regmux2_nand2_1``
     - ``p3``
     - ``A`` = ``n6`` from ``u_register_core.waiting[3]$_SDFF_PP0_``, 58.9 um; ``B`` = ``n7`` from ``u_drain_channel.egress_block_out$_SDFF_PP0_``, 39.6 um
   * - G15
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``p4``
     - ``A`` = ``n8`` from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``, 8.8 um; ``B`` = ``n9`` from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``, 8.4 um
   * - G16
     - nand2
     - ``spare_regmux2_nand2_2``
     - ``p5``
     - ``A`` = ``n10`` from ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_``, 21.4 um; ``B`` = ``n11`` from ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_``, 21.1 um
   * - G17
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``q1``
     - ``A`` = ``p0`` from ``spare_regmux1_nand2_0``, 2.4 um; ``B`` = ``p1`` from ``spare_regmux2_nand2_0``, 5.3 um; ``C`` = ``p2`` from ``spare_regmux0_nand2_2``, 6.8 um
   * - G18
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``q2``
     - ``A`` = ``p3`` from ``spare_regmux2_nand2_1``, 10.9 um; ``B`` = ``p4`` from ``spare_regmux0_nand2_1``, 0.7 um; ``C`` = ``p5`` from ``spare_regmux2_nand2_2``, 11.3 um
   * - G19
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``idle_n``
     - ``A`` = ``q1`` from ``spare_regmux1_nor3_0``, 9.1 um; ``B`` = ``q2`` from ``spare_regmux0_nor3_0``, 2.6 um
   * - G20
     - nor2
     - ``spare_regmux0_nor2_1``
     - ``w0``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 4.7 um; ``B`` = ``sel0_n`` from ``spare_regmux1_nand2_1``, 4.3 um
   * - G21
     - nor3
     - ``spare_regmux2_nor3_0``
     - ``w24``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 6.9 um; ``B`` = ``sel3_n`` from ``spare_regmux1_nand2_2``, 5.7 um; ``C`` = ``idle_n`` from ``spare_regmux0_nand2_0``, 14.1 um
   * - G22
     - nor2
     - ``spare_regmux2_nor2_2``
     - ``e0``
     - ``A`` = ``d0_old`` from ``_4619_``, 66.1 um; ``B`` = ``w0`` from ``spare_regmux0_nor2_1``, 9.8 um
   * - G23
     - inv
     - ``spare_regmux1_inv_1``
     - ``d0_new``
     - ``A`` = ``e0`` from ``spare_regmux2_nor2_2``, 3.8 um
   * - G24
     - nor2
     - ``spare_regmux0_nor2_0``
     - ``e24``
     - ``A`` = ``d24_old`` from ``_4739_``, 47.7 um; ``B`` = ``w24`` from ``spare_regmux2_nor3_0``, 11.5 um
   * - G25
     - inv
     - ``spare_regmux0_inv_1``
     - ``d24_new``
     - ``A`` = ``e24`` from ``spare_regmux0_nor2_0``, 0.6 um
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``d0_new``
     - from ``spare_regmux1_inv_1``, 65.2 um (the old net leaves this pin)
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``d24_new``
     - from ``spare_regmux0_inv_1``, 49.7 um (the old net leaves this pin)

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

``MAPPING PASS``


1 GHz base tile
~~~~~~~~~~~~~~~

function checked on 98304 input vectors (every address and access input, random others)
read multiplexer medoid (208.7, 69.0) um; 25 spare cells used from clusters regmux0, regmux1, regmux2
new connections 55, total 2175.8 um, longest 272.1 um (``u_register_front.request_address[7]$_DFFE_PP_ to spare_regmux0_nand3_0/C``)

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
     - ``A`` = ``rs_n`` from ``u_register_core.u_request_sync.second_stage$_DFF_P_``, 37.9 um; ``B`` = ``fr_n`` from ``u_register_core.u_front_reset_sync.second_stage$_DFF_P_``, 35.8 um
   * - G2
     - inv
     - ``spare_regmux1_inv_0``
     - ``rst_n``
     - ``A`` = ``rst`` from ``u_core_reset.u_sync.u_sync.second_stage$_DFF_P_``, 132.7 um
   * - G3
     - nand3
     - ``spare_regmux1_nand3_0``
     - ``access_n``
     - ``A`` = ``t0`` from ``spare_regmux1_nor2_0``, 1.7 um; ``B`` = ``ans_n`` from ``u_register_core.answer$_DFF_P_``, 38.9 um; ``C`` = ``rst_n`` from ``spare_regmux1_inv_0``, 0.8 um
   * - G4
     - nand3
     - ``spare_regmux2_nand3_0``
     - ``u1``
     - ``A`` = ``b2`` from ``u_register_front.request_address[2]$_DFFE_PP_``, 16.4 um; ``B`` = ``b3`` from ``u_register_front.request_address[3]$_DFFE_PP_``, 4.3 um; ``C`` = ``b4`` from ``u_register_front.request_address[4]$_DFFE_PP_``, 261.4 um
   * - G5
     - nand3
     - ``spare_regmux0_nand3_0``
     - ``u2``
     - ``A`` = ``b5`` from ``u_register_front.request_address[5]$_DFFE_PP_``, 270.7 um; ``B`` = ``b6`` from ``u_register_front.request_address[6]$_DFFE_PP_``, 270.4 um; ``C`` = ``b7`` from ``u_register_front.request_address[7]$_DFFE_PP_``, 272.1 um
   * - G6
     - nor2
     - ``spare_regmux1_nor2_2``
     - ``z``
     - ``A`` = ``u1`` from ``spare_regmux2_nand3_0``, 7.6 um; ``B`` = ``u2`` from ``spare_regmux0_nand3_0``, 5.0 um
   * - G7
     - ao22 as and2
     - ``spare_regmux1_ao22_0``
     - ``c0``
     - ``A1`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 15.9 um; ``A2`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 12.4 um; B1, B2 stay low
   * - G8
     - nor2
     - ``spare_regmux1_nor2_1``
     - ``c3``
     - ``A`` = ``b0`` from ``u_register_front.request_address[0]$_DFFE_PP_``, 13.6 um; ``B`` = ``b1`` from ``u_register_front.request_address[1]$_DFFE_PP_``, 10.1 um
   * - G9
     - nand2
     - ``spare_regmux1_nand2_2``
     - ``sel0_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_2``, 2.2 um; ``B`` = ``c0`` from ``spare_regmux1_ao22_0``, 1.8 um
   * - G10
     - nand2
     - ``spare_regmux1_nand2_1``
     - ``sel3_n``
     - ``A`` = ``z`` from ``spare_regmux1_nor2_2``, 0.8 um; ``B`` = ``c3`` from ``spare_regmux1_nor2_1``, 2.5 um
   * - G11
     - nand2
     - ``spare_regmux1_nand2_0``
     - ``p0``
     - ``A`` = ``n0`` from ``u_dispatch.in_block$_SDFF_PP0_``, 64.8 um; ``B`` = ``n1`` from ``u_dispatch.taken$_SDFF_PP0_``, 81.4 um
   * - G12
     - nand2
     - ``spare_regmux2_nand2_0``
     - ``p1``
     - ``A`` = ``n2`` from ``u_dispatch.block_taken$_SDFF_PP0_``, 55.1 um; ``B`` = ``n3`` from ``u_register_core.waiting[0]$_SDFF_PP0_``, 44.6 um
   * - G13
     - nand2
     - ``spare_regmux0_nand2_2``
     - ``p2``
     - ``A`` = ``n4`` from ``u_register_core.waiting[1]$_SDFF_PP0_``, 32.9 um; ``B`` = ``n5`` from ``u_register_core.waiting[2]$_SDFF_PP0_``, 32.2 um
   * - G14
     - nand2
     - ``spare_regmux2_nand2_1``
     - ``p3``
     - ``A`` = ``n6`` from ``u_register_core.waiting[3]$_SDFF_PP0_``, 44.7 um; ``B`` = ``n7`` from ``u_drain_channel.egress_block_out$_SDFF_PP0_``, 60.7 um
   * - G15
     - nand2
     - ``spare_regmux0_nand2_1``
     - ``p4``
     - ``A`` = ``n8`` from ``u_drain_channel.lane_busy_out[0]$_SDFF_PP0_``, 7.8 um; ``B`` = ``n9`` from ``u_drain_channel.lane_busy_out[1]$_SDFF_PP0_``, 7.0 um
   * - G16
     - nand2
     - ``spare_regmux2_nand2_2``
     - ``p5``
     - ``A`` = ``n10`` from ``u_drain_channel.lane_busy_out[2]$_SDFF_PP0_``, 6.2 um; ``B`` = ``n11`` from ``u_drain_channel.lane_busy_out[3]$_SDFF_PP0_``, 7.2 um
   * - G17
     - nor3
     - ``spare_regmux1_nor3_0``
     - ``q1``
     - ``A`` = ``p0`` from ``spare_regmux1_nand2_0``, 1.6 um; ``B`` = ``p1`` from ``spare_regmux2_nand2_0``, 4.3 um; ``C`` = ``p2`` from ``spare_regmux0_nand2_2``, 6.2 um
   * - G18
     - nor3
     - ``spare_regmux0_nor3_0``
     - ``q2``
     - ``A`` = ``p3`` from ``spare_regmux2_nand2_1``, 12.1 um; ``B`` = ``p4`` from ``spare_regmux0_nand2_1``, 1.1 um; ``C`` = ``p5`` from ``spare_regmux2_nand2_2``, 13.1 um
   * - G19
     - nand2
     - ``spare_regmux0_nand2_0``
     - ``idle_n``
     - ``A`` = ``q1`` from ``spare_regmux1_nor3_0``, 7.5 um; ``B`` = ``q2`` from ``spare_regmux0_nor3_0``, 1.7 um
   * - G20
     - nor2
     - ``spare_regmux0_nor2_1``
     - ``w0``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 4.2 um; ``B`` = ``sel0_n`` from ``spare_regmux1_nand2_2``, 5.2 um
   * - G21
     - nor3
     - ``spare_regmux2_nor3_0``
     - ``w24``
     - ``A`` = ``access_n`` from ``spare_regmux1_nand3_0``, 6.9 um; ``B`` = ``sel3_n`` from ``spare_regmux1_nand2_1``, 7.4 um; ``C`` = ``idle_n`` from ``spare_regmux0_nand2_0``, 13.6 um
   * - G22
     - nor2
     - ``spare_regmux2_nor2_2``
     - ``e0``
     - ``A`` = ``d0_old`` from ``_4564_``, 62.0 um; ``B`` = ``w0`` from ``spare_regmux0_nor2_1``, 9.1 um
   * - G23
     - inv
     - ``spare_regmux1_inv_1``
     - ``d0_new``
     - ``A`` = ``e0`` from ``spare_regmux2_nor2_2``, 4.1 um
   * - G24
     - nor2
     - ``spare_regmux0_nor2_0``
     - ``e24``
     - ``A`` = ``d24_old`` from ``_4683_``, 42.0 um; ``B`` = ``w24`` from ``spare_regmux2_nor3_0``, 11.9 um
   * - G25
     - inv
     - ``spare_regmux0_inv_1``
     - ``d24_new``
     - ``A`` = ``e24`` from ``spare_regmux0_nor2_0``, 0.4 um
   * - -
     - rewire
     - ``u_register_core.answer_data[0]$_DFFE_PP_/D``
     - ``d0_new``
     - from ``spare_regmux1_inv_1``, 59.6 um (the old net leaves this pin)
   * - -
     - rewire
     - ``u_register_core.answer_data[24]$_DFFE_PP_/D``
     - ``d24_new``
     - from ``spare_regmux0_inv_1``, 42.7 um (the old net leaves this pin)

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

``MAPPING PASS``

