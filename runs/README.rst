Runs
====

Each run below was made with ``make`` from the commit named, in a fresh clone unless the record
says otherwise. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and 10% on the memories' typical-only views, clocks still ideal; the
figures that rest on those views are estimates. Hold is not timed before the clock tree, and
nothing has been routed, so the hold and DRC columns are empty. Overflow is the global placement's
final density overflow. Area is the placed cell area with the memories; cells are the placed
standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - R1
     - f635ea2 and stand-ins
     - all three
     - detailed placement
     - stand-in netlists, not the design
     -
     -
     -
     -
     -
     -
   * - R2a
     - f635ea2, working tree
     - ``saca_lane``
     - detailed placement
     - -211.8
     - -193,679
     -
     - 0.10
     -
     - 6,524
     - 21,895 (synthesized)
   * - R2b
     - f635ea2, working tree
     - ``saca_lane``
     - detailed placement
     - -164.9
     - -106,833
     -
     - 0.10
     -
     -
     - 21,895 (synthesized)
   * - R2c
     - f635ea2, working tree
     - ``saca_lane``
     - detailed placement, setup repair
     - 64.6
     - 0
     -
     - 0.10
     -
     -
     - 21,895 (synthesized)
   * - R3
     - 7816929
     - ``saca_lane``
     - detailed placement, CI
     - 77.0
     - 0
     -
     - 0.10
     -
     - 7,014
     - 24,976
   * - R4
     - b2cb0dd
     - ``saca_lane``
     - detailed placement
     - 50.1
     - 0
     -
     - 0.10
     -
     - 7,292
     - 27,680
   * - R4
     - b2cb0dd
     - ``saca_recursion``
     - detailed placement
     - 61.7
     - 0
     -
     - 0.10
     -
     - 7,980
     - 28,702
   * - R4
     - b2cb0dd
     - ``saca_tile``
     - detailed placement
     - 111.1
     - 0
     -
     - 0.10
     -
     - 73,164
     - 4,640
   * - R5
     - e484dca
     - ``saca_lane``
     - detailed placement
     - 57.1
     - 0
     -
     - 0.10
     -
     - 7,208
     - 26,299
   * - R5
     - e484dca
     - ``saca_recursion``
     - detailed placement
     - 57.9
     - 0
     -
     - 0.10
     -
     - 7,970
     - 28,661
   * - R5
     - e484dca
     - ``saca_tile``
     - detailed placement
     - 123.1
     - 0
     -
     - 0.10
     -
     - 76,615
     - 4,618
   * - R7
     - 7403073
     - ``saca_lane``
     - detailed placement, CI
     - 57.1
     - 0
     -
     - 0.10
     -
     - 7,208
     - 26,299
   * - R7
     - 7403073
     - ``saca_recursion``
     - detailed placement, CI
     - 59.6
     - 0
     -
     - 0.10
     -
     - 7,836
     - 27,854
   * - R7
     - 7403073
     - ``saca_tile``
     - detailed placement, CI
     - 110.2
     - 0
     -
     - 0.10
     -
     - 76,383
     - 4,687
   * - R8
     - 1b38c06
     - ``saca_lane``
     - detailed placement, CI
     - 66.0
     - 0
     -
     - 0.10
     -
     - 7,220
     - 26,427
   * - R8
     - 1b38c06
     - ``saca_recursion``
     - detailed placement, CI
     - 57.7
     - 0
     -
     - 0.10
     -
     - 7,931
     - 28,255
   * - R8
     - 1b38c06
     - ``saca_tile``
     - detailed placement, CI
     - 112.5
     - 0
     -
     - 0.10
     -
     - 76,575
     - 4,715
   * - R9
     - b731328 and the layout stages
     - ``saca_lane``
     - routed, fill, GDS
     - 45.6
     - 0
     - 7.2
     - 0
     - 0
     - 7,411
     - -
   * - R9
     - b731328 and the layout stages
     - ``saca_recursion``
     - routed, fill, GDS
     - 50.5
     - 0
     - 6.3
     - 0
     - 0
     - 8,143
     - -
   * - R10
     - b731328 and the layout stages
     - ``saca_tile``
     - routed, fill, GDS
     - 113.9
     - 0
     - 11.3
     - 7
     - 0
     - 76,651
     - -
   * - R11
     - 978fc7c
     - ``saca_lane``
     - sign-off: PASS
     - 39.9
     - 0
     - 9.7
     - 0
     - 0
     - 7,395
     - 28,002
   * - R12
     - 754f255 and 89f5da4
     - ``saca_lane``
     - sign-off: PASS
     - 48.0
     - 0
     - 9.2
     - 0
     - 0
     - 7,331
     - 27,418
   * - R12
     - 754f255 and 89f5da4
     - ``saca_recursion``
     - sign-off: OPEN (rtl)
     - 52.3
     - 0
     - 5.3
     - 4
     - 0
     - 8,175
     - 30,539
   * - R12
     - 754f255 and 89f5da4
     - ``saca_tile``
     - sign-off: FAIL (ir)
     - 141.4
     - 0
     - 11.5
     - 0
     - 0
     - 76,499
     - 5,746
   * - R14
     - a0c4bba, c0e254f and 9cc2b17 (working tree)
     - ``saca_lane``
     - sign-off: PASS
     - 56.1
     - 0
     - 5.0
     - 0
     - 0
     - 7,248
     - 27,520
   * - R14
     - a0c4bba, c0e254f and 9cc2b17 (working tree)
     - ``saca_recursion``
     - sign-off: PASS
     - 43.0
     - 0
     - 7.5
     - 0
     - 0
     - 8,144
     - 30,837
   * - R14
     - a0c4bba, c0e254f and 9cc2b17 (working tree)
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 115.5
     - 0
     - 3.9
     - 4
     - 0
     - 76,380
     - 5,715
   * - R15
     - cd881dc on the routed tile of R14
     - ``saca_tile_ceded``
     - routed ECO, fill, GDS
     - 101.1
     - 0
     - 4.0
     - 444
     - 0
     - 76,518
     - 5,993
   * - R16
     - a071c30, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 56.1
     - 0
     - 5.0
     - 1
     - 0
     - 7,248
     - 27,520
   * - R16
     - a071c30, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 43.0
     - 0
     - 7.5
     - 1
     - 0
     - 8,144
     - 30,837
   * - R16
     - a071c30, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 82.7
     - 0
     - 17.3
     - 2
     - 0
     - 76,394
     - 5,911
   * - R16
     - a071c30, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 82.8
     - 0
     - 10.1
     -
     - 0
     - 76,394
     - 5,911
   * - R19
     - 235ebfd, working checkout
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 32.8
     - 0
     - 13.2
     -
     - 0
     - 7,427
     - 28,749
   * - R19
     - 235ebfd, working checkout
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 50.0
     - 0
     - 14.5
     -
     - 0
     - 8,226
     - 31,239
   * - R19
     - 235ebfd, working checkout
     - ``saca_tile_1ghz``
     - sign-off: FAIL (mutants, ir; listed after the run)
     - 74.5
     - 0
     - 20.5
     -
     - 0
     - 76,522
     - 5,957
   * - R19
     - 235ebfd, working checkout
     - ``saca_tile_ceded_1ghz``
     - sign-off: FAIL (mutants, ir, electrical; listed after the run)
     - 72.1
     - 0
     - 19.1
     -
     - 0
     - 76,514
     - 5,957
   * - R20
     - 379e229, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 56.1
     - 0
     - 5.0
     -
     - 0
     - 7,248
     - 27,520
   * - R20
     - 379e229, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 43.0
     - 0
     - 7.5
     -
     - 0
     - 8,144
     - 30,837
   * - R20
     - 379e229, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 82.7
     - 0
     - 17.3
     -
     - 0
     - 76,394
     - 5,911
   * - R20
     - 379e229, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 82.8
     - 0
     - 10.1
     -
     - 0
     - 76,394
     - 5,911
   * - R20
     - 379e229, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 32.8
     - 0
     - 13.2
     -
     - 0
     - 7,364
     - 28,749
   * - R20
     - 379e229, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 50.0
     - 0
     - 14.5
     -
     - 0
     - 8,161
     - 31,239
   * - R20
     - 379e229, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 74.5
     - 0
     - 20.5
     -
     - 0
     - 76,415
     - 5,957
   * - R20
     - 379e229, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir, electrical; listed)
     - 72.1
     - 0
     - 19.1
     -
     - 0
     - 76,415
     - 5,957
   * - R21
     - be2501a, scratch clones
     - ``saca_tile_ceded_1ghz``
     - sign-off electrical item only: passes (worst slew 297.9 ps, limit 320 ps)
     -
     -
     -
     -
     -
     -
     -
   * - R24
     - 2628163, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 33.4
     - 0
     - 8.3
     -
     - 0
     - 7,300
     - 27,745
   * - R24
     - 2628163, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 50.1
     - 0
     - 11.7
     -
     - 0
     - 8,175
     - 31,095
   * - R24
     - 2628163, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 106.2
     - 0
     - 20.8
     -
     - 0
     - 76,460
     - 6,484
   * - R24
     - 2628163, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 103.4
     - 0
     - 18.4
     -
     - 0
     - 76,460
     - 6,484
   * - R24
     - 2628163, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 37.1
     - 0
     - 13.2
     -
     - 0
     - 7,387
     - 28,888
   * - R24
     - 2628163, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 50.3
     - 0
     - 10.4
     -
     - 0
     - 8,171
     - 31,095
   * - R24
     - 2628163, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 55.3
     - 0
     - 20.5
     -
     - 0
     - 76,487
     - 6,714
   * - R24
     - 2628163, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 66.9
     - 0
     - 20.6
     -
     - 0
     - 76,487
     - 6,714
   * - R26
     - ed91624, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 39.6
     - 0
     - 5.9
     -
     - 0
     - 7,370
     - 28,679
   * - R26
     - ed91624, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 49.8
     - 0
     - 10.6
     -
     - 0
     - 8,280
     - 32,050
   * - R26
     - ed91624, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 121.8
     - 0
     - 20.7
     -
     - 0
     - 76,487
     - 6,783
   * - R26
     - ed91624, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 131.1
     - 0
     - 17.1
     -
     - 0
     - 76,487
     - 6,783
   * - R26
     - ed91624, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 33.3
     - 0
     - 12.9
     -
     - 0
     - 7,442
     - 29,472
   * - R26
     - ed91624, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 47.9
     - 0
     - 10.6
     -
     - 0
     - 8,311
     - 33,035
   * - R26
     - ed91624, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 32.8
     - 0
     - 20.6
     -
     - 0
     - 76,478
     - 6,733
   * - R26
     - ed91624, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 36.0
     - 0
     - 19.7
     -
     - 0
     - 76,478
     - 6,733

   * - R27
     - 112daa9, working tree
     - ``saca_tile``
     - metal-only patch of R26's layout
     - 127.1
     - 0
     - 20.8
     -
     - 0
     -
     -
   * - R27
     - 112daa9, working tree
     - ``saca_tile_1ghz``
     - metal-only patch of R26's layout
     - 42.6
     - 0
     - 20.8
     -
     - 0
     -
     -
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 39.6
     - 0
     - 5.9
     -
     - 0
     - 7,370
     - 28,679
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 49.8
     - 0
     - 10.6
     -
     - 0
     - 8,280
     - 32,050
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 121.8
     - 0
     - 20.7
     -
     - 0
     - 76,487
     - 6,783
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 130.9
     - 0
     - 17.2
     -
     - 0
     - 76,487
     - 6,783
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 33.3
     - 0
     - 12.9
     -
     - 0
     - 7,442
     - 29,472
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 47.9
     - 0
     - 10.6
     -
     - 0
     - 8,311
     - 33,035
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 33.1
     - 0
     - 20.6
     -
     - 0
     - 76,478
     - 6,733
   * - R28
     - 1d2fac1, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 36.5
     - 0
     - 20.2
     -
     - 0
     - 76,478
     - 6,733
   * - R29
     - 04a60a7, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 39.6
     - 0
     - 5.9
     -
     - 0
     - 7,370
     - 28,679
   * - R29
     - 04a60a7, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 49.8
     - 0
     - 10.6
     -
     - 0
     - 8,280
     - 32,050
   * - R29
     - 04a60a7, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 121.8
     - 0
     - 20.7
     -
     - 0
     - 76,487
     - 6,783
   * - R29
     - 04a60a7, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 130.9
     - 0
     - 17.2
     -
     - 0
     - 76,487
     - 6,783
   * - R29
     - 04a60a7, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 33.3
     - 0
     - 12.9
     -
     - 0
     - 7,442
     - 29,472
   * - R29
     - 04a60a7, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 47.9
     - 0
     - 10.6
     -
     - 0
     - 8,311
     - 33,035
   * - R29
     - 04a60a7, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 33.1
     - 0
     - 20.6
     -
     - 0
     - 76,478
     - 6,733
   * - R29
     - 04a60a7, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 36.5
     - 0
     - 20.2
     -
     - 0
     - 76,478
     - 6,733
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_lane``
     - sign-off: PASS
     - 42.4
     - 0
     - 10.0
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_recursion``
     - sign-off: PASS
     - 50.7
     - 0
     - 5.7
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 154.6
     - 0
     - 20.6
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 145.5
     - 0
     - 20.2
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 86.6
     - 0
     - 20.5
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 52.0
     - 0
     - 13.6
     -
     - 0
     -
     -
   * - R31
     - 76df13e, fresh clone (cut short)
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 42.4
     - 0
     - 13.8
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_lane``
     - sign-off: PASS
     - 42.4
     - 0
     - 10.0
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_recursion``
     - sign-off: PASS
     - 50.7
     - 0
     - 5.7
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 154.6
     - 0
     - 20.6
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 145.5
     - 0
     - 20.2
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 52.0
     - 0
     - 13.6
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 42.4
     - 0
     - 13.8
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 86.6
     - 0
     - 20.5
     -
     - 0
     -
     -
   * - R32
     - 42adaef, fresh clone
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 81.2
     - 0
     - 20.6
     -
     - 0
     -
     -
   * - R33
     - af41b1a, fresh clone (stopped)
     - ``saca_lane``
     - sign-off: PASS
     - 50.7
     - 0
     - 11.1
     -
     - 0
     -
     -
   * - R33
     - af41b1a, fresh clone (stopped)
     - ``saca_recursion``
     - sign-off: PASS
     - 50.7
     - 0
     - 5.7
     -
     - 0
     -
     -
   * - R33
     - af41b1a, fresh clone (stopped)
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 67.2
     - 0
     - 20.6
     -
     - 0
     -
     -
   * - R33
     - af41b1a, fresh clone (stopped)
     - ``saca_lane_1ghz``
     - sign-off: PASS
     - 38.1
     - 0
     - 13.3
     -
     - 0
     -
     -
   * - R33
     - af41b1a, fresh clone (stopped)
     - ``saca_recursion_1ghz``
     - sign-off: PASS
     - 42.4
     - 0
     - 13.8
     -
     - 0
     -
     -
   * - R35
     - 6114a34, fresh clone, partitions of R33
     - ``saca_tile``
     - sign-off: OPEN (mutants, ir; listed)
     - 125.1
     - 0
     - 20.7
     -
     -
     -
     -
   * - R35
     - 6114a34, fresh clone, partitions of R33
     - ``saca_tile_ceded``
     - sign-off: OPEN (mutants, ir; listed)
     - 121.5
     - 0
     - 20.8
     -
     -
     -
     -
   * - R35
     - 6114a34, fresh clone, partitions of R33
     - ``saca_tile_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 101.9
     - 0
     - 20.8
     -
     -
     -
     -
   * - R35
     - 6114a34, fresh clone, partitions of R33
     - ``saca_tile_ceded_1ghz``
     - sign-off: OPEN (mutants, ir; listed)
     - 108.1
     - 0
     - 17.5
     -
     -
     -
     -

