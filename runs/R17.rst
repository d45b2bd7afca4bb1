R17: CI in three groups from a fresh clone
==========================================

R17 ran ``.ci/run`` in a fresh clone of commit 9cc2b17 with an empty home folder and only ``PATH``
in the environment, as CI does, while a whole sign-off run of the tile (8 threads) was ending and
the release run (run R16) was routing its first level. It passed in 897 s (14 min 57 s), against
1,589 s for the fresh-clone run at commit 2b1d916 with every step in turn.

::

    pass flow-saca_lane (31 s)
    pass equivalence-saca_lane (16 s)
    pass early-saca_lane (156 s)
    pass function-saca_lane (240 s)
    pass early-saca_recursion (148 s)
    pass early-saca_tile (112 s)
    pass function-saca_recursion (229 s)
    pass floorplan-saca_lane (17 s)
    pass floorplan-saca_recursion (18 s)
    pass floorplan-saca_tile (14 s)
    pass function-saca_tile (897 s)
    ci took 897 s; 0 failing steps are listed in tb/pending
    11 passed, 0 failed

The three groups ran side by side: the tile's function checks on 8 threads, the partitions' on 4
(lane, then recursion, 469 s together), and the layout steps on 3 (512 s). The tile's run of lock,
design, bench, coverage and mutants is the whole length; its mutants item took 895 s and is open
(24 of 30, listed). Each level's bench is now built and run once for bench, coverage and mutants
together, where the old steps ran it twice. No check was dropped: every step of the old list has
its counterpart (``bench-*`` and ``mutants-*`` are now ``function-*``).

A second fresh-clone run at commit 66a8577, with nothing else running, passed all 11 steps in
866 s (``.ci/run`` 14 min 26 s in all); the tile's function run took 866 s, the partitions' 484 s
and the layout steps 497 s. The tile's mutants item sets the length on either machine load.

A third fresh-clone run, of commit b272ea0 after the check rules moved behind the build folder's
setting, passed all 11 steps in 752 s (``.ci/run`` 12 min 32 s in all), with the tile's function
run again the whole length and the partitions' 384 s.

