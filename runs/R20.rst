R20: release 1.1, both grades from a clean checkout
===================================================

R20 is release 1.1. It ran ``make signoff THREADS=8`` (the 900 MHz design) and, a minute later,
``make signoff-1ghz THREADS=4`` (the 1 GHz grade) side by side in one clean clone of commit
379e229, with an empty home folder and only ``PATH`` in the environment. Each whole sign-off run
took the lock under ``build/``, so no two ran at once. To finish within the session, the 1 GHz
target was stopped while it waited for the lock after its partitions' runs, and its remaining
parts were run in the same clone with ``make GRADE=1ghz THREADS=8`` (the tile and second revision
sign-off, views, views readback, pin comparison and own checks), from the same commit. The
stopped call also ended the 900 MHz target's wait on its tile run; that run went on to its verdict
and the target counted the part as failed, as it would for any level that is not signed off. A
``make GRADE=1ghz views`` call in the same clone wrote the grade's views while its second
revision waited for the lock. The 1 GHz layouts do not depend on the thread count: the tile built
on 4 threads gave the figures of R19's tile built on 8.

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
     - +20.5
     - 189.0 mW
   * - ``saca_tile_ceded_1ghz``
     - OPEN (mutants, ir, electrical; listed)
     - +72.1
     - +19.1
     - as the base

The 900 MHz figures equal release 1.0's (run R16) to the last digit of sign-off's report, so the
constraints that read the period from a variable changed nothing in the released design. The
1 GHz figures equal R19's.

The 900 MHz target took 8,937 s (2 h 29 min) and ended as release 1.0's did, with every part
passing but the two tile revisions' sign-off, which are OPEN on their listed items. Its views
readback passes on every level, corner and mode (``VIEWS READBACK PASS``), the pin comparison
passes (``PINS PASS``), and the five own checks pass: scan shift, four-state simulation with both
resets and with each reset alone on the RTL and both netlists, flat timing of both revisions
(func SS +43.4 ps, FF hold +10.3 ps and +9.9 ps), the targets and the IR share.

The 1 GHz sign-off runs give R19's figures. The second revision is OPEN on three listed items: the
released tile's two, and two pins over the slew limit at the slow corner (``_5484_/B1`` 323.4 ps,
``rebuffer1168/A`` 320.3 ps against 320 ps), which ``tb/pending`` lists with the three attempts of
R19. The IR item reads 3.04% and 3.08% in the base and 3.36% and 3.39% in the second revision at
``u_recursion``'s node (a 'tool:' row).

A fresh-clone CI run of commit 379e229, started beside R20 and loaded by it, passed all 15 steps
in 1,111 s, among them the new check that the grade's files follow the released ones and the
floorplan check of every 1 GHz level (77 s, 67 s and 62 s).

The 1 GHz remaining parts ended the same way: views readback ``VIEWS READBACK PASS`` on every
level, corner and mode, ``PINS PASS``, and the five own checks passing (flat timing of both
revisions func SS +32.7 ps, FF hold +13.2 ps; four-state with each reset alone; targets with the
SLVT share at 6.5%; the IR share), 6,418 s after they were started.

Second revision's slew at 1 GHz, as released
--------------------------------------------

These lines are from the 1 GHz sign-off run of the second revision in R20: the slow-corner slew
report of the functional mode (``build/1ghz/signoff-runs/saca_tile_ceded/timing/func/SS/max_slew.rpt``,
its list of violators, which the shift mode's report repeats) and the electrical and closing
lines of the run's output (``build/1ghz/signoff/saca_tile_ceded.log``), with the listed reason cut
to ``[open: ...]``.

::

    max slew

    Pin                                        Limit        Slew       Slack
    ------------------------------------------------------------------------
    _5484_/B1                               0.320000    0.323355   -0.003355 (VIOLATED)
    rebuffer1168/A                          0.320000    0.320318   -0.000318 (VIOLATED)

    OPEN  electrical   11 of 13 items passed, 62 s
            fail slew/func/SS: 2 pins over; worst _5484_/B1 0.3234 ns (at most 0.32), rebuffer1168/A 0.3203 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 2 pins over; worst _5484_/B1 0.3234 ns (at most 0.32), rebuffer1168/A 0.3203 ns (at most 0.32) [open: ...]
    SIGNOFF OPEN saca_tile_ceded_1ghz (not signed off): 27 passed; open: mutants, ir, electrical; not applicable: antenna, rebuilt, faults, record