The tile's area holds the partitions as blocks, and its cells are the top's own. R2 ran in a
working tree whose lane RTL held edits not yet committed, so it cannot be repeated exactly.

From R9 on the levels are routed. WNS and TNS are then the worst setup slack at the slow corner
over both modes on routed parasitics, hold is the worst hold slack at the fast corner over both
modes, overflow is the global route's (tracks over the capacity that the layer adjustments leave),
DRC is the count of the router's violations, and area is the final cell area with the memories.
A row that names sign-off gives the sign-off command's own figures.

In the rows of R16, R20, R24, R26, R28 and R29, area is the sign-off run's cell area plus memory area and cells are its
placed cells (``cell_area_um2``, ``macro_area_um2`` and ``placed_cells`` in ``report.json`` of each
level's run, under ``build/signoff-runs`` or ``build/1ghz/signoff-runs``), which leave out the well
taps. R19's areas were taken from the flow's final report (``reports/final.rpt``, design area)
instead, which counts the taps, so they lie 63 to 107 um2 above sign-off's figures for the same
layouts. Its cells are sign-off's.

Records
-------

- ``R1.rst``: bring-up on stand-in netlists, the keep-out's rows, the top's chain numbering and the
  asynchronous inputs.
- ``R2.rst``: the first lane from its RTL, its outline and the setup repair after placement.
- ``R3.rst``: the first CI run from a clone and the equivalence job.
- ``R4.rst``: outlines that drift as the RTL grows, and outlines derived at every run.
- ``R5.rst``: all three levels placed, the worst paths, and CI time.
- ``R6.rst``: each CI check seen to fail on a bad input.
- ``R7.rst``: CI from a fresh clone as CI runs it, with every level placed.
- ``R8.rst``: chain counts taken from the RTL, and a chain that ended on a synchronizer.
- ``R9.rst``: the partitions routed, pins off the straps and stacked memories apart.
- ``R10.rst``: the tile routed, the partitions' abstracts and the empty north channel.
- ``R11.rst``: the lane's first sign-off runs, port buffers and the memories' clock buffers.
- ``R12.rst``: every level routed and signed off on the frozen RTL.
- ``R13.rst``: the tile's supplies fed on every M7 strap.
- ``R14.rst``: every level rebuilt in the frozen floorplan, router violations at a pointer file,
  and the sign-off runs and flat timing of the rebuilt levels.
- ``R15.rst``: the second revision, the north strip ceded as an ECO on the routed tile of R14.
- ``R16.rst``: release 1.0, one ``make signoff`` from a clean checkout.
- ``R17.rst``: CI in three groups from a fresh clone.
- ``R18.rst``: the partitions' port budgets at 1,000 ps, from the released layouts timed flat.
- ``R19.rst``: the 1 GHz grade's first build and sign-off, and the second revision's slew.
- ``R20.rst``: release 1.1, both grades from a clean checkout.
- ``R21.rst``: the 1 GHz second revision's slew closed by the base's drive, and the survivors'
  assertions.
- ``R22.rst``: release 1.2, both grades from a clean checkout, each target uninterrupted.
- ``R23.rst``: spare cells at every level, the second revision's slew with them, and a third
  attempt at the tile's mutants item.
- ``R24.rst``: release 1.3, both grades from a clean checkout, each target uninterrupted, with the
  checksums, the figures against R22 and the paper mapping of the register-port change.
- ``R25.rst``: the lane model's optimistic ``order_valid`` arc, traced to the full adder's
  carry-to-sum arc, and the rebuild without full adders.
- ``R26.rst``: release 1.3 again, from commit ed91624 without full adders, both grades from a clean
  checkout, each target uninterrupted, with the checksums, the figures against R24 and the paper
  mapping of the register-port change.
- ``R27.rst``: release 1.4's register-port change in RTL, specification and bench, the start
  rebuilt from release 1.3 and its check seen failing, and the metal-only patch of both grades.
- ``R28.rst``: release 1.4 from commit 1d2fac1, both grades from a clean checkout, the patched
  bases' frozen and equivalence checks, the figures against R26, and the four-state check's stale
  ``ID`` that failed it.
- ``R29.rst``: release 1.4 from commit 04a60a7, both grades from a clean checkout, each target
  uninterrupted and failing only the listed items; its layouts and figures are R28's byte for
  byte.
- ``R30.rst``: release 1.5's power recovery: the measurement of release 1.4, the memory and
  register-group clock gates with each lever's estimate and gain, and the work's sign-off runs.
- ``R31.rst``: release 1.5's first release run, from commit 76df13e, cut short by the end of its
  session during the 1 GHz second revision's sign-off; the 900 MHz target ended uninterrupted.
- ``R32.rst``: release 1.5's second release run, from commit 42adaef, both targets uninterrupted;
  the 1 GHz lane's spare report failed on clusters piled at the keep-out's edge, the spare plan
  mended and both lanes checked with it; release 1.5 to be run again.
- ``R33.rst``: release 1.5's third release run, from commit af41b1a, stopped after the partitions
  of both grades and the 900 MHz base tile had signed off; the mended spare plan passes the spare
  report in a release clone.
- ``R34.rst``: the tile's throughput with one engine, simulated on streams of typical genomic and
  archive text, against the model's estimates.
- ``R35.rst``: ``STATUS`` after a minimum-length core reset (the relay registers cleared with the
  core, and the bench case), the top-channel limit measured with the named regions, and the new
  tiles of both grades built on release 1.5's partitions and checked in part.
- ``R36.rst``: the tile's throughput with one engine and with two, simulated on the budget's own
  typical genomic and archive block sets, against the model's estimates.
